Revision 3: the top laid out anew
=================================

Revision 3 mends the BIST start and status crossings of the top (``emap_apb_regs``, ``emap_core_regs``,
``emap_test_ctrl``, ``emap_tap``). It adds 17 flops: the mask and schedule taken at the ``BIST_START`` write (14), the
start acknowledge toggle of the test controller, and its two-stage synchronizer in the TAP. Fifteen of them are
scan flops, so an ECO of release 1.3's routed top would have had to stitch them into the chains. We laid the top
out anew instead, with release 1.2's top flow, from the synthesized netlist of the patched RTL and around the ECO'd
bank of release 1.3, whose views and chain report are unchanged. The bank keeps its ECO.

The first run of the flow (``make top-rev3``) closed at every stage, and its sign-off run (``top_rev3_try1``) failed
one item that the flow did not look at::

    FAIL  clocks       51 of 55 items passed
        fail port_skew/func/slow_1p08V_125C/clk: 0.54898 ns (at most 0.5), u_victim.dst_valid_q$_DFFE_PN0P_/CLK at
        3.262, mean 2.713; 7 of 1511 port registers over

The seven late port registers sit with 25 more victim queue registers under one branch of the free-running tree,
whose buffer ``clkbuf_9_6_0_clk_trunk_17272`` (``sg13g2_buf_2``) took 0.438 ns on its routed wire. At the clock
stage, on placement parasitics, no port register trailed the mean by more than 0.036 ns, so the fix belongs on the
routed database. The top's ECO stage now measures the port registers of the host and destage ports on the extracted
wires. While one trails their mean arrival by more than 0.4 ns, it makes the slowest buffer on that register's clock
path one size stronger, then reroutes the touched nets and extracts again. The target comes from the make include of
revision 3, so release 1.2's top, which sets none, rebuilds to the same DEF.

.. list-table::
   :header-rows: 1

   * - Figure (flow, slow corner unless noted)
     - Release 1.2 top
     - Revision 3, first run
     - Revision 3, with the port sizing
   * - Setup WNS (ns)
     - +0.264
     - +0.335
     - +0.335
   * - Hold, slow / fast (ns)
     - 0.319 / 0.103
     - 0.278 / 0.059
     - 0.278 / 0.059
   * - Latest port register after the mean (ns)
     -
     - 0.598
     - 0.394 (one buffer to ``sg13g2_buf_4``)
   * - Cells / area (um2)
     - 23,894 / 445,522
     - 22,930 / 436,476
     - 22,930 / 436,481
   * - Scan flops / TCK flops left out
     - 3,932 / 116
     - 3,947 / 118
     - 3,947 / 118
   * - DRC markers, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0

Sign-off
--------

With the sizing, ``top_rev3_pre_2`` (commit 3dd8141, the bench with revision 3's cases) ended SIGNOFF PASS with 30
checks, and the bank's run on the same bench, ``bank_eco_pre_2``, ended SIGNOFF PASS with 30 (the record check reads
not applicable in a run that writes the record). A run between the two, ``top_rev3_pre_1``, read the GDS of the first
layout, which ``make final-top-rev3`` does not rebuild, and was stopped after its DRC failed on that (``gds/wires``,
``gds/cells``). ``make top-rev3`` rebuilds every view.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.3 top (top_release_6)
     - Release 1.4 top (top_rev3_pre_2)
   * - Setup, worst mode and corner (ns)
     - +0.279
     - +0.352 (tap mode, slow)
   * - Hold (ns)
     - +0.107
     - +0.080 (fast)
   * - Power at full load (mW)
     - 47.98
     - 47.43
   * - Mutants, all logic / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - Port skew, clk, slow (ns, bound 0.5)
     - within the bound
     - 0.358 (0.549 in top_rev3_try_1)

The top's survivors are those of release 1.3 under new numbers (5, 12 and 16 over all logic, 97 in control logic).
``make checks LEVEL_SUFFIX=_rev3`` passed all 12 checks (``runs/checks/checks_rev3.txt``); the flat setup and hold
slack (+0.187 and +0.046 ns) sit in the bank and are those of release 1.3, and the skew over both levels fell from
0.450 to 0.416 ns. The capture load of the test-power check fell from 139.04 to 115.93 mW and its drop from 1.049% to
0.851%, since the random patterns now meet another netlist. ``make sims``, ``make sim-tap``, the hand-off checks of the
new top and both equivalence checks passed (``runs/checks/sims_rev3.txt``).

Not run here: the top's DRC with the kit's extra rules (``make drc-full-top-rev3``, started on the same layout) and
a release run from a fresh clone.
