Revision 5: the top laid out anew
=================================

Revision 5 mends a fault of revision 4's settings handshake and moves the TAP start toggle's synchronizer behind its
wrapper, both in the top's RTL (``emap_apb_regs``, ``emap_core_regs`` and ``emap_test_ctrl``):

- ``rst_n`` held the core's settings acknowledge high, so the word of a start taken just before the reset stayed
  presented through it. The register file counted that start as waiting and ignored a ``BIST_START`` written during
  the reset, and the core dropped the start bit of the first word it captured after the reset, so no BIST ran. Now
  ``rst_n`` drops the acknowledge and sets the request as seen, and the acknowledge rises again only once the core
  has seen the request low. The first word captured after a reset is then loaded after the reset began, so the core
  keeps its start bit. In the register file a start waits only until the request rises with the word that carries
  it, and a start written at the edge that clears it is taken;
- the TAP start toggle crosses through ``emap_sync`` with its reset tied off, in place of two flops written inline.

The top gains one flop (the request's last value, ``set_req_q``) and loses one (``primed_q``), but its netlist
changes, so we laid the top out anew with the flow of release 1.5 (``revision5.mk``, ``make top-rev5``) around the
unchanged ECO'd bank. Release 1.5's layout is built by ``make top-rev4`` at its own commit (tag ``v1.5``).

Tests first
-----------

The bench case ``start_in_reset_after_start`` (``bist`` run) was run on revision 4's RTL and on revision 5's in the
four-state simulator::

    revision 4: BENCH FAIL BIST_START in rst_n, sequence 3, rst_n 10.59 ns after the first BIST_START:
                0 BIST runs after the sweep   (BIST_DONE 00000000)
    revision 5: every run of the bench passes

A first version of revision 5 cleared the sent start one ``pclk`` edge after the request rose and ignored a start
written at that edge. It passed the case, whose second write then came 81 to 101 ns after ``rst_n`` asserted, but a
probe with the second write at once after the assertion (completing about 40 ns after it) failed at sequence 0: the
reset had cut the first start's word just after it rose, the second start was ignored at the clearing edge, and
nothing ran. Revision 5 takes a start written at that edge, and the case now starts the second write at once in its
odd sequences.

``make revision5-cases`` puts revision 4's handshake back into a copy of revision 5's RTL and passes only when the
``bist`` run fails with no BIST after the sweep. ``make revision4-cases`` still fails both faults of revision 3.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure (flow, slow corner unless noted)
     - Release 1.5 top
     - Release 1.6 top
   * - Setup WNS (ns)
     - +0.103
     - +0.332
   * - Hold, slow / fast (ns)
     - 0.307 / 0.098
     - 0.290 / 0.073
   * - Latest port register after the mean (ns)
     - 0.242 (none sized up)
     - 0.272 (none sized up)
   * - Cells / area (um2)
     - 23,297 / 440,850
     - 22,989 / 440,268
   * - Scan flops / TCK flops left out
     - 3,947 / 118
     - 3,947 / 118
   * - DRC markers, antenna violations
     - 0, 0
     - 0, 0

The first layout of revision 5, from the RTL that ignored a start at the clearing edge, ended at +0.066 ns in the
flow (``top_rev5_flow_1``). Its sign-off run was stopped when the RTL changed. The layout above is the second
(``top_rev5_flow_2``, 84 s at 8 threads with synthesis).

Sign-off
--------

``make top-rev5`` rewrote the bank's GDS the first time, because the bank's synthesis reads ``emap_test_ctrl.sv``,
which revision 5 changes, so the bank's own run came first: ``bank_eco_pre_6`` ended SIGNOFF PASS (31 checks, 8.44
mW, mutants 26 of 30 and 17 of 20) on the rewritten GDS. The top's run ``top_rev5_pre_2`` then passed 29 checks and
failed ``levels`` alone, because the bank's report also covers the top's sources, which had changed since::

    FAIL  levels       0 of 1 items passed, 0 s
            fail emap_bank: build/signoff/emap_bank_eco/report.json says PASS, but changed since: build/eco/rtl/top/emap_apb_regs.sv

In a release run the bank is signed off before the top, on the same sources.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.5 top (top_release_8)
     - Release 1.6 top (top_release_9)
   * - Setup, worst mode and corner (ns)
     - +0.298
     - +0.483
   * - Hold (ns)
     - +0.103
     - +0.083 (fast)
   * - Power at full load (mW)
     - 47.64
     - 47.87
   * - Port skew, clk, slow (ns, bound 0.5)
     - 0.207
     - 0.248
   * - Static drop, VDD (%)
     - 0.239
     - 0.234
   * - Mutants, all logic / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20

``make checks LEVEL_SUFFIX=_rev5`` passed all 12 checks in the working tree and in the release run, with the same
tables. Against release 1.5 the flat setup and hold slack (+0.187 and +0.046 ns) stay, since both sit in the bank;
the skew over both levels rose from 0.322 to 0.333 ns; the heaviest test load (a capture cycle) rose from 120.45 to
133.17 mW and its drop from 0.982% to 1.128%, with 25.41 mA at the worst tap; idle power is 8.2% of full load (7.4%
in release 1.5); the scan enable reaches its flops with 0.983 ns to spare; the top's hold cells are 1.30% of its
cell area.

The release run of commit 0dda05c (``runs/release_8.txt``, 4,367 s) rebuilt both levels from a fresh clone to the
same DEFs and gave the same figures: SIGNOFF PASS for ``emap_bank_eco`` (bank_release_9) and ``emap_top_rev5``
(top_release_9), make checks 12 of 12, all simulations, the TAP simulation, the hand-off, heat, crossing and
equivalence checks passing. The whole deck with the kit's extra rules found no marker on the new top (3,080 s,
``runs/top_full_deck_5.txt``).
