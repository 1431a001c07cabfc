Closure 1: clock structure, boundary diodes, per-level clock and ECO scripts
===========================================================================

The layouts of commit a5740c4 passed sign-off, but the top's root clock gates stood wherever placement left them,
both levels shared one stock clock-tree script, and the top put an antenna diode on every net that crosses a bank
edge. This record compares those layouts, rebuilt unchanged at commit aa8f4ee, with the layouts of commit 63726d1.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Checks run
   * - ``top_closure_before``, ``bank_closure_before``
     - a5740c4 (rebuilt at aa8f4ee; slack equal to ``top_signoff_6`` and ``bank_signoff_7``)
     - ``signoff run --only timing``
   * - ``bank_closure_1``
     - 63726d1 (the bank is unchanged since fbe1b14)
     - ``--only timing`` and ``--only logic,layout,decks``: all 22 checks pass
   * - ``top_closure_1``
     - 63726d1
     - ``--only logic,layout,decks,timing``: 18 checks pass; power, ir, drc and lvs did not run, because they need
       the report of a whole bank run, which did not exist yet

No whole run at either level was made on these layouts, so neither level is signed off on them. Function checks
(bench, coverage, mutants, gatesim) and the project checks (levels, goals, record) were not run on them.

Causes and fixes
----------------

- The bank's clock pin stood 127 um from its west end and its reset pin 21 um from its east end. Both now stand in
  the middle of the south edge. The bank's register latency fell from 1.04 to 1.18 ns to 0.60 to 0.82 ns (slow
  view), and at the top the four clock pins and the four reset pins lie symmetric about the centre of the spine.
  The reset pin had to move too, because with the earlier bank clock the bank view's setup on ``rst_n`` grew and the
  reset paths from the top's synchronizer missed their half-period bound by 8 ps in the flow.
- At the top the five root gates stood at the bank clock pins (x = 181 and 1,617 um) and by the victim path
  (x = 1,758 um), behind a tree rooted at the ``clk`` pin on the west edge. They now stand together at the centre
  of the spine, fed by a trunk of four ``sg13g2_buf_16`` on the spine's centre line, and every gated tree grows from
  there. The core reset synchronizer and its test bypass stand beside them.
- The builder left the bank clock pins 0.13 to 0.16 ns early against the banks' own latency. ``clock.tcl`` now adds
  one ``sg13g2_buf_4`` beside each pin, which brings each bank's registers within 0.04 ns of the top's mean at the
  slow corner.
- The bank's abstract already states the antenna values of every pin (gate and diffusion area, partial metal and
  the cumulative ratios), as the abstract writer emits them, so the blanket diodes at the top were not needed. The
  top's antenna repair now puts diodes only where its check finds a violation.
- Repair left buffers that drove nothing, which the hand-off read-back found as nets without parasitics. They are
  removed at global route and in each ECO round.

Figures
-------

From the sign-off runs above, except the arrival rows, which come from ``scripts/checks/clock_root.tcl`` on the
final layouts (one corner to a session, the bank by its timing view).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - top setup / hold slack (ns)
     - 0.250 / 0.071
     - 0.557 / 0.103
   * - bank setup / hold slack (ns)
     - 0.464 / 0.080
     - 0.409 / 0.103
   * - top port skew, ``clk``, func slow / fast (ns, bound 0.5)
     - 0.160 / 0.067
     - 0.218 / 0.096
   * - top port skew, ``clk``, shift slow / fast (ns, bound 1.2)
     - 0.032 / 0.025
     - 0.042 / 0.023
   * - top port skew, ``pclk``, func slow / fast (ns, bound 0.6)
     - 0.009 / 0.005
     - 0.011 / 0.009
   * - top port skew, ``tck``, slow / fast (ns, bound 1.5)
     - 0.008 / 0.003
     - 0.006 / 0.009
   * - bank port skew, ``clk``, func slow / fast (ns, bound 0.5)
     - 0.048 / 0.020
     - 0.052 / 0.024
   * - root gate places (um)
     - banks 0 and 2 at x 181.4, banks 1 and 3 at x 1,617 to 1,619, queue at 1,757.8 / 812.7
     - all five at x 1,453.9 to 1,495.2, y 869.4 to 873.2 (spine centre 1,478.9 / 871.3)
   * - clock at the bank pins, slow / fast (ns)
     - 1.420 to 1.428 / 0.613 to 0.631
     - 1.421 to 1.432 / 0.606 to 0.611
   * - bank registers, about, slow / fast (ns)
     - 2.528 to 2.536 / 1.091 to 1.110
     - 2.133 to 2.144 / 0.930 to 0.935
   * - top registers on ``clk``, mean and range, slow (ns)
     - 2.660 (2.576 to 2.833)
     - 2.172 (2.104 to 2.387)
   * - top registers on ``clk``, mean and range, fast (ns)
     - 1.150 (1.109 to 1.250)
     - 0.942 (0.889 to 1.030)
   * - antenna diodes at the top
     - 1,328
     - 12
   * - top standard-cell area (um2) / cells
     - 431,602 / 23,749
     - 424,909 / 22,387
   * - boundary paths, worst setup slack into / out of the banks, slow (ns)
     - 0.63 / 0.61
     - 0.81 / 0.99
   * - boundary paths, worst hold slack into / out of the banks, fast (ns)
     - 0.27 / 0.16
     - 0.23 / 0.22
   * - die area, bank / top (um2; goals 988,000 / 5,200,000)
     - 983,412 / 5,154,133
     - unchanged

The port-skew margin at the top fell from 0.34 to 0.28 ns but stays more than 0.1 ns inside the bound in every mode
and corner. The latest top register on ``clk`` is now ``u_victim`` at the east end (2.387 ns), so the tree's own
spread of 0.28 ns across 3,858 registers, not the distance from the pin, sets that figure. The boundary figures
come from ``report_checks`` through the bank pins in the func mode, with the banks by their views.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Worst setup (slow)
     - Worst hold (fast)
   * - top, func, capture, bist, tap
     - 0.557, ``u_victim_ram`` to ``u_victim.head_q[1][24]``: the SRAM's clock-to-output of 5.2 ns
     - 0.103, ``u_bist_victim.u_march.access_q`` to ``u_victim_ram``: hold into the SRAM, repaired to the margin
   * - top, shift
     - 0.604, ``rst_n`` to ``u_bank0``: the reset's half-period bound
     - 0.103, as in func
   * - bank, func, capture, bist
     - 0.409, ``u_pipe.stage6_view[6]`` to ``u_pipe.record[84]``: split logic of stage 7
     - 0.103, ``u_pipe.way1_din[26]`` to ``u_way1``: hold into the SRAM
   * - bank, shift
     - 1.262, ``rst_n`` to ``u_bist.way1_capture_q[26]``
     - 0.103, as in func

Before, the top's worst setup path was ``rst_n`` to ``u_bank1`` (0.250 ns) in shift, capture and tap.

Not checked
-----------

- The kit's antenna deck with the diode credit taken out (a stricter copy, made at run time) found no violation in
  the top GDS of an intermediate layout of this work (one diode, 26 minutes) nor in the layout before (1,328
  diodes). That deck was not run on the final layout, and it was never shown to flag a layout known to be bad.
- The flat timing of the ``scan_out`` paths, which the constraints note quotes, was not rerun on these layouts.
