Protocol models
===============

Two Murphi models check the protocols that order a bank's work. The message model follows commands, victim
records and credits between the router, one bank and the destage port. The pipeline model follows one bank's
pipeline edge by edge, with the in-flight window, the SRAM ports and the result credits. Both are checked with
rumur, and ``make model`` builds and runs them outside CI. It installs nothing and stops with a message when
rumur is not found. Generated C, binaries and logs go to ``build/model``.

Each model has constants at its top that select the design rules. The make file runs the models as designed,
which must find no error, and a set of broken variants, each of which must stop on its own expected error. A
variant that passes, or a run that stops on any other error or on the time limit of 300 s, fails ``make model``.

Message model
-------------

The bank takes each command whole, in order. Its parameters are chosen when the bank takes it, because nothing
looks at them before. The router holds result credits and victim credits. It reserves three victim credits for
every MAP or TRIM, takes back the unused part with the result, charges every eviction that the bank reports on
``stat_evict`` and refunds one credit for every record that it takes from ``vic_``, whoever produced it. The bank
writes records into its victim buffer. The hand visits the bucket while fewer ways are free than the watermark and
none of its records is in the buffer, and parks after a visit that changed nothing. Records move to the top's victim
queue while ``vic_ready`` is high, or at most two more after it fell. A record of the hand moves only after its
charge has reached the router, which is the order the design gives (see finding 1). The destage port may stall for
any time. Each accepted record with ``destage`` set returns a ``vic_done`` pulse.

The model checks the data with a record of the newest page of every sector and whether the disk holds it. A MAP sets it,
TRIM clears it, and a CLEAN or an accepted record with ``destage`` set marks the sector saved when its pages are
the newest. The checks are:

- no dirty data lost: every unsaved sector is in the table as dirty with its newest page, or in a record with
  ``destage`` set in the buffer or the queue;
- the table holds only the newest page of every sector, and extents of one region never overlap;
- a LOOKUP hit returns the newest page, and a MISS is never returned while a sector of the range is unsaved;
- a pinned sector always lies in a pinned way;
- the victim credits that the router may still spend (none while the count is below zero), plus the command records
  in the buffer, plus three for every MAP or TRIM not yet taken by the bank, never exceed the command places, and no
  record meets a full buffer or queue;
- the count of outstanding dirty records equals the records with ``destage`` set in flight plus the
  ``vic_done`` pulses in flight, and a result or pulse that nothing waits for is an error;
- after the host has sent its commands, every path ends with the engine drained and every credit back.

Size. One bank, one bucket with two ways, two regions of three sectors, two page sets, two result credits,
three victim credits (one MAP or TRIM), two hand places, a buffer of five, a top queue of three and a host that
sends three commands. A middle MAP of a three-sector extent still makes three pieces. An earlier form with four
sectors, reference bits, ordered clean records and a host without a limit passed 49 million states without an
error but did not end within 15 minutes, so it was cut to this size.

Left out:

- reference and heat bits: the hand evicts every valid, clean, unpinned way, which covers more cases;
- records with ``destage`` clear and dirty records that no longer hold an unsaved sector are counted, not
  ordered, so they may leave in any order among the others;
- the timing of the pipeline, the other three banks and their share of the victim queue;
- the edges of ``stat_evict`` and ``vic_``, which enter only as the order of charge and refund read from the RTL;
- page numbers: a page is its page set and its sector, so the page match of CLEAN is a page-set match.

Pipeline model
--------------

One rule firing is one rising edge of ``clk``. A command is loaded into E2 at edge t and then keeps fixed edges:

.. list-table:: Edges of a command loaded at t
   :header-rows: 1

   * - Event
     - LOOKUP, PIN, UNPIN, CLEAN, hand visit
     - MAP, TRIM
   * - SRAM read (ways and status)
     - t+1
     - t+1
   * - window compare, registered
     - t+3
     - t+3
   * - publish into the window
     - t+4
     - t+5
   * - status write
     - t+6
     - t+6
   * - way write
     -
     - t+6
   * - retirement from the window
     - t+8
     - t+8
   * - result into the top's result register
     - t+6
     - t+6

The load rules at E2 are:

- a command of the same bucket as an older command loads only if that one publishes by the new command's E4
  edge (t+2), so it waits at least 2 edges behind a LOOKUP-type command and 3 behind a MAP or TRIM;
- no load at t+5 after a MAP or TRIM, because the read would meet the way write at t+6.

The hand loads only at an edge where no command is waiting or arriving, and then under the same rules. The router
issues into its own register (E1) while it holds one of four result credits. A command that cannot load waits in
the bank's input queue of four, and results wait in the top's result buffer of four until the result port takes
them.

Every command, and every hand visit, is treated as a write of the status word, even when it changes nothing. This
is stricter than the design, which masks out the fields that a command leaves unchanged. The data of each
bucket is tracked as two version numbers, one for the ways and one for the status word. Each command records at E2 the
versions that all older commands will leave. At E5 the newest window entry of its bucket, or else the SRAM word read
at E3, must give exactly those versions. A status word read at the edge of a write to the same address is
undefined, and using it is an error. The checks are:

- every command sees the effect of all older commands of its bucket, ways and status from one version, so a MAP
  or TRIM is seen whole or not at all;
- no way read meets a way write, and no two status writes fall on one edge;
- the window never holds more than four entries, and its entries are in the order of their commands' loads, which
  is the order of the stage registers that the compare relies on;
- results reach the result register in command order, and credits count every command in flight;
- no command waits at the input for more than three edges.

With spread traffic (one command every fourth edge, all to bucket 0) the model also checks that a command never
waits at the input and always finds a result credit.

Size. Two buckets, every mix of command types, any number of commands (up to four in flight), hand visits to
either bucket, and a result port that may stall. Versions are renumbered from the oldest live one after every
edge, and each command holds the number of older commands not yet at E8, so the state space is finite.

Left out: the contents of entries (only their versions), the victim buffer places of the hand, which limit the hand
to one visit in flight (the model lets it visit in every free cycle), commands with a bad range or opcode, which
write nothing, BIST and reset.

Revision 2 adds nothing to this model's state: a visit of the heat-aged hand is a status writer as before. The
patch of revision 2 (``eco/protocol.patch``) adds the variant ``pipeline_hand_mask``, in which a visit's change
reaches the window but not the macro, as a write mask without the lowered heat would do (design review R18). It must
stop with "status read without the effect of an older command". The message model holds no reference or heat bits
and is not patched.

Window size
~~~~~~~~~~~

An entry published by a LOOKUP-type command loaded at t is visible to compares in the cycles ending at t+5 to t+8.
One published by a MAP or TRIM is visible in those ending at t+6 to t+8. In the cycle ending at edge c, visible
entries therefore come from commands loaded from c-8 to c-6, or at c-5 (LOOKUP-type only). At most one command loads
per edge, so at most four entries are visible at once, one in each outcome register of E6 to E9. Back-to-back
LOOKUPs that alternate between two buckets fill all four (variant ``pipeline_window3``).

Runs
----

.. list-table:: Runs of ``make model`` (8 threads)
   :header-rows: 1

   * - Run
     - Result
     - States
     - Time
   * - ``commands``
     - no error
     - 2,437,176
     - 54 to 66 s
   * - ``pipeline``
     - no error, waits at most 3 edges
     - 2,268,060
     - 101 to 112 s
   * - ``pipeline_spread`` (hand parked)
     - no error, never waits
     - 29
     - under 1 s
   * - ``pipeline_spread_hand`` (hand running)
     - no error, waits at most 2 edges
     - 2,247
     - under 1 s

The times were measured while other jobs shared the machine, and a whole ``make model`` took about 4 minutes.
On the patched copy (``make -C build/eco/model``, 4 threads, on a machine loaded to a load average of 7 to 10)
``commands`` took 187 s and ``pipeline`` passed its 2,268,060 states only with the time limit raised to 600 s
(377 s); at the default of 8 threads release 1.2's run took 101 to 112 s. ``pipeline_hand_mask`` stopped on its
expected error after 1,555,237 states in 104 s.
The broken variants are listed with their counterexamples below. Each stops within 4 seconds. The search runs
on several threads, so the counterexample that a variant reports can change from run to run, and the findings give
the shortest pattern behind each.

Findings and decisions
----------------------

1. **Hand records and victim credits.** The router refunds one credit for every record that it takes from
   ``vic_``, and it cannot tell a record of the hand from one of a command. A record of the hand was never
   reserved, so without a charge the refund raises the count above ten and the router can reserve places that the
   buffer does not have (variant ``commands_no_charge``: a MAP into an empty bucket, its result, a hand visit that
   evicts the new extent, and the refund of its record). The router therefore charges each eviction reported on
   ``stat_evict``. The charge must reach the count no later than the refund (variant ``commands_charge_late``, the
   same sequence with the refund first). The RTL gives one edge of margin. ``stat_evict`` and the visit's records
   are registered at E7, the records enter the buffer at E8 and reach ``vic_valid`` at E9 at the earliest. The top
   registers ``stat_evict`` at E8 and charges at E9, and counts a record in the cycle in which ``vic_valid`` is high,
   so the earliest refund lands at E10. While records of the hand are in the buffer the count can fall to -2, which
   the router's signed compare allows. Command records and open reservations then never exceed ten, and the hand
   never holds more than its two places. At the model's size an early refund never adds up to a second reservation, so no record is lost there and the
   count check is what fails. With ten credits, three open reservations and two early refunds, the router could
   admit a fourth, so that 12 command records and two of the hand would meet a buffer of 12.
2. **The edge after a MAP or TRIM.** Every command writes the status macro at E8. A LOOKUP-type command loaded
   one edge after a MAP or TRIM of another bucket publishes at the same edge (t+5), each into its own stage
   register, and writes the status macro one edge after the MAP. The model finds no error there, so E2 needs no
   stall after a MAP or TRIM, and the second issue slot of a MAP or TRIM is its way-write slot alone. With the
   status write of a LOOKUP-type command at E7 and no stall, the MAP and the LOOKUP meet at port A
   (``pipeline_early_write``: MAP to bucket B at t, LOOKUP to bucket A at t+1, both writing at t+6).
3. **Retirement.** Retiring an entry at its write edge E8 gives a stale word to a command loaded 4 edges after
   another of its bucket, since its read at t+5 comes before the write (``pipeline_retire_at_write``). Retiring at E9
   gives an undefined status word to a command loaded 5 edges after a LOOKUP-type command of its bucket, since it
   reads at the write edge (``pipeline_retire_early``, here behind a hand visit). E10, two edges after the write, is
   the least that passes.
4. **The hand and spread traffic.** Without the hand, spread traffic to one bucket never waits. The hand takes a
   cycle only when no command is waiting, but a visit to the hot bucket at t+3 after a MAP at t blocks the command
   at t+4 and the MAP's way slot blocks it at t+5, so it loads at t+6 (``pipeline_hand_delay``). The delay of 2
   edges does not accumulate and the router never runs out of result credits, so one command per 4 cycles per bank
   is kept.
5. **Longest wait.** In any traffic a command waits at most 3 edges at the bank input, for example a LOOKUP behind
   a MAP of its bucket at t+2, which waits through t+3 and t+4 and then through the way-write slot of a MAP of
   another bucket at t. A bound of 2 fails (``pipeline_wait``).
6. **RETRY, CLEAN and NOSPACE.** Without RETRY a LOOKUP answers MISS while the dirty remnant it asks for is still
   on its way to the destage port (``commands_retry``). Without the page match a CLEAN of an older page clears the
   dirty bit of newer data (``commands_clean_page``). Without NOSPACE a pinned remnant leaves (``commands_pin``).
7. **vic_ready.** The top lowers ``vic_ready`` while fewer than three places of the queue are free, so the two
   records that may still arrive always fit. This is for one bank. The top keeps a skid buffer of three records
   for each bank, so every bank has its own two places.

Test cases for the top-level testbench
--------------------------------------

Each counterexample is a test case. Distances are between loads at the bank. With no other traffic for that bank
they equal the distances between the transfers on ``cmd_``. Sectors are within one region, both buckets are
buckets of one bank, and the evictor is disabled unless a case says otherwise.

.. list-table:: Pipeline cases
   :header-rows: 1

   * - Case
     - Commands
     - Expected
   * - P1 stale after retirement
     - MAP of a new extent into bucket A at t, LOOKUP of it at t+4
     - HIT with the new page
   * - P2 read at the write edge
     - bucket A holds dirty X in way 0 and dirty Y in way 1, CLEAN of X with its page at t, MAP of a new extent of
       bucket A that overlaps neither at t+5
     - X is displaced with ``destage`` clear
   * - P3 edge after a MAP
     - MAP to bucket A at t, LOOKUP or PIN to bucket B of the same bank at t+1
     - both buckets and both results as the reference model says
   * - P4 way-write slot
     - MAP to bucket A at t, any command of the same bank at t+5
     - results as the reference model says
   * - P5 interlock
     - LOOKUP, PIN and CLEAN of one extent at t, t+1 and t+2
     - bits updated in acceptance order
   * - P6 full window
     - LOOKUP hits on buckets A, B, A and B at t to t+3, then on A at t+4
     - reference and heat bits as the reference model says
   * - P7 hand on the hot bucket
     - watermark 512 with the table filled, MAP to bucket A at t, then commands to bucket A every fourth cycle
       while the hand runs
     - ``spread_accept_pct`` stays 100

.. list-table:: Message cases
   :header-rows: 1

   * - Case
     - Commands
     - Expected
   * - M1 hand records and credits
     - ``dst_ready`` low, watermark 512, a stream of MAPs and TRIMs that each send three records while the hand
       evicts, then ``dst_ready`` high
     - every record appears once on ``dst_``, and the bank's clock gate closes once the engine has drained
   * - M2 CLEAN of an older page
     - MAP dirty of sectors 0 to 0 with page P, CLEAN of sectors 0 to 0 with page Q (Q not P)
     - the extent stays dirty, and its later displacement has ``destage`` set
   * - M3 RETRY
     - ``dst_ready`` low. MAP dirty of sectors 0 to 2, MAP clean of sector 1, LOOKUP of sector 2
     - RETRY until the right remnant is accepted on ``dst_`` with ``destage`` set, then MISS
   * - M4 NOSPACE
     - MAP pinned of sectors 0 to 2, MAP of sector 1
     - NOSPACE and no change
