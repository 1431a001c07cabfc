Timing constraints
==================

The engine has three clocks that are asynchronous to each other: ``clk`` for the table, queues and banks, ``pclk``
for the APB register file and ``tck`` for the TAP. Every level is timed in several modes, each with its own SDC under
``constraints/LEVEL/``. A mode file sets the periods and the case analysis of its mode and reads the shared parts:

- ``clocks.sdc``: clocks, uncertainty and the 5% on-chip variation derates on cells and nets, early and late;
- ``ports.sdc``: drivers, loads and port budgets;
- ``crossings.sdc``: bounds on asynchronous resets and on paths between clocks.

Setup uncertainty is 0.22 ns and hold uncertainty 0.05 ns on every clock. Every input is driven by
``sg13g2_buf_4``, and every output carries 10 fF (20 fF on the destage port, whose receiver is across the die).

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks (ns)
     - Held by case analysis
   * - ``func``
     - clk 7.2727, pclk 20, tck 50
     - test_mode 0, scan_en 0, BIST idle
   * - ``shift``
     - clk 40, pclk 40 in phase, tck 50
     - test_mode 1, scan_en 1
   * - ``capture``
     - clk 7.2727, pclk 20, tck 50
     - test_mode 1, scan_en 0
   * - ``bist``
     - clk 7.2727, pclk 20, tck 50
     - BIST running, test_mode 0, scan_en 0
   * - ``tap``
     - clk 7.2727, pclk 20, tck 50
     - scan_en 0

The banks have the first four modes and no ``tck``. At the top, ``test_mode`` is the output of the TAP's
``test_mode_q`` register and "BIST running" is the test controller's ``active_q``, which opens every root clock gate.
In a bank, ``test_mode`` is a port and "BIST running" is the engine's ``busy_q``. These are held at their register
outputs, so that the gates, reset multiplexers and output holds behind them see a constant. The leaf clock gates
take ``test_mode && scan_en`` as their test enable, which is 1 in ``shift`` and 0 in every other mode, so they are
open in ``shift`` and follow their functional enables in the other modes.

The ``tap`` mode leaves ``test_mode`` and the BIST start free, so that a change of instruction is timed as a
crossing from ``tck``. ``scan_en`` is held low there because it is a tester pin, and the tester keeps it low while it
works the TAP.

In shift, ``clk`` and ``pclk`` run in phase from one tester clock. Paths between them are then timed as synchronous
paths with their hold checks, which covers the chain segments that cross between the two branches through a lockup
latch.

Each level also has ``flow.sdc`` for synthesis and layout. It uses the functional periods and leaves ``test_mode``
and ``scan_en`` free, so that the flow times and repairs the shift paths as well. Two changes follow from that:

- ``scan_en`` is bounded by ``set_max_delay`` from its pin (16 ns at the top, 12 ns at a bank). It changes only
  between shift and capture, and the tester then leaves a whole 40 ns shift period. The bound covers the test enable
  of every leaf gate as well as the scan enable of every flop, and ``make check-scan-enable`` times both flat
  against the top's 16 ns.
- Hold stays timed on the paths between ``clk`` and ``pclk``, because shift times them in phase.

Top ports
---------

The budgets of the top's ports are the specification's. They count from the mean clock arrival at the registers,
through ``at_mean_arrival`` of the sign-off command's SDC procedures, and every ``-min`` is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output budget
   * - ``cmd_*``, ``res_*``
     - clk
     - 2.9 ns
   * - ``dst_*``
     - clk
     - 3.6 ns
   * - ``apb_*``
     - pclk
     - 9 ns
   * - ``tms``, ``tdi``, ``tdo``
     - tck
     - 20 ns (40% of the TCK period)
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - clk
     - 40% of the mode's clk period

The tester drives and strobes the scan pins as it does the TAP pins, so they take the same 40% share. ``tdo`` is
launched on the falling edge of ``tck`` and is strobed on the next rising edge, which leaves it half a period less the
budget. The host, destage and APB budgets of the specification name no shift mode, so the sign-off configuration
repeats them for shift.

Bank port budgets
-----------------

The bank's budgets are not in the specification. They are derived from the top floorplan, in which every bank port is
registered on both sides and the boundary wire runs from a top register in the spine to a bank register near the
bank's south edge.

The released bank has a core of 1,391.04 x 695.52 um in a die of 1,398.72 x 703.08 um, and the spine is 313.74 um
high. The router and the result arbiter sit in the middle of the spine, so the longest boundary wire runs along the
whole bank edge and across half the spine, about 1,399 + 157 um, or 1.55 mm. At the slow
corner a ``sg13g2_dfrbpq_1`` has a clock-to-output time of 0.29 ns, and a ``sg13g2_buf_4`` that drives 300 um of
Metal3 or Metal4 (52 fF) takes 0.23 ns, with about 0.02 ns more in the wire itself. A buffered wire therefore costs
about 0.82 ns/mm, and 1.55 mm with the 5% derate about 1.33 ns, rounded to 1.3 ns as before. Port registers lie within 0.3 ns of the mean arrival at
each level, and that much is allowed between the two levels' means.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the bank
     - Budget
     - Left to the bank at 7.2727 ns
   * - inputs (``req_*``, ``vic_ready``, ``vic_done``, ``evict_*``, ``bist_start``, ``bist_mask``)
     - 0.29 + 1.3 + 0.3 = 1.9 ns
     - 40% (2.91 ns)
     - 4.14 ns for the pin wire, the input FIFO bypass and setup
   * - outputs (``rsp_*``, ``vic_valid``, ``vic_data``, ``stat_*``, ``bist_busy``, ``bist_done``,
       ``bist_fail``, ``idle``)
     - 1.3 ns of wire, 1.0 ns of arbiter or victim select, 0.23 ns setup and 0.3 ns, 2.8 ns in all
     - 60% (4.36 ns)
     - 2.69 ns for the register and the pin wire (about 0.7 ns)
   * - ``scan_in``
     - half a period to the lockup latch, 0.35 ns through it and 1.3 ns of wire, 5.3 ns
     - 75% (5.45 ns)
     - 1.6 ns to the first flop of the segment
   * - ``scan_out``, ``scan_en``
     - the top's 40% pin budget, 2.4 ns across the spine to the east edge and 0.3 ns, 5.6 ns
     - 75% (5.45 ns)
     - 1.6 ns from the last flop of the segment

Each input keeps about 1 ns of spare on the top's side, for detours and the top's own pin buffer. Every ``-min`` is
0. A bank pin is loaded with 10 fF and driven by ``sg13g2_buf_4``, because the top buffers the long wire at the
spine.

The scan rows are the tightest. They carry data only in shift, at 40 ns, but the other modes time them at the core
period, so the chain's first and last flops of each segment must lie within about 1.3 mm of the bank's scan pins.
``scan_out`` of the banks furthest from the east edge needs 5.6 ns outside against the 5.45 ns given, and is left to
the top's flat timing. The flat sessions of ``make checks`` write the worst path to any top ``scan_out`` pin, which
runs through a bank's ``scan_out``, to ``*.scan_out.rpt`` for each mode and corner. In the release run of release
1.2 (``runs/release_4.txt``), whose sign-off runs are bank_release_5 and top_release_5, every such path starts at
the last flop of a bank segment and meets its bound with room:

=========================  ===================  ===================  ==========================================
Modes                      Slow                 Fast                 Worst path
=========================  ===================  ===================  ==========================================
func, capture, bist, tap   0.438 ns             2.819 ns             ``u_bank2/u_victim.g_entry[1].record[46]``
                                                                     to ``scan_out[9]`` (both corners)
shift                      20.074 ns            22.456 ns            the same flop, at the 40 ns shift period
=========================  ===================  ===================  ==========================================

At the slow corner the path reaches the top pin 3.41 ns after its flop's clock edge, and 2.30 ns of that lie
outside the bank (three buffers across the spine to the east edge). With the top's 40% pin budget (2.91 ns) the
bank's ``scan_out`` sees 5.21 ns outside against the 5.45 ns given, so the budget holds on the released outline and
stays as derived above.

Crossings and asynchronous inputs
---------------------------------

Every crossing keeps a bound, by ``set_max_delay -ignore_clock_latency`` for setup and ``set_false_path -hold``,
and no clock groups or full false paths. The bound is one core period (7.2727 ns) throughout:

- ``clk`` and ``pclk``, both ways: two-flop synchronizers of the four-phase settings and read handshakes, and the
  words held stable under them. The receiving side takes a held word at least two ``clk`` edges after its request
  arrives, so one core period bounds the skew of the word against the request. Not applied in shift.
- ``tck`` and ``clk``, both ways: the MBIST start toggle with its mask and schedule into ``clk``, the MBIST status into
  ``tck``, and ``test_mode``, which is static while the engine runs.
- ``rst_n``, ``presetn`` and ``trst_n`` at the top: each asserts asynchronously and is released by a synchronizer of
  its own domain (``trst_n`` by the TAP, with TMS high). In test mode ``rst_n`` and ``presetn`` reach every flop
  straight from the pin, so the bound covers the whole reset tree, and the tester keeps each reset steady for a
  period before a clock edge.
- ``rst_n`` at a bank: half a core period, because the top's reset tree takes the other half in test mode.
- The top's share of that tree: half a core period from ``rst_n``, and from ``clk`` and ``tck`` registers (the reset
  synchronizer and the TAP's ``test_mode``), up to each bank's ``rst_n`` pin. Without it the top's tree took 4.9 ns
  and flat timing read -0.40 ns on the path from the pin into a bank's flops in test mode.
- ``test_mode`` at a bank, in ``flow.sdc`` only: the same bound as the reset that it bypasses. The sign-off modes
  hold it constant.

There is no multicycle path and no false path inside one clock.

What was run
------------

- The bank's configuration passed ``signoff run --early`` on the synthesized netlist and on the placed DEF with its
  chains stitched (lock, sdc, constrained and exceptions in every mode and corner; 33,693 timed endpoints, 12
  exceptions). Its crossings check passed on the synthesized netlist: two crossings into the reset synchronizer in
  ``func`` and ``bist``, and the test-mode bypass in ``shift`` and ``capture``.
- A copy of the bank's constraints with a budget cut to 30%, an exception without its reason and a case analysis on
  a register that does not exist failed ``sdc``, ``exceptions`` and the SDC read, as it should.
- The top's constraints passed constrained and exceptions (21 exceptions, each matching paths) on the synthesized
  netlist with the placed bank's slow view. This run used a draft design description and the slow view in place of
  the typical one, so its ``sdc`` result does not count.
- The top's crossings check on the synthesized netlist first failed on ``presetn``, which synthesis merged into the
  reset of 77 ``pclk`` registers through a hazard term beside the test-mode multiplexer of ``u_rst_apb``. That
  multiplexer is now a kit cell, and the crossings check passes at both levels in the whole sign-off runs.
- The whole sign-off runs pass ``sdc``, ``constrained``, ``exceptions``, ``slack`` and ``clocks`` at both levels, and
  the project's flat timing across the hierarchy reads +0.417 ns of setup and +0.066 ns of hold over every mode in the
  release run of release 1.1.

The bank's budgets were derived from the slow-corner Liberty tables and the flow's wire model. The flat timing of the
routed levels confirms them.
