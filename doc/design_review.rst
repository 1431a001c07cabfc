Design review
=============

The plan was reviewed against the statement of work before design work started, by reviewers who had no part in
it. They worked concrete cases through it and reported the faults they could show. A second reading of the plan
added the cases S1 to S5. The plan's sections for release 1.2 (leaf clock gates) and release 1.3 (revision 2 by
ECO) were reviewed in the same way and gave R13 to R15 and R16 to R20. R21 to R29 are faults of the BIST start and
status crossings found in releases 1.3 to 1.5, with the fixes of revisions 3 to 5. This table keeps each case, what
was done about it, and what covers it. Test names are runs of the top-level testbench (``+test=NAME``) or checks of the
sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A command to a gated bank is taken at E2 while the top still reads the bank's stale ``idle``, so the gate
       closes and the command is stranded in the input register.
     - serious
     - The top decides the gate from its own state: open a cycle ahead of an issue, held while any credit is out,
       closed only after three idle cycles with no credit out.
     - ``gates``: each bank gated off, then one LOOKUP with its latency checked
   * - R2
     - An in-flight window entry that retires when its SRAM writes are done leaves before a lookup issued one or two
       cycles after it compares at E5, so the lookup returns the released extent.
     - serious
     - An entry retires only when every read issued at or before its last write edge has passed E5.
     - pipeline model (the early-retire variant fails); ``window``: MAP then LOOKUP at distances 0 to 8
   * - R3
     - Two LOOKUPs of one way both read heat 1 and write 2, or a CLEAN writes back a status word read before a
       LOOKUP set the reference bit.
     - serious
     - The reference and heat update is a published write, and status writes use the macro's bit mask per way
       field.
     - pipeline model; ``window``: back-to-back LOOKUPs, LOOKUP then PIN or CLEAN
   * - R4
     - With the destage port stalled, evictions take victim room that an issued MAP has reserved, and the MAP's
       record is lost because the pipeline cannot stall after E2.
     - serious
     - Superseded by S1: credits are reserved in the command's own bank buffer, and the hand has its own places.
     - message model; ``victim``: destage stall, then release, every range exactly once
   * - R5
     - A MAP into a dirty extent gives three dirty extents for two ways, and NOSPACE blocks the commonest write-back.
     - serious
     - A dirty extent that finds no way leaves with its destage flag set. Only a pinned extent that would have to
       leave gives NOSPACE.
     - ``split``: MAP into the middle, head and tail of clean, dirty and pinned extents; message model
   * - R6
     - Trunks and straps of both rails on TopMetal2 cannot cross, so each bank strap is fed from one end and four of
       six taps feed nothing.
     - serious
     - Trunks of both rails on TopMetal1 under TopMetal2 in the margins and the centre channel, TopMetal2 straps
       joined through TopVia2, and a spine grid of its own.
     - sign-off ``ir`` at the top fed at the six taps per rail (passes), and the project's drop check (0.87% at 1.25
       times the BIST load)
   * - R7
     - One result credit per bank and a single-port victim queue that always writes and reads limit spread traffic
       to below one command per cycle.
     - serious
     - Four result credits, a result bypass into the result register, a destage bypass from an empty victim queue.
     - ``workload``: figure ``spread_accept_pct``
   * - R8
     - In a bank full of dirty entries the hand never parks, so the bank never idles.
     - moderate
     - The hand parks after a lap without eviction or reference clearing.
     - ``evictor``; the idle-power check (7.0% of full load)
   * - R9
     - A watermark write does not reach a gated bank's copy of its settings.
     - moderate
     - A settings change opens the bank's gate.
     - ``gates``
   * - R10
     - The locked cell values are twice the estimates, so a bank at 51,000 cells would pass.
     - moderate
     - Not changed: the locked value is a ceiling on synthesis. Placed cells are reported against 17,000 and 14,000
       at every run.
     - trial synthesis in the run table
   * - R11
     - Choosing the queue depth by cell count could add entries that no traffic needs.
     - moderate
     - The least depth is derived from the stall cases; the depth is then chosen within that bound and 8 to 24.
     - trial synthesis; the plan's queue depth section
   * - R12
     - Registering the result port on the top side makes the lookup 9 edges with no spare.
     - moderate
     - An uncontended result passes from the bank output register through the arbiter into the result register.
     - ``workload``: figure ``lookup_latency_cycles``
   * - S1
     - One victim credit pool counts queue places that a given bank cannot reach, so a bank whose records fill the
       queue still sees credits and loses a record. The hand can take the last place of a reservation in flight.
     - serious
     - A command reserves its worst case (three) in its own bank's buffer of 12. Credits come back with the result
       (the unused part) and as records enter the top queue. Two places belong to the hand and are never counted by
       the router.
     - message model; ``victim``, with the hand's two records behind ten command records in a full bank buffer
       (``CNT_EVICT`` grows by exactly two while the destage port is stalled)
   * - S2
     - CLEAN of a range marks a newer, undestaged extent in that range clean, and the hand later drops its data.
     - serious
     - CLEAN carries the destaged page and clears only extents wholly inside the range whose page matches.
     - ``split``: CLEAN with a newer extent inside the range; message model
   * - S3
     - A LOOKUP misses while the newest data of the extent is still in the victim queue, so the host reads stale data.
     - serious
     - A LOOKUP that misses returns RETRY while its bank has a dirty record not yet accepted on the destage port.
     - ``victim``: RETRY under a destage stall; message model
   * - S4
     - After a settings change wakes a gated bank, the top reads its stale ``idle`` for four cycles and closes the
       gate again with the hand half-started.
     - moderate
     - Idle cycles count only from six cycles after the gate opens, and the gate stays open while ``idle`` reads
       low.
     - ``gates``: watermark write to a gated bank, then evictions observed
   * - S5
     - Hot-bucket LOOKUPs spread over the banks wait at the interlock because a LOOKUP publishes late, so throughput
       falls to 0.8 commands per cycle.
     - serious
     - Each command publishes at a fixed edge (LOOKUP, PIN, UNPIN, CLEAN and the hand at E6, MAP and TRIM at E7),
       and a younger command waits only if the older one would publish after its E4 edge.
     - pipeline model; ``workload`` hot-bucket phase; ``victim``: a MAP, TRIM or LOOKUP of the bucket that the hand
       is about to visit, at every cycle offset across the visit (the interlock between a command and the hand)
   * - R13
     - In memory BIST the root gates are open but the leaf test enable is 0, so a memory output register whose gate
       opens only for a pipeline read never sees a BIST read, and all 12 bank macros report fail. In function, a
       hand read in a free cycle sees the last command's bucket.
     - serious
     - A register that more than one agent loads opens on the OR of all its loads. Memory output registers open on
       any read of their macro (pipeline, hand, reset sweep, BIST), hardware-set register fields on their update as
       well as on an APB write.
     - netlist BIST simulations at both corners with good macros and with one faulty macro (``make sims``); the
       ``evictor`` and ``bist`` runs of the testbench
   * - R14
     - A mutant that sets a leaf gate's enable to 1 only adds loads, as release 1.1 did on every edge, so the
       testbench cannot see it.
     - moderate
     - Sign-off's proof replaces a mutant that changes no output. The planned assertion in a bind file under
       ``tests/`` could not be used: sign-off's design check refuses a bind file as a place where the bench reaches
       inside the design, and an extra bench does not count at a release. Survivors that only add loads stay listed
       with their reasons in the verification document; the design is not changed to remove them.
     - the mutant runs of both levels (bank survivors 10 and 95 only add loads)
   * - R15
     - Each root gate's tree gains a leaf gate stage, so the root gate sees the clock earlier against the registers
       that compute its enable, and its setup is no longer shown.
     - moderate
     - The clock-gating checks of every root and leaf gate are timed again with the leaf level in place.
     - sign-off timing of every mode at the slow corner, clock-gating checks included
   * - R16
     - The hand's new terms share their fan-in with unchanged registers: the window compare and 128-bit select also
       load the stage 5 view, and the cones of IDCODE bits 28 and 29 reach into the TAP's state and instruction
       decode. An ECO that removes whole cones leaves the select undriven, and one that copies them puts a second,
       newly placed copy on the one-cycle update path.
     - serious
     - The ECO is the logic difference. New logic joins the start netlist at register outputs and at internal nets
       proved equal, only cells left with no load are removed, and the window compare and select and the TAP decode
       are never removed or duplicated. The ``[frozen]`` cell goals are set from the size of the difference.
     - sign-off ``equiv`` and ``frozen`` of ``emap_bank_eco`` and ``emap_top_eco``; a timing report of the one-cycle
       path before and after the ECO, through the same cells; ``make sim-tap`` on the ECO'd top
   * - R17
     - The routed start database is filled, so with every start cell locked the first new cell cannot be legalized,
       and a repair that moves or resizes a start cell fails the ``frozen`` placement check.
     - moderate
     - The ECO stage removes filler where the new cells go, places them with the start cells locked and refills.
       Removed cells are listed under ``except`` with their reason (the ``frozen`` check does not judge filler), and
       no repair after placement moves or resizes a start cell.
     - the ECO stage's legalization report (no start cell displaced); sign-off ``frozen`` at both levels
   * - R18
     - A clean, unpinned, unreferenced way at heat 2 is lowered to 1 in the window, but a write mask that follows
       only reference clears and evictions keeps 2 in the macro once the entry retires. Every lap lowers it again and
       counts as progress, so the way never leaves, the hand never parks and the bank's root gate never closes.
     - moderate
     - The per-way status write mask is among the changed terms: a way is written on a decrement, a reference clear
       or an eviction.
     - the patched hand chase (eviction on exactly visit ``r + h + 1``); the idle-power check on the ECO'd layouts;
       pipeline model variant ``pipeline_hand_mask``
   * - R19
     - No port of revision 1 depends on heat, so a raise that wraps instead of saturating, or a remnant that loses
       its heat, went unseen. Under revision 2 a wrap makes the hottest extent the first to leave, and a remnant
       without its heat leaves laps early.
     - moderate
     - Release 1.2's RTL is checked against the heat rules of the interface specification by directed cases before
       the ECO, and a difference goes into the same patch.
     - ``make heat-rules``: one bucket (MAP, five LOOKUPs, MAP over it, splitting TRIMs) against the model, and a run
       from random status contents before reset; ``make heat-rules-case`` with a wrapping raise
   * - R20
     - A bound counted in hits misjudges the correct design: an extent hit four times has heat 3 and leaves on visit
       5, and a fresh MAP (reference 1, heat 0) leaves on visit 2.
     - moderate
     - The bench takes the reference bit ``r`` and heat ``h`` from the model at the start of the chase. With nothing
       hitting the way, it must be evicted on exactly visit ``r + h + 1`` of a running hand.
     - the patched hand chase for 0 to 5 hits and with a hit between two visits
   * - R21
     - The settings word reloads ``BIST_CTRL`` while the loop is open, so a ``BIST_CTRL`` write in the transfer after
       ``BIST_START`` sends the start with the later mask. A status macro tested in place of the victim macro empties
       its bank's table and loses its dirty extents.
     - serious
     - ``BIST_START`` takes a copy of the mask and schedule at its write, and the word carries that copy while the
       start is pending.
     - the patched bench's crossing cases (a ``BIST_CTRL`` write in the next transfer and after one idle cycle, over
       several phases)
   * - R22
     - A start captured just before ``rst_n`` runs again after it: the reset raises the core's acknowledge before the
       register file sees it fall, and the core's first capture after the reset still takes the start bit.
     - moderate
     - ``rst_n`` drops the core's acknowledge, which rises again only once the core has seen the request low, so
       the first word captured after the reset was loaded after it began. The register file clears a start when the
       request rises with it.
     - the patched bench's ``rst_n`` case, ``rst_n`` 0 to 5 ns after ``cmd_ready`` falls
   * - R23
     - ``BIST_STATUS`` and the MBIST ``busy`` bit follow the test controller only, so a poll in the transfer after the
       start reads 0 and the procedure reads results before its own run.
     - moderate
     - ``BIST_STATUS`` also reads a start that the core has not yet acknowledged. The TAP shows ``busy`` until the
       test controller returns its start toggle, which it does at least eight cycles after ``busy`` rises, or at once
       for a start it ignores.
     - the patched bench's status cases over APB and the TAP
   * - R24
     - ``busy``, ``done`` and ``fail`` cross into ``tck`` through one bit-wise synchronizer, and ``busy`` falls at the
       edge at which the last results arrive. With skew between bits a capture shows ``busy`` 0 and a stale ``fail``
       0 for a faulty macro.
     - serious
     - Results change only while ``busy`` is high: they are cleared when the run begins, at least eight cycles after
       ``busy`` rises, and ``busy`` falls two cycles after their last change.
     - ``make crossing-checks`` (no result bit changes within one ``clk`` period of an edge of ``busy``), with its bad
       case on revision 2
   * - R25
     - ``presetn`` drops the settings request at once and the word reloads at the next ``pclk`` edge, while the core
       may still capture the request it has already seen, so it takes a mix of two words (a start with the reset
       mask).
     - serious
     - The word is not reloaded while ``presetn`` is low. The core takes a request it has seen within three ``clk``
       edges, well inside the reset's minimum of four ``pclk`` cycles.
     - ``make crossing-checks`` (the word is still from the first sample of the request to its capture, with
       ``presetn`` at every phase of a loop period), with its bad case on revision 2
   * - R26
     - A second ``BIST_START`` while the first still waits in the register file copies the later ``BIST_CTRL`` value
       over the first's. When the first write completes at the ``pclk`` edge at which the settings word goes out
       without it, the word that carries the start leaves after the second write, and the one run tests the second
       mask (bank 0's status macro in place of the victim macro empties bank 0's table).
     - serious
     - The register file ignores a ``BIST_START`` while a start waits, so the waiting start keeps the copy of its own
       write. The test controller already ignores a start while BIST runs or waits.
     - the patched bench's ``start_during_waiting_start`` (18 sequences over the nine phases of the settings loop);
       ``make revision4-cases`` with the start taken while another waits
   * - R27
     - The TAP shows a start waiting while its start toggle differs from the test controller's acknowledge, and
       ``rst_n`` clears the acknowledge but not the toggle. After an odd number of TAP starts ``busy`` reads 1 for as
       long as ``rst_n`` is low.
     - moderate
     - The toggle's synchronizer, the toggle's last value and the acknowledge have no reset. Every TAP start is lost
       while ``rst_n`` is low, so the acknowledge follows the toggle then.
     - the patched bench's ``tap_busy_through_rst_n`` (captures during and after ``rst_n`` after an odd and an even
       number of TAP starts, and a start given during the reset); ``make revision4-cases`` with the acknowledge
       cleared by ``rst_n``
   * - R28
     - ``rst_n`` holds the core's acknowledge high, so the settings word of a start taken just before the reset stays
       presented through it. The register file counts that start as waiting and ignores a ``BIST_START`` written
       during the reset, and the core drops the start bit of the first word after the reset. No BIST runs.
     - serious
     - The handshake restarts after ``rst_n`` as for R22, and a start waits in the register file only until the
       request rises with it. A start written at the edge that clears the sent one is taken, so a start written
       during the reset waits for a word of its own.
     - the patched bench's ``start_in_reset_after_start`` (18 sequences over the nine phases of the settings loop,
       the second start at once and 2.5 ``pclk`` periods after ``rst_n`` asserts); ``make revision5-cases`` with
       revision 4's handshake and with a start ignored at the edge that clears the sent one
   * - R29
     - The TAP start toggle crosses into ``clk`` through two flops written inline, outside the synchronizer wrapper.
     - minor
     - The toggle goes through the wrapper with its reset tied off.
     - none: the sign-off crossing check finds the two stages either way, and no check of the project tells a wrapper
       from flops written inline
