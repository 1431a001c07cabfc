Top routing, victim SRAM position
=================================

The first top run with the routed bank's views stopped in global routing, with 1,702 tracks of overflow left
after 50 rounds::

    Total           759584        299008           39.36%             8 / 20 / 1702
    [INFO GRT-9011] Tightest area (2764.8, 993.6) (2793.6, 1022.4) um: 268% of what detailed routing can fill
    [ERROR GRT-0116] Global routing finished with congestion.

Cause
-----

The overflow lay at the east end of the spine, between x = 2,200 and 2,880 um. The floorplan put the victim SRAM
against the north bank row, where it covered 184 um wide stretches of ``u_bank1``'s pins. The bank's pins lie in
three groups along its south edge (at 100 to 200 um, 800 to 1,000 um and 1,200 to 1,340 um from its west edge),
and the last two groups of the east bank came down on top of the macro. Their wires had no way out but along the
macro's edge.

Fix
---

The victim SRAM now stands halfway between the bank rows, 101 um from each, with a 40 um channel between it and
the east margin. The channel lets the east ports reach both halves of the spine. The first try without the
channel still routed 1,289 tracks over the reduced capacity, most of them on the vertical layers beside the east
ports.

Before global routing, an ``sg13g2_antennanp`` diode now stands beside each bank input (444) and beside each cell
that a bank output drives (897), because the bank's abstract states no antenna values for the nets that cross its
edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Victim SRAM
     - Over reduced capacity (tracks)
     - Global route
   * - first
     - against the north row
     - 1,702
     - failed (GRT-0116)
   * - second (trial)
     - centred, no channel
     - 1,289 on 954 gcell edges
     - passed, all with free tracks
   * - third
     - centred, 40 um channel
     - 296 on 252 gcell edges
     - passed, all with free tracks

The third run routed without a router marker or antenna violation and met timing on its extracted wires, with
the banks timed by their views:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS slow (ns)
     - Hold slow (ns)
     - Hold fast (ns)
     - Cells
   * - clock tree and repair
     - +0.112
     - +0.193
     - +0.100
     - 21,984
   * - global route
     - +0.027
     - +0.285
     - +0.101
     - 24,193
   * - detailed route and last repair
     - +0.039
     - +0.281
     - +0.068
     - 24,200

The tree reaches the bank clock pins at 1.30 ns and the top's registers at up to 2.52 ns at the slow corner, and
the banks' views add 1.09 to 1.19 ns inside, so the builder balanced the top against the banks' latency. Hold
repair added 5,247 um2, 1.2% of the top's cell area. The run from the placed database to the final views takes
about 30 s on 8 threads.

Not judged here: flat timing across the banks, which only the sign-off command and a flat run see.
