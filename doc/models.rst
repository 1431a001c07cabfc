Protocol models
===============

Two Murphi models check the protocols that order a bank's work. The message model follows commands, victim
records and credits between the router, one bank and the destage port. The pipeline model follows one bank's
pipeline edge by edge, with the in-flight window, the SRAM ports and the result credits. Both are checked with
rumur, and ``make model`` builds and runs them outside CI. Generated C, binaries and logs go to ``build/model``.

Each model has constants at its top that select the design rules. The make file runs the models as designed,
which must find no error, and a set of broken variants, each of which must stop on its own expected error. A
variant that passes, or a run that stops on any other error or on the time limit of 300 s, fails ``make model``.

Message model
-------------

The bank takes each command whole, in order. Its parameters are chosen when the bank takes it, because nothing
looks at them before. The router holds result credits and victim credits, and reserves three victim credits for
every MAP or TRIM. The bank writes records into its victim buffer. The hand visits the bucket while fewer ways
are free than the watermark and both of its places in the buffer are free, and parks after a visit that changed
nothing. Records move to the top's victim queue while ``vic_ready`` is high, or at most two more after it fell.
The destage port may stall for any time. Each accepted record with ``destage`` set returns a ``vic_done`` pulse.

We check the data with a record of the newest page of every sector and whether the disk holds it. A MAP sets it,
TRIM clears it, and a CLEAN or an accepted record with ``destage`` set marks the sector saved when its pages are
the newest. The checks are:

- no dirty data lost: every unsaved sector is in the table as dirty with its newest page, or in a record with
  ``destage`` set in the buffer or the queue;
- the table holds only the newest page of every sector, and extents of one region never overlap;
- a LOOKUP hit returns the newest page, and a MISS is never returned while a sector of the range is unsaved;
- a pinned sector always lies in a pinned way;
- victim credits plus the command records in the buffer plus three for every MAP or TRIM not yet taken by the
  bank never exceed the credits, and no record meets a full buffer or queue;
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
     - t+5
     - t+6
   * - way write
     -
     - t+6
   * - retirement from the window
     - t+7
     - t+8
   * - result into the top's result register
     - t+6
     - t+6

The load rules at E2 are:

- a command of the same bucket as an older command loads only if that one publishes by the new command's E4
  edge (t+2), so it waits at least 2 edges behind a LOOKUP-type command and 3 behind a MAP or TRIM;
- no load at t+5 after a MAP or TRIM, because the read would meet the way write at t+6;
- no load at t+1 after a MAP or TRIM (finding 2 below).

The hand loads only at an edge where no command loads, and then under the same rules. The router issues into its
own register (E1) while it holds one of four result credits. A command that cannot load waits in the bank's input
queue of four, and results wait in the top's result buffer of four until the result port takes them.

Every command, and every hand visit, is treated as a write of the status word, even when it changes nothing. This
is stricter than the design, which may leave out a write that changes nothing. We track the data of each bucket as
two version numbers, one for the ways and one for the status word. Each command records at E2 the versions that
all older commands will leave. At E5 the newest window entry of its bucket, or else the SRAM word read at E3, must
give exactly those versions. A status word read at the edge of a write to the same address is undefined, and using
it is an error. The checks are:

- every command sees the effect of all older commands of its bucket, ways and status from one version, so a MAP
  or TRIM is seen whole or not at all;
- no way read meets a way write, no two status writes and no two publishes fall on one edge;
- the window never holds more than three entries;
- results reach the result register in command order, and credits count every command in flight;
- no command waits at the input for more than three edges.

With spread traffic (one command every fourth edge, all to bucket 0) the model also checks that a command never
waits at the input and always finds a result credit.

Size. Two buckets, every mix of command types, any number of commands (up to four in flight), hand visits to
either bucket, and a result port that may stall. Versions are renumbered from the oldest live one after every
edge, and each command holds the number of older commands not yet at E8, so the state space is finite.

Left out: the contents of entries (only their versions), the victim buffer places of the hand, BIST and reset.

Window size
~~~~~~~~~~~

An entry published by a LOOKUP-type command loaded at t is visible to compares in the cycles ending at t+5, t+6
and t+7. One published by a MAP or TRIM is visible in those ending at t+6, t+7 and t+8. In the cycle ending at
edge c, visible entries therefore come from commands loaded from c-7 (MAP or TRIM only) to c-5, or at c-4
(LOOKUP-type only). At most one command loads per edge, and the edge after a MAP or TRIM stays empty, so at most
three of these four loads can be visible at once. The window has three entries, and the model confirms that it
never overflows.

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
     - 2,314,339
     - 53 to 79 s
   * - ``pipeline``
     - no error, waits at most 3 edges
     - 1,007,140
     - 56 to 70 s
   * - ``pipeline_spread`` (hand parked)
     - no error, never waits
     - 29
     - under 1 s
   * - ``pipeline_spread_hand`` (hand running)
     - no error, waits at most 2 edges
     - 1,623
     - under 1 s

The times were measured while other jobs shared the machine, and a whole ``make model`` took about 3 minutes.
The broken variants are listed with their counterexamples below. Each stops within 7 seconds.

Findings and decisions
----------------------

1. **Hand records and victim credits.** The router returns one credit for each record that it takes from
   ``vic_``. A record of the hand was never reserved, so taking it raises the credit count above ten, and the
   router can reserve places that the buffer does not have (variant ``commands_hand_credit``). We model the router
   returning a credit only for a record of a command. The router cannot tell the two apart from ``vic_data``, so
   the bank needs a flag with each record (a ``vic_hand`` output, registered like ``vic_data``).
2. **The edge after a MAP or TRIM.** A LOOKUP-type command loaded one edge after a MAP or TRIM of another bucket
   publishes at the same edge (t+5) and writes the status macro at the same edge (t+6). The window has one write
   port and the status macro one write port (variant ``pipeline_no_gap``). E2 therefore stays empty at t+1. We
   read this as the second issue slot of a MAP or TRIM. It costs nothing under spread traffic.
3. **Retirement.** Retiring an entry at its last write edge (R2) gives a stale word to a command of the same bucket
   loaded 3 edges later, and an undefined status word to one loaded 4 edges later (``pipeline_retire_at_write``).
   Retiring one edge later still gives the undefined word (``pipeline_retire_early``). Two edges after the write
   is the least delay that passes.
4. **The hand and spread traffic.** Without the hand, spread traffic to one bucket never waits. A hand visit to
   the hot bucket can delay the next command by up to 2 edges (``pipeline_hand_delay``). The delay does not
   accumulate and the router never runs out of result credits, so one command per 4 cycles per bank is kept.
5. **Longest wait.** In any traffic a command waits at most 3 edges at the bank input, for example a LOOKUP behind
   a MAP of its bucket whose wait ends on the way-write slot of an earlier MAP. A bound of 2 fails
   (``pipeline_wait``).
6. **RETRY, CLEAN and NOSPACE.** Without RETRY a LOOKUP answers MISS while the dirty remnant it asks for is still
   on its way to the destage port (``commands_retry``). Without the page match a CLEAN of an older page clears the
   dirty bit of newer data (``commands_clean_page``). Without NOSPACE a pinned remnant leaves (``commands_pin``).
7. **vic_ready.** The top lowers ``vic_ready`` while fewer than three places of the queue are free, so the two
   records that may still arrive always fit. This is for one bank. With four banks the top must keep two places
   for each bank whose ``vic_ready`` it lowers.

Test cases for the top-level testbench
--------------------------------------

Each counterexample is a test case. Distances are between loads at the bank. With no other traffic for that bank
they equal the distances between the transfers on ``cmd_``. Sectors are within one region, and both buckets are
buckets of one bank.

.. list-table:: Pipeline cases
   :header-rows: 1

   * - Case
     - Commands
     - Expected
   * - P1 stale after retirement
     - LOOKUP hitting way 0 of bucket A at t, LOOKUP of the same extent at t+3
     - heat raised twice, reference set
   * - P2 undefined status word
     - PIN of an extent of bucket A at t, LOOKUP of it at t+4, then UNPIN at t+8 and LOOKUP at t+12
     - results and bits follow acceptance order
   * - P3 edge after a MAP
     - MAP to bucket A at t, LOOKUP or PIN to bucket B of the same bank at t+1
     - both buckets end as the reference model says
   * - P4 way-write slot
     - MAP to bucket A at t, any command of the same bank at t+5
     - results as the reference model says
   * - P5 interlock
     - LOOKUP, PIN and CLEAN of one extent at t, t+1 and t+2
     - bits updated in acceptance order
   * - P6 hand on the hot bucket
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
     - every record appears once on ``dst_``
   * - M2 CLEAN of an older page
     - MAP dirty of sectors 0 to 0 with page P, CLEAN of sectors 0 to 0 with page Q (Q not P)
     - the extent stays dirty, and its later displacement has ``destage`` set
   * - M3 RETRY
     - ``dst_ready`` low. MAP dirty of sectors 0 to 2, MAP clean of sector 1, LOOKUP of sector 2
     - RETRY until the right remnant is accepted on ``dst_`` with ``destage`` set, then MISS
   * - M4 NOSPACE
     - MAP pinned of sectors 0 to 2, MAP of sector 1
     - NOSPACE and no change
