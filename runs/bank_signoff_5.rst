Bank sign-off, outline from the routed area
===========================================

The bank's outline is now sized from the routed cell area of bank_route_3 (an allowance of 1.285 over the
synthesized area, where 1.2 had been assumed). The core is 1,391.04 x 695.52 um and the routed utilization 51.6%.

The first whole run on that layout (bank_signoff_4) failed ``grid``, and ``ir`` could not run::

    FAIL  grid         6 of 7 items passed, 320 s
            fail pins: 6 supply pins are on no net of their kind (global_connect ties cells that were added late):
            clkbuf_macro_u_status_u_macro/VDD, clkbuf_macro_u_status_u_macro/VSS, ...
    ERROR ir           0 of 1 items passed, 446 s

The three buffers that carry the SRAM clocks are copies of register leaves made after the tree is built. The bank
has no later step that connects supplies (the top connects them again before global routing, for its antenna
diodes), so they kept no supply. The tree stage now runs ``global_connect`` after it places them.

The next whole run passed every check::

    PASS  slack        78 of 78 items passed, 255 s
    PASS  ir           2 of 2 items passed, 479 s
    PASS  mutants      2 of 2 items passed, 542 s
    PASS  drc          3 of 3 items passed, 1187 s
    SIGNOFF PASS emap_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - bank_signoff_2
     - bank_signoff_5
   * - Setup slack (ns)
     - 0.444
     - 0.464
   * - Hold slack (ns)
     - 0.117
     - 0.080
   * - Cell area (um2)
     - 370,961
     - 373,510
   * - Utilization
     - 55.2%
     - 51.6%
   * - Power on the workload (mW)
     - 22.2
     - 22.3
   * - Synthesized cells
     - 15,849
     - 16,470

The DRC ran with the kit's extra rules. The mutant and coverage results are those of the testbench at that
commit (26 of 30 mutants, 100% of lines and branches).
