Interface of the extent map and eviction engine
================================================

The engine maps host LBA extents to NAND cache pages. Commands enter on a 96-bit valid/ready port, one result per
command leaves on a 64-bit result port, and records of extents that leave the table go out on a 64-bit destage port
to the flash channel controller. Software sets the evictor and runs memory BIST over APB. A JTAG TAP gives IDCODE,
scan and memory BIST access.

Everything in this note is seen at the ports of ``emap_top`` or at the ports of one ``emap_bank``. Numbers that a
testbench needs are given here once.

The note specifies revision 5 of the function, which release 1.6 implements. Revision 1 is the function of release
1.2 and revision 2 that of release 1.3. Revision 2 changes the evictor's treatment of heat and the IDCODE value, and
revisions 3 to 5 mend the BIST start and status crossings, as listed under Revisions at the end of this note.

Clocks and ports
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Domain
   * - ``clk``
     - 137.5 MHz (7.2727 ns)
     - table, queues, banks, test controller
   * - ``pclk``
     - 50 MHz (20 ns)
     - APB register file
   * - ``tck``
     - 20 MHz (50 ns)
     - TAP

The three clocks are asynchronous to each other. In scan shift, ``clk`` and ``pclk`` both run at 25 MHz in phase.

.. list-table:: Ports of ``emap_top``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``, ``pclk``, ``tck``
     - in
     - 1
     -
     - clocks
   * - ``rst_n``
     - in
     - 1
     - async
     - engine reset, active low
   * - ``presetn``
     - in
     - 1
     - async
     - register file reset, active low
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1
     - clk
     - command handshake
   * - ``cmd_data``
     - in
     - 96
     - clk
     - command word
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1
     - clk
     - result handshake
   * - ``res_data``
     - out
     - 64
     - clk
     - result word
   * - ``dst_valid``, ``dst_ready``
     - out, in
     - 1
     - clk
     - destage handshake
   * - ``dst_data``
     - out
     - 64
     - clk
     - victim record
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1
     - pclk
     - APB control (PSEL, PENABLE, PWRITE)
   * - ``apb_addr``
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - ``apb_wdata``, ``apb_rdata``
     - in, out
     - 32
     - pclk
     - APB data
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1
     - pclk
     - PREADY, PSLVERR
   * - ``tms``, ``tdi``, ``tdo``
     - in, in, out
     - 1
     - tck
     - IEEE 1149.1 test access port
   * - ``test_mode``
     - out
     - 1
     - tck
     - not a port; see Test below
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - clk
     - scan chains (tied low in the RTL, stitched in the layout)

``test_mode`` is internal to the top. It is listed because it changes the behaviour of resets, clock gates and outputs.

A transfer on a valid/ready port happens at a rising edge of ``clk`` where both ``valid`` and ``ready`` are high.
A source never drops ``valid`` or changes its data before the transfer. ``cmd_ready`` does not depend on
``cmd_valid`` in the same cycle.

Command word
------------

.. list-table:: ``cmd_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``lba``
     - first sector of the range; ``lba[31:12]`` is the region tag, ``lba[11:0]`` the start within the region
   * - 43:32
     - ``len_m1``
     - length of the range minus one, in sectors
   * - 62:44
     - ``page``
     - MAP: flash page of the first sector. CLEAN: flash page that the host destaged for the first sector
   * - 63
     - ``dirty``
     - MAP: the new extent is dirty
   * - 64
     - ``pin``
     - MAP: the new extent is pinned
   * - 79:65
     - reserved
     - ignored
   * - 83:80
     - ``op``
     - opcode, below
   * - 87:84
     - reserved
     - ignored
   * - 95:88
     - ``id``
     - returned with the result

.. list-table:: Opcodes
   :header-rows: 1

   * - ``op``
     - Command
   * - 0
     - LOOKUP
   * - 1
     - MAP
   * - 2
     - TRIM
   * - 3
     - PIN
   * - 4
     - UNPIN
   * - 5
     - CLEAN
   * - 6 to 15
     - reserved, answered with BADOP and no effect

The range is ``s = lba[11:0]`` to ``e = s + len_m1`` within region ``tag = lba[31:12]``. A range with
``s + len_m1 > 4095`` crosses the region's end and is answered with BADRANGE and no effect, for every opcode,
reserved ones included.

Result word
-----------

.. list-table:: ``res_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``id``
     - the command's ``id``
   * - 10:8
     - ``status``
     - below
   * - 11
     - reserved
     - 0
   * - 30:12
     - ``page``
     - HIT: flash page of the first overlapping sector; otherwise 0
   * - 42:31
     - ``ov_start``
     - HIT: first sector of the overlap within the region; otherwise 0
   * - 54:43
     - ``ov_len_m1``
     - HIT: length of the overlap minus one; otherwise 0
   * - 57:55
     - ``count``
     - MAP, TRIM: records that the command sent to the victim queue. PIN, UNPIN, CLEAN: extents changed. Otherwise 0
   * - 63:58
     - reserved
     - 0

.. list-table:: Result status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - HIT
     - LOOKUP found an overlapping extent
   * - 1
     - MISS
     - LOOKUP found none, and no dirty record of the bank is waiting for the destage port
   * - 2
     - DONE
     - MAP, TRIM, PIN, UNPIN or CLEAN took effect (possibly on no extent)
   * - 3
     - NOSPACE
     - MAP or TRIM would have made a pinned extent leave the table; nothing changed
   * - 4
     - RETRY
     - LOOKUP found none while a dirty record of the bank had not yet been accepted on the destage port
   * - 5
     - BADRANGE
     - the range crosses the region's end; nothing changed
   * - 6
     - BADOP
     - reserved opcode; nothing changed

Table
-----

Entry and record format
~~~~~~~~~~~~~~~~~~~~~~~

A table entry and a victim record have one 64-bit format.

.. list-table:: Entry and victim record
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - ``start``
     - first sector within the region
   * - 31:12
     - ``tag``
     - region, LBA[31:12]
   * - 43:32
     - ``len_m1``
     - length minus one
   * - 62:44
     - ``page``
     - flash page of the first sector
   * - 63
     - ``destage``
     - 0 in the table. In a record: 1 when the extent is dirty and must be written back before its pages are reused

Hashing
~~~~~~~

The region tag selects one bank and one bucket:

- ``bank = tag[1:0] ^ tag[11:10]``
- ``bucket = tag[9:2] ^ tag[19:12]``

A bucket has two ways. Way 0 lives in macro ``way0`` and way 1 in ``way1``, both at the bucket's address. The status
macro holds one 16-bit word per bucket:

.. list-table:: Status word
   :header-rows: 1

   * - Bits
     - Field
   * - 0, 8
     - valid (way 0, way 1)
   * - 1, 9
     - pin
   * - 2, 10
     - dirty
   * - 4:3, 12:11
     - heat
   * - 5, 13
     - reference
   * - 7:6, 15:14
     - reserved, written as zero

Extents of one region never overlap. Any number of regions can share a bucket, so a bucket holds at most two
extents of any mix of regions.

Commands
~~~~~~~~

A way *overlaps* the command when it is valid, its tag equals the command's tag and its sectors
``[start, start + len_m1]`` share at least one sector with ``[s, e]``.

LOOKUP
   Of the overlapping ways, the one with the lower ``start`` is the hit. The result gives
   ``ov_start = max(s, start)``, ``ov_len_m1 = min(e, start + len_m1) - ov_start`` and
   ``page = way.page + (ov_start - start)``, modulo 2^19. The hit way's reference bit is set and its heat goes up by
   one, saturating at 3. Without an overlapping way the status is MISS, or RETRY as above, and nothing changes.

MAP
   Installs the new extent ``N = [s, e]`` with ``page``, ``dirty`` and ``pin`` from the command, heat 0 and the
   reference bit set. For each overlapping way, the shared sectors are *released* and its extent is split into a left
   remnant ``[start, s - 1]`` (when ``start < s``) and a right remnant ``[e + 1, start + len_m1]`` (when
   ``start + len_m1 > e``). A remnant keeps its parent's pin, dirty, heat and reference bits, and its page is the
   parent's page plus its offset in the parent. The extents N, then the left remnant, then the right remnant are
   placed in that order, each in the first of these that exists:

   1. a free way: not valid before the command, and not yet given an extent;
   2. the way that the extent replaces, not yet given an extent (for N, the overlapping way of lower index, so way 0
      when both overlap; for a remnant, its parent's way);
   3. a way with a clean, unpinned, valid extent that does not overlap, not yet given an extent; that extent is
      *displaced*;
   4. the same with a dirty extent; that extent is displaced.

   Where two ways qualify under one rule, way 0 is taken. An extent that finds no way *leaves*. When any extent that
   would leave is pinned, the command is answered NOSPACE and nothing changes: no way, no status bit, no record.
   Overlapping ways that are given no extent become free.

TRIM
   As MAP without N: the overlapping sectors are released and the remnants placed by the same rules.

PIN, UNPIN
   Sets or clears the pin bit of every overlapping way. ``count`` is the number of ways whose bit changed.

CLEAN
   Clears the dirty bit of every overlapping way whose extent lies wholly inside ``[s, e]`` and whose page equals
   ``cmd.page + (start - s)``, modulo 2^19. Any other extent keeps its dirty bit, because its newest data may not
   be in the range that the host destaged. ``count`` is the number of ways whose bit changed.

A command sends its records to the victim queue in this order: released ranges (lower ``start`` first), then
displaced extents (way 0 first), then extents that left (in the order N, left remnant, right remnant). A released
range carries the page of its first sector and ``destage = 0``. A displaced or leaving extent carries its own fields
and ``destage`` equal to its dirty bit. A MAP or TRIM sends at most three records.

Evictor
~~~~~~~

Each bank has a clock hand over its 256 buckets. It runs while the bank's count of free ways is below the watermark
and the evictor is enabled. It then visits buckets while the bank's pipeline has free slots and two places of the
bank's victim buffer are free for it, at a rate that is free. At each visited bucket, for each way in turn:

- a valid way with the reference bit set has it cleared, and its heat is kept;
- a valid way that is neither pinned, dirty nor referenced and whose heat is above zero has its heat lowered by one;
- a valid way that is neither pinned, dirty nor referenced and whose heat is zero is evicted with a record
  (``destage = 0``) and becomes free.

Free ways are left as they are, and pinned and dirty ways keep all but the reference bit. A visit makes progress
when it evicts, clears a reference bit or lowers a heat. Apart from the hand, only LOOKUP, MAP and TRIM change reference
bits and heat, by the rules under Commands. PIN, UNPIN and CLEAN keep them.

A way with reference bit ``r`` and heat ``h`` that no command changes in the meantime is therefore evicted on
exactly the visit ``r + h + 1`` of the hand to its bucket, counted from the state ``(r, h)``. A newly mapped extent
(``r = 1``, ``h = 0``) leaves on the second visit, and one hit three or more times since its MAP (``r = 1``,
``h = 3``) on the fifth.

The hand parks when the free count reaches the watermark, when the evictor is disabled, or after 256 visits in a row
without progress. It starts again on a MAP, TRIM, PIN, UNPIN or CLEAN that reaches the bank and on any change of the
bank's evictor settings. Which bucket it visits first after a restart, and in which cycles it visits, are free; a
testbench judges its records by the rules above, not by their timing.

Ordering
--------

- Commands to one bank take effect in the order of acceptance on ``cmd_``. Their results leave in that order.
- Commands to different banks take effect in any order relative to each other, and their results leave in
  completion order. Every command gets exactly one result.
- A command sees the effect of every older command of its bank, including one that was accepted in the cycle
  before it. A MAP or TRIM is seen whole or not at all.
- Records of one bank leave ``dst_`` in the order in which their commands and evictions took effect. Records of
  different banks interleave in any order. Every released, displaced, leaving and evicted range appears on ``dst_``
  exactly once.
- LOOKUP, PIN, UNPIN and CLEAN to one way in consecutive cycles update its bits in acceptance order. Two LOOKUPs
  that hit the same way raise its heat twice.
- A LOOKUP that misses while any dirty record of its bank has been produced and not yet accepted on ``dst_``
  returns RETRY. A dirty record accepted on ``dst_`` at or before the LOOKUP's transfer edge gives MISS, one
  accepted after its result is first offered gives RETRY, and between the two either may be returned. The flash
  channel controller must order later disk reads behind accepted destages.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With ``res_ready`` and ``dst_ready`` high and commands spread round robin over the four banks, ``cmd_ready`` stays
high: one command per cycle, whatever their buckets, including every command of a bank hitting the same bucket, as
long as each command sends at most one record.
A MAP or TRIM takes two issue slots of its bank. Without contention a LOOKUP's result is valid 8 cycles after its
command transfer (``res_valid`` is high after the eighth rising edge that follows the transfer edge). The
statement of work allows 9.

The queue holds ``QUEUE_DEPTH`` commands (8 to 24, 8 as delivered) behind the host port register. ``cmd_ready``
falls when the queue cannot take two more commands, so a command is never lost. With results blocked, the engine
accepts ``QUEUE_DEPTH`` commands plus four for each bank that they address.

Victim queue and destage port
-----------------------------

The top's victim queue holds 256 records in macro ``victim``. A record passes straight to the destage output
register while the queue is empty and ``dst_ready`` is high. While the queue is full and a bank has records to
send, that bank's commands wait, and ``cmd_ready`` falls once the command queue fills. The engine resumes as soon as
``dst_ready`` returns. No record is ever lost or sent twice.

APB register file
-----------------

APB follows AMBA APB3: a transfer takes a setup cycle and at least one access cycle; ``apb_ready`` adds wait states.
Addresses are byte addresses of 32-bit registers. An access to an undefined address, or a write to a read-only
register, completes with ``apb_slverr`` high, ``apb_rdata`` zero and no effect.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x454D4150
     - identity
   * - 0x004
     - ``EVICT_CTRL``
     - RW
     - 0x0000000F
     - [3:0] evictor enable, one bit per bank
   * - 0x008
     - ``WATERMARK``
     - RW
     - 0x00000000
     - [9:0] free ways per bank below which the hand runs (0 to 512). Values above 512 are not allowed
   * - 0x010
     - ``BIST_CTRL``
     - RW
     - 0x00001FFF
     - [12:0] macro mask; [16] schedule: 0 all at once, 1 one bank at a time
   * - 0x014
     - ``BIST_START``
     - WO
     - 0
     - write 1 to bit 0 to start BIST with ``BIST_CTRL``
   * - 0x018
     - ``BIST_STATUS``
     - RO, core
     -
     - [0] BIST running or waiting to run
   * - 0x01C
     - ``BIST_DONE``
     - RO, core
     -
     - [12:0] macro tested since the last start
   * - 0x020
     - ``BIST_FAIL``
     - RO, core
     -
     - [12:0] macro failed since the last start
   * - 0x040
     - ``CNT_CMD``
     - RO, core
     -
     - commands accepted on ``cmd_``
   * - 0x044
     - ``CNT_LOOKUP``
     - RO, core
     -
     - LOOKUP results
   * - 0x048
     - ``CNT_HIT``
     - RO, core
     -
     - LOOKUP results with HIT
   * - 0x04C
     - ``CNT_MAP``
     - RO, core
     -
     - MAP results
   * - 0x050
     - ``CNT_TRIM``
     - RO, core
     -
     - TRIM results
   * - 0x054
     - ``CNT_NOSPACE``
     - RO, core
     -
     - NOSPACE results
   * - 0x058
     - ``CNT_EVICT``
     - RO, core
     -
     - extents evicted by the hands
   * - 0x05C
     - ``CNT_DESTAGE``
     - RO, core
     -
     - records accepted on ``dst_``

Macro ``n`` of the mask and result bits is ``way0``, ``way1`` and ``status`` of bank ``n div 3`` for n = 0 to 11
(in that order within the bank), and ``victim`` for n = 12. Counters are 32 bits, wrap, and are cleared by
``rst_n``. A result counts when its bank produces it, before it is transferred. In ``EVICT_CTRL``, ``WATERMARK`` and
``BIST_CTRL``, other bits read as 0 and ignore writes. A read of ``BIST_START`` returns 0 without an error.

Registers marked *core* live in the ``clk`` domain. A read of one holds ``apb_ready`` low until the value has crossed,
which takes at most 8 ``pclk`` cycles while ``clk`` runs and is out of reset. While the engine is in reset the
access waits. The other registers answer without wait states, except just after ``presetn`` (Resets).

A write to ``EVICT_CTRL`` or ``WATERMARK`` reaches the banks within 32 ``clk`` cycles after the access completes,
and restarts their hands. A write of 1 to ``BIST_START`` starts BIST within 32 ``clk`` cycles with the
``BIST_CTRL`` value of that moment, and a later write to ``BIST_CTRL`` does not change that run. ``BIST_STATUS``
reads 1 from the completion of the ``BIST_START`` write until that start has run to its end, been ignored or been
lost, so a read in the next transfer already shows it.

Memory BIST
-----------

BIST runs a March C- test (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) with a solid background on each
selected macro through its BIST port. Both ports of each status macro are tested, one after the other. With schedule
0 all selected macros run at once; with schedule 1 the banks run one after the other (bank 0 to 3, then
``victim``).

A start from the TAP or from APB is taken when no BIST is running or waiting, and ignored otherwise. When both
arrive together, the one seen first by the ``clk`` domain runs and the other is ignored; which one is free. A start
from the TAP with an empty mask is ignored, because a TAP reset returns the mask and the start request to zero
together. A start from APB with an empty mask clears the result bits and tests nothing.

A TAP start whose start edge comes while ``rst_n`` is low, or before the third rising ``clk`` edge after ``rst_n``
rises at its pin, is lost, so that a request left over from before the reset is not taken twice. One after the
fourth edge is taken. A ``BIST_START`` write that completes more than 32 ``clk`` cycles before ``rst_n`` asserts is
taken and ended by the reset. One that completes while ``rst_n`` is low, more than one ``pclk`` period after it
asserts, runs once after the status sweep. Between the two either outcome is free, and no start runs twice.

Once a start is taken, ``cmd_ready`` falls and BIST waits until every command has finished and the victim queue is
empty. The run then clears ``BIST_DONE`` and ``BIST_FAIL`` and begins. When all selected macros are done, the result
bits take their last values, and two cycles later ``busy`` falls and ``cmd_ready`` rises again. Results and ``busy``
cross to the TAP through one synchronizer, and this order keeps a capture from showing ``busy`` low beside result
bits of another run.

BIST destroys the contents of the macros it tests. After a BIST that included a bank's ``status`` macro that bank's
table is empty (the test ends with zeros) and its free count is 512. After a BIST of only a way macro, that bank's
table content is undefined: software must pulse ``rst_n``. The victim queue is empty before BIST starts.

TAP
---

IEEE 1149.1 with a 4-bit instruction register. Test-Logic-Reset, entered by ``trst_n`` low or five TCK cycles with
``tms`` high, loads IDCODE.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - IDCODE
     - 32 bits, 0x2E3A0001 (version 2, part 0xE3A0, manufacturer field 0, bit 0 one)
   * - 0100
     - SCAN_MODE
     - bypass; asserts ``test_mode`` while it is the current instruction
   * - 0101
     - MBIST
     - 32 bits, below
   * - 1111
     - BYPASS
     - 1 bit
   * - others
     - BYPASS
     - 1 bit

The instruction register captures 0001. The MBIST data register captures ``{fail[12:0], done[12:0], 5'b0, busy}``
(bit 0 is ``busy``). ``busy`` reads 1 from the Update-DR of a start until that start has run to its end, been
ignored or been lost. On Update-DR, bit 14 of the shifted value set to 1 starts BIST with mask bits [12:0] and
schedule bit 13. ``tdo`` changes on the falling edge of ``tck``.

Test
----

``test_mode`` is high while SCAN_MODE is the current instruction, and stays high while ``tck`` is stopped in
Run-Test/Idle. In test mode:

- the asynchronous resets of every flop come straight from ``rst_n`` and ``presetn``, without synchronizers;
- every clock gate is open;
- while ``scan_en`` is high, ``cmd_ready``, ``res_valid``, ``dst_valid``, ``apb_ready`` and ``apb_slverr`` are
  held low, and ``res_data``, ``dst_data`` and ``apb_rdata`` are held at zero.

Resets
------

Each reset asserts asynchronously. ``rst_n`` and ``presetn`` are released through a synchronizer of their own clock
domain, and ``trst_n`` is released while ``tms`` is high, so that the TAP stays in Test-Logic-Reset.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Ports during and after
   * - ``rst_n``
     - 4 ``clk`` cycles
     - queues, banks, counters, BIST state (``BIST_DONE`` and ``BIST_FAIL`` included), the ``clk`` side of every
       crossing
     - ``cmd_ready``, ``res_valid`` and ``dst_valid`` low during reset and during the status sweep of 256 cycles
       that follows it. ``cmd_ready`` rises 265 ``clk`` cycles after the ``rst_n`` pin rises. Core APB registers wait
       during reset and answer during the sweep. Records in the victim queue and results not yet transferred are
       lost
   * - ``presetn``
     - 4 ``pclk`` cycles
     - the register file (settings to reset values) and the ``pclk`` side of every crossing
     - ``apb_ready`` low during reset. ``apb_ready`` stays low until the third rising ``pclk`` edge after ``presetn``
       rises, so an access set up before then gets wait states. The banks take the reset settings within 32 ``clk``
       cycles after ``presetn`` rises, and keep their settings until then
   * - ``trst_n``
     - 2 ``tck`` cycles
     - the TAP, to Test-Logic-Reset with IDCODE
     - ``tdo`` inactive, ``test_mode`` low

A reset of one domain does not disturb the others: host traffic continues through a ``presetn`` or ``trst_n`` reset, and
an APB access to a register-file register completes during ``rst_n``. After ``rst_n`` every status word is zero,
whatever the macro held before, so the table is empty and every bank's free count is 512. The first command accepted
after the sweep is handled normally.

``trst_n`` across a TAP start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The TAP takes an MBIST start at the rising ``tck`` edge that leaves Update-DR, called the start edge here. The
start request, mask and schedule then cross into the ``clk`` domain, and ``trst_n`` returns all three to zero in the
TAP. A start that ``trst_n`` cuts has one of these outcomes, by the time at which ``trst_n`` asserts at the pins:

.. list-table:: TAP start cut by ``trst_n``
   :header-rows: 1

   * - ``trst_n`` asserts
     - Start
   * - before the start edge
     - lost
   * - from the start edge to 4 ``clk`` cycles (29.1 ns) after it
     - free: it runs or is lost
   * - 4 ``clk`` cycles or more after the start edge
     - runs once, with its mask and schedule

The outcome in the window is free because ``clk`` and ``tck`` are asynchronous. The start is lost when ``trst_n``
clears the request and mask before the ``clk`` edge that follows the first edge at which the first stage of their
two-stage synchronizer samples the request. That edge comes at most three ``clk`` cycles after the start edge, one of
them for a first stage that resolves late, and the crossing path may add one more. Where it falls depends on the
phase of ``clk`` against the start edge. Where ``trst_n`` clears the mask while a synchronizer stage samples it,
single bits can be taken as zero, so a start in the window can also run on part of its mask, and with schedule 0 in
place of 1. A ``trst_n`` that asserts together with the start edge, within the skew between the two pins' paths to
the TAP, belongs to the window.

Once a start has been taken, ``trst_n`` does not touch it: a BIST that waits or runs goes on to its end with the mask
of its start, and its results stay readable. ``trst_n`` never starts or repeats a BIST, also when it comes long after
a start whose request is still set in the TAP. The times above hold while ``clk`` runs and a start can be taken (no
BIST running or waiting, and the start edge after the fourth rising ``clk`` edge after ``rst_n`` rises). Otherwise
the start is ignored or lost as described under Memory BIST.

Software or a tester that may have cut a start in the window reads the status after the reset. The first MBIST
capture after the reset shows ``busy`` for a start that was taken, because every BIST lasts far longer than the
scans that lead to that capture. Once ``busy`` falls, the done bits name the macros tested. A start that was lost,
or that ran on part of its mask, is given again.

Bank partition ports
--------------------

Each ``emap_bank`` has the ports below, all on ``clk`` apart from the reset. Every port is registered on both sides
of the boundary, except ``clk``, ``rst_n`` and the scan and test ports.

.. list-table:: Ports of ``emap_bank``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - gated bank clock from the top; engine reset (synchronized again inside)
   * - ``req_valid``
     - in
     - 1
     - command, one per cycle at most; the top never sends more than the bank's four result credits allow
   * - ``req_op``
     - in
     - 4
     - opcode
   * - ``req_id``
     - in
     - 8
     - command id
   * - ``req_bucket``
     - in
     - 8
     - bucket, hashed at the top
   * - ``req_cmd``
     - in
     - 65
     - ``cmd_data[64:0]`` (range, page, dirty, pin)
   * - ``rsp_valid``
     - out
     - 1
     - result, one per command, in command order
   * - ``rsp_data``
     - out
     - 64
     - result word as on ``res_data``
   * - ``rsp_vcount``
     - out
     - 2
     - records that the command produced; the top returns the unused part of its victim credit reservation
   * - ``vic_valid``, ``vic_ready``
     - out, in
     - 1
     - victim record handshake; ``vic_ready`` is registered at the top and the bank may send two more records
       after it falls
   * - ``vic_data``
     - out
     - 64
     - victim record
   * - ``vic_done``
     - in
     - 1
     - pulse: a record of this bank with ``destage`` set was accepted on ``dst_``
   * - ``evict_en``
     - in
     - 1
     - evictor enable
   * - ``evict_watermark``
     - in
     - 10
     - watermark
   * - ``stat_lookup``, ``stat_hit``, ``stat_map``, ``stat_trim``, ``stat_nospace``
     - out
     - 1
     - pulses with every result of that opcode or status, BADRANGE answers included
   * - ``stat_evict``
     - out
     - 2
     - extents evicted by the hand in this cycle
   * - ``bist_start``
     - in
     - 1
     - pulse
   * - ``bist_mask``
     - in
     - 3
     - ``way0``, ``way1``, ``status``
   * - ``bist_busy``
     - out
     - 1
     - BIST running
   * - ``bist_done``, ``bist_fail``
     - out
     - 3
     - per macro, cleared by ``bist_start``
   * - ``idle``
     - out
     - 1
     - nothing in flight, window and victim buffer empty, hand parked, no BIST, no dirty record outstanding
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - chain segments (tied low in the RTL)

Victim credits. The bank's victim buffer holds 12 records. The top holds 10 credits for each bank and reserves three
for every MAP or TRIM that it issues. It returns ``3 - rsp_vcount`` of them with the result and one more for each
record that it takes from ``vic_``. The remaining two places belong to the hand. Since the top cannot tell the hand's
records from the commands' records on ``vic_``, it charges each eviction reported on ``stat_evict`` against the
bank's credits, and the refund for the record then evens it out. The bank reports an eviction on ``stat_evict`` no
later than it offers the record on ``vic_``.

Clock gates
-----------

Each bank's clock and the clock of the top's command queue, result buffers and victim queue pass through a root gate. The top opens
a bank's gate one cycle before it issues a command to the bank, on any change of the bank's evictor settings and on
a BIST start. The gate stays open while a result or victim credit is out to the bank and while ``idle`` reads low.
It closes after the top has read ``idle`` high for three consecutive cycles with no credit out, counting only cycles
at least six cycles after the gate last opened. In test mode and during BIST every root gate is open.

Leaf gates inside each bank and in the top's own logic (instances ``u_leaf_*``) are not opened by test mode alone.
Their test enable is ``test_mode && scan_en`` (``scan_hold`` at the top), so they are open during
shift, and in capture and BIST they follow their functional enables. A memory output register's enable includes
every read of its macro (pipeline, hand, reset sweep and BIST), so a BIST read loads it although the test enable
is low. None of this is visible at the pins.

Revisions
---------

Revision 1 is the function of release 1.2, revision 2 that of release 1.3, revision 3 that of release 1.4, revision
4 that of release 1.5 and revision 5 that of release 1.6. Release 1.3 brings revision 2 into release 1.2's layouts as
a functional ECO. Releases 1.4 to 1.6 keep the bank of release 1.3 and lay the top out anew. Commands with their
results and records, registers, ports and timing are the same in all five, and so is every rule that sets or keeps
reference bits and heat. Because no port of revision 1 depends on heat, heat becomes visible only through the
evictor of revisions 2 to 5.

.. list-table:: Differences between the revisions
   :header-rows: 1

   * - Item
     - Revision 1 (release 1.2)
     - Revision 2 (release 1.3)
     - Revision 3 (release 1.4)
     - Revision 4 (release 1.5)
     - Revision 5 (release 1.6)
   * - hand at a valid, clean, unpinned way with the reference bit clear
     - evicted
     - heat above zero lowered by one, evicted at heat zero
     - as revision 2
     - as revision 2
     - as revision 2
   * - progress of a visit, for parking
     - an eviction or a cleared reference bit
     - an eviction, a cleared reference bit or a lowered heat
     - as revision 2
     - as revision 2
     - as revision 2
   * - visit that evicts a way left alone from state ``(r, h)``
     - ``r + 1``
     - ``r + h + 1``
     - as revision 2
     - as revision 2
     - as revision 2
   * - IDCODE
     - 0x1E3A0001 (version 1)
     - 0x2E3A0001 (version 2)
     - 0x2E3A0001 (version 2)
     - 0x2E3A0001 (version 2)
     - 0x2E3A0001 (version 2)
   * - APB ``ID``
     - 0x454D4150
     - 0x454D4150
     - 0x454D4150
     - 0x454D4150
     - 0x454D4150
   * - ``BIST_CTRL`` written after ``BIST_START``
     - can change the run that the start begins
     - as revision 1
     - does not change it
     - as revision 3
     - as revision 3
   * - ``BIST_STATUS`` and MBIST ``busy`` after a start
     - 0 until the start has crossed into ``clk``
     - as revision 1
     - 1 from the start's write
     - as revision 3
     - as revision 3
   * - ``BIST_DONE`` and ``BIST_FAIL`` cleared
     - when the start is taken
     - as revision 1
     - when its run begins
     - as revision 3
     - as revision 3
   * - ``busy`` after the last results
     - falls with them
     - as revision 1
     - falls two ``clk`` cycles later
     - as revision 3
     - as revision 3
   * - start taken just before ``rst_n``
     - can run again after the sweep
     - as revision 1
     - runs at most once
     - as revision 3
     - as revision 3
   * - settings word during ``presetn``
     - reloaded with the reset values while the core may take it
     - as revision 1
     - held until ``presetn`` rises
     - as revision 3
     - as revision 3
   * - ``BIST_START`` while another start waits
     - merged with the waiting start, or ignored by the test controller
     - as revision 1
     - as revision 1, but a merged start takes the later ``BIST_CTRL`` value
     - ignored by the register file
     - as revision 4
   * - ``BIST_START`` completed during ``rst_n`` just after a start
     - lost when the settings word of the earlier start is still presented
     - as revision 1
     - as revision 1
     - as revision 1
     - runs once after the sweep
   * - MBIST ``busy`` while ``rst_n`` is low
     - 0
     - as revision 1
     - 1 after an odd number of TAP starts
     - 0, except that the capture reached straight from the Update-DR of a TAP start given during the reset can
       read 1
     - 0, except that the capture reached straight from the Update-DR of a TAP start given during the reset can
       read 1
