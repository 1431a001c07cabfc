Bank placement, first full-size run
===================================

The first synthesis of the complete bank RTL gave 16,496 cells (3,512 registers) and 291,108 um2 of standard cells
beside 243,882 um2 of SRAM. With 1.2 times the synthesized area and 52% utilization the core came to
1353.6 x 680.4 um, which leaves room for ``way0`` (784.48 um) and the status macro (419.95 um) side by side on the
north edge with the 10 um halo between them.

Power grid
----------

The first grid had Metal5 straps over the rows as well as over the SRAMs. Metal5 runs horizontally like the Metal1
rails, so the grid builder found no crossing at which to join them and stopped::

    [WARNING PDN-0178] Remaining channel (3.8400, 3.5600) - (1364.6400, 15.3400) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

Placing each strap on a rail of its own net (a pitch of 14 rows) gave the same result. Metal5 stays over the
SRAMs, where it crosses their Metal4 supply pins, and let the rails join the TopMetal1 straps directly. The grid's
own check then read ``All shapes on net VDD are connected`` and the same for VSS.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack (slow corner, 5% derate, 0.22 ns uncertainty)
     - +0.413 ns (reset recovery), +0.939 ns on ``clk`` paths
   * - Total negative slack
     - 0
   * - Worst hold slack, ideal clocks
     - -0.654 ns (flop into ``A_DIN`` of a way macro, 0.918 ns library hold)
   * - Cells after placement and repair
     - 18,881 against the estimate of 17,000
   * - Standard-cell area and utilization
     - 356,127 um2, 53.0%
   * - Placement overflow
     - 0.099
   * - Scan
     - 3,491 flops in four segments of 872 and 873, no lockup latch (one clock branch)

Scan and repair together added 22% to the synthesized area before the clock tree, so the 1.2 allowance is
already spent at placement. The tree and timing repair will push utilization past the 54% bound of the floorplan
check, and the allowance should then rise to about 1.3. The hold misses into the SRAM data pins are left to hold
repair after the clock tree.

Not run: global routing (no routing overflow is known yet), the clock tree, and DRC.

The early sign-off run on the placed DEF (``signoff run signoff/emap_bank.toml --early``) passed its sdc,
constrained and exceptions checks on 33,693 timed endpoints and ended SIGNOFF PARTIAL, as an early run does.
