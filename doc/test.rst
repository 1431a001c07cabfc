Production test
===============

The engine is tested through an IEEE 1149.1 TAP, 16 full-scan chains and a March C- memory BIST on all 13 SRAM
macros. The TAP selects test mode and runs BIST, and the scan chains and their enable are plain chip pins. BIST can
also be run by software over APB. Every flop on the ``clk`` and ``pclk`` branches is scanned, 17,895 in all (3,931 at
the top and 3,491 in each bank). The 116 flops of the TAP on ``tck`` are not.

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

.. list-table:: IDCODE register (0x1E3A0001)
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:28
     - version
     - 0x1
   * - 27:12
     - part number
     - 0xE3A0
   * - 11:1
     - manufacturer
     - 0
   * - 0
     - fixed
     - 1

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

Status reaches the TAP through a two-stage synchronizer, so a capture shows it two ``tck`` cycles late. A read must
shift in bit 14 as 0, or Update-DR starts BIST again.

Test mode
---------

``test_mode`` rises at Update-IR of SCAN_MODE and stays high while the TAP waits in Run-Test/Idle, with ``tck``
running or stopped. It falls at Update-IR of any other instruction and in Test-Logic-Reset. While it is high:

- the asynchronous resets of all flops come straight from ``rst_n`` and ``presetn``, and the reset synchronizers are
  bypassed;
- every root clock gate is open (the four bank gates and the gate of the command and victim queues);
- while ``scan_en`` is also high, ``cmd_ready``, ``res_valid``, ``dst_valid``, ``apb_ready`` and ``apb_slverr`` are
  held low, and ``res_data``, ``dst_data`` and ``apb_rdata`` are held at zero, so shifting never toggles the host,
  flash or APB interfaces.

``scan_en`` acts only in test mode. Outside it the pin is ignored by the output gating, but it still selects the
scan input of every flop, so the tester must hold it low in functional mode and while it works the TAP.

Scan chains
-----------

Chain ``k`` runs from ``scan_in[k]`` through a segment of top flops, then through segment ``k mod 4`` of bank
``k div 4``, and leaves at ``scan_out[k]``. The four segments of a bank are the same in every bank copy. The chains
are ordered by placement, so their order changes with each layout. The flow writes the order of every segment to
``scan_chains.json`` in the layout folder of each level, and the lengths below are taken from that report for the
final layout.

.. list-table:: Chain lengths
   :header-rows: 1

   * - Chains
     - Top segment
     - Bank segment
     - Length
   * - 0
     - 246
     - 872 (segment 0)
     - 1,118
   * - 1
     - 245
     - 873 (segment 1)
     - 1,118
   * - 2
     - 246
     - 873 (segment 2)
     - 1,119
   * - 3
     - 245
     - 873 (segment 3)
     - 1,118
   * - 4
     - 247
     - 872
     - 1,119
   * - 5, 7
     - 245
     - 873
     - 1,118
   * - 6
     - 246
     - 873
     - 1,119
   * - 8, 12
     - 246
     - 872
     - 1,118
   * - 9, 11, 13, 15
     - 246
     - 873
     - 1,119
   * - 10, 14
     - 245
     - 873
     - 1,118

The longest chain is 1,119 flops and the shortest 1,118 (0.09% apart). A full load or unload therefore takes 1,119
shift cycles.

A lockup latch (``sg13g2_dllrq_1``, transparent while its clock is low) sits wherever a chain leaves one clock
branch for another, and is clocked by the branch that it leaves. It holds the last bit of the branch through the
rising edge, so a late edge on the next branch cannot take the new value. The latches add no shift cycle. Each is
named ``chainK_lockupN`` and sits ahead of flop ``N`` of the top segment of chain ``K``, and ``N`` equal to the
segment length marks the latch at the end of the segment. The banks have one clock branch each and need none inside.
The final layout has 26:

.. list-table:: Lockup latches
   :header-rows: 1

   * - Where
     - Chains
     - Count
   * - end of the top segment, ahead of the bank (bank boundary, onto the bank's gated clock)
     - all 16
     - 16
   * - leaving the gated clock of the command and victim queues for ``clk``
     - 0, 1, 2, 12, 13, 14, 15
     - 7
   * - leaving ``pclk`` (register file) for a ``clk`` branch
     - 13, 14, 15
     - 3

The ``tck`` domain is not scanned, and no chain ends on the first stage of a synchronizer. ``scan_en`` is a chip pin
that reaches the scan enable of every scan flop in both levels through a buffer tree. Shift is timed at 25 MHz
(the ``shift`` mode of the constraints), with ``clk`` and ``pclk`` driven in phase from one tester clock.
``scan_en`` may change only between shift and capture, and the tester then leaves one whole 40 ns period.

Memory BIST
-----------

Each bank has a BIST engine for its two way macros and its status macro, and the top has one for the victim queue.
All engines run March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) with a solid background through
the macros' BIST ports. That is ten operations on each of 256 words, or 2,560 cycles per port at 137.5 MHz. Both
ports of each two-port status macro are tested, one after the other, so a bank takes 5,120 cycles. The engines hold
each macro port quiet for a cycle before and after its ``BIST_EN`` changes.

.. list-table:: Macro numbering of the mask, ``done`` and ``fail`` bits
   :header-rows: 1

   * - Bit
     - Macro
     - Instance
     - Type
   * - 0, 3, 6, 9
     - ``way0`` of bank 0, 1, 2, 3
     - ``u_bankB.u_way0.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
   * - 1, 4, 7, 10
     - ``way1`` of bank 0, 1, 2, 3
     - ``u_bankB.u_way1.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
   * - 2, 5, 8, 11
     - ``status`` of bank 0, 1, 2, 3
     - ``u_bankB.u_status.u_macro``
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
   * - 12
     - ``victim``
     - ``u_victim_ram.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``

A start is taken only when no BIST is running or waiting. It clears ``done`` and ``fail`` and pulls ``cmd_ready``
low. The test controller then waits until every command has finished and the victim queue is empty, and starts the
engines of the selected macros. With schedule 0 all of them run together, and with schedule 1 the banks run one
after the other (bank 0 to 3, then ``victim``) to lower the peak test power. When the last selected macro is done,
``cmd_ready`` rises again. A TAP start with an empty mask is ignored. BIST destroys the contents of the macros it
tests. A bank whose status macro was tested ends with an empty table, but after a BIST of a way macro alone the
bank's table is undefined and ``rst_n`` must be pulsed.

.. list-table:: BIST time in ``clk`` cycles, all 13 macros
   :header-rows: 1

   * - Schedule
     - March operations
     - Measured from the start access to ``cmd_ready`` high
   * - 0, all at once
     - 5,120
     - 5,144 to 5,145 from the TAP, 5,149 to 5,161 from APB (37.4 to 37.5 us)
   * - 1, one bank at a time
     - 23,040 (4 x 5,120 + 2,560)
     - 23,109 to 23,121 from APB (168 us)

The extra cycles are the crossing of the start request into ``clk``, the wait for an idle engine and the quiet
cycles around ``BIST_EN``. A start from APB also passes the settings handshake of the register file.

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
2. Read IDCODE (shift 32 bits in Shift-DR) and compare it with 0x1E3A0001.
3. Shift 0100 into the instruction register and go through Update-IR to Run-Test/Idle. ``tck`` may then stop.
4. Stop ``clk`` and ``pclk`` low and raise ``scan_en``. Drive ``scan_in`` while the clocks are low, strobe
   ``scan_out`` before each rising edge, and give 1,119 rising edges of ``clk`` and ``pclk`` together at 25 MHz to
   load every chain.
5. Lower ``scan_en``, wait one 40 ns period and give the capture pulses at the functional periods. ``clk`` and
   ``pclk`` are asynchronous in capture, so a pattern pulses one of them, or masks the flops behind the crossings.
6. Raise ``scan_en``, wait one 40 ns period and shift 1,119 cycles to unload, loading the next pattern at the same
   time.

Memory BIST over the TAP:

1. After ``rst_n``, wait until ``cmd_ready`` is high (the status sweep takes 256 cycles). A start in the first three
   ``clk`` cycles after ``rst_n`` rises is lost.
2. Shift 0101 into the instruction register.
3. Shift ``{17'b0, 1'b1, schedule, mask[12:0]}`` into the data register. Update-DR starts BIST.
4. Poll by shifting 32 zeros until bit 0 (``busy``) reads 0, or wait the time in the table above.
5. Read ``fail`` from bits 31:19 and ``done`` from bits 18:6 of the last capture.

Memory BIST over APB: write the mask and schedule to ``BIST_CTRL``, write 1 to ``BIST_START``, poll
``BIST_STATUS`` until bit 0 is 0, then read ``BIST_DONE`` and ``BIST_FAIL``. Reads of these core registers wait up
to 8 ``pclk`` cycles for the crossing.

Netlist simulations
-------------------

We run three checks on the final netlists of both levels with the kit's cell and SRAM models, from an unknown
start state (``make sims``, or ``sim-scan``, ``sim-bist`` and ``sim-xcheck`` alone). Each check runs in zero delay
and, for scan and BIST, with the delays of the extracted parasitics at the slow corner (late delays) and at the fast
corner (early delays). The delays of both levels are written together, with every bank expanded from its own
netlist and parasitics. In a timed run a timing violation at a cell makes its state unknown, and any violation at a
cell after the check has begun fails the run. Results and logs go to ``build/sims``.

- **Scan shift** enters test mode through the TAP as in the procedure above, checks IDCODE, and shifts a random
  stream of 1,375 bits (the longest chain plus 256) through all 16 chains. It measures each chain's length as the
  delay at which ``scan_out`` follows ``scan_in``, and compares it with the chain report. It also checks that the
  functional outputs stay low at every strobe.
- **Memory BIST** runs all 13 macros from the TAP (schedule 0) and from APB (schedule 1), and checks ``done``,
  ``fail`` and ``busy`` over both the TAP and APB. Four more runs each give one macro a stuck bit, in a copy of the
  kit's SRAM model that is written at run time, and check that ``BIST_FAIL`` and the MBIST register name exactly
  that macro.
- **Reset** starts every flop unknown, holds each reset for its minimum low time, and then samples ``cmd_ready``,
  ``res_valid``, ``dst_valid``, ``apb_ready``, ``apb_slverr`` and ``tdo`` on every edge of their clocks through the
  status sweep, an APB read, an IDCODE read and one LOOKUP. No sample may be unknown.

.. list-table:: Results on the final netlists
   :header-rows: 1

   * - Check
     - Runs
     - Result
   * - scan shift
     - zero delay, slow, fast
     - all 16 chains at their reported length (1,118 or 1,119), 256 or 257 bits compared on each, outputs low in
       1,375 of 1,375 strobes
   * - BIST, good macros
     - TAP schedule 0 and APB schedule 1, each in zero delay, slow and fast
     - ``done`` 0x1FFF, ``fail`` 0x0000 over APB and the TAP, ``busy`` 0
   * - BIST, stuck bit in ``way1`` of bank 2 (word 37, bit 21 at 1)
     - slow
     - ``fail`` 0x0080 (macro 7)
   * - BIST, stuck bit in ``status`` of bank 1 (word 200, bit 9 at 0)
     - slow
     - ``fail`` 0x0020 (macro 5)
   * - BIST, port B output bit 3 of ``status`` of bank 3 stuck at 1
     - slow
     - ``fail`` 0x0800 (macro 11), found only by the port B pass
   * - BIST, stuck bit in ``victim`` (word 255, bit 63 at 0)
     - slow
     - ``fail`` 0x1000 (macro 12)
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
- The first stage of every synchronizer (52 of them) has its checks on D removed from the delay file, because it
  samples an asynchronous input by design and the simulation would otherwise carry an unknown into the handshake
  behind it.
- The delay file gives the arcs that the timer leaves out (reset to output and arcs from tied inputs, about 20,700
  of 415,000) a delay of zero.
- The reset check is run in zero delay only.
