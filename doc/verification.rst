Testbench and mutant results
============================

The top-level testbench (``tb/emap_tb.sv``) drives ``emap_top`` through its host, destage, APB and TAP ports and
checks every result and victim record against the reference model (``model/emap_ref_pkg.sv``). Both were written
from the interface specification and the plan, not from the RTL. The same bench tests the bank partition: the bank
sign-off runs it with ``dut.u_bank0`` named as the instance under test, and every bank copy counts.

Results of one bank must come in command order and match the model exactly. Results of different banks may come in
any order. Records of one bank must come in order, and each released, displaced or evicted range must appear once.
The hand's evictions are not timed by the specification, so runs that judge records exactly keep the watermark at
zero, and the evictor cases judge each evicted record by the eviction rules against the model's table.

Runs
----

Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog. The sign-off takes at most twelve runs and
all twelve are in use, so the hand races and the reset cases below joined the ``victim`` and ``resets`` runs. One
after another the runs took 4.5 s in the Verilator build of the top sign-off's bench check of commit 89ac853, of which
``victim`` took 0.8 s and ``resets`` 1.0 s. With the ``trst_n`` cases below, the runs of the top's bench check
``verif_bench_top`` (this bench on commit 4fda346) took 7.7 s on a busy machine, of which ``victim`` took 1.1 s and
``resets`` 3.3 s (1.47 ms of simulated time against a watchdog of 2.5 ms). Every run passed there and in the bank's
bench check ``verif_bench_bank``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - sustained mix of all commands over all banks, spread over 64 buckets and then with every command of a bank on
       one bucket (``FIGURE spread_accept_pct``), uncontended LOOKUP latency (``FIGURE lookup_latency_cycles``), and
       a quiet tail with the hands parked; also the activity for power
   * - ``random``, ``random +seed=2``
     - random commands with random ``res_ready`` and ``dst_ready`` stalls, full scoreboard
   * - ``split``
     - MAP into the head, middle and tail of clean, dirty and pinned extents, TRIM, NOSPACE, CLEAN with and without a
       page match (R2), PIN, UNPIN, BADRANGE and BADOP
   * - ``window``
     - a MAP then a LOOKUP of one bucket at every distance from 0 to 8 cycles, back-to-back LOOKUPs of one way, the
       wait of a LOOKUP behind an older command of its own bucket and of another bucket, and the queue depth
   * - ``victim``
     - ``dst_ready`` low until the queue fills, RETRY while a dirty record waits (R3), per-bank victim credits (R1),
       hand records and command records interleaved while ``vic_ready`` toggles, LOOKUPs that chase the hand, a MAP,
       TRIM or LOOKUP of the bucket that the hand is about to visit at every cycle offset across the visit, and the
       hand's two records behind ten command records in a full bank buffer, then mixed with command records while
       ``dst_ready`` toggles
   * - ``gates``
     - each bank idle, then one LOOKUP at full latency; wake-up by a watermark or enable write (R4); every bank's
       clock stops once its traffic drains and runs again for a command
   * - ``evictor``
     - watermark, parking after a lap without progress, disabled hand, reference bits
   * - ``resets``
     - each reset alone in mid-traffic at its minimum length with an access in the first cycle after it, all resets
       together, each reset in each cycle of an APB transfer, ``rst_n`` during a core-register read, each reset and
       all three from a random state (traffic with stalls, running hands, a waiting or running BIST), each reset
       during a BIST, ``trst_n`` before, during and after the transfer of a TAP start, ``rst_n`` in each cycle of
       that transfer, and both resets across the capture of the MBIST status
   * - ``bist``
     - BIST of good macros over the TAP and over APB in both schedules, a start while records wait and while a hand
       evicts, a faulty macro of each type named exactly, and a mask change during a run
   * - ``tap``
     - IDCODE, BYPASS, SCAN_MODE entry and exit, pause states, resets from the pins in test mode
   * - ``apb``
     - reset values, wait states of the core registers, errors, counters after traffic

Racing the hand
---------------

The specification leaves the hand's cycles free, so the race cases take its position from its records. In bank 3,
with no other traffic, a pinned marker extent lies 16 buckets before a target in the direction the hand turns, which
the order of three evictions in neighbouring buckets gives first. The marker is unpinned, and its eviction record
on ``dst_`` starts the trial. The command to the target follows that record by a swept number of cycles:

- a LOOKUP of a clean, unreferenced target hits when it reaches the bank first and misses when the hand evicts the
  target first. After a hit no eviction record of the target may follow within 256 cycles;
- a MAP or TRIM of a dirty target is followed two cycles later by a LOOKUP of the target, which must return the
  command's outcome. The hand never evicts a dirty extent, so the reference model is exact whatever the order.

Coarse LOOKUP trials, 8 cycles apart, find the offset at which the outcome turns from hit to miss. The fine sweep
then runs 16 offsets around it for each of the three commands, and must itself contain hits and misses, so a sweep
that missed the visit fails. In the ``victim`` run of commit 89ac853 the outcome turns 56 cycles after the marker's
record.

The full-buffer case fills the victim queue and bank 3's skid buffer, then gives the bank ten command records (ten
MAPs of one record each, three of which the skid buffer takes, and a split of both ways that sends three). The
hand then finds 64 neighbouring buckets of two clean, unreferenced extents each. ``CNT_EVICT`` counts evictions
before their records leave, and must grow by exactly two while ``vic_ready`` is low. After the release the hand must
evict exactly the four extents that the watermark asks for.

Resets across a TAP start
-------------------------

The interface specification gives the outcome of a TAP start that ``trst_n`` cuts, counted from the rising ``tck``
edge that leaves Update-DR (the start edge): lost before that edge, free for 4 ``clk`` cycles after it, and run
from then on. The ``resets`` run cuts a TAP start of the ``victim`` macro alone with ``trst_n`` at 23 offsets from
the start edge:

- before it, at 150, 75, 49, 25, 1 and 0.3 ns (Shift-DR, Exit1-DR, Update-DR and just before the edge). Nothing may
  run;
- in the free window, at 0.3 ns and at every third of a ``clk`` cycle from 1/3 to 11/3 cycles. Either outcome
  passes, but the start must run once with its own mask or not at all. The run notes how many of the 12 cases went
  each way, and a design that lets every one of them run passes too;
- after the window, at 4 cycles and 0.3 ns, and at 40, 150, 400 and 3000 ns, which reach the start about when it is
  taken, while it waits for the engine to drain and while it runs. It must run once.

Each case first clears ``BIST_DONE`` with an APB start of an empty mask, and counts the falls of ``cmd_ready``, so
that a run shows in both. After the cut, the first scan must read IDCODE, ``BIST_STATUS`` and ``BIST_FAIL`` must read
zero, and ``BIST_DONE`` must hold the victim bit exactly when ``cmd_ready`` fell once. A new TAP start must then run
once, with ``BIST_DONE`` and the MBIST register showing the victim macro. After every other case, ``trst_n`` comes
once more with the engine idle and the start toggle set by that new start, and must start nothing. The next cut
start then clears the toggle where the others set it. With one macro in the mask, a start that kept only part of
its mask would be an empty start, which is ignored, so lost and run are the only outcomes that the bench can see.

The RTL itself has no free window: a start runs when ``trst_n`` asserts after the second rising ``clk`` edge that
follows the start edge, where the request reaches the second synchronizer stage, and is lost before it. The window
of the specification adds the sampling edge that a metastable first stage can cost, and the crossing path.

``rst_n`` (once a ``tck`` cycle before the edge into Update-DR, then in each ``clk`` cycle from just before that
edge until the start has been taken) and a late ``trst_n`` keep their checks:

- the first core reads after ``rst_n`` give zero, the first command after the sweep sees an empty table, and a BIST
  then runs at most once: never again after a start whose ``cmd_ready`` fell before the reset, and always after a
  reset that ended before Update-DR;
- ``trst_n`` long after a TAP start has run, while the TAP's start toggle is still set, starts nothing. An APB start
  with an empty mask clears ``BIST_DONE`` first, so that a second run of the old mask would show on ``cmd_ready``,
  ``BIST_STATUS``, ``BIST_DONE`` and the first MBIST capture.

In the ``resets`` run of the top sign-off's bench check ``verif_bench_top`` (this bench on commit 4fda346), the
five window cases up to 9.70 ns after the start edge lost the start and the seven from 12.12 ns on let it run, and
every case outside the window gave its required outcome. ``rst_n`` starting from 1 to 12 ``clk`` cycles after the
edge into Update-DR lost the start, and from 13 cycles on the start had been taken before the reset. The same run
also cuts ``rst_n`` and ``trst_n`` across the capture of the MBIST status while a BIST runs.

Reset faults in the TAP start transfer
--------------------------------------

These checks had never been seen failing, so they were probed with small reset faults in the transfer, put one at a
time into copies of the RTL that do not land, with the top's ``resets`` run on each. Every fault was switched on by a plusarg in
one Verilator build of the copy, so all of them ran on the same bench, once without and once with the late
``trst_n`` case above, which was added for the fourth fault. The four ``trst_n`` faults were run again in the same
way on a copy of commit 4fda346 with the ``trst_n`` sweep, and their rows give that result. That build still failed a
sweep whose window cases did not hold both outcomes, which only the fault that clears neither the toggle nor the mask
did. The final bench notes that count instead, because the specification allows it. The ``rst_n`` rows are those of
commit 89ac853.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught
     - First message, or why no port shows it
   * - ``rst_n`` does not clear the start synchronizer on the ``clk`` side (both stages, with the mask and schedule)
     - no
     - Both stages take the TAP's value within two edges after the reset, and the request is held off for the first
       three edges, so the request logic never sees the stale value
   * - ``rst_n`` does not clear the three-edge settle counter
     - yes
     - ``a TAP start taken before rst_n, 21 cycles into it, ran again after it``
   * - ``rst_n`` does not clear the last toggle seen on the ``clk`` side
     - no
     - The synchronizer is cleared, so the last toggle seen reads zero after the first edge, before the settle counter
       lets a request through
   * - ``trst_n`` does not clear the TAP's mask and schedule
     - yes
     - ``a TAP start ran, trst_n -75.00 ns from the start edge, before the start edge``. The case before left the
       start toggle set, and the reset clears it while the old mask stays, which sends a request with that mask
   * - ``trst_n`` does not clear the TAP's start toggle
     - no
     - The mask is cleared with it, so any toggle that the reset causes or fails to cause is ignored
   * - ``trst_n`` clears neither the start toggle nor the mask
     - no
     - Every start cut in the free window ran (12 of 12, where the released RTL lost 5 and ran 7), which the
       specification allows
   * - ``trst_n`` does not clear the status synchronizer into ``tck``
     - no
     - After ``trst_n`` the instruction is IDCODE, and reaching an MBIST capture takes more than two ``tck`` edges,
       by which time the synchronizer holds the status again
   * - ``rst_n`` does not clear the ``clk``-side done and fail bits
     - yes
     - ``BIST_DONE after rst_n from a random state: register 01c reads 00001000``, and the first core read of every
       ``rst_n`` case across a TAP start

Without the late ``trst_n`` case the bench of commit 89ac853 missed the uncleared mask. In every earlier ``trst_n``
of that run the TAP's toggle was clear or a BIST was running, so the stale request that the fault leaves behind was
always ignored. The late case pulses ``trst_n`` with the engine idle and the toggle set, and the sweep now does the
same in every other case, where its first cut before the start edge catches the fault.

Of the five misses, four change no value that a port can show, for the reasons given in the table. The fifth, a TAP
whose ``trst_n`` clears neither the toggle nor the mask, only lets through starts that ``trst_n`` cuts in the window
that the interface specification leaves free. It changes nothing that the specification rules on, so no bench at
the ports can catch it.

Revision 3: BIST start and status crossings
--------------------------------------------

Revision 3's cases live in the patched bench's ``bist`` and ``resets`` runs, because the sign-off allows no
thirteenth run. Each was seen to fail on revision 2's RTL and to pass on revision 3's, in the four-state simulator
(the counts on revision 2 come from a copy of the bench without its stop after 20 errors):

.. list-table::
   :header-rows: 1

   * - Case
     - Revision 2
     - Revision 3
   * - ``BIST_CTRL`` written in the transfer after ``BIST_START``, with no idle cycle and with one, over 16 phases:
       ``BIST_DONE`` must name only the macros of the value at the start, and bank 0's dirty extents must survive
     - 8 of 32 trials fail (``BIST_DONE`` 0x0004, extents gone)
     - pass
   * - ``rst_n`` 0 to 5 ns after ``cmd_ready`` falls for a start: no BIST after the sweep, ``BIST_DONE`` 0
     - 8 of 75 fail (BIST runs again, ``BIST_DONE`` 0x1000)
     - pass
   * - ``BIST_STATUS`` read in the transfer after ``BIST_START``, then the poll procedure
     - 5 of 8 fail (status 0, stale results)
     - pass
   * - MBIST Capture-DR straight after the Update-DR that starts BIST, then ``busy`` until the run ends
     - 4 of 4 fail (``busy`` 0 with empty results)
     - pass
   * - ``presetn`` at 0.25 to 127.25 ns after the ``BIST_START`` write in 1 ns steps, with ``EVICT_CTRL``,
       ``BIST_CTRL``, ``BIST_START`` and ``WATERMARK`` written back to back
     - pass (zero delay takes one whole word)
     - pass

The settings loop settles into a phase in which the core captures within about 5.5 ns before a ``pclk`` edge, so
with steady clocks ``rst_n`` 0 to 5 ns after ``cmd_ready`` falls never met the fault (0 of 75 trials). The case
therefore stretches one ``pclk`` low phase by 0 to 7 ns after the write. With four ``pclk`` cycles close to eleven
``clk`` cycles the loop also stays near one phase, which is why the first case fails in a quarter of its trials and
not in most.

Skew between the bits of one crossing does not exist in a zero-delay simulation, so the last two faults are checked
at their cause. ``make crossing-checks`` runs the bench with a checker (``tests/crossings/emap_crossing_checks.sv``)
that looks inside the RTL. It fails when a result bit of the test controller changes within one ``clk`` period
(7.2727 ns) before ``busy`` falls or after it rises, or while ``busy`` is low outside ``rst_n``, and when the
settings word changes between the ``clk`` edge at which the request reaches the core's second synchronizer stage
and the capture. Each run must also see a least number of events (60 falls of ``busy`` in ``bist``, 100 falls and
10 captures with ``presetn`` low in ``resets``), so a run that never reaches the crossings fails. On revision 3 the
``bist``, ``resets``, ``tap`` and ``apb`` runs give no violation (69 and 149 falls of ``busy``, 26 captures with
``presetn`` in the window). ``make crossing-checks-case`` runs three bad inputs that must fail: revision 2's RTL
(results change 0 ns before ``busy`` falls, and the settings word changes during ``presetn``), revision 3 with
``busy`` falling one cycle after the results, and revision 3 with the word reloaded during ``presetn``, whose bench
run alone passes.

What these checks leave out:

- the checker runs on the RTL without delays and is not part of the sign-off. It checks the order of the bits where
  they leave the test controller and the settings register, not at the TAP's synchronizer;
- the simulated ``clk`` period is 7.272 ns, so a gap of exactly one cycle is flagged, which is stricter than the
  bound;
- a ``presetn`` that asserts within a flop's hold time of the ``pclk`` edge at which the settings word goes out can
  cut the request to a pulse shorter than a cycle while the word takes part of the reset values. This needs a
  metastable first stage in the core as well, like any synchronizer failure, and no simulation here can show it;
- the reset argument holds while ``clk`` runs: the core takes a request it has seen within three ``clk`` edges, and
  ``presetn`` stays low for at least four ``pclk`` cycles;
- the ``bist`` run now ends near 1.8 ms of simulated time, against its watchdog of 2.5 ms.

Revision 4: a second start and the TAP acknowledge
---------------------------------------------------

Two faults of revision 3 have cases in the same runs. Each fails on revision 3's RTL and passes on revision 4's, in
the four-state simulator and in a build of the bench in Verilator, at bench seeds 1 to 3.

.. list-table::
   :header-rows: 1

   * - Case
     - Revision 3
     - Revision 4
   * - ``start_during_waiting_start`` (``bist``): ``BIST_CTRL`` 0, ``BIST_START``, ``BIST_CTRL`` 0x0004,
       ``BIST_START`` back to back, while four records held at the destage port keep the first start waiting. The
       second start must be ignored, so the empty mask ends within 200 cycles of the port's release, exactly one
       BIST runs, and bank 0's extents still hit at the end
     - sequence 7 of 18 fails (a BIST of 5,147 cycles, ``BIST_DONE`` 0x0004, four LOOKUPs of bank 0 miss)
     - pass
   * - ``tap_busy_through_rst_n`` (``resets``): after ``trst_n`` and one TAP start that runs to its end, two MBIST
       captures while ``rst_n`` is low and one after it must read 0; then the same with a second TAP start given
       during the reset, which is lost, and nothing may run after the sweep
     - both captures during ``rst_n`` read 0x00000001
     - pass

The first start carries an empty mask, so a sequence that passes costs under a microsecond of simulated time. The
exact failing input (0x1000 first, no records waiting) fails at the same sequence on revision 3. The fault needs the
first write to complete at the ``pclk`` edge at which the settings word leaves without it, which happened in 1 to 2%
of sequences at the nominal periods. During the sweep ``pclk`` therefore runs at 20.2 ns, where 9 ``pclk`` cycles are
exactly 25 ``clk`` cycles of the simulator's 7.272 ns, with its edges 0.2 ns clear of every ``clk`` edge, and 18
sequences 34 ``pclk`` cycles apart meet each of the 9 phases twice. The ``bist`` run grows by 12.6 us of simulated time
(0.7%) and the ``resets`` run by 38.8 us (2.4%).

``make revision4-cases`` puts each fault back into a copy of revision 4's RTL (``tests/cases/revision4``) and needs
the ``bist`` run to fail with the start taken while another waits, and the ``resets`` run to fail with the
acknowledge cleared by ``rst_n``. Both fail as they must, in CI.

What these cases leave out:

- the 9-to-25 match holds only at the default ``clk`` period; with another ``+period_ns`` the sweep runs but is not
  known to meet every phase, and only the 9 phases of the 20.2 ns ``pclk`` are swept;
- a single record already in the destage output register does not hold a start in either revision, so the case uses
  four. The specification says the victim queue must be empty, and a record in the output register is no longer in
  the queue's macro;
- the first capture after a TAP start given during ``rst_n`` may read ``busy`` 1, because the specification gives no
  time for a lost start to show. Revision 4 reads 0 there. ``rst_n`` asserted and released at 41 ``clk`` offsets
  around Capture-DR gave 0 in every capture on revision 4;
- an ``rst_n`` that asserts within a flop's hold time of the ``clk`` edge at which the acknowledge would change can
  leave it metastable, like any synchronizer input, so one TAP capture can show a lost start as waiting.

Revision 5: a start during ``rst_n``
------------------------------------

A fault of revision 4 has a case in the ``bist`` run. It fails on revision 4's RTL and passes on revision 5's in the
four-state simulator.

.. list-table::
   :header-rows: 1

   * - Case
     - Revision 4
     - Revision 5
   * - ``start_in_reset_after_start`` (``bist``): ``BIST_START`` of the victim macro, ``rst_n`` 0 to 60 ns after it
       completes and low for 210 ns, a second ``BIST_START`` and a ``BIST_STATUS`` read during the reset, 18
       sequences over the nine phases of the settings loop. The read must give 1, and exactly one BIST must run
       after the sweep (``BIST_DONE`` 0x1000, ``BIST_FAIL`` 0)
     - sequence 3 fails (no BIST after the sweep, ``BIST_DONE`` 0x0000, ``BIST_STATUS`` 1); 13 of 18 sequences fail
       when the case does not stop
     - pass

The case uses the sweep of ``start_during_waiting_start`` (``pclk`` at 20.2 ns, sequences 34 ``pclk`` cycles apart),
and the ``rst_n`` delay grows by about 3.5 ns a sequence, so each phase meets two delays about 32 ns apart. The
second write completes 81 to 101 ns after ``rst_n`` asserts, and the case fails if it falls outside the reset.
``+only=start_in_reset`` runs the case alone after the initial reset. The ``bist`` run now ends at 2.218 ms of
simulated time, against its watchdog of 2.5 ms.

``make revision5-cases`` puts revision 4's settings handshake back into a copy of the RTL
(``tests/cases/revision5``) and needs the ``bist`` run to fail with no BIST after the sweep. It fails as it must, in
CI. ``make revision4-cases`` runs the faults of revision 3 against revision 5's RTL, and both still fail.

What this case leaves out:

- both starts carry 0x1000, so the case cannot tell which of the two ran;
- revision 4 also reads ``BIST_STATUS`` 1 in every sequence, so the status check failed only on a probe copy of
  revision 5 whose status read leaves out the waiting start. The checks that the read waits for the end of the reset,
  that the second write lands inside it and that ``BIST_FAIL`` reads 0 were never seen to fail;
- the phase sweep holds only at the default ``clk`` period, as for revision 4;
- the case ran in the four-state simulator only, not in Verilator;
- the second write always lands 81 to 101 ns after ``rst_n`` asserts, so writes near the specification's bound of
  one ``pclk`` period after the assertion are not simulated.

SRAM models
-----------

The sign-off configurations give both SRAM types a testbench model (``tb/emap_sram_1p_model.sv`` and
``tb/emap_sram_2p_model.sv``). Each wraps the kit's behavioral core model unchanged and adds two things, controlled
from a package of the bench (``tb/emap_bench_pkg.sv``):

- a fault: one bit of one word stuck at a value, or one output bit of port A or port B stuck;
- a count of clock edges at the macro, which the gate checks use as the bank's clock.

Each model finds its own macro number from its instance path, which works in the RTL and in the escaped names of the
netlists. A run that needs the models fails when any macro lacks one, so a run on the kit's plain models can never
pass these checks silently.

Mutants
-------

The sign-off mutant check draws 30 mutants over all the logic and 20 more in control logic at each level. A mutant
that sign-off's proof shows to change no output is redrawn. Release 1.2 figures, from its release run
(``runs/release_4.txt``): bank 26 of 30 and 16 of 20 in control logic, top 27 of 30 and 19 of 20.

.. list-table::
   :header-rows: 1

   * - Level
     - All logic (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Run
   * - ``emap_bank``
     - 26 of 30
     - 16 of 20
     - ``bank_release_5`` (release run of release 1.2)
   * - ``emap_top``
     - 27 of 30
     - 19 of 20
     - ``top_release_5`` (release run of release 1.2)

Both levels reach 100% of lines and branches (743 lines and 242 branches at the bank, 1,291 and 521 at the top).
All twelve bench runs pass in ``top_full_2`` and in the bank's pre-release run. The bank's run is of the final bank
RTL, with the top of release 1.1 around it in the bench. The pre-release sign-off run of the bank, on the final RTL
of both levels (commit 2590eaa), left the same survivors except bank survivor 105 below, which its proof showed
equivalent, so it gave 26 of 30 and 17 of 20. The top's run had the banks of release 1.1 inside, so its mutants in
bank logic (top survivors 6 and 12) are drawn from that RTL. On the final RTL of both levels the top's check gave 27
of 30 and 20 of 20 in that pre-release run (top_pre12_1). The runs of the released layouts (bank_pre12_2 and
top_pre12_2, then the release run) drew the same bank mutants, but bank survivor 105's proof stopped at its
conflict limit again, and the top's control draw kept top survivor 98 below.

Release 1.1 gave 28 of 30 and 17 of 20 at the bank and 27 of 30 and 20 of 20 at the top (bank_release_4 and
top_release_4, commit 14ca1c3). On that release's bench before the hand races (commit 3c2ed37) the same draw left
the bank at 28 of 30 and 14 of 20. The three mutants of the hand's bookkeeping were then caught by the ``victim``
run: the inverted bucket interlock by the MAP and TRIM races, and the hand term of the pending flag and the hand flag
of a popped victim entry by the full-buffer case. The top's mutant check of release 1.1 was repeated alone on commit
4fda346, before (run ``verif_mutants``, 1,301 s) and after (``verif_mutants_new``, 1,297 s) the ``trst_n`` cases
above, with the same figures and survivors. On the new cases the bank's mutant check (``verif_mutants_bank``, 609 s)
gave 28 of 30 and 17 of 20 with the same five survivors, and the coverage checks of both levels
(``verif_coverage_top``, ``verif_coverage_bank``) still reached 100% of lines and branches. These three runs used the
bench before its check that the window cases hold both outcomes became a note. No mutant was caught by that check.

The surviving mutants of release 1.2 follow, numbered as in each run's mutant list. Each cause is reasoned from the
RTL and the bench. Top survivor 6 is also proved to change no output, by the proof described after the list.

- bank 10 (all logic, new with the leaf gates): the enable of ``u_pipe.u_leaf_stage6`` stuck at 1 at the gate cell's
  ``GATE`` pin. Stage 6's registers then load on every edge, as in release 1.1. What they take while stage 6 is empty
  is never read, so no port shows it. Sign-off's proof treats the gate cell as a black box and compares its ``GATE``
  pin, so it reports a difference in the first cycle and cannot replace a mutant at that pin.
- bank 11 (all logic, as in release 1.1): the second stage of the reset synchronizer without its reset. The bank
  then enters reset one clock edge later, and every reset in the bench lasts several running clock cycles, so no port
  shows it.
- bank 12 (all logic, as in release 1.1): the functional clock of the status macro's port A inverted. The mutant
  names the bank clock after a leaf gate's input (``u_input.g_entry[0].u_leaf_entry.clk``). In a zero-delay
  simulation the port A inputs are stable around both edges, so the macro takes the same values.
- bank 23 (all logic, new in this draw, not from the gates): ``status_a_mask[1]`` stuck at 1, so every port A write
  also writes the way 1 field. The write data holds that field's current value, taken from the window view or the
  split result, so the field is written with the value it already has.
- bank 95 (control, new with the leaf gates): ``push && entry_write`` stuck at 1 for input queue entry 2. The
  entry's gate opens only with ``req_valid`` high and the write pointer at entry 2, so the only extra load is a
  command that passes an empty queue straight to the pipeline. Entry 2 is not valid then, and the next push writes
  over it. Sign-off's proof leaves the bank's inputs free and reports a difference after five cycles, from inputs
  that the bench, through the top, never gives.
- bank 98 (control, as in release 1.1): the BIST mask register loaded in every cycle. The top holds ``bist_mask``
  steady for the whole run, so the mutant is equivalent in the engine. A bank used on its own would show it.
- bank 105 (control, as in release 1.1): the split unit's left-remnant flag set for every command with a left
  overlap, not only for MAP and TRIM. Every use of the placement result is gated by the split opcode again, so no
  port shows it. Its proof stopped at its conflict limit in ``final_mutants`` and in the runs of the released
  layouts, and finished in bank_pre12_1.
- bank 108 (control, as in release 1.1): the idle output ignoring stage 5. The mutated net is ``stage5.valid``, which
  is also the enable of ``u_pipe.u_leaf_stage6``, so the mutant carries that gate's name. The bank's ``idle`` rises
  one cycle early, which a monitor at the bank's own ports caught in a trial run, but the top's three-cycle idle
  filter hides it at the engine's ports, and the sign-off bench may not reach inside the design.
- top 6 (all logic, as in release 1.1): bank 3's victim buffer writing the hand flag of a pushed record one place off
  (bit 0 of the place index stuck at 1). The mutated compare is the one that puts the third record of a push into
  place 11. It now also fires when the third record lands in place 10, and then writes that record's hand flag into
  place 11 as well. The new count is then 11, so the extra flag sits at the place of the count. A pop moves it down
  together with the count, and the next push writes its first record over it, so it never reaches a valid place.
  This holds for any flag value and any number of places in use, but only while records are pushed packed from
  slot 0.
- top 12 (all logic, as in release 1.1): bank 3's idle output reduced to its hand term. The top holds the gate open
  while any result or victim credit is out, which covers every command and record.
- top 16 (all logic, as in release 1.1, where it was numbered 17): the unreset first stage of the TAP start
  synchronizer. The stage takes the
  TAP's value at the first edge after ``rst_n``, and the settle counter holds requests off for three edges, so no
  port shows it. The reset probe above found the same with both stages unreset.
- top 98 (control, new with the leaf gates): the enable of bank 3's victim buffer entry 6 leaf gate stuck at 1. The
  entry's record registers then take every edge, as in release 1.1. Their logic holds them unless a pop or a push
  addresses the entry, and the gate's enable already covers every such cycle (a pop needs a filled head, and a push
  opens the window of entries around the count), so they take the same values as before and only power changes.
  Like bank survivor 10, the mutant only adds loads, which the locked bench cannot see, and sign-off's proof compares
  the gate cell's ``GATE`` pin, so it cannot replace it.

Bank survivors 10 and 95 only add loads, which the locked bench cannot see. The registers they load were loaded on
every edge in release 1.1, or hold no valid command. The fix that the design review gives for R14, an assertion in a
bind file under ``tests/`` added to the bench's file list, cannot be used. Sign-off's design check refuses such a
file as a place where the bench reaches inside the design (``bench/inside``, "1 places where the bench reaches inside
the design" at its ``bind emap_bank_pipe``), and a bench listed as ``[[extra_bench]]`` does not count at a
release. These survivors therefore stay listed with their reasons, and the design is not changed to remove them.

Mutants of revisions 2 to 4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configurations of the revised design draw their mutants from the patched RTL and judge them with the patched
bench. Their mutant checks run in ``make signoff`` and not in CI, where the patched bench runs with coverage only,
because CI would otherwise take well over its 20 minutes (the bank's mutant check alone took 1,268 s at 2 jobs).

.. list-table::
   :header-rows: 1

   * - Level
     - All logic (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Run
   * - ``emap_bank_eco``
     - 26 of 30
     - 17 of 20
     - ``bank_release_9`` (release run of release 1.6, as in releases 1.4 and 1.5; 16 of 20 in the release run of
       release 1.3)
   * - ``emap_top_rev5``
     - 28 of 30
     - 19 of 20
     - ``top_release_9`` (release run of release 1.6), as in ``top_rev5_pre_2``
   * - ``emap_top_eco``
     - 27 of 30
     - 19 of 20
     - ``top_release_6`` (release run of release 1.3), as in ``top_eco_pre_1``

The bank's survivors are those of release 1.2 in the same draw: 10, 11 and 12 over all logic, and 95, 98 and 108 in
control logic, with the causes given above. Release 1.2's survivor 23 (``status_a_mask[1]`` stuck at 1) is number
21 in this draw. It touches the status write mask of review case R18, and the hand chase of revision 2 does not kill
it, because the write data holds the way 1 field's current value whenever the mask would not select it, so the field
is written with the value it already has. It was not proved equivalent. Bank survivor 105 of release 1.2 (the split
unit's left-remnant flag) survived in the release run of release 1.3; in ``bank_eco_pre_1`` and ``bank_eco_pre_2``
its proof finished and replaced it, as in bank_pre12_1 of release 1.2.

The RTL of revisions 4 and 5 changes the top's draw. In ``top_release_9`` the top's survivors are 5 and 12 over all
logic and 97 in control logic, release 1.3's 6, 12 and 98 with the causes given above (survivor 5 is the victim buffer's hand
flag written one place off, which ``make proof-survivor6`` proves harmless). Three mutants were proved equivalent,
among them the first stage of the TAP mask synchronizer without its reset (all 17): the mask is read only once a
start request has come through the toggle's own synchronizer, after the settle count. Its counterpart in release
1.4, survivor 16, held the toggle in the same synchronizer and could not be proved. No mutant of the logic of
revisions 3 to 5 survived. The bench's scheduled BIST (bank 1 and the victim macro from APB) polls ``BIST_DONE``
during the run: once the run has cleared it, bank 1's bits must show alone and the victim's bit never alone, since
the victim macro is the shorter test and finishes first at schedule 0, so a start schedule held at its reset value
fails the ``bist`` run. Both levels reach 100% of lines and branches with the patched bench.

Proof of top survivor 6
~~~~~~~~~~~~~~~~~~~~~~~

``make proof-survivor6`` (in ``proofs.mk``, with its files in ``tests/proofs/survivor6/``) copies
``emap_bank_victim.sv`` under ``build/proofs/survivor6/``, applies the mutant to the copy as a patch
(``mutant.patch``), and runs two SymbiYosys proofs on the RTL as ``read_slang`` reads it:

- ``equivalence.sby`` sets the released and the changed buffer side by side on the same inputs (``miter.sv``) and
  asserts in every cycle that all five outputs are equal. The first cycle is in reset. Every later input is free,
  ``rst_n`` included, except that ``push_valid`` is 000, 001, 011 or 111. The 12 record words, which have no reset,
  start at free values of their own in each copy. The ``abc pdr`` engine proves it.
- ``packed.sby`` proves that assumption on the whole bank. From reset, with every bank input and every macro output
  free, the buffer's ``push_valid`` is packed from slot 0 in every cycle (k-induction, ``smtbmc``). The macros are
  cut out, and the reset synchronizer's kit multiplexer is replaced by a one-line model (``cells.sv``).

Since the changed buffer gives the same outputs as the released one for every input sequence that the bank can give
it, no signal of the bank or of the top differs from reset on. Without the packing assumption the first proof fails
within three cycles, where a push of slot 2 alone leaves record words unwritten that differ between the copies.

``make proof-survivor6-cases`` runs the same two proofs on bad inputs and passes only when each ends in a
counterexample. ``visible.patch`` moves the same compare to place 10 in the record data, so that the third record
of a push never lands there, which shows on ``vic_data``. ``unpacked.patch`` makes the pipeline send a record in
slot 1 alone in every cycle without records. Both targets read the verdict from the status file of SymbiYosys, so a
time-out (540 s for the equivalence, 120 s for the packing), an error or an undecided proof fails them. Both run in
``make ci``.

In the last of three runs on commit 4fda346 with these files, ``make proof-survivor6`` took 127 s (the equivalence
124 s, the packing 2 s) and ``make proof-survivor6-cases`` 45 s, with counterexamples at cycle 16 (``vic_data``) and
at cycle 2 (the packing). The two runs before it, whose job files lacked only two comment lines, took 160 s and
184 s, and 63 s and 58 s, on a busier machine. A copy of the equivalence job with a 5 s time-out ended in TIMEOUT,
which the targets' verdict rule turned into a failure.

The proof leaves three steps to reasoning. The patch renders at the source a change that the sign-off made in its
flattened netlist, and the match was checked by reading that netlist (``mutants/mutated.v``, where bit 0 of
``count_after_pop + 2`` is ORed with the mutant's enable before the compare with 11 in ``u_bank3.u_victim``).
SymbiYosys takes the asynchronous resets at clock edges (``async2sync``). The step from the buffer's outputs to the
bank's and the top's ports is the argument above, not a proof.
