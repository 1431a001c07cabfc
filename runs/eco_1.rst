Revision 2 by functional ECO
============================

Release 1.2's routed databases of both levels (rebuilt by make from commit d37f365's scripts, bit-identical to the
release's) are the start. The patched RTL was synthesized with the same script (bank 16,241 cells, top 17,564) and
compared with the start netlists by ``scripts/eco/netdiff.py``. The ECO stage (``flow/lib/function_eco.tcl``) then
edited the routed databases, and the final stage, views and GDS followed. The figures here are those of the ECO
stage at commit b127e76 (flow timing, extracted, both corners) and of the sign-off runs named.

Three attempts
--------------

The first difference copied the cone of every changed register input down to start nets of proved equal value. The
hand's in-flight term (``hand_pending``) feeds the issue select of stage 2, so 127 register inputs had changed, most
of them payload bits whose value differs only when a hand visit and a command meet. Their whole select logic was
copied: 422 cells added, 368 removed, and the flow's slow-corner setup slack fell to -2.449 ns on chains of unsized
new cells. The difference now puts a changed function in where it starts: the lowest new net takes the place of the
start net that it replaces when that leaves fewer changed inputs and changes no other. One such point (17 cells)
took the 127 changed inputs to 12, which were then copied down to proved joins::

    sinks of different value 8; of equal value 11509, of which the solver proved 11390 equal and found 119
    different (29506 queries, 0 undecided)
    round 1: new net _03053_ in place of start net _06649_, 17 cells, changed sinks 127 -> 12
    cells added 56 (475.3 um2), cells removed 10 (99.8 um2), pins reconnected 18

With those 56 cells placed and routed but not repaired, slow-corner setup missed by 0.374 ns. The failing path
(``u_pipe.stage5_view[76]`` to ``u_pipe.stage6_count[0]``) holds no new cell: three joins had loaded the start
cell ``_17023_`` (``sg13g2_nor2_1``), whose delay went from 0.255 to 0.487 ns. The stage now repairs setup with
every start cell under ``dont_touch`` and locked, so only new cells are sized and the joins get buffers (37), and
the bank closed at +0.122 ns in the flow's own figures (+0.125 ns before the edit).

At the top the difference is the capture value of IDCODE bits 28 and 29. Its first version joined two new gates to
the TAP decode inverter ``_18758_``, which then drove 10 loads against the fanout limit of 8 (sign-off
``electrical``, every mode and corner). Joins now keep to the fanout limit, so the top's terms take an inverter of
their own: 9 cells added, 7 removed, and ``electrical`` passes 46 of 46.

Result
------

Both ECO stages legalized without moving a start cell (largest move of a new cell 9.06 um in the bank, 9.43 um at
the top), routed with no DRC marker and no antenna violation, and left hold at both corners unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank before
     - Bank after
     - Top before
     - Top after
   * - Cells added / removed
     -
     - 93 / 10
     -
     - 9 / 7
   * - Nets routed again (ECO stage)
     -
     - 114
     -
     - 25
   * - Setup, slow, flow (ns)
     - +0.125
     - +0.122
     - +0.264
     - +0.264
   * - Hold, slow / fast, flow (ns)
     - 0.270 / 0.054
     - 0.270 / 0.054
     - 0.319 / 0.103
     - 0.319 / 0.103
   * - One-cycle update path, slow / fast (ns)
     - 1.511 / 4.929
     - 1.512 / 4.930
     -
     -

The one-cycle update path (``u_pipe.stage4_payload[80]`` through the window compare and select to
``u_pipe.stage5_view[14]``) is timed on the same pins before and after, and runs through the same cells; the stage
stops if any pin of it is gone. The reports are ``function_eco_before_one_cycle_slow.rpt`` and
``function_eco_after_one_cycle_slow.rpt`` in the level's report folder.

The ECO'd bank netlist is proved equal to the patched RTL by the equivalence check (EQUIVALENT, exit 0) and is not
equal to release 1.2's RTL (NOT-EQUIVALENT, exit 1), and sign-off ``equiv``, ``rtl`` and ``frozen`` pass at both
levels.

Sign-off
--------

Whole sign-off runs of both ECO configurations on these layouts ended SIGNOFF PASS (``bank_eco_pre_1``, 31 checks,
3,187 s at 8 jobs; ``top_eco_pre_1``, 31 checks, 1,499 s at 12 jobs), and their figures were recorded::

    PASS  frozen       7 of 7 items passed, 278 s
            note: placement: frozen.except allows 10 changes
    PASS  mutants      2 of 2 items passed, 2165 s
    SIGNOFF PASS emap_bank_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS emap_top_eco: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 bank
     - ECO'd bank
     - Release 1.2 top
     - ECO'd top
   * - Setup slack, slow (ns)
     - +0.399
     - +0.377
     - +0.280
     - +0.279
   * - Hold slack (ns)
     - +0.067
     - +0.066
     - +0.107
     - +0.107
   * - Power on the workload (mW)
     - 8.43
     - 8.44
     - 47.95
     - 47.98
   * - Cells added / removed / moved / resized
     -
     - 93 / 10 / 0 / 0
     -
     - 9 / 7 / 0 / 0
   * - Nets rerouted (sign-off count)
     -
     - 224
     -
     - 36

The bank's worst path now runs in capture mode from ``u_pipe.stage9_view[8]`` through the hand's issue select to
``u_pipe.way_addr[7]``. It holds no new cell, but passes ``_19466_``, one of the six start cells whose input the
rectification moved to the new in-flight term, and nets that the router rewired around the new cells: it has 22 ps
less than release 1.2's worst path. The one-cycle update path is not on the worst list and is unchanged.

The first record of the top's figures came from a run without the ECO'd bank's passing report, so the banks' power
was not counted and the top recorded 14.24 mW. The whole run above recorded 47.98 mW again.
