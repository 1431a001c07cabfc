Bank routing, wire estimates
============================

The first run of the bank through the clock tree, global and detailed routing met setup by 0.37 ns on global
routes and then missed it by 0.55 ns once the routed wires were extracted. Hold at the fast corner held its
0.1 ns margin throughout. The router left no marker and no antenna violation.

Cause
-----

Every stage before routing estimated wires with ``set_wire_rc`` on Metal3 for signals and Metal5 for clocks. The
extracted loads were much larger, so repair before routing left small cells on long nets. The worst path after
extraction runs from the window stage into the result record, with an ``sg13g2_inv_1`` driving 113 fF::

    Startpoint: u_pipe.stage6[105]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_pipe.record[94]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
         6    0.113    0.711    0.719    4.059 ^ rebuffer1357/Y (sg13g2_inv_1)
         6    0.141    0.796    1.009    6.676 v rebuffer2285/Y (sg13g2_inv_1)
                                        -0.552   slack (VIOLATED)

Fix
---

The estimates now follow the kit's extraction rules (the same rules file that the routed stages extract with),
so that placement, the tree and the repairs on global routes see the routed loads. The change costs nothing in
run time. A last stage repairs what is left on the extracted wires, reroutes the touched nets and extracts again.

The same run also settled three settings of the tree:

- The tree builder gave the three SRAMs a tree of their own, one inverter driving ``way0`` and the status macro
  800 um apart, and clocked them 0.15 ns before the registers. Their clock pins now leave the net for the build
  and hang on a copy of the nearest register leaf, so that they sit at the registers' depth (0.90 to 1.11 ns at
  the slow corner, against 0.88 to 1.14 ns at the registers).
- A buffer distance of 160 um gave 19 levels and 2.3 ns of latency, 200 um gave 14 levels and 1.6 ns, and 400 um
  gives 7 levels and 1.1 ns with 93 ps of skew. The flow keeps 400 um, because every nanosecond of latency in the bank
  must be matched by the top's tree and costs 5% of derate on both sides.
- Signals route on Metal2 to TopMetal1. Metal1 stays for pin access and the rails.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Estimates
     - WNS slow (ns)
     - TNS slow (ns)
     - Hold fast (ns)
   * - global route, first run
     - ``set_wire_rc``
     - +0.373
     - 0
     - +0.100
   * - detailed route, first run
     - extracted
     - -0.552
     - -14.637
     - +0.099
   * - global route
     - extraction rules
     - -0.230
     - -0.285
     - +0.101
   * - detailed route
     - extracted
     - -0.035
     - -0.111
     - +0.089
   * - last repair on the routed layout
     - extracted
     - +0.040
     - 0
     - +0.098

After the last repair the bank has 20,469 cells (372,843 um2 of standard cells, 55.5% of the core less the
macros), no router marker and no antenna violation. Hold repair added 8,353 um2, 2.3% of the cell area, against
the bound of 10%. Global routing ended 3 tracks over the reduced capacity on 3 gcell edges, all with free tracks
left (adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above). The whole back end, from the placed database
to the final views, takes about 40 s on 8 threads.

Utilization after the tree and repair is 55.5%, over the 54% that the floorplan check allows at placement. The
synthesized area was 288,666 um2, and placement with scan stitching reached 52.9%.
