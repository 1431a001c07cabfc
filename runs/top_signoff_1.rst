Top sign-off, first whole run
=============================

The first whole run of the top (top_route_3) passed 20 checks, among them slack at every mode and corner, clocks,
electrical, routing, antennas, the grid and the bench, and met both goals::

    PASS  slack        114 of 114 items passed, 512 s
    PASS  clocks       55 of 55 items passed, 728 s
    PASS  electrical   46 of 46 items passed, 511 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL emap_top (not signed off): 20 passed; failed: equiv, rtl, structure, crossings, power, ir, drc, lvs,
    levels; open: mutants

Setup slack was 0.402 ns and hold slack 0.098 ns over all modes and corners, with the banks timed by their views.
The bench measured 100% accepted commands under spread traffic and a lookup latency of 8 cycles.

Failures and their causes
-------------------------

- ``structure``: 39 unread inputs. The interface specification ignores ``apb_addr[1:0]`` and the reserved command
  bits 79 to 65 and 87 to 84, and no register field holds write data bits 31 to 17 or 15 to 13. They are now listed
  under ``[[allow]]``, and the check passes alone.
- ``crossings``: the stitching ordered the clock branches of a top segment by net name, so chains 13 to 15 ended on
  ``pclk`` flops and their last lockup latch, on ``pclk``, drove ``u_bank3.scan_in``::

        fail unlisted/capture: 3 crossings with no [[crossing]] entry: chain13_lockup246 (pclk) to
        u_bank3.scan_in[1] (clk), chain14_lockup245 (pclk) to u_bank3.scan_in[2] (clk), ...

  Branches rooted at ``clk`` now come last in every top segment (top_route_4). The check then passed alone, and the
  chains are 1,118 and 1,119 flops long.
- ``equiv`` and ``rtl``: 16 of 726 bank inputs differ from the synthesized netlist and the RTL, all of them
  ``u_bank*/scan_in[3:0]``, which the layout stitches. The ``[[inserted]]`` entry names only the top's own scan
  ports. ``rtl`` also leaves ``u_core_regs.count_q[34]`` undecided.
- ``power``, ``ir``, ``drc``, ``lvs`` and ``levels`` were not judged. The bank's second whole run had emptied
  ``build/signoff_runs/full_bank`` at the same time, so the bank's report was missing::

        error run: macro.report: there is no file build/signoff_runs/full_bank/report.json

Not run: a second whole run of the top after these changes.
