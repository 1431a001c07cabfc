Top placement, spine height
===========================

The top's own logic synthesized to 20,073 cells (4,664 registers, 368,995 um2) against the estimate of 14,000
cells. The spine was first sized as the bank is, from 1.2 times the synthesized area at 52%, which gave 328.86 um
against the 240 um of the first estimate.

Cause
-----

At placement the spine held 498,973 um2, 1.35 times the synthesized area. The scan swap of 4,548 flops added
about 17% and repair the rest, so the spine was 58.4% full before the clock tree. The spine is now sized from the
measured 1.35 instead. The spine is now 366.66 um and the die 2882.88 x 1750.14 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Spine (um)
     - Spine utilization
     - WNS (ns)
     - TNS (ns)
     - Cells
   * - top_place_1
     - 328.86
     - 58.4%
     - -0.123
     - -1.683
     - 25,919
   * - top_place_2
     - 366.66
     - 51.7%
     - -0.097
     - -1.694
     - 25,810

Failing paths
-------------

Every failing endpoint starts at ``u_tap.test_mode_q`` on ``tck`` and ends at an APB output (``apb_rdata``,
``apb_ready``, ``apb_slverr``) on ``pclk``::

    Startpoint: u_tap.test_mode_q$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by tck)
    Endpoint: apb_rdata[19] (output port clocked by pclk)
    -0.123   slack (VIOLATED)

The path is timed from a ``tck`` edge at 50 ns to the ``pclk`` edge at 60 ns, so it has 10 ns less the 9 ns
output budget. The clocks are asynchronous and ``test_mode`` is static in every mode, so the constraints need an
exception for it rather than a faster path. The worst ``clk`` path (``cmd_valid`` to the command counter in
``u_core_regs``) has +0.279 ns.

Not run: global routing, the clock tree, hold repair and DRC. Timing of the banks' inside rests on the abstract of
the placed bank, before its clock tree, so top figures are estimates.
