Top placement, test-mode bound
==============================

This run follows three changes: the command queue of the top went from 16 to 8 entries, each reset synchronizer
now selects its test-mode reset with the kit's ``sg13g2_mux2_1``, and ``flow.sdc`` bounds the paths from
``test_mode`` into ``pclk``. The bank views are those of bank_place_2, now at the slow, typical and fast corners.

Cause
-----

In top_place_3 every failing endpoint started at ``u_tap.test_mode_q`` on ``tck`` and ended at an APB output. The
flow constraints had no bound between ``tck`` and ``pclk``, so the path was timed as a synchronous one from a
``tck`` edge at 50 ns to the ``pclk`` edge at 60 ns, less the 9 ns output budget::

    Startpoint: u_tap.test_mode_q$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by tck)
    Endpoint: apb_rdata[19] (output port clocked by pclk)
    -0.055   slack (VIOLATED)

Fix
---

``test_mode`` changes only when the TAP updates its instruction, and the APB is not read across that update. The
constraints bound the paths from ``tck`` through ``test_mode_q`` into ``pclk`` by one APB period with
``set_max_delay -ignore_clock_latency`` and cut their hold check. The 9 ns output budget still counts, which
leaves 11 ns for the path::

    Endpoint: apb_rdata[1] (output port clocked by pclk)
      20.000   20.000   max_delay
      -9.000   11.000   output external delay
               -1.613   data arrival time
                9.387   slack (MET)

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Queue depth
     - Cells
     - Spine utilization
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - top_place_3
     - 16
     - 26,096
     - 52.3%
     - -0.055
     - -0.296
     - -0.586
   * - top_place_4
     - 8
     - 22,666
     - 51.8%
     - -0.265
     - -0.762
     - -0.556

The synthesized top has 17,267 cells with 4,045 registers, and the spine came to 321.30 um (die 2897.28 x
1719.90 um). Placement overflow was 0.099 and 3,929 flops took scan twins.

Open
----

Five ``clk`` endpoints now fail, all from ``cmd_valid`` to the command counter ``u_core_regs.count_q[0]``. The path
has the 2.9 ns input budget and then the increment of the 32-bit counter, built as a chain of 19 gates, most of
them ANDs::

    Startpoint: cmd_valid (input port clocked by clk)
    Endpoint: u_core_regs.count_q[0][31]$_DFF_PN0_
    -0.265   slack (VIOLATED)

In top_place_2 the same path had +0.279 ns. The counter or its enable needs a register stage or a faster
increment before the clock tree is built.

Not run: global routing, the clock tree, hold repair and DRC. The banks are timed by their abstract, so the top
figures are estimates.
