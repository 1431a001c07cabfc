Top sign-off, second and third whole runs
=========================================

The second whole run of the top (top_signoff_2) was the first with the bank's report in place, and it failed in
five places::

    FAIL  electrical   45 of 46 items passed, 195 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: res_ready
    FAIL  clocks       51 of 55 items passed, 384 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.50784 ns (at most 0.5), u_victim.dst_data_q[14]$_DFFE_PP_/CLK
            at 3.018, mean 2.51; 8 of 1512 port registers over
    OPEN  ir           0 of 2 items passed, 337 s
            error drop/VDD: power.sources: ['TopMetal1', 1434.28, 1.0] lies on no wire of VDD
    OPEN  drc          3 of 4 items passed, 1205 s
            fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid ...'
    OPEN  levels       0 of 1 items passed, 0 s
            fail emap_bank: no run of its own has judged this GDS

Causes and fixes:

- ``res_ready`` had its port buffer at placement, and a later repair took it out. The top's placement now marks every
  port's own buffer so that repair sizes and buffers around it (311 buffers held).
- The drop sources were typed coordinates of an older, smaller die. The grid script makes the six taps per rail the
  supply nets' only block pins, so the configuration now names no sources and the check feeds the grid there.
- The configuration pointed at an old bank report. Without it the top's DRC read the banks' inside, SRAMs included,
  whose Metal1 pin shapes lie on a 1 nm grid. With the bank's passing report named, the banks are taken as signed off.
- The port skew was 8 ps over on the destage register, at the east end of the spine and 15 buffer levels from the
  clock pin. The rerun with the held port buffers moved the tree, and the check passed without a change aimed at it.
  The margin is small, so the next layout change can bring it back.

The third run passed every check but mutants::

    PASS  slack        114 of 114 items passed, 228 s
    PASS  drc          3 of 3 items passed, 406 s
    PASS  ir           2 of 2 items passed, 383 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  mutants      1 of 2 items passed, 559 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    SIGNOFF FAIL emap_top (not signed off): 28 passed; failed: clocks; open: mutants

``clocks`` failed only on its stale pending row, which is now removed, so the top stands OPEN on the mutants.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_signoff_2
     - top_signoff_3
   * - Setup slack (ns)
     - 0.287
     - 0.320
   * - Hold slack (ns)
     - 0.100
     - 0.096
   * - Cell area of the top's own logic (um2)
     - 432,426
     - 433,290
   * - Power on the workload, banks included (mW)
     - 32.7 (banks not counted)
     - 122.7

The DRC ran without the kit's extra rules at the top (``[decks] extra_rules = false``), as a release does on a
block of this size; the bank's DRC ran with them.
