Integration notes
=================

``emap_top`` is delivered as a hard block for IHP SG13G2 at 137.5 MHz. It holds the four ``emap_bank`` partitions,
the ``victim`` SRAM, the host, destage and APB logic, the TAP and the test controller, with one supply pair
(``VDD``, ``VSS``) and no pads. The chip team places it from the views of ``make handoff``.

The figures are those of release 1.6, the layouts of revision 5. Its bank is the ECO'd bank of release 1.3,
unchanged, and its top was laid out anew around it. They come from the sign-off runs bank_eco_pre_6 and
top_rev5_pre_2, from make checks of release 1.6's pre-release runs (bank_eco_pre_6, top_rev5_pre_2), which measured
those layouts again, and from make figures of release 1.6. The new top keeps the outline, pin places, bank rows and
``victim`` place of release 1.2 (``check-pins``, ``check-outline`` and ``final.def``), so the places below are
release 1.2's.

Outline
-------

The origin is the block's lower left corner, and the positions below are the lower left corners of the instances.
The core covers the die less one site on the west and east and two rows on the north and south.

==============  ==========================================================  =============
Item            Value                                                       Source
==============  ==========================================================  =============
LEF macro       ``CLASS BLOCK``, ``FOREIGN emap_top 0 0``,                  emap_top.lef
                ``SIZE 2957.76 BY 1746.36`` (5.165 mm2)
Die             (0, 0) to (2,957.76, 1,746.36) um                           final.def
Core            (0.48, 7.56) to (2,957.28, 1,738.80) um, ``CoreSite`` rows  floorplan.log
Banks           x 60.00 and 1,498.56, north row at y 1,031.94 (R0),         final.def
                south row at y 11.34 (MX)
``victim``      (2,073.12, 812.70), R0                                      final.def
==============  ==========================================================  =============

The SRAM bands lie on the north and south edges. The spine between the bank rows (y 714.42 to 1,031.94 um) holds
the top's logic and all signal pins. Release 1.2 widened it by 3.78 um for the leaf gates.

Pins
----

All 353 signal pins are on Metal3, 0.72 um deep and 0.20 um wide, on the west and east edges between y 724.50 and
1,017.66 um, at least 10 um inside the bank rows. They stand on a 0.84 um pitch (every second Metal3 track) in the
bands of release 1.0. From release 1.1 on, every pin is placed from the pin table ``flow/pins/emap_top.csv``, so
its place no longer depends on the layout. Each interface runs from south to north, controls first and then each bus
from bit 0.
``clk`` and ``rst_n`` keep the places they had in release 1.0. The table gives the centre of each pin, and
``make checks`` holds the released abstract to it (``check-pins``). In make checks of release 1.6's pre-release runs
(bank_eco_pre_6, top_rev5_pre_2) all 353 pins of the top and all 262 of the bank stood at their places in the tables.

.. list-table:: Signal pins of emap_top, centres in um (flow/pins/emap_top.csv)
   :header-rows: 1

   * - Edge
     - Pins and y
     - Count
   * - west, x = 0.36
     - ``res_valid`` 724.50, ``res_ready`` 725.34, ``res_data[0]`` to ``[63]`` 726.18 to 779.10, ``clk`` 861.42,
       ``cmd_valid`` 882.42, ``cmd_ready`` 900.06, ``cmd_data[0]`` to ``[95]`` 900.90 to 980.70, ``rst_n`` 1,003.38
     - 166
   * - east, x = 2,957.40
     - ``dst_valid`` 724.50, ``dst_ready`` 725.34, ``dst_data[0]`` to ``[63]`` 726.18 to 779.10, ``pclk`` 779.94,
       ``presetn`` 780.78, ``apb_sel``, ``apb_enable`` and ``apb_write`` 781.62 to 783.30, ``apb_addr[0]`` to
       ``[11]`` 784.14 to 793.38, ``apb_wdata[0]`` to ``[31]`` 794.22 to 820.26, ``apb_ready`` 821.10,
       ``apb_slverr`` 821.94, ``apb_rdata[0]`` to ``[31]`` 822.78 to 848.82
     - 149
   * - east, TAP and scan
     - ``tck`` 849.66, ``trst_n`` 850.50, ``tms`` 851.34, ``tdi`` 852.18, ``tdo`` 853.02, ``scan_en`` 853.86,
       then ``scan_in[k]`` and ``scan_out[k]`` in chain order: chains 0 to 3 at 854.70 to 860.58, ``scan_in[4]``
       861.42, ``scan_out[4]`` 866.46, chain 5 at 933.66 and 934.50, ``scan_in[6]`` 968.10, ``scan_out[6]``
       1,002.54, chains 7 to 15 at 1,003.38 to 1,017.66
     - 38

A change to either pin table is a change to the interface, and the README lists it with the release.

The bank's 262 signal pins are placed the same way from ``flow/pins/emap_bank.csv``, on Metal4 on its south edge at
a 0.96 um pitch, in the groups of release 1.0: the victim port, the response, BIST and eviction controls, the
statistics, ``idle`` and the request port, each bus with bit 0 at its west end. ``clk``, ``rst_n``, ``scan_en``,
``test_mode`` and each segment's ``scan_in`` and ``scan_out`` keep their release 1.0 places, below the strip of
flops that the segment serves.

The north and south edges carry the supply taps only. The LEF gives the antenna gate area of each input that
reaches a gate and the diffusion area of each output, for the chip's antenna check.

Keep-outs
~~~~~~~~~

No cell stands beside the banks. Two placement blockages in ``final.def`` cover the bank rows across the whole width,
(0, 7.56) to (2,957.76, 714.42) um and (0, 1,031.94) to (2,957.76, 1,738.80) um, and the rows around ``victim`` are
cut with a 10 um halo. ``final.def`` holds no routing blockage. The bank's abstract obstructs Metal1 to TopMetal1
over each bank, so the top crosses a bank only on TopMetal2.

==============  =====================================  ============================================
Area            Extent (um)                            Contents
==============  =====================================  ============================================
west margin     x 0 to 60.00                           trunks, cells only at the spine's height
centre channel  x 1,458.72 to 1,498.56 (39.84 wide)    trunks, no cells beside the banks
east margin     x 2,897.28 to 2,957.76                 trunks, cells only at the spine's height
edge margins    y 0 to 11.34, 1,735.02 to 1,746.36     no cells
==============  =====================================  ============================================

Routing layers
--------------

Inside the block, signals use Metal2 to TopMetal1, and Metal1 serves pin access and the 0.44 um rails. The clock
tree uses Metal3 to TopMetal1. TopMetal1 also carries the trunks and the spine's straps (5 um on a 75.6 um pitch).
TopMetal2 carries power only. Its 57 horizontal straps, 10 um wide, alternate between the rails every 30 um, cross
the whole die and join the trunks and the banks' TopMetal1 supply pins.

The routing check of top_rev5_pre_2 found no signal net above TopMetal1 and no supply net above TopMetal2. Its
signal wire is 301,546 um on Metal2, 697,384 um on Metal3, 310,705 um on Metal4, 868,058 um on Metal5 and 18,300 um
on TopMetal1.

No layer is left for the chip to route over the block, because TopMetal2, the only one the banks leave free, holds
the block's straps. The LEF obstructs Metal1 to TopMetal2 over the whole outline, so the chip keeps its cells and
wires outside and reaches the signal pins on Metal3 from the west and east.

Supply taps
-----------

Each rail enters at six taps, the north and south ends of its three TopMetal1 trunks. The power grid script makes
these the only supply pins, so the chip's grid must reach all twelve. Each tap is 2 um deep, at y 0 to 2 and
1,744.36 to 1,746.36 um.

=====  ===========================================  ===============
Rail   Left edges of the west, centre and east tap  Widths (um)
=====  ===========================================  ===============
VDD    x 12.00, 1,466.72 and 2,909.76 um            16, 10 and 16
VSS    x 32.00, 1,480.72 and 2,929.76 um            16, 10 and 16
=====  ===========================================  ===============

The tap currents below come from the project's drop sessions (``make checks``, ``check-taps``), which feed each
rail over its six tap pins and give each bank the power of the flat analysis. Under the sustained workload the top
and its banks drew 55.2 mW at the typical corner, and under BIST of all 13 macros at once 101.7 mW (make checks of
release 1.6's pre-release runs, bank_eco_pre_6 and top_rev5_pre_2). The sign-off power check of top_rev5_pre_2, with
each bank at the power of its own run (8.44 mW in bank_eco_pre_6, as in release 1.3), gives 47.87 mW for the workload
(47.98 mW in release 1.3). Summed at each tap over the TopMetal1 segments that leave it, as ``check-taps`` does, the
ir check of top_rev5_pre_2 puts 5.9 to 7.4 mA on the VDD taps and 5.9 to 7.9 mA on the VSS taps, 39.9 mA on each rail
(make figures of release 1.6).

.. list-table:: Current per tap, mA (make checks of release 1.6's pre-release runs)
   :header-rows: 1

   * - Tap
     - VDD, workload
     - VDD, BIST
     - VSS, workload
     - VSS, BIST
   * - west, south and north
     - 7.55, 7.60
     - 13.45, 13.58
     - 7.68, 7.73
     - 13.68, 13.80
   * - centre, south and north
     - 7.48, 7.70
     - 13.84, 14.26
     - 7.90, 8.19
     - 14.62, 15.19
   * - east, south and north
     - 7.80, 7.89
     - 14.74, 14.90
     - 7.23, 7.29
     - 13.69, 13.79
   * - all six
     - 46.03
     - 84.77
     - 46.03
     - 84.77

At 1.25 times the BIST load the worst tap carries 19.0 mA (VSS, centre north).
TopMetal1 allows 15 mA/um on average (``DCCURRENTDENSITY`` in the kit's technology LEF), which is 150 mA for a centre
tap and 240 mA for an outer one. The north taps carry a little more than the south ones because the ``victim`` SRAM
and the spine's logic stand north of the middle.

Both the ir check and the project's drop check treat the taps as ideal sources, so the chip's grid drop adds to the
block's. The specification allows 2% per rail at 1.25 times the heavier load. The block's budgets take 1.6% (1.1% at
the top and 0.5% in a bank) and leave the chip 0.4% (4.8 mV). The sign-off ir checks measured 0.234% at the top
(top_rev5_pre_2) and 0.054% in a bank (bank_eco_pre_6). The block measured 0.681% under BIST (VDD, make checks of
release 1.6's pre-release runs), so the chip's grid must stay under 1.32% (15.8 mV) at 1.25 times the load in any
case.

A scan capture cycle draws more than BIST for the length of that cycle: 133.17 mW at the typical corner and a drop of
1.128% (VDD) at 1.25 times (the test note's Test-mode power, make checks of release 1.6's pre-release runs). The
macros take 22.03 mW of it, against 29.86 mW of release 1.3's 139.04 mW and 14.48 mW of release 1.5's 120.45 mW.
Their enables and addresses come from scan flops and so follow the random pattern, which meets a different netlist
in each layout. At 1.25 times the load, the centre VSS tap on the north edge is the most loaded against its limit,
with 25.4 mA of 150 mA. The east VDD tap on the north edge carries as much, against a limit of 240 mA. During
capture the chip's grid must therefore stay under 0.87% (10.5 mV).

Current density
---------------

Every segment and via array of both levels' supply grids is held to the kit's average current limits at 1.25 times
each load (``make check-density``). A metal segment may carry the layer's ``DCCURRENTDENSITY AVERAGE`` in the
technology LEF times its width, and a via array the cut layer's value times its cuts, because the kit's SG13G2
Process Specification (section 2.15) gives the via values per cut and rates all of them for 11 years at 105 C. The
check judges the workload and BIST of all 13 macros in every drop session, the top and each bank. BIST is the
heavier load at both levels (84.8 mA at the top with its banks and 18.3 mA in each bank, against 46.1 mA and at
most 8.55 mA under the workload), but the worst rail of each level comes under the workload, which loads its logic
more.

The figures come from make checks of release 1.6's pre-release runs (bank_eco_pre_6, top_rev5_pre_2). The bank's
rows are those of release 1.3. Bank places are in the bank's own coordinates, and currents are at
1.25 times the load.

.. list-table:: Worst segment of each layer and worst via array of each cut layer
   :header-rows: 1

   * - Level
     - Layer
     - Part
     - Place (um)
     - Width or cuts
     - Load, rail
     - mA
     - Limit mA
     - Share
   * - ``u_bank0``
     - Metal1
     - row rail beside a via stack
     - 1,214.06 to 1,215.49, y 7.56
     - 0.44 um
     - workload, VDD
     - 0.076
     - 0.44
     - 17.4%
   * - ``u_bank0``
     - Metal2
     - pad of a via stack
     - 1,287.61 to 1,289.65, y 7.56
     - 0.29 um
     - workload, VDD
     - 0.004
     - 0.58
     - 0.7%
   * - ``u_bank0``
     - Metal3
     - pad of a via stack
     - 1,212.01 to 1,214.06, y 7.56
     - 0.20 um
     - workload, VDD
     - below 0.001
     - 0.40
     - 0.1%
   * - ``u_bank0``
     - Metal4
     - SRAM supply pin
     - x 408.95, y 420.68 to 440.68
     - 2.81 um
     - BIST, VDD
     - 0.027
     - 5.62
     - 0.5%
   * - ``u_bank0``
     - Metal5
     - strap over the SRAMs
     - 77.91 to 78.18, y 420.68
     - 2.20 um
     - BIST, VDD
     - 0.368
     - 4.40
     - 8.4%
   * - ``u_bank0``
     - TopMetal1
     - strap (supply pin)
     - x 79.44, y 500.68 to 507.50
     - 5.00 um
     - BIST, VDD
     - 0.314
     - 75.0
     - 0.4%
   * - ``u_bank0``
     - Via1 to Via4
     - stack from a rail to TopMetal1
     - 1,289.04, 7.56
     - 12 cuts each
     - workload, VDD
     - 0.099
     - 4.80
     - 2.1%
   * - ``u_bank0``
     - TopVia1
     - SRAM strap to TopMetal1
     - 79.44, 420.68
     - 10 cuts
     - BIST, VDD
     - 0.512
     - 14.0
     - 3.7%
   * - top
     - Metal1
     - row rail beside a via stack
     - 1,467.83 to 1,469.88, y 865.62
     - 0.44 um
     - workload, VDD
     - 0.063
     - 0.44
     - 14.4%
   * - top
     - Metal2
     - pad of a via stack
     - 1,469.88 to 1,472.13, y 865.62
     - 0.29 um
     - workload, VDD
     - 0.010
     - 0.58
     - 1.6%
   * - top
     - Metal3
     - pad of a via stack
     - 1,469.88 to 1,472.13, y 865.62
     - 0.20 um
     - workload, VDD
     - 0.002
     - 0.40
     - 0.5%
   * - top
     - Metal4
     - pad of a via stack under the west VDD trunk
     - 19.58 to 20.00, y 910.98
     - 0.29 um
     - workload, VDD
     - 0.019
     - 0.58
     - 3.3%
   * - top
     - Metal5
     - strap over ``victim``
     - 2,784.76 to 2,785.45, y 832.70
     - 2.20 um
     - BIST, VDD
     - 0.330
     - 4.40
     - 7.5%
   * - top
     - TopMetal1
     - centre trunk at the north tap
     - x 1,485.72, y 1,719.52 to 1,723.68
     - 10.00 um
     - BIST, VSS
     - 19.0
     - 150
     - 12.7%
   * - top
     - TopMetal2
     - northmost VDD strap where it joins the east trunk
     - 2,863.20 to 2,911.88, y 1,687.56
     - 10.00 um
     - BIST, VDD
     - 6.45
     - 160
     - 4.0%
   * - top
     - Via1 to Via4
     - stack from a rail to TopMetal1
     - 1,269.60, 926.10
     - 12 cuts each
     - workload, VDD
     - 0.063
     - 4.80
     - 1.3%
   * - top
     - TopVia1
     - ``victim`` strap to TopMetal1
     - 2,783.92, 832.70
     - 10 cuts
     - BIST, VDD
     - 0.526
     - 14.0
     - 3.8%
   * - top
     - TopVia2
     - centre trunk to the northmost VSS strap
     - 1,485.72, 1,717.56
     - 25 cuts
     - BIST, VSS
     - 9.31
     - 250
     - 3.7%

The worst segment is a Metal1 rail of a bank at 17.4% of its limit, next to the via stack that takes it up to
TopMetal1, under the workload. At the top the worst segment is also a Metal1 rail under the workload, at 14.4%,
where it meets the via stack under the centre VDD trunk. The centre VSS trunk between its north tap and the first
strap, which carries that tap's whole current, follows at 12.7% under BIST. The worst via arrays are the ``victim``
strap's TopVia1 (3.8%) and the TopVia2 array that joins that VSS trunk to its first strap (3.7%). The Metal2 and
Metal3 rows, and the top's Metal4 row, are pads inside the stacked vias, which carry little current across their
narrow width.

The solver's model holds the Metal1 rails, the via stacks from the rails to TopMetal1 with their pads, the Metal5
straps over the SRAMs with their Via4 and TopVia1 arrays, the SRAMs' Metal4 supply pins, the TopMetal1 straps and
trunks, and the TopMetal2 straps with their TopVia2 arrays over the trunks, the spine straps and the banks' pins. The
check left no segment unplaced and no via array without current. It does not cover the following.

- The grids inside the SRAMs, and the cells' own pins.
- The link from an instance to its pin shapes, which the solver makes through one node per instance and does not
  write out. The current along an SRAM's Metal4 pins, and at the top along a bank's TopMetal1 pins, follows that
  model rather than the macro's own grid. The banks' straps are judged again in the bank sessions, which feed them
  at every TopMetal2 crossing.
- Vias that the solver merges. It joins nodes that lie close together, so one via piece stands for several cuts and
  can lie off its array. Each piece is given to the nearest array of its layers. In the runs of release 1.6 no piece
  lay off its array, no piece lay within 1 um of a second array, and every array kept a piece of its own.
- Crowding of current at the edges of an array or a wide wire. The cuts of an array share its current evenly.
- Peak and RMS currents. The currents are averages at the typical corner from zero-delay simulation, like the drop.
- The test loads other than BIST of all macros at once. Scan shift, BIST one bank at a time and the TAP draw less
  (the test note's Test-mode power). The capture cycle draws more for one cycle, and the check does not judge its
  drop sessions. ``make figures`` runs ``scripts/checks/density.py`` on those sessions (``--loads capture``). In make
  figures of release 1.6 it put the worst segment at 23.8% of its limit (a bank's Metal1 rail beside a via stack, as
  under the workload), the worst segment of the top at 16.9% (25.4 mA on the centre VSS trunk at its north tap) and
  the worst via array at 6.1% (the ``victim`` strap's TopVia1), at 1.25 times the capture load.

The kit's technology LEF gives only ``DCCURRENTDENSITY AVERAGE``, which applies to the one-way current of supply
wires, no ``ACCURRENTDENSITY`` (peak, average or RMS) for signal wires and no non-default rule, and the process
specification lists the same average values. Signal wires are therefore not checked. The largest clock cells are
``sg13g2_buf_16`` and ``sg13g2_inv_16``, and the table names the one with the largest net at each level (``final.def``
and the typical SPEF of the layouts of release 1.6, make figures of release 1.6). Of these cells the bank has 12 and the
top 99 driving clock nets. Both nets in the table are routed with the clock tree's rule ``CTS_NDR_0``, which keeps each
layer's minimum width and widens the spacing (to 0.44 or 0.56 um on Metal2 to Metal5). Both output wires are therefore
0.20 um wide. In the same ``final.def`` files, three of the four nets of the spine's clock trunk, driven by the
``clk_trunk_*`` buffers (also ``sg13g2_buf_16``), have no rule and are routed at the default width and spacing, and so
are the nets of the third level of the bank's tree.

.. list-table:: Clock driver with the largest net at each level (make figures of release 1.6)
   :header-rows: 1

   * - Level
     - Instance
     - Cell
     - Net and its loads
     - Net capacitance (pF)
     - Routing rule
     - Output wire
   * - bank
     - ``clkbuf_leaf_3_clk``
     - ``sg13g2_buf_16``
     - ``clknet_leaf_3_clk``, 7 leaf clock gates (``sg13g2_slgcp_1``)
     - 0.152
     - ``CTS_NDR_0``
     - 0.20 um, Metal2 to Metal5
   * - top
     - ``clkbuf_leaf_2_clk_trunk_17211``
     - ``sg13g2_buf_16``
     - ``clknet_leaf_2_clk_trunk_17211``, 3 clock buffers (one ``sg13g2_buf_2`` and two ``sg13g2_buf_8``) and
       1 clock gate (``sg13g2_slgcp_1``)
     - 0.117
     - ``CTS_NDR_0``
     - 0.20 um, Metal2 to Metal5

Clocks
------

The three clocks are asynchronous to each other. The constraints take each as an ideal edge at its pin with no source
latency, 0.22 ns setup and 0.05 ns hold uncertainty and a 5% derate, so the jitter of the chip's clocks must fit in
that uncertainty. All clock gating is inside the block: root gates (``u_gate_*``) for each bank and the queue storage,
and leaf gates (``u_leaf_*``) for register groups behind them and on the free-running branches.

=========  =========================================  ===========  ===========  ==============
Clock      Source at the chip                         Slow (ns)    Fast (ns)    Skew (ns)
=========  =========================================  ===========  ===========  ==============
``clk``    core clock, 137.5 MHz                      2.586        1.089        0.248, 0.114
``pclk``   APB clock, 50 MHz                          1.036        0.423        0.021, 0.011
``tck``    JTAG clock, 20 MHz                         0.957        0.384        0.006, 0.007
=========  =========================================  ===========  ===========  ==============

The insertion is the mean arrival at the port registers and the skew is theirs at slow and fast, from the clocks check
of top_rev5_pre_2. ``scripts/checks/clock_root.tcl``, run by make figures of release 1.6 on the new top with the
sign-off parasitics of top_rev5_pre_2, gives the late arrival at each of the 3,859 top registers on ``clk`` as 2.661 to
3.006 ns (mean 2.745) at slow and 1.113 to 1.280 ns (mean 1.162) at fast. It puts the bank registers at about 2.67 to
2.79 and 1.14 to 1.19 ns, taking each bank's ``clk`` pin plus the midpoint of the bank view's clock tree path (1.179
to 1.403 ns at slow). The Liberty views carry the insertion as clock tree path arcs (``clk`` 2.25 to 2.74 ns at slow
and 0.95 to 1.20 ns at fast over the minimum and maximum arcs of both edges, at a sharp input edge, in the views of
release 1.6) for the chip's tree builder. The flat skew check (make checks of release 1.6's pre-release runs,
bank_eco_pre_6 and top_rev5_pre_2) puts the skew over all 17,887 ``clk`` sinks of both levels at 0.333 ns at slow and
0.169 ns at fast.

- The port budgets count from the mean arrival at the port registers. The chip's registers on the host and
  destage ports must be clocked then, 2.59 ns after the edge at the ``clk`` pin at slow and 1.09 ns at fast, or the
  difference comes out of the budget.
- The specification allows 0.7 ns of skew within a domain across the hierarchy. If the chip holds its ``clk``
  registers to that limit, they must be clocked between 2.306 and 3.361 ns after the block's ``clk`` pin at slow, and
  between 0.580 and 1.813 ns at fast. These bounds are the latest top register less 0.7 ns and the earliest plus
  0.7 ns, from the ``clock_root.tcl`` arrivals above. The bank registers are taken at their midpoint, so a bank
  register that arrives before 2.661 ns at slow (1.113 ns at fast) lowers the upper bound by as much.
- In shift, ``clk`` and ``pclk`` run at 25 MHz from one tester clock and must arrive in phase at their pins. The
  paths and lockup latches between the branches were timed that way, with the 1.6 ns difference of insertion
  inside.

Resets
------

Every reset is active low, asserts asynchronously and is released through a synchronizer of its domain
(``trst_n`` by the TAP). A functional release needs no timing to a clock. In test mode ``rst_n`` and ``presetn``
reach every flop straight from the pin, so the tester holds each reset steady for a period before a clock edge. The
constraints bound each reset pin by one core period (7.2727 ns) and give it no port budget.

==============  ==========================  ==========================================================================
Reset           Minimum low time            Clears
==============  ==========================  ==========================================================================
``rst_n``       4 ``clk`` cycles, 29.1 ns   queues, banks, counters, BIST state, ``clk`` side of each crossing
``presetn``     4 ``pclk`` cycles, 80 ns    register file, ``pclk`` side of each crossing
``trst_n``      2 ``tck`` cycles, 100 ns    TAP, to Test-Logic-Reset with IDCODE and ``test_mode`` low
==============  ==========================  ==========================================================================

A reset of one domain leaves the others running. ``cmd_ready``, ``res_valid`` and ``dst_valid`` stay low through
``rst_n`` and the 256-cycle status sweep after it, and ``apb_ready`` is low during ``presetn``. ``test_mode`` is a
register of the TAP, so the chip must assert ``trst_n`` at power-up, or give five ``tck`` cycles with ``tms`` high.
Without it the block can start with its reset synchronizers bypassed and every root clock gate open.

Port budgets and loads
----------------------

The block was closed with the budgets below (``constraints/emap_top/ports.sdc``). Each is the share of the path
outside the block, counted from the mean port register clock, and each minimum is 0. The inputs are driven by
``sg13g2_buf_4`` in the constraints. The Liberty views leave that driver out, so the chip times them with its drivers.

=====================================  =====  ==============================  =====
Ports                                  Clock  Input and output budget         Load
=====================================  =====  ==============================  =====
``cmd_*``, ``res_*``                   clk    2.9 ns                          10 fF
``dst_*``                              clk    3.6 ns                          20 fF
``apb_*``                              pclk   9 ns                            10 fF
``tms``, ``tdi``, ``tdo``              tck    20 ns, 40% of the period        10 fF
``scan_*``                             clk    40% of the mode's period        10 fF
=====================================  =====  ==============================  =====

Shift keeps the host, destage and APB budgets, and its scan pins get 16 ns of the 40 ns period. ``tdo`` is launched
on the falling edge of ``tck``. The layout bounds ``scan_en`` to 16 ns from its pin, and the tester changes it only
between shift and capture.

Test pins
---------

The scan pins and ``scan_en`` go straight to chip test pins that the tester drives and strobes. The 16 chains hold
1,122 or 1,123 flops each, with 35 lockup latches (chain check in make checks of release 1.6's pre-release runs). The
TAP pins go to the chip's JTAG pins or into a chip TAP chain. The production test note gives the procedures.

- ``scan_en`` selects the scan input of every flop even outside test mode, so the chip must hold it low in
  functional operation and while the TAP is in use. In test mode it also opens every leaf clock gate (test enable
  ``test_mode && scan_en``), so shift clocks every flop. In capture and BIST ``scan_en`` is low and the leaf gates
  follow their functional enables.
- ``test_mode`` is not a pin. It rises with the SCAN_MODE instruction and stays high while ``tck`` is stopped in
  Run-Test/Idle.
- The instruction register is 4 bits long, and IDCODE reads 0x2E3A0001 (version 2, releases 1.3 to 1.6; 0x1E3A0001 on
  release 1.2) with a manufacturer field of 0.
- ``tdo`` has no output enable and reads 0 outside Shift-IR and Shift-DR, so a chip that shares its TDO pin must
  make the enable. The block has no boundary-scan register.

Hand-off views
--------------

``make handoff`` builds the views of both levels and then runs the hand-off checks, which read all views back and
write the scan chain description (``make handoff-chains``) into ``build/handoff/``. The top's views are under
``build/emap_top/`` and the bank's under ``build/emap_bank/``. Those of release 1.6 are under
``build/emap_top_rev5/`` and ``build/emap_bank_eco/``, and ``make handoff-checks-rev5`` checks them into
``build/handoff_rev5/``.

=============  ===================================================================  ===========================
View           Files                                                                Corners
=============  ===================================================================  ===========================
layout         ``final.gds``, bank GDS, kit cells and SRAMs merged in
abstract       ``emap_top.lef``
netlist        ``emap_top.v``, with ``emap_bank.v``
timing         ``emap_top_slow.lib``, ``emap_top_typ.lib``, ``emap_top_fast.lib``   slow, typical, fast
parasitics     ``emap_top_slow.spef``, ``emap_top_fast.spef``                       slow (max RC), fast (min RC)
constraints    ``func.sdc``, ``shift.sdc``, ``capture.sdc``, ``bist.sdc``,           every corner
               ``tap.sdc`` under ``constraints/emap_top/``, and ``emap_top.sdc``
scan chains    ``build/handoff/emap_top_scan_chains.txt``                           the routed netlists      
=============  ===================================================================  ===========================

The corners are 1.08 V and 125 C (slow), 1.20 V and 25 C (typical) and 1.32 V and -40 C (fast), and the fast corner
takes the SRAM timing from the kit's -55 C views. There is no typical SPEF. The mode files read the sign-off
command's SDC procedures (``at_mean_arrival`` in ``ports.sdc``), so they need that installation, while the layout's
``emap_top.sdc`` names its reference registers directly.

What the views leave unchecked
------------------------------

- The SRAM macros are black boxes in DRC and LVS at both levels, and so is the bank at the top.
- ``make signoff`` runs the top's DRC without the kit's extra rules (``[decks] extra_rules = false`` in
  ``signoff/emap_top_rev5.toml``), because some of them run for most of an hour on one core at this size.
  ``make drc-full-top-rev5`` runs the whole deck on the top of release 1.6, and found no marker on its layout
  (3,080 s, ``runs/top_full_deck_5.txt``).
  The banks' own sign-off runs the whole deck on each bank.
- Metal density was not checked and the GDS holds no fill. Fill added over the block changes parasitics that the
  SPEF does not hold.
- The Liberty area is not the LEF footprint (4,566,979.5 against 5,165,313.8 um2 in
  ``build/handoff_rev5/readback.txt``).
  Floorplanning uses the LEF.
- The top's antenna check relies on the antenna values in the bank's abstract.
- The three resets have a setup arc and no hold arc in the Liberty views, and the 39 unread inputs have no arc.
- Current density is checked on the supply grids against the kit's average limits, but not inside the SRAMs, not
  for peak or RMS current and not on signal wires, for which the kit gives no limit (see Current density). Of the
  test loads, only the capture cycle draws more than BIST of all macros at once, and only its drop and tap currents
  are judged by ``make checks``.
