Production test
===============

The engine is tested through an IEEE 1149.1 TAP, 16 full-scan chains and a March C- memory BIST on all 13 SRAM
macros. The TAP selects test mode and runs BIST, and the scan chains and their enable are plain chip pins. BIST can
also be run by software over APB. Every flop on the ``clk`` and ``pclk`` branches is scanned, 17,959 in all (3,947 at
the top and 3,503 in each bank). The 118 flops of the TAP on ``tck`` are not.

TAP
---

The instruction register is 4 bits long. It captures 0001 and is shifted least significant bit first, like every
data register. Test-Logic-Reset, entered with ``trst_n`` low or with five ``tck`` cycles of ``tms`` high, selects
IDCODE and ends test mode. ``tms`` and ``tdi`` are sampled on the rising edge of ``tck``, and ``tdo`` changes on the
falling edge.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Effect
   * - 0001
     - IDCODE
     - IDCODE, 32 bits
     - none; selected after Test-Logic-Reset
   * - 0100
     - SCAN_MODE
     - BYPASS, 1 bit
     - ``test_mode`` high while it is the current instruction
   * - 0101
     - MBIST
     - MBIST, 32 bits
     - reads BIST results and starts BIST
   * - 1111 and every other code
     - BYPASS
     - BYPASS, 1 bit
     - none

.. list-table:: IDCODE register (0x2E3A0001)
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:28
     - version
     - 0x2
   * - 27:12
     - part number
     - 0xE3A0
   * - 11:1
     - manufacturer
     - 0
   * - 0
     - fixed
     - 1

The version field tells the register maps apart. Release 1.2 (revision 1) reads 0x1E3A0001. Releases 1.3 to 1.6
(revisions 2 to 5) read 0x2E3A0001, because revisions 3 to 5 mend the BIST start and status crossings without
changing a register.

The MBIST register captures the BIST status in Capture-DR and acts on the shifted value in Update-DR.

.. list-table:: MBIST register, captured
   :header-rows: 1

   * - Bits
     - Field
   * - 31:19
     - ``fail[12:0]``, one bit per macro
   * - 18:6
     - ``done[12:0]``, one bit per macro
   * - 5:1
     - 0
   * - 0
     - ``busy``, BIST running or waiting to run

.. list-table:: MBIST register, shifted in
   :header-rows: 1

   * - Bits
     - Field
   * - 31:15
     - ignored
   * - 14
     - 1 starts BIST at Update-DR
   * - 13
     - schedule: 0 all at once, 1 one bank at a time
   * - 12:0
     - macro mask

``busy`` reads 1 from the Update-DR that starts BIST until the run has ended, or until the start has been ignored
or lost. The result bits change only while ``busy`` is high, at least two ``clk`` cycles before it falls, so every
capture that shows ``busy`` low shows the results of the finished run. A read must shift in bit 14 as 0, or Update-DR
starts BIST again.

Test mode
---------

``test_mode`` rises at Update-IR of SCAN_MODE and stays high while the TAP waits in Run-Test/Idle, with ``tck``
running or stopped. It falls at Update-IR of any other instruction and in Test-Logic-Reset. While it is high:

- the asynchronous resets of all flops come straight from ``rst_n`` and ``presetn``, and the reset synchronizers are
  bypassed;
- every root clock gate is open (the four bank gates and the gate of the command and victim queues);
- every leaf clock gate is open while ``scan_en`` is also high, so shift clocks every flop. Each leaf gate takes
  ``test_mode && scan_en`` as its test enable (``scan_hold`` at the top), so with ``scan_en`` low a capture clocks
  only the registers whose functional enable the loaded pattern sets, and the others hold;
- while ``scan_en`` is also high, ``cmd_ready``, ``res_valid``, ``dst_valid``, ``apb_ready`` and ``apb_slverr`` are
  held low, and ``res_data``, ``dst_data`` and ``apb_rdata`` are held at zero, so shifting never toggles the host,
  flash or APB interfaces.

``scan_en`` acts only in test mode. Outside it the pin is ignored by the output gating and the leaf gates, but it
still selects the scan input of every flop, so the tester must hold it low in functional mode and while it works the
TAP. ATPG must model the leaf gates (the ``sg13g2_slgcp_1`` cells under ``u_leaf_*``) as clock gates whose enable
is part of the capture logic.

Scan chains
-----------

Chain ``k`` runs from ``scan_in[k]`` through a segment of top flops, then through segment ``k mod 4`` of bank
``k div 4``, and leaves at ``scan_out[k]``. The four segments of a bank are the same in every bank copy. The chains
are ordered by placement, so their order changes with each layout. The order of every flop is given by the chain
description file (below), which ``make handoff-chains`` writes from the routed netlists. The chain lengths and lockup
latches in this section are those of the chain check in make checks of release 1.6's pre-release runs
(bank_eco_pre_6, top_rev5_pre_2). The split into top and bank segments is that of the top's chain report
(``scan_chains.json``) and of the chain description file of release 1.6's hand-off checks. The bank segments are
those of release 1.2, because the bank's ECO added no flop.

.. list-table:: Chain lengths
   :header-rows: 1

   * - Chains
     - Top segment
     - Bank segment
     - Length
   * - 0, 8, 12
     - 247
     - 875 (segment 0)
     - 1,122
   * - 4
     - 248
     - 875 (segment 0)
     - 1,123
   * - 1, 5
     - 246
     - 876 (segment 1)
     - 1,122
   * - 9, 13
     - 247
     - 876 (segment 1)
     - 1,123
   * - 2, 6
     - 247
     - 876 (segment 2)
     - 1,123
   * - 10, 14
     - 246
     - 876 (segment 2)
     - 1,122
   * - 3, 7
     - 246
     - 876 (segment 3)
     - 1,122
   * - 11, 15
     - 247
     - 876 (segment 3)
     - 1,123

The longest chain is 1,123 flops and the shortest 1,122 (0.09% apart). A full load or unload therefore takes 1,123
shift cycles. No chain has an inverter on it, so every flop holds the value that was shifted in.

A lockup latch (``sg13g2_dllrq_1``, transparent while its clock is low) sits wherever a chain leaves one clock
branch for another, and is clocked by the branch that it leaves. It holds the last bit of the branch through the
rising edge, so a late edge on the next branch cannot take the new value. The latches add no shift cycle. Each is
named ``chainK_lockupN`` and follows the first ``N`` flops of the top segment of chain ``K``, so ``N`` equal to the
segment length marks the latch at the end of the segment. The banks have one clock branch each and need none inside.
The layouts have 35:

.. list-table:: Lockup latches
   :header-rows: 1

   * - Where
     - Chains
     - Count
   * - end of the top segment, ahead of the bank (bank boundary), leaving ``clk``
     - all
     - 16
   * - leaving a root-gated branch of ``clk`` (command queue, result buffer, victim queue or skid buffers) for ``clk``
     - all
     - 16
   * - leaving ``pclk`` (register file) for the root-gated branch of the victim queue
     - 13, 14, 15
     - 3

Of the 35 latches, 32 are clocked from ``clk`` and 3 from ``pclk``. The ``tck`` domain is not scanned, and no chain
ends on the first stage of a synchronizer. ``scan_en`` is a chip pin that reaches the scan enable of every scan flop
in both levels through a buffer tree, and through ``test_mode && scan_en`` the test enable of every leaf gate.

A leaf gate does not change the clock branch. When the layout sorts flops by branch for stitching, it traces each
flop's clock back through any leaf gate to the net that clocks the gate, because the tree balances every leaf gate of
a branch with the other registers on that branch. Chains therefore pass between leaf groups of one branch without a
latch, and the lockup latches stand where they stood before the leaf gates. The hold of a chain link between two
leaf groups is timed in the ``shift`` mode at both corners like any other path.

Shift and capture timing
~~~~~~~~~~~~~~~~~~~~~~~~

Shift is timed at 25 MHz (the ``shift`` mode of the constraints), with ``clk`` and ``pclk`` driven in phase from one
tester clock. The scan pins have 40% of the 40 ns period on each side. Their delays are counted from the mean
arrival of ``clk`` at its registers, so the tester edge stands for the middle of the clock tree.

.. list-table:: Scan pins in the ``shift`` mode
   :header-rows: 1

   * - Pin
     - Constraint
     - Netlist simulation
   * - ``scan_in[15:0]``
     - may change from 0 to 16 ns after a rising edge, then stable until the next rising edge
     - changes at the falling edge, 20 ns after the rising edge
   * - ``scan_out[15:0]``
     - changes within 0 to 24 ns after a rising edge, so it can be strobed from 24 ns to 40 ns
     - strobed 30 ns after the rising edge, 10 ns ahead of the next
   * - ``scan_en``
     - held at 1 in ``shift`` and at 0 in ``capture``; the layout bounds its tree to 16 ns
     - rises one 40 ns period ahead of the first shift edge

The project's flat timing of the layouts of release 1.6 (make checks of release 1.6's pre-release runs,
bank_eco_pre_6 and top_rev5_pre_2) gives the ``shift`` mode 6.180 ns of setup slack at the slow corner (2.081 ns at
the ports) and 0.046 ns of hold slack at the fast corner.

Capture runs at the functional periods (``capture`` mode): ``clk`` at 7.2727 ns and ``pclk`` at 20 ns, asynchronous
to each other, with ``scan_en`` low. The tester leaves one whole 40 ns period after it lowers ``scan_en`` and before
it raises it again, because the enable is bounded to 16 ns and not timed as a path.

Since the leaf gates take ``scan_en`` on their test enable, the bound covers them too. ``make check-scan-enable``
times ``scan_en`` flat across both levels at the slow corner, from its pin to the test enable of every leaf gate (205:
39 in each bank and 49 at the top) and to the scan enable of every flop (17,959), against the 16 ns bound of the
layout constraints (``constraints/emap_top/flow.sdc``). In make checks of release 1.6's pre-release runs
(bank_eco_pre_6, top_rev5_pre_2) the latest arrival is 14.720 ns at a leaf gate and 14.612 ns at a flop, and the worst
slack 0.983 ns, at the scan enable of a flop in bank 0. The checks note describes it
(``scripts/checks/scan_enable.py`` and ``scan_enable.tcl``).

Chain description file
~~~~~~~~~~~~~~~~~~~~~~

``make handoff-chains`` traces every chain in the routed netlists of the top and the bank, from ``scan_in[k]`` through
buffers and the bank instance to ``scan_out[k]``, and writes ``build/handoff/emap_top_scan_chains.txt``. It then
compares each chain with the chain reports that the flow wrote while stitching (``scan_chains.json`` of each level):
ports, length, the top flops in order, the bank segment in order, the bank instance and the lockup latch counts. Any
difference fails the target and no file is written. The file is a build output and is not kept in the repository.

The file is plain text, one record to a line, with fields separated by one space. Names never hold a space.

.. code-block:: text

   file     = header chain{16}
   header   = "format emap-scan-chains 1" NL
              "design " DESIGN NL
              ( "netlist " FILE " " SHA256 NL ){2}
              "chains " COUNT NL
   chain    = "chain " K " " SCAN_IN " " SCAN_OUT " " LENGTH " " LOCKUPS NL
              element*
              "end " K " " SIGN NL
   element  = ( "flop" | "lockup" ) " " N " " SIGN " " CLOCK " " CELL " " PATH NL
            | ( "enter" | "leave" ) " " N " " SIGN " " PIN NL

The records of a chain are in shift order, from ``scan_in`` to ``scan_out``.

.. list-table:: Fields
   :header-rows: 1

   * - Field
     - Meaning
   * - ``FILE``, ``SHA256``
     - file name and SHA-256 digest of each routed netlist that was traced (top, then bank)
   * - ``K``, ``SCAN_IN``, ``SCAN_OUT``
     - chain number and its chip pins, such as ``scan_in[3]``
   * - ``LENGTH``, ``LOCKUPS``
     - flops and lockup latches on the chain
   * - ``N``
     - for a flop, its position from ``scan_in`` (1 to ``LENGTH``); for the other records, the number of flops
       ahead of it
   * - ``SIGN``
     - ``+`` where the value equals the bit shifted in at ``scan_in``, ``-`` where an odd number of inverters lies
       between; on the ``end`` record, the sign at ``scan_out``
   * - ``CLOCK``
     - chip clock pin (``clk`` or ``pclk``) that drives the flop's clock pin or the latch's ``GATE_N`` through the
       tree, the root gates and the leaf gates, with a leading ``~`` if the clock is inverted on the way
   * - ``CELL``
     - kit cell of the instance
   * - ``PATH``
     - instance path in the routed netlists: ``/`` separates the top's bank instance from the name inside the bank
       (``u_bank2/u_pipe.stage3[90]$_DFF_PN0_``), and each name is written as the netlist has it, without the
       Verilog escape
   * - ``PIN``
     - pin of the bank instance where the chain enters or leaves it, such as ``u_bank1/scan_in[2]``

After ``LENGTH`` shift cycles, the flop at position ``N`` holds the bit applied at ``scan_in`` in shift cycle
``LENGTH - N + 1``, inverted if its sign is ``-``. The flop at position ``LENGTH`` drives ``scan_out``, so on unload
the flop at position ``N`` appears at ``scan_out`` after ``LENGTH - N`` shift cycles.

Memory BIST
-----------

Each bank has a BIST engine for its two way macros and its status macro, and the top has one for the victim queue.
All engines run March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) with a solid background through
the macros' BIST ports. That is ten operations on each of 256 words, or 2,560 cycles per port at 137.5 MHz. Both
ports of each two-port status macro are tested, one after the other, so a bank takes 5,120 cycles. The engines hold
each macro port quiet for a cycle before and after its ``BIST_EN`` changes.

During BIST the root gates are open (``test_mode || bist_active``), but ``scan_en`` is low, so every leaf gate
follows its functional enable. BIST holds the pipeline's inputs quiet, so the leaf gates of idle functional registers
stay closed. A bank engine's capture registers are clocked while their macro is under test (``busy`` and its mask
bit), and the memory output registers open on every BIST read of their macro, because their enable is the OR of all
reads.

.. list-table:: Macro numbering of the mask, ``done`` and ``fail`` bits
   :header-rows: 1

   * - Bit
     - Macro
     - Instance in the netlists
     - Type
   * - 0, 3, 6, 9
     - ``way0`` of bank 0, 1, 2, 3
     - ``u_bankB/u_way0.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
   * - 1, 4, 7, 10
     - ``way1`` of bank 0, 1, 2, 3
     - ``u_bankB/u_way1.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
   * - 2, 5, 8, 11
     - ``status`` of bank 0, 1, 2, 3
     - ``u_bankB/u_status.u_macro``
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
   * - 12
     - ``victim``
     - ``u_victim_ram.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``

A start is taken only when no BIST is running or waiting. It pulls ``cmd_ready`` low. The test controller then
waits until every command has finished and the victim queue is empty, clears ``done`` and ``fail``, and starts the
engines of the selected macros. With schedule 0 all of them run together, and with schedule 1 the banks run one
after the other (bank 0 to 3, then ``victim``) to lower the peak test power. When the last selected macro is done,
``cmd_ready`` rises again. A TAP start with an empty mask is ignored. BIST destroys the contents of the macros it
tests. A bank whose status macro was tested ends with an empty table, but after a BIST of a way macro alone the
bank's table is undefined and ``rst_n`` must be pulsed.

.. list-table:: BIST time in ``clk`` cycles, all 13 macros (make sims of release 1.6's pre-release runs)
   :header-rows: 1

   * - Schedule
     - March operations
     - Measured from the start access to ``cmd_ready`` high
   * - 0, all at once
     - 5,120
     - 5,146 from the TAP, 5,149 to 5,151 from APB (37.5 us)
   * - 1, one bank at a time
     - 23,040 (4 x 5,120 + 2,560)
     - 23,109 to 23,111 from APB (168 us)

The extra cycles are the crossing of the start request into ``clk``, the wait for an idle engine and the quiet
cycles around ``BIST_EN``. A start from APB also passes the settings handshake of the register file.

BIST of all 13 macros at once (schedule 0) draws 101.7 mW at the typical corner, cells and macros together, and its
static drop is 0.681% of the supply at 1.25 times that load (drop check over 2,400 cycles of March C-, make checks of
release 1.6's pre-release runs, bank_eco_pre_6 and top_rev5_pre_2). The worst supply tap then carries 19.0 mA. One bank
at a time (schedule 1) has the lower peak. Both schedules and the scan and TAP loads are compared under Test-mode
power below.

.. list-table:: Result registers
   :header-rows: 1

   * - Access
     - Register
     - Bits
   * - TAP, MBIST instruction
     - MBIST data register
     - [31:19] fail, [18:6] done, [0] busy
   * - APB 0x010 (RW)
     - ``BIST_CTRL``
     - [12:0] mask, reset 0x1FFF; [16] schedule
   * - APB 0x014 (WO)
     - ``BIST_START``
     - write 1 to bit 0 to start with ``BIST_CTRL``
   * - APB 0x018 (RO)
     - ``BIST_STATUS``
     - [0] running or waiting to run
   * - APB 0x01C (RO)
     - ``BIST_DONE``
     - [12:0] macro tested since the last start
   * - APB 0x020 (RO)
     - ``BIST_FAIL``
     - [12:0] macro failed since the last start

A macro has passed when its ``done`` bit is 1 and its ``fail`` bit is 0.

Procedures
----------

Scan shift and capture:

1. Hold ``scan_en`` low, ``rst_n`` and ``presetn`` high, and start ``tck``. Pulse ``trst_n`` low for at least two
   ``tck`` cycles with ``tms`` high, then take the TAP to Run-Test/Idle.
2. Read IDCODE (shift 32 bits in Shift-DR) and compare it with 0x2E3A0001 (0x1E3A0001 on release 1.2).
3. Shift 0100 into the instruction register and go through Update-IR to Run-Test/Idle. ``tck`` may then stop.
4. Stop ``clk`` and ``pclk`` low and raise ``scan_en``. Drive ``scan_in`` while the clocks are low, strobe
   ``scan_out`` before each rising edge, and give 1,123 rising edges of ``clk`` and ``pclk`` together at 25 MHz to
   load every chain.
5. Lower ``scan_en``, wait one 40 ns period and give the capture pulses at the functional periods. ``clk`` and
   ``pclk`` are asynchronous in capture, so a pattern pulses one of them, or masks the flops behind the crossings.
6. Raise ``scan_en``, wait one 40 ns period and shift 1,123 cycles to unload, loading the next pattern at the same
   time.
7. To leave test mode, lower ``scan_en``, restart ``tck`` and shift any other instruction into the instruction
   register (or take the TAP to Test-Logic-Reset). ``test_mode`` falls at Update-IR. Then run ``clk`` and ``pclk``
   at their functional periods and pulse ``rst_n`` and ``presetn``, because every flop still holds the last pattern.

Memory BIST over the TAP:

1. After ``rst_n``, wait until ``cmd_ready`` is high (265 ``clk`` cycles after the ``rst_n`` pin rises). A start
   whose start edge comes before the third rising ``clk`` edge after ``rst_n`` rises is lost.
2. Shift 0101 into the instruction register.
3. Shift ``{17'b0, 1'b1, schedule, mask[12:0]}`` into the data register. Update-DR starts BIST.
4. Poll by shifting 32 zeros until bit 0 (``busy``) reads 0, or wait the time in the table above. ``busy`` reads 1
   from Update-DR on. A ``trst_n`` soon after Update-DR can lose the start. The interface specification gives
   the times (Resets), and a capture after the reset shows whether the start was taken.
5. Read ``fail`` from bits 31:19 and ``done`` from bits 18:6 of the last capture.

Memory BIST over APB: write the mask and schedule to ``BIST_CTRL``, write 1 to ``BIST_START``, poll
``BIST_STATUS`` until bit 0 is 0, then read ``BIST_DONE`` and ``BIST_FAIL``. Reads of these core registers wait up
to 8 ``pclk`` cycles for the crossing.

A failing macro is read back the same way over either path. Its bit is 1 in ``fail`` (bits 31:19 of the MBIST
register, or ``BIST_FAIL``), and the macro table above names the instance. Both paths show the results of the last
start, whichever path started it, until the next start clears them as its run begins, or ``rst_n`` clears them. BIST
ends by itself, and the MBIST instruction may stay in the TAP, because only SCAN_MODE raises ``test_mode``.

Test-mode power
---------------

Each test load is measured with the analysis of the idle and drop checks (``make check-test-power``): the final
netlists of both levels with their typical parasitics at the typical corner, and switching activity from a
zero-delay simulation of those netlists. The bench (``tests/power/emap_power_tb.sv``) drives only the chip's pins,
as a tester would, and its random bits come from a fixed xorshift sequence.

.. list-table:: Test loads
   :header-rows: 1

   * - Load
     - Conditions
     - Average over
     - Peak window
   * - scan shift
     - SCAN_MODE over the TAP, which opens every root gate, then ``tck`` stopped, ``clk`` and ``pclk`` in phase at
       25 MHz, ``scan_en`` high and random bits on all 16 ``scan_in``
     - the unload of a captured response while the next random pattern loads, 1,123 shift cycles (44.92 us), the
       longest chain in the chain reports
     - 64 shift cycles (2.56 us)
   * - capture
     - after a random load, ``scan_en`` low for 40 ns, then one ``clk`` pulse of the functional period with ``pclk``
       and ``tck`` held low
     - one ``clk`` period around the pulse (7.272 ns)
     - the same cycle
   * - BIST, schedule 1
     - all 13 macros one bank at a time, started over APB, with ``pclk`` and ``tck`` running
     - start to the end of BIST, 23,091 ``clk`` cycles (168 us)
     - 352 ``clk`` cycles (2.56 us)
   * - TAP alone
     - an IDCODE read, 64 random bits through BYPASS and an MBIST register read, with the engine idle after reset
       and ``clk`` and ``pclk`` running
     - 180 ``tck`` cycles (9 us)
     - 50 ``tck`` cycles (2.5 us)
   * - BIST, schedule 0
     - all 13 macros at once, started over APB, as in the drop check
     - 2,400 ``clk`` cycles of March C- (17.45 us)
     - 352 ``clk`` cycles (2.56 us)

The peak is the largest power over windows of the stated length. The windows tile each load from its start, and
the shorter window left at its end is not searched. The toggles of every window are counted in the simulation,
the two busiest are analysed, and the larger result is the peak. Windows of about 2.5 us are short against the loads
and long against the time constants of the supply grid, so a static drop analysis applies to them. Capture runs at
speed for one cycle, so that cycle is its window, and its average and peak are the same figure. A static analysis
treats the cycle as a steady current, which overstates its drop.

Figures below are from ``make check-test-power`` in make checks of release 1.6's pre-release runs (bank_eco_pre_6,
top_rev5_pre_2). The bench takes the number of shift cycles from the chain reports (``scan_chains.json`` of the top),
so every load and unload runs the length of the longest chain.

.. list-table:: Power of each load at the typical corner, cells and macros together
   :header-rows: 1

   * - Load
     - Average (mW)
     - Macros in the average (mW)
     - Peak (mW)
     - Macros at the peak (mW)
   * - host workload
     - 55.23
     - 6.13
     - not analysed
     - not analysed
   * - idle, hands parked
     - 4.02
     - 0.02
     - not analysed
     - not analysed
   * - BIST, schedule 0
     - 101.73
     - 77.49
     - 103.87
     - 78.87
   * - scan shift
     - 61.51
     - 10.31
     - 62.78
     - 10.90
   * - capture
     - 133.17
     - 22.03
     - 133.17
     - 22.03
   * - BIST, schedule 1
     - 25.01
     - 7.97
     - 35.99
     - 18.27
   * - TAP alone
     - 3.96
     - 0.00
     - 3.96
     - 0.00

- Capture is the heaviest test load. Its cycle draws 133.17 mW, 31% more than BIST of schedule 0, because the flops take
  their functional next state from a random one at the core clock with every root gate open, and each leaf gate opens
  wherever the loaded pattern sets its enable. At 1.25 times that load the static drop is 1.128% of the supply on VDD
  and 1.013% on VSS, top and bank together. The tap most loaded against its width, the centre VSS tap on the north edge,
  carries 25.41 mA of its 150 mA. The macros take 22.03 mW of the cycle, against 29.86 mW of release 1.3's 139.04 mW
  and 14.48 mW of release 1.5's 120.45 mW. Their share varies from layout to layout because their enables come from
  scan flops and follow the random pattern. No other test load draws more than BIST of schedule 0, so no other was
  analysed for drop.
- Scan shift at 25 MHz draws 61.51 mW. The macros take 10.31 mW of it, because their enables and addresses come
  from scan flops and follow the shifted bits. The busiest windows come late in the load, once the random pattern has
  replaced most of the captured response on the chains.
- One bank at a time lowers the peak of BIST from 103.87 to 35.99 mW (35%). The saving is mostly in the macros and
  the engines that wait. BIST holds every root gate open in both schedules, but the leaf gates of idle registers stay
  closed, so the clock trees draw 12.24 mW in schedule 0 and 10.19 mW in schedule 1 on average. Schedule 1 runs 4.5
  times as long, at 25.01 mW on average.
- The TAP alone draws 3.96 mW, about as much as the idle engine (4.02 mW), whose clocks run in the same way. The
  118 flops on ``tck`` add nothing visible.

The figures hold for random patterns. ATPG patterns whose unspecified bits are filled with repeated values toggle
fewer flops in shift and capture and draw less.

Netlist simulations
-------------------

Three checks run on the final netlists of both levels with the kit's cell and SRAM models, from an unknown
start state (``make sims``, or ``sim-scan``, ``sim-bist`` and ``sim-xcheck`` alone). Each check runs in zero delay
and, for scan and BIST, with the delays of the extracted parasitics at the slow corner (late delays) and at the fast
corner (early delays). The delays of both levels are written together, with every bank expanded from its own
netlist and parasitics. In a timed run a timing violation at a cell makes its state unknown, and any violation at a
cell after the check has begun fails the run. At the slow corner each run of release 1.6 logged 218 timing
violations, all before the check began, while the netlist settles from its unknown start. The
fast runs logged none. Results and logs go to ``build/sims`` (``build/sims_rev5`` for release 1.6). The figures of
this section come from ``make sims LEVEL_SUFFIX=_rev5`` in release 1.6's pre-release runs, in which all 18 runs
passed (``runs/checks/sims_rev5.txt``).

- **Scan shift** enters test mode through the TAP as in the procedure above, checks IDCODE, and shifts a random
  stream of 1,379 bits (the longest chain plus 256) through all 16 chains. It measures each chain's length as the
  delay at which ``scan_out`` follows ``scan_in``, and compares it with the chain report. It also checks that the
  functional outputs stay low at every strobe.
- **Memory BIST** runs all 13 macros from the TAP (schedule 0) and from APB (schedule 1), and checks ``done``,
  ``fail`` and ``busy`` over both the TAP and APB. Four more runs each give one macro a stuck bit, in a copy of the
  kit's SRAM model that is written at run time, and check that ``BIST_FAIL`` and the MBIST register name exactly
  that macro. Every BIST run is repeated at both corners.
- **Reset** starts every flop unknown, holds each reset for its minimum low time, and then samples ``cmd_ready``,
  ``res_valid``, ``dst_valid``, ``apb_ready``, ``apb_slverr`` and ``tdo`` on every edge of their clocks through the
  status sweep, an APB read, an IDCODE read and one LOOKUP. No sample may be unknown.

.. list-table:: Results on the final netlists of release 1.6 (make sims of release 1.6's pre-release runs)
   :header-rows: 1

   * - Check
     - Runs
     - Result
   * - scan shift
     - zero delay, slow, fast
     - all 16 chains at their reported length (1,122 or 1,123), 256 or 257 bits compared on each, outputs low in
       1,379 of 1,379 strobes
   * - BIST, good macros
     - TAP schedule 0 and APB schedule 1, each in zero delay, slow and fast
     - ``done`` 0x1FFF, ``fail`` 0x0000 over APB and the TAP, ``busy`` 0
   * - BIST, stuck bit in ``way1`` of bank 2 (word 37, bit 21 at 1), APB schedule 0
     - slow, fast
     - ``fail`` 0x0080 (macro 7) over APB and the TAP, ``done`` 0x1FFF
   * - BIST, stuck bit in ``status`` of bank 1 (word 200, bit 9 at 0), TAP schedule 0
     - slow, fast
     - ``fail`` 0x0020 (macro 5) over APB and the TAP, ``done`` 0x1FFF
   * - BIST, port B output bit 3 of ``status`` of bank 3 stuck at 1, APB schedule 0
     - slow, fast
     - ``fail`` 0x0800 (macro 11) over APB and the TAP, ``done`` 0x1FFF, found only by the port B pass
   * - BIST, stuck bit in ``victim`` (word 255, bit 63 at 0), TAP schedule 0
     - slow, fast
     - ``fail`` 0x1000 (macro 12) over APB and the TAP, ``done`` 0x1FFF
   * - reset, four states
     - zero delay
     - no unknown sample on any of the six outputs

Every check is also run on a bad input (``make sim-cases``) and must fail there with the stated message:

.. list-table:: Bad inputs
   :header-rows: 1

   * - Check
     - Bad input
     - Failure
   * - scan shift
     - a copy of the top netlist in which flop 120 of chain 5 is bypassed
     - chain 5 measures one flop short of its report
   * - scan shift
     - expected IDCODE 0x1E3A0002
     - IDCODE mismatch
   * - memory BIST
     - stuck bit in macro 7 with a good result expected
     - ``BIST_FAIL`` 0x0080 where 0 was expected
   * - reset
     - ``rst_n`` never asserted
     - ``cmd_ready`` unknown from its first sample

Some things are not covered by these runs:

- Capture is not simulated. The runs load and unload the chains but apply no test patterns, which belong to ATPG.
- The kit's SRAM models take their setup and hold limits from the delay file but ignore their own violations, so
  a violation at a macro is counted in the run's log and not judged. The runs counted none. Timing at the macro pins
  is covered by the sign-off timing runs.
- The first stage of every synchronizer (53 of them) has its checks on D removed from the delay file, because it
  samples an asynchronous input by design and the simulation would otherwise carry an unknown into the handshake
  behind it.
- The delay file gives the arcs that the timer leaves out (reset to output and arcs from tied inputs, 20,646 of
  420,797 in make sims of release 1.6) a delay of zero.
- The reset check is run in zero delay only.

Hand-off checks
---------------

Two targets check what the test engineers and the chip integrators are given. Both read the views of the final
layout and start no layout stage (``HANDOFF_VIEWS`` can name a copy of the two level folders), and both fail on a
missing file.

- ``make handoff-chains`` writes the chain description file and compares it with the flow's chain reports, as
  described above.
- ``make handoff-readback`` reads every hand-off view of both levels as an integrator would and writes one report,
  ``build/handoff/readback.txt``. Any mismatch, and any warning or error of a reader, fails it.

.. list-table:: Read-back of the views of each level
   :header-rows: 1

   * - View
     - Read by
     - Compared
   * - netlist ``L.v``
     - the timer, linked with the kit's cells and memories (and the bank views at the top)
     - its ports are the reference for the other views
   * - abstract ``L.lef``
     - the layout tool, after the kit's technology LEF
     - class BLOCK, size, every signal pin against the netlist ports and their direction, VDD and VSS, every pin
       shape inside the outline
   * - timing views ``L_slow.lib``, ``L_typ.lib``, ``L_fast.lib``
     - the layout tool, one corner after the other
     - the cell's pins against the netlist ports, and the same arcs at every corner
   * - ``final.gds``
     - KLayout with the kit's layer map
     - a single top cell named after the level, its outline against the LEF size, every LEF pin labelled and every
       label on a drawn pin shape inside its LEF pin
   * - parasitics ``L_slow.spef``, ``L_fast.spef``
     - the script, and the timer with the netlist and that corner's Liberty
     - a D_NET for every netlist net and a netlist net for every D_NET, no unannotated driver
   * - constraints ``L.sdc`` and every mode's SDC listed in ``signoff/L.toml``
     - the timer with the netlist and the slow Liberty, one session each
     - read without a warning

Each check has been seen to fail on a bad input. ``make handoff-chains-case`` swaps two flops of chain 6 in a copy of
the top netlist (``tests/cases/handoff/chain_reorder.json``) and bypasses a flop of chain 11 in another
(``chain_break.json``), and the description must refuse both. ``make handoff-readback-cases`` spoils one view at a
time in a linked copy of the views (``tests/cases/handoff/readback.json``): a renamed LEF pin, a wrong LEF size, a
renamed Liberty pin at one corner, a GDS label taken out, a D_NET taken out, an SDC line that names no port, and a
missing timing view. Each must fail with its own message.

.. list-table:: Hand-off checks of release 1.6 (``make handoff-checks-rev5`` in its pre-release runs)
   :header-rows: 1

   * - Target
     - Result
   * - ``handoff-chains``
     - PASS, 16 chains of 1,122 to 1,123 flops and 35 lockup latches agree with the flow's chain reports
   * - ``handoff-chains-case``
     - PASS, the reordered and the broken chain both fail
   * - ``handoff-readback``
     - PASS, every view of both levels reads back without a mismatch (16 s)
   * - ``handoff-readback-cases``
     - PASS, 7 of 7 spoiled views caught

An earlier layout failed the read-back at the top on three repair buffers that drove no load, so their nets had no
D_NET in either SPEF. The flow now removes such buffers at global routing and after each ECO round.

The read-back also reports what it does not judge. The area in each level's Liberty is not its LEF footprint (928,650
um2 against 983,412 um2 for the bank, 4,566,980 um2 against 5,165,314 um2 for the top). ``rst_n`` and ``test_mode`` of
the bank, and ``rst_n``, ``presetn`` and ``trst_n`` of the top, have a setup arc and no hold arc, and the 39 unread
inputs of the top have no arc at all.

Revision 2
----------

Release 1.3 changes the hand's eviction rule and the IDCODE value (interface specification, section Revisions). The
testbench and reference model stay locked for release 1.2, and the locked bench still runs on release 1.2's RTL.
Revision 2 is verified by a patched copy of both (``eco/``, applied under ``build/eco/`` by ``make eco-sources``),
by the heat cases below, which ran on release 1.2's RTL before the ECO, and by a gate-level simulation of the TAP on the
ECO'd top.

Testbench of revision 2
~~~~~~~~~~~~~~~~~~~~~~~

The patch changes the model's hand and the bench's evictor cases, and removes or weakens no other check. The model's
hand clears a reference bit, lowers the heat of an unreferenced, clean, unpinned way, and evicts such a way only at
heat zero, with a lowered heat counting as progress. The expected IDCODE is 0x2E3A0001. Sign-off runs at most twelve
bench runs and all twelve are used, so the new cases open ``+test=evictor``.

A running hand must evict a clean, unpinned way on exactly its visit ``r + h + 1``, where ``r`` is the reference bit
and ``h`` the heat when the chase starts, as long as nothing hits the way. The bench takes ``r`` and ``h`` from the
model, not from a count of hits (review case R20), and gives every way its due visit. When the chase ends, one first
bucket and one direction of the hand must put every eviction record on ``dst_`` in order of its due visit, lap by
lap. A way that a racing LOOKUP hits is left out of the order but must still leave exactly once, and not within 512
cycles of the hit, because a hit leaves a heat of at least one.

- Random start: every macro model is filled with random words before reset. Two MAPs in every bucket of every bank
  must then find two free ways and send no record, and the four hands must evict all 2,048 ways on their second
  visits, in ring order. ``make sweep-cases`` (in CI) runs it on two broken sweeps, one that stops a word short and
  one that leaves the way 1 field, and both fail with a wrong MAP result.
- Heat chase: bank 3 holds aged extents (pinned while a hand run clears their reference bits, heat 0 to 3) and fresh
  extents read 0 to 5 times after their MAP, with dirty and pinned extents mixed in that the hand must keep. Six
  directed buckets take one extent through a MAP, five LOOKUPs, a MAP over it and a splitting TRIM, one of them with
  remnants of an aged extent, so a raise must saturate at 3, a MAP over a hot extent must start at heat 0, and both
  remnants must keep their parent's heat and reference bit. Four extents are hit between their first and second
  visits, one of them at heat 3. The chase runs to visit 6.
- Hand chase: every way that the chasing LOOKUPs did not hit is checked for its exact visit.
- Hand race: a target that wins is mapped pinned again over itself instead of being pinned, because pinning keeps
  the heat that the hit gave it.

.. list-table:: Due visit of a way left alone
   :header-rows: 1

   * - State at the start of the chase
     - Evicted on visit
   * - after a MAP, no hit (``r = 1``, ``h = 0``)
     - 2
   * - after a MAP and 1, 2 or 3 hits (``r = 1``, ``h`` = 1 to 3)
     - 3, 4 or 5
   * - after a MAP and 4 or 5 hits (``r = 1``, ``h = 3``, saturated)
     - 5
   * - aged by a hand run (``r = 0``, ``h`` = 0 to 3)
     - 1 to 4

On release 1.2's RTL the patched bench fails, as it must: the evictor run with "heat chase: bank 3 evicted 235 ways
in an order that no running hand gives", and the TAP and reset runs on the IDCODE.

Heat rules on release 1.2's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No port of revision 1 depends on heat, so neither the locked bench nor the mutant runs could tell a saturating
raise from a wrap, or see whether a remnant keeps its parent's heat. Before the ECO, ``make heat-rules`` checked
release 1.2's RTL against the heat rules of the interface specification. The bench (``tests/heat/emap_heat_tb.sv``)
drives ``emap_top`` through its ports and reads the status and way macro arrays of the kit's models, because no port
shows the bits. After each command it compares every way of the bucket (valid, pin, dirty, heat, reference) with the
reference model. It runs in the four-state simulator and as a two-state binary (``heat-rules-four-state`` and
``heat-rules-two-state``).

.. list-table:: Heat cases, all on one bucket of one region
   :header-rows: 1

   * - Case
     - Rule checked
   * - random contents in all four status macros before ``rst_n``
     - the reset sweep leaves every status word zero
   * - MAP, then five LOOKUPs of one sector
     - install at heat 0 with the reference bit set, raise by one, saturation at 3
   * - MAP over the tail of the hot extent
     - the left remnant keeps heat 3 and the reference bit
   * - two LOOKUPs in consecutive cycles
     - two raises
   * - splitting TRIM of the hot extent
     - both remnants keep the parent's heat, and the right one displaces the other way
   * - a hand lap over pinned ways
     - reference bits cleared, no record
   * - splitting TRIMs of a pinned, unreferenced extent
     - remnants keep the cleared reference bit
   * - MAP over a whole hot extent, then four LOOKUPs
     - the new extent takes the way with heat 0
   * - one TRIM over both ways
     - each remnant keeps the heat of its own parent
   * - BIST of the status macro over random contents
     - every word zero after the test

The bad input (``make heat-rules-case``) is a copy of the RTL whose raise wraps from 3 to 0
(``tests/heat/heat_wrap.patch``). It must fail with ``after LOOKUP 4 of [150,150]: way 0 heat 0, model 3``.
On release 1.2's RTL every case passed in both simulators, and no difference from the rules was found, so the
RTL patch carries no heat fix (``runs/heat_rules.rst``).

TAP on the netlists
~~~~~~~~~~~~~~~~~~~

``make sim-tap`` runs ``tests/sim/emap_tap_gate_tb.sv`` on the final netlists of both levels through the chip's
ports, in zero delay and with the delays of the extracted parasitics at the slow and fast corners. For release 1.6 it
takes ``TAP_TOP=emap_top_rev5 TAP_BANK=emap_bank_eco TAP_IDCODE=2E3A0001`` (``TAP_TOP=emap_top_eco`` for release 1.3).
It checks, in this order:

1. IDCODE after ``trst_n``, from Test-Logic-Reset;
2. BYPASS and an unused code (0010), each as a one-bit register, then IDCODE after five ``tms`` ones;
3. IDCODE after an instruction load of 0001;
4. SCAN_MODE with the functional clocks stopped, seen at ``cmd_ready`` with ``scan_en`` high, and its end on a
   BYPASS load and on five ``tms`` ones;
5. MBIST on every macro at once, started and read back through the MBIST register.

The bad input (``make sim-tap-case``) expects the IDCODE of the other version (0x1E3A0001 for a netlist of version 2)
and must fail on the first read.
On the netlists of release 1.6's pre-release runs (bank_eco_pre_6, top_rev5_pre_2) all three runs passed, in 2, 14
and 11 s, with 0x2E3A0001 at every IDCODE read and MBIST reading fail 0x0000, done 0x1FFF. The bad case was not run
on them. On release 1.3's netlists it failed as it must, on the first read.
