Revision 4: the top laid out anew
=================================

Revision 4 mends two faults of revision 3's BIST crossings, both in the top's RTL (``emap_apb_regs`` and
``emap_test_ctrl``):

- a second ``BIST_START`` while the first still waited in the register file copied the later ``BIST_CTRL`` value
  over the waiting start's. When the first write completed at the ``pclk`` edge at which the settings word went out
  without it, the one run that followed tested the second mask. The register file now ignores a ``BIST_START``
  while a start waits;
- ``rst_n`` cleared the test controller's start acknowledge but not the TAP's start toggle, so after an odd number
  of TAP starts MBIST ``busy`` read 1 for as long as ``rst_n`` was low. The toggle's synchronizer, its last value and
  the acknowledge now have no reset, and the acknowledge follows the toggle while ``rst_n`` is low.

The change keeps the flop count (the toggle's two synchronizer stages move out of the mask synchronizer and lose
their reset), but it changes the top's netlist, so we laid the top out anew with the flow of release 1.4
(``revision4.mk``, ``make top-rev4``) around the unchanged ECO'd bank. The bank's DEF, netlist and views are
bit-identical to release 1.4's. Release 1.4's layout is built by ``make top-rev3`` at its own commit (tag ``v1.4``).

Tests first
-----------

The bench cases ``start_during_waiting_start`` (``bist`` run) and ``tap_busy_through_rst_n`` (``resets`` run) were
run on revision 3's RTL and on revision 4's, in the four-state simulator at bench seeds 1 to 3 and in a Verilator
build of the bench::

    revision 3, bist:   BENCH FAIL second BIST_START 7 while the first waits: a BIST ran 5147 cycles after the
                        records left, BIST_DONE 00000004   (and four LOOKUPs of bank 0 miss)
    revision 3, resets: MBIST capture 1 during rst_n after one TAP start, which ran reads 00000001
                        MBIST capture 2 during rst_n after one TAP start, which ran reads 00000001
    revision 4:         every run of the bench passes

``make revision4-cases`` puts each fault back into a copy of revision 4's RTL and passes only when the runs fail
with these messages (16 s).

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure (flow, slow corner unless noted)
     - Release 1.4 top
     - Release 1.5 top
   * - Setup WNS (ns)
     - +0.335
     - +0.103
   * - Hold, slow / fast (ns)
     - 0.278 / 0.059
     - 0.307 / 0.098
   * - Latest port register after the mean (ns)
     - 0.394 (one buffer sized up)
     - 0.242 (none sized up)
   * - Cells / area (um2)
     - 22,930 / 436,481
     - 23,297 / 440,850
   * - Scan flops / TCK flops left out
     - 3,947 / 118
     - 3,947 / 118
   * - DRC markers, antenna violations
     - 0, 0
     - 0, 0

The flow's setup figure is its own estimate on the flow's constraints, which hold a margin over sign-off's. The new
placement starts from another netlist and ends with less setup margin in the flow; sign-off reads +0.298 ns.

Sign-off
--------

The first sign-off run of the new top, ``top_rev4_pre_1`` with revision 3's bench, failed ``lvs``, ``drc`` and
``levels`` on the bank alone, and ``record`` because no row of the new level was written yet. ``make top-rev4`` had
rewritten the bank's GDS, whose header carries its date, so the bank's report no longer judged that file::

    ERROR lvs    error inside/emap_bank: nothing shows that this macro is clean
    FAIL  levels fail emap_bank: no run of its own has judged this GDS

Its DRC then read into the bank and flagged the kit's SRAM cells (``metal1_pin_Offgrid``). The bank's own run on the
rewritten GDS, ``bank_eco_pre_5``, ended SIGNOFF PASS (31 checks, 8.44 mW, mutants 26 of 30 and 17 of 20), and the
next top run, ``top_rev4_pre_2`` with revision 4's bench, ended SIGNOFF PASS with 30 checks and wrote the record. In
a release run the bank is signed off before the top reads it.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.4 top (top_release_7)
     - Release 1.5 top (top_rev4_pre_2)
   * - Setup, worst mode and corner (ns)
     - +0.352
     - +0.298 (shift, capture and tap modes, slow)
   * - Hold (ns)
     - +0.080
     - +0.103 (fast)
   * - Power at full load (mW)
     - 47.43
     - 47.64
   * - Port skew, clk, slow (ns, bound 0.5)
     - 0.358
     - 0.207
   * - Static drop, VDD (%)
     -
     - 0.239
   * - Mutants, all logic / control
     - 27 of 30 / 19 of 20
     - 28 of 30 / 19 of 20

``make checks LEVEL_SUFFIX=_rev4`` passed all 12 checks on the exports of ``bank_eco_pre_5`` and ``top_rev4_pre_2``.
Against release 1.4 the flat setup and hold slack (+0.187 and +0.046 ns) stay, since both sit in the bank; the skew
over both levels fell from 0.416 to 0.322 ns; the heaviest test load (a capture cycle) rose from 115.93 to 120.45 mW
and its drop from 0.851% to 0.982%; the worst segment at that load rose from 20.5% to 30.6% of its current limit;
idle power is 7.4% of full load; the scan enable reaches its flops with 0.820 ns to spare (1.384 ns in release 1.4);
the top's hold cells are 1.34% of its cell area. ``make figures``, ``make sims`` (18 runs), ``make sim-tap``, the
hand-off checks of the new top, the heat and crossing checks and both equivalence checks passed.

The release run of commit f85d776 (``runs/release_7.txt``, 4,540 s) rebuilt both levels from a fresh clone to the
same DEFs and gave the same figures: SIGNOFF PASS for ``emap_bank_eco`` (bank_release_8) and ``emap_top_rev4``
(top_release_8), make checks 12 of 12 and all simulations passing. CI passed on the same commit in 755 s.
