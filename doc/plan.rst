Extent map and eviction engine: specification
==============================================

The engine keeps the map from host LBA extents to NAND cache pages of a hybrid drive. It is built as one top level,
``emap_top``, which holds four copies of the hardened bank partition ``emap_bank``, in IHP SG13G2 at 137.5 MHz
(7.2727 ns). The ports, the command and result words, the register map and every behaviour seen at a port are in
the interface specification. This note gives the structure behind them, with the sizes and margins derived.

Table
-----

An extent lies inside one 4,096-sector region and is held as a 64-bit entry: tag (LBA[31:12]), start (LBA[11:0]),
length minus one (12 bits) and first flash page (19 bits, 512K pages). The tag selects a bank and a bucket by two
XOR folds (``bank = tag[1:0] ^ tag[11:10]``, ``bucket = tag[9:2] ^ tag[19:12]``), so that neighbouring regions fall in
different banks. Each bank has 256 buckets of two ways: way 0 in SRAM ``way0``, way 1 in ``way1`` (both
``RM_IHPSG13_1P_256x64_c2_bm_bist``), and the status word in ``status`` (``RM_IHPSG13_2P_256x16_c2_bm_bist``). A bank
therefore holds 512 extents and the engine 2,048.

The way macros' bit masks (``A_BM``) stay tied high, because a way is always written whole. The status macro's
mask is driven per way field, so that a command writes only the fields of the ways it changes. ``A_DLY`` and
``B_DLY`` are tied to 1 as the macro datasheet asks.

Bank pipeline
-------------

The bank pipeline never stalls after its input register. A command advances one stage per cycle:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Level
   * - E0
     - host port register
     - top
   * - E1
     - queue head, bank router, bucket hash; drives ``req_``
     - top
   * - E2
     - bank input register, drives the SRAM address pins
     - bank
   * - E3
     - SRAM read (address taken at this edge)
     - macro
   * - E4
     - SRAM output register, no logic between DOUT and flop
     - bank
   * - E5
     - in-flight window compare and 128-bit select
     - bank
   * - E6
     - tag and range-overlap compare; LOOKUP, PIN, UNPIN, CLEAN and the hand publish
     - bank
   * - E7
     - result format and bank output register; MAP and TRIM publish
     - bank
   * - E8
     - result arbiter and result register
     - top

The SRAM clock-to-output time is 5.22 ns at the slow corner. With 0.22 ns uncertainty, 5% derate and the flop's
setup, about 1.4 ns is left for the wire from DOUT to its register, so DOUT is registered at the macro pins and the
window select gets a stage of its own.

Publishing and the interlock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every command is a write for ordering purposes, because a LOOKUP's hit sets the reference bit and raises the heat.
A command publishes its whole outcome (both entries and the status word) into the bank's in-flight window at a fixed
edge: E6 for LOOKUP, PIN, UNPIN, CLEAN and the hand's visit, E7 for MAP and TRIM, whose split takes a stage more.
Every command writes the status macro at E8, so that a MAP's status write and a younger LOOKUP's never meet on port A,
and a MAP or TRIM writes both way macros at E8 too.

A command at E5 compares its bucket with every window entry and takes the newest match in place of the SRAM data.
The window is registered, so the entry must be in it at the younger command's E4 edge. A younger command of the same
bucket may therefore leave the input register when the older one publishes no later than its E4 edge. With a distance
of ``d`` cycles between the two E2 edges, this holds for ``d >= 2`` after a LOOKUP, PIN, UNPIN, CLEAN or visit and for
``d >= 3`` after a MAP or TRIM. Spread traffic gives each bank a command every fourth cycle, so it never waits, even
when every command of a bank hits one bucket. Only back-to-back commands to one bucket of one bank wait a cycle or two.

Retirement and window depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry leaves the window when every SRAM read issued at or before its last write edge has passed E5, that is two
edges after that write. The same rule covers the status macro's undefined data when port B reads the address that
port A writes in that cycle, since such a read is always replaced from the window.

A read issued at the write edge E8 reaches E4 at E9, so an entry must stay in the window through the state after
E9. The window is therefore the outcome registers of stages E6 to E9, newest first: an entry enters at its publish
edge (E6, or E7 for a MAP or TRIM) and leaves at E10. At most one command enters E2 per cycle, so the four stages hold
every live entry.

Write slots
~~~~~~~~~~~

The way macros are single-port. A MAP or TRIM reserves its E8 write slot, so that no command loads the input
register at the edge whose E3 read would meet that write. A MAP or TRIM thus costs its bank two issue slots. The
statement of work allows a splitting write to hold its bank for three cycles. The hand uses a cycle only when no
command loads the input register and no write slot is reserved.

Split and trim
~~~~~~~~~~~~~~

E6 registers, for both ways, the overlap with the command's range, the released range and the remnants' bounds and
pages. E7 places the new extent and the remnants by the rules of the interface specification (free way, replaced way,
clean unpinned way, dirty unpinned way, way 0 first), and produces the released, displaced and leaving records and
NOSPACE. A MAP or TRIM produces at most three records: at most two released ranges when both ways overlap, and then
at most one extent that finds no way, or one released range with one displaced and one leaving extent.

Credits and buffers
-------------------

Result credits
~~~~~~~~~~~~~~

A command holds one of its bank's result credits from issue (E1) to the cycle its result leaves the arbiter. The loop
is nine cycles when uncontended. Spread traffic brings a command to each bank every fourth cycle, so
``ceil(9 / 4) = 3`` credits would just keep up, and the design uses four. Each bank therefore has an input FIFO of four commands
(no more can be outstanding) and the top a result buffer of four per bank.

Victim credits
~~~~~~~~~~~~~~

The router reserves three places in a bank's victim buffer for every MAP or TRIM it issues there. The bank returns
``3 - n`` of them with the result (``rsp_vcount = n``, about seven cycles after issue), and each of the ``n`` records
returns its place when the top queue takes it, about four cycles after the result. The buffer holds 12 records: 10
counted by the router and two that belong to the hand. A hand's visit can evict both ways of a bucket, so it needs
two free places before it visits.

Under spread traffic in which every command is a MAP that releases one extent, a bank sees a MAP every fourth cycle.
About two MAPs hold a full reservation (seven cycles of three places) and one more holds a single place, so about
seven of the ten credits are in use and the router never waits.

Victim queue
~~~~~~~~~~~~

The single-port ``victim`` macro can pass one record every two cycles. While the queue is empty and ``dst_ready`` is
high, a record goes straight to the destage output register, so spread traffic that releases one extent per command
keeps one command per cycle. The macro is written only while the port stalls. A record's bank is the hash of its tag,
which the top uses to return ``vic_done`` for dirty records.

Command queue depth
~~~~~~~~~~~~~~~~~~~

The queue must absorb the commands that keep arriving while the head waits, without dropping ``cmd_ready`` under
spread traffic. The head of a spread stream waits in these cases:

- a result credit is late because up to four banks finish in one cycle and three results wait one to three cycles
  in the arbiter (3 cycles);
- a MAP or TRIM takes a second issue slot of its bank (1 cycle);
- a younger command of one bucket waits at the bank input (up to 2 cycles, absorbed by the bank's FIFO);
- ``cmd_ready`` is a register, and falls when two places are left, so two commands can still arrive after the
  decision (2 entries).

This gives a least depth of ``3 + 1 + 2 + 2 = 8``. Deeper queues only absorb longer bursts to one bank, which in-order
issue cannot spread. The depth is a parameter (``QUEUE_DEPTH``) within 8 to 24 and is set from the trial synthesis
(see Sizes below).

Evictor
-------

The hand's visit is an internal command through the same pipeline, published at E6 like a LOOKUP. It runs only while
the bank's free count is below the watermark, and parks after 256 visits without progress, so a bank full of dirty or
pinned entries stops switching. A restart needs a MAP, TRIM, PIN, UNPIN, CLEAN or a settings change.

The visit is decided in stage 5 from the status view (``stage5_view.status``), which the window select loaded at E5,
and its outcome is registered at E6 with that of the other commands (``emap_bank_overlap``). For each way the terms
of revision 2 are:

.. list-table:: Hand terms of one way, from the stage 5 view
   :header-rows: 1

   * - Term
     - Condition
     - Effect on the way's field
   * - reference clear
     - visit allowed, valid, reference set
     - reference bit cleared, heat kept
   * - aging
     - visit allowed, valid, not pinned, not dirty, reference clear
     - none by itself
   * - decrement
     - aging and heat above zero
     - heat lowered by one
   * - evict
     - aging and heat zero (``cold``)
     - field cleared, record with ``destage = 0``

Revision 1 evicted on the aging term alone. The next field of each way is compared with the old one, and that comparison
is the way's bit of the status write mask (``status_a_mask``). A way is therefore written on a decrement, a reference
clear or an eviction and on nothing else. This matters for the decrement. The window shows a lowered heat only until its
entry retires, two edges after the write, so a mask that left the decrement out would keep the old heat in the macro,
and the hand would lower the same heat on every lap and never park. The visit's progress flag (``visit_progress``) is
set when either way is written.

``hand_pending`` holds the next visit back while a visit in flight may still send records, because a visit can fill
both of the hand's places in the victim buffer. A visit is pending until its view reaches stage 5, and from there
only while it has an evictable way, which in revision 2 also needs heat zero. A visit that only lowers heats
therefore frees the hand at stage 5, as one that only clears reference bits does.

The new terms start at the outputs of the view registers, so the window compare and the 128-bit select ahead of those
registers do not change, and the one-cycle update path is not lengthened. No flop, leaf gate, port or SRAM is added. A
way that nothing hits is evicted on exactly the visit ``r + h + 1`` from reference bit ``r`` and heat ``h``, so a clean,
unpinned way leaves within five visits of a running hand.

Clocks, resets and modes
------------------------

``clk`` (137.5 MHz), ``pclk`` (50 MHz) and ``tck`` (20 MHz) are mutually asynchronous. Signals cross through two-flop
synchronizers behind the wrapper ``emap_sync``. APB settings reach the ``clk`` domain through a continuous four-phase
handshake that carries the whole settings word, so that the ``clk`` side converges to the register file's values
after either reset. Reads of ``clk``-domain registers use a four-phase request and acknowledge, which either side's
reset leaves in a state that the next access recovers from. Crossings are bounded in the constraints by
``set_max_delay`` rather than clock groups.

Reset lengths
~~~~~~~~~~~~~

Each reset asserts asynchronously, so its minimum length is set by what must see it before it is released:

- ``rst_n``: its synchronizer needs two ``clk`` edges, and the bank's own synchronizer two more behind the boundary.
  Four ``clk`` cycles (29.1 ns) cover both.
- ``presetn``: the register file and the ``pclk`` side of the handshakes, behind a two-flop synchronizer. Four
  ``pclk`` cycles (80 ns).
- ``trst_n``: the TAP's asynchronous reset. Two ``tck`` cycles (100 ns).

After ``rst_n`` each bank sweeps its status macro to zero through port A in 256 cycles, and ``cmd_ready`` stays low
until every bank reports idle.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks (ns)
     - Held by case analysis
   * - ``func``
     - clk 7.2727, pclk 20, tck 50
     - test_mode 0, scan_en 0, BIST 0
   * - ``shift``
     - clk 40, pclk 40 in phase, tck 50
     - test_mode 1, scan_en 1
   * - ``capture``
     - clk 7.2727, pclk 20, tck 50
     - test_mode 1, scan_en 0
   * - ``bist``
     - clk 7.2727, pclk 20, tck 50
     - BIST 1, test_mode 0, scan_en 0
   * - ``tap``
     - clk 7.2727, pclk 20, tck 50
     - none (mode changes are timed)

The banks have ``func``, ``shift``, ``capture`` and ``bist``, since they hold no ``tck`` logic. Setup is timed at the
slow corner (1.08 V, 125 C) and hold at the slow and fast corners, with 5% OCV, 0.22 ns setup and 50 ps hold
uncertainty. The constraints note gives the port budgets and every exception.

Clock gating
~~~~~~~~~~~~

Root gates (``sg13g2_slgcp_1`` behind ``emap_clock_gate``) stop each bank's clock and the clock of the top's command
queue storage, result buffers, victim skid buffers and victim queue when they are idle. The queue gate also opens
while any bank's gate is open, because the result and skid buffers take what a running bank sends. The top decides each bank's gate from its own state, because the
bank's ``idle`` report is two registers late. The rule is given in the interface specification. The hand and
evictor settings can wake a bank, and an idle count starts only six cycles after the gate opens, which covers the
five-cycle round trip of a settings change to the bank and of ``idle`` back to the top. Scan and BIST force every root
gate open through its test enable (``test_mode || bist_active``). Synchronizers, the register file, the TAP, the router
and the result path are on free-running branches.

Behind the root gates and on the free-running branches, leaf gates of the same cell clock each register group that
loads on a condition, with that condition as the enable. They are listed under Power (Leaf gates of release 1.2).

Clock structure
~~~~~~~~~~~~~~~

The clock trees are built per level by ``flow/emap_bank/clock.tcl`` and ``flow/emap_top/clock.tcl``.

In the bank, ``clk`` and ``rst_n`` enter in the middle of the south edge, 9.6 um apart. One register tree grows from
the clock pin through the leaf gates, with leaves of at most eight sinks, which the library's fanout limit sets, and
root wires of up to 400 um. The tree builder would give the three macros a tree of their own from the pin, which
reaches them before the registers, so their clock pins (functional and BIST, both ports of ``status``) leave the net
while the tree is built and each macro then hangs on a copy of the nearest leaf buffer that clocks registers. A leaf
that feeds leaf gates is passed over, since it sees the clock a gate and a tree stage earlier than the registers
behind the gates: hung there, the macros of the first leaf-gate layouts were clocked about 0.7 ns before those
registers, and skew within ``clk`` reached 0.904 ns (flat, slow). With the pin in the
middle the bank's registers see 0.60 to 0.82 ns of latency at the slow corner, against 1.04 to 1.18 ns with the pin
near the west end.

At the top, the root gates stand together at the centre of the spine, which is the root of every gated tree. The
idle limit counts every clock cell ahead of the root gates, so only the trunk and the free-running branches toggle while
the engine is idle. Four ``sg13g2_buf_16`` stand on the spine's centre line, 370 um apart, and carry ``clk`` from
its pin on the west edge to the gates. From there the two ends of the spine lie 1.45 mm away on either side, and
the four bank clock pins, each in the middle of its bank's edge, lie about 0.87 mm away. The core reset
synchronizer and its test bypass stand beside the gates, so that the reset reaches the four bank reset pins over
equal distances too.

The trees grow from the trunk's last net and behind each root gate, through the leaf gates. A bank's registers
should see the clock when the top's registers do, so each bank pin is due at the mean arrival at the top's registers
less the midpoint of the bank view's clock tree path. The builder leaves the pins early by up to 0.2 ns at the slow
corner, and one ``sg13g2_buf_4`` beside each pin makes up the difference. ``pclk`` and ``tck`` have trees of their
own from their pins on the east edge.

Leaf gates and root gates are the same cell (``sg13g2_slgcp_1``), so the layout scripts tell them apart by instance
name. Before the tree is built, every instance of a gate cell whose name holds ``u_leaf_`` is placed at the centroid
of the cells that its output clocks, and at the top the five root gates are those named ``u_gate_*``. The tree
builder then treats a leaf gate as part of the tree of the net that clocks it. It balances the branch behind each
leaf gate against the registers that hang directly on that net (the bank's clock pin, a root gate's output, or the
trunk's last net), so the registers behind a leaf gate are clocked with the rest of their branch.

Test
----

The TAP has a 4-bit instruction register with BYPASS, IDCODE, SCAN_MODE and MBIST. SCAN_MODE raises ``test_mode``,
which holds while TCK is stopped in Run-Test/Idle. In test mode the resets come straight from the ports and every root
gate is open. While ``scan_en`` is also high, every leaf gate is open and functional outputs are held low, so that
shift clocks every flop and does not toggle the host and flash interfaces.

Scan has 16 chains at ``scan_in[15:0]`` and ``scan_out[15:0]``. Chain ``k`` runs through a top segment, then segment
``k mod 4`` of bank ``k div 4``. The four segments of a bank differ by at most one flop (3,503 flops give 875, 876,
876 and 876) and are the same in every copy, so the top segments absorb the remainder and bring every chain within
1% of the longest. Chains are ordered by placement
after global placement, and a lockup latch (``sg13g2_dllrq_1``) closes each segment whose next flop is on another
clock branch: at every bank boundary, between the ``clk`` and ``pclk`` branches, and between root-gated branches. A
leaf gate does not start a branch of its own, because the tree balances it with the rest of its branch. The TCK
domain is not scanned, and no chain ends on a synchronizer's first stage.

Memory BIST runs March C- on all 13 macros through their BIST ports, with both ports of each status macro tested in
turn. A BIST engine in each bank serves its three macros and one in the top serves ``victim``. The test controller
starts them from the TAP or APB with a 13-bit mask and a schedule. All at once takes 5,120 cycles (two ports of the
status macro, 2,560 cycles each) and one bank at a time about 23,000 cycles. One bank at a time has the lower peak
test power, 63% of all at once in the release run of release 1.1 (108.17 against 172.27 mW). There it saved only the
macros and engines that wait, because BIST held every root gate open and every register behind them was clocked on
every edge in both schedules. BIST leaves the leaf gates on their functional enables.
The test note gives the power of every test load.

Sizes
-----

The trial synthesis of the complete RTL gave these counts (synthesis with registers kept under their RTL names, no
scan):

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized
     - Placed, with scan
     - Routed
   * - ``emap_bank``
     - 17,000
     - 16,470
     - 19,309
     - 20,356
   * - ``emap_top`` own logic, queue depth 16
     - 14,000
     - 20,073
     - 26,096
     -
   * - ``emap_top`` own logic, queue depth 8
     - 14,000
     - 17,246
     - 21,963
     - 23,800

A queue entry costs about 350 cells. Within the least depth of 8 and the allowed range of 8 to 24, the depth that
brings the top nearest its estimate is 8, which the design uses. The top stays 23% above its estimate, mostly in the result
buffers and victim skid buffers that the credit scheme needs, and well under the ceiling of 28,000.

RTL freeze
~~~~~~~~~~

The RTL is frozen from the commit that declares it in the README. The bank outline above and the die area below are
derived from the routed standard-cell area of that RTL. From then on an RTL change needs a reason from a sign-off
report, a review or a failing test.

Floorplan
---------

Bank
~~~~

The bank is a 2:1 rectangle at 52% utilization, counted as standard cells over the core less the macros. Its core
area is the macro area plus the routed standard-cell area over 0.52, and the routed area is the synthesized area
times the growth that scan, the clock tree and repair bring. The trial synthesis gave 291,108 um2 of standard cells,
and an allowance of 1.2 left the routed bank at 55.2% (run ``bank_route_3``, 370,961 um2 of cells over 288,666 um2
synthesized). The outline now uses the measured allowance of 1.285:

- standard cells after routing: 288,666 x 1.285 = 370,936 um2;
- core: 243,882 um2 of macros + 370,936 / 0.52 = 957,220 um2, so 1,391.04 x 695.52 um after rounding to rows and
  sites;
- die: the core plus a 3.84 um margin, 1,398.72 x 703.08 um.

The routed bank then holds 373,510 um2 of cells at 51.6% (run ``bank_route_4``).

The macros lie along the north edge with their pins facing south. ``way0`` (784.48 um wide) fills the northwest
corner and ``status`` (419.95 x 136.97 um) the northeast corner. Both way macros do not fit beside the status macro
on an edge of this width, so ``way1`` lies below ``way0`` behind a landing channel of about 60 um, which holds
``way0``'s registers and BIST collar. The bank's signal pins are on the south edge, facing the spine.

Top
~~~

Two banks form the north row (R0) and two the south row (MX), so that the SRAM bands lie on the die's north and south
edges and every bank pin faces the spine between the rows. The spine's logic runs from the command and result ports
on the west edge through the queue, router and result arbiter to ``victim``, the destage logic, the register file,
TAP and test controller on the east edge, where the destage, APB, TAP and scan ports are. ``victim`` sits in the
middle of the spine's east half, 40 um from the east margin, because against the north row it covered a bank's pins.

The die follows from the bank's die:

- width: two west and east margins of 60 um for the power trunks, two banks of 1,398.72 um and a centre channel of
  40 um, which gives 2,957.76 um after rounding to sites;
- spine: the top's synthesized area (318,231 um2) times its measured allowance of 1.35 at 52%, plus ``victim``, over
  the die width, which gives 313.74 um after rounding to rows;
- height: two banks of 703.08 um, the spine and two edge margins, 1,742.58 um.

The die is therefore 2,957.76 x 1,742.58 um (5.15 mm2, run ``top_route_5``), against about 2,730 x 1,580 um in the
first estimate. The difference is the larger bank (its routed area) and the top's own logic above its estimate.

Timing across the bank boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every bank port is registered on both sides, so a boundary path is one register in the spine, up to about 1.5 mm of
buffered wire, and one register near the bank's south edge. The constraints note derives the bank's port budgets
from that wire.

Power
-----

The static drop must stay within 2% per rail at 1.25 times the heavier of the sustained host workload and BIST on
all 13 macros at once. At the sign-off workload this is ``2% / 1.25 = 1.6%``, and because the drops of the two levels
add, 1.1% goes to the top's grid and 0.5% to a bank's. Idle standard-cell power (no host traffic, hands parked)
must be at most 15% of full-load standard-cell power.

The bank's grid is Metal1 rails, Metal5 straps across the SRAMs' Metal4 supply pins, and TopMetal1 straps, which
are the bank's supply pins. Metal5 runs horizontally like the rails, so the grid builder cannot join Metal5 straps over
the rows to the rails: the rows join TopMetal1 directly, and Metal5 stays over the SRAMs. The top routes signals up to TopMetal1 and carries power on TopMetal2. Both rails'
vertical trunks run on TopMetal1, under TopMetal2, in the west margin, the centre channel and the east margin.
Horizontal TopMetal2 straps cross the banks and the spine, join their own rail's trunks through TopVia2 and the banks'
TopMetal1 pins. Supply enters at six taps per rail, three on the north and three on the south edge at the ends of the
trunks, so every bank strap is fed from both ends.

Leaf clock gates
~~~~~~~~~~~~~~~~

In release 1.1 a register is clocked on every edge while its root gate is open, which under the sustained workload
is 73.4% of the cycles for a bank and 76.1% for the top's queue gate. Most registers take new data in far fewer
cycles. Sign-off power of the workload run (bank_release_4 and top_release_4, commit 14ca1c3) is 22.25 mW for a
bank and 119.14 mW for the top with its four banks. Flops take 15.19 mW of the bank and the bank's clock tree
4.98 mW. Of the top's own 30.12 mW, flops take 18.92 mW and its tree 8.23 mW. Release 1.2 gives each register group
that loads on a condition a leaf gate whose enable is that condition, so that a bank comes to at most 16.7 mW and
the top to at most 89.0 mW.

The idle-power check splits the whole design at full load into flop clock pins (60.6 mW), clock tree (36.8 mW),
logic (12.3 mW) and macros (6.1 mW). Its power session, run again on the exports and activity of the release run,
gives the same figures. It covers the load phase alone and takes its activity from a simulation of the final
netlists, so its parts differ from the sign-off groups above (its total is 115.9 mW).

Sign-off power by unit is given below. The saving column assumes that every register group of at least eight flops
gets a leaf gate, counters and BIST engines included, so it is an upper bound for the unit.

================  =====  ==========  ===========
Bank unit         Flops  Power (mW)  Saving (mW)
================  =====  ==========  ===========
``u_pipe``        2,018        8.79         5.55
``u_victim``        860        3.73         3.56
``u_input``         347        1.50         1.42
``u_bist``          211        0.93         0.81
``u_hand``           28        0.12         0.10
own registers        25        0.11         0.06
``u_reset_sync``      2        0.01         0.00
macros                         0.59
clock tree                     4.98
logic                          1.49
total             3,491       22.25
================  =====  ==========  ===========

====================  =====  ==========  ===========
Top unit              Flops  Power (mW)  Saving (mW)
====================  =====  ==========  ===========
four banks                        89.01
``u_results``         1,119        5.23         4.81
``u_victim``          1,165        4.95         4.47
``u_router``            862        4.55         3.32
``u_core_regs``         326        1.86         1.45
own registers           126        0.75         0.64
``u_test_ctrl``         101        0.60         0.52
``u_bist_victim``       100        0.45         0.36
other units             248        0.53         0.34
``victim`` macro                   0.12
clock tree and gates               8.25
lockup latches                     0.17
logic                              2.65
total                 4,047      119.14
====================  =====  ==========  ===========

The register groups below hold nearly all the flop power. A group is a register of the RTL, and an array counts its
entries. Loads are the share of workload cycles in which the group's value differs from the cycle before, and for an
array the mean over its entries, with the share of cycles in which any entry loads in parentheses. "Clock on" is the
share of cycles in which the group's present clock runs.

=========================================  =====  ====  ============  ============  ===========  ================================
Bank register group                        Flops    mW  Loads (%)     Clock on (%)  Saving (mW)  Leaf gate
=========================================  =====  ====  ============  ============  ===========  ================================
``u_victim.entry``, 12 entries               768  3.36  1.2 (9.4)             73.4         3.24  each entry on its write
``u_input.queue_*``, 4 entries               340  1.47  0.0                   73.4         1.41  each entry on its write
``u_pipe.stage5_view`` to ``stage9_view``    690  3.02  21.6 to 32.5          73.4         1.80  stage 5 on its read, the rest on their valid bit
``u_pipe.stage3`` to ``stage6``              424  1.83  34.4                  73.4         0.95  payload on the stage's valid bit
``u_pipe.record``                            192  0.88  19.4                  73.4         0.64  on a new record
``u_pipe.stage6_*`` split results            188  0.85  0.0 to 22.4           73.4         0.52  on a split
``u_pipe.memory_*``                          138  0.59  10.3 to 13.0          73.4         0.48  on any read of the macro
``u_pipe.way0_din``, ``way1_din``            126  0.48  2.9, 3.4              73.4         0.45  on a write
``u_pipe.stage2_cmd``                         65  0.27  17.2                  73.4         0.21  on a load of the input register
``u_victim.vic_data``                         64  0.25  5.9                   73.4         0.22  on its write
``u_pipe.rsp_data``                           64  0.29  28.9                  73.4         0.17  on a result
``u_bist`` capture registers                 160  0.70  0.0                   73.4         0.68  none (BIST engine)
smaller groups                               272  1.20
=========================================  =====  ====  ============  ============  ===========  ================================

====================================  =====  ====  ============  ============  ===========  =======================
Top register group                    Flops    mW  Loads (%)     Clock on (%)  Saving (mW)  Leaf gate
====================================  =====  ====  ============  ============  ===========  =======================
``u_results.buffer_q``, 16 entries    1,024  4.60  0.0                   76.1         4.52  each entry on its write
``u_victim.skid_q``, 12 entries         768  2.96  2.0 (21.1)            76.1         2.82  each entry on its write
``u_router.queue_q``, 8 entries         616  2.77  0.0                   76.1         2.73  each entry on its write
``u_victim.head_q``, 3 entries          192  0.86  0.0                   76.1         0.85  each entry on its write
``u_victim.dst_data_q``, ``merge_q``    128  0.68  23.6             100, 76.1         0.49  on a transfer
``u_router.req_*``                       85  0.69  50.0 to 68.8           100         0.19  on issue
``u_router.host_cmd_q``                  77  0.59  68.8                   100         0.18  on a command transfer
``u_results.res_data_q``                 64  0.43  68.8                   100         0.13  on a result
``evict_watermark_q``                    40  0.24  0.0                    100         0.23  on a settings change
``u_core_regs.read_data_q``              32  0.18  0.1                    100         0.18  on a register read
``u_core_regs.count_q``, 8 counters     256  1.45  19.6 (69.2)            100         1.12  none (counters)
``u_bist_victim.capture_q``              64  0.29  0.0                   76.1         0.28  none (BIST engine)
``u_router.victim_credit_q``             24  0.15  17.4 (48.1)            100         0.07  none (credit counters)
smaller groups                          677  3.04
====================================  =====  ====  ============  ============  ===========  =======================

The saving of a group is estimated as its power times ``1 - loads / clock on``, less 5 uW for each leaf gate. The estimate
assumes one gate for each entry of an array and one for any other group, and none for a group of fewer than eight
flops. The estimate rests on the following:

- Nearly all of a flop's power is its clock pin at these rates. A BIST capture flop that never loads draws 4.4 uW and
  a stage flop that changes in a third of the cycles 4.2 uW.
- A value that differs from the cycle before is a lower bound of the load condition of a register with a data
  enable, so its saving is an upper bound.
- A register that loaded on every edge in release 1.1 changes whenever its input does, including the cycle in which
  its stage empties. A stage of the pipeline holds a command in 17.2% of the cycles, while stages 3 to 6 change in
  34.4%, so the estimate for them is low.
- The clock tree behind a closed gate saves power too, which is not counted. Neither is the enable logic.

With every group gated as listed, a bank would come to about 22.25 - 10.09 = 12.2 mW and the top's own logic to
30.12 - 12.32 = 17.8 mW, so the top would come to about 66.5 mW. The victim buffer entries, the input queue, the view
registers, the stages and the records alone take a bank to about 14.2 mW. All figures are measured on the RTL of
release 1.1 over the whole workload run (7,589 cycles), which is the window of sign-off power. ``make
power-breakdown`` makes the tables, and the run record of the power breakdown keeps them in full.

Leaf gates of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has 39 leaf gates and the top 49, written in the RTL as ``emap_clock_gate`` instances named ``u_leaf_*``.
They clock 3,161 of a bank's 3,503 flops and 3,382 of the top's 3,932 flops on ``clk`` and ``pclk``. Their test
enable is ``test_mode && scan_en`` (``scan_hold`` at the top). Every bank gate hangs behind the bank's root gate.

.. list-table:: Bank leaf gates
   :header-rows: 1

   * - Instance
     - Registers
     - Flops
     - Enable
     - Enable from
   * - ``u_pipe.u_leaf_stage3``
     - stage 3 payload
     - 97
     - ``stage2_valid``
     - flop
   * - ``u_pipe.u_leaf_stage4``
     - stage 4 payload
     - 97
     - ``stage3.valid``
     - flop
   * - ``u_pipe.u_leaf_memory_way0``, ``u_leaf_memory_way1``
     - ``memory_way0``, ``memory_way1``
     - 63 each
     - ``stage3.valid || bist_read[0]`` (``[1]`` for way 1)
     - two flops, one OR
   * - ``u_pipe.u_leaf_memory_status``
     - ``memory_status``
     - 12
     - ``stage3.valid || bist_read[2]``
     - two flops, one OR
   * - ``u_pipe.u_leaf_stage5``
     - stage 5 payload
     - 97
     - ``stage4.valid``
     - flop
   * - ``u_pipe.u_leaf_stage5_view``
     - ``stage5_view``
     - 138
     - ``stage4.valid``
     - flop
   * - ``u_pipe.u_leaf_stage6``
     - stage 6 payload, changed ways, hit, count and released extents
     - 189
     - ``stage5.valid``
     - flop
   * - ``u_pipe.u_leaf_stage6_view``
     - ``stage6_view``
     - 138
     - ``stage5.valid``
     - flop
   * - ``u_pipe.u_leaf_split``
     - stage 6 split operands (overlap, lower bound, left and right remnants, length, right page)
     - 93
     - ``stage5.valid && (is_map || is_trim)``
     - flops, one level
   * - ``u_pipe.u_leaf_stage7``
     - ``stage7_view``, ``stage7_bucket``
     - 146
     - ``stage6.valid``
     - flop
   * - ``u_pipe.u_leaf_stage8``, ``u_leaf_stage9``
     - stage 8 and stage 9 views and buckets
     - 146 each
     - ``stage7_published``, ``stage8_published``
     - flop
   * - ``u_pipe.u_leaf_record``
     - ``record``
     - 192
     - ``stage6_split || visit_done``
     - flops, one level
   * - ``u_pipe.u_leaf_result``
     - ``rsp_data``
     - 64
     - ``stage6.valid && !stage6.is_hand``
     - flops, one level
   * - ``u_pipe.u_leaf_way0_din``, ``u_leaf_way1_din``
     - ``way0_din``, ``way1_din``
     - 63 each
     - ``stage6_split``
     - flops, one level
   * - ``u_pipe.u_leaf_status_write``
     - ``status_a_addr``, ``status_a_din``, ``status_a_mask``
     - 22
     - ``sweeping || stage6_split || stage6_published``
     - flops, one level
   * - ``u_input.g_entry[i].u_leaf_entry``, 4
     - op, id, bucket and command of queue entry ``i``
     - 85 each
     - ``req_valid && write_pointer == i``
     - input port (the top's ``req_`` register) and pointer flops
   * - ``u_victim.g_entry[i].u_leaf_entry``, 12
     - victim entry ``i``
     - 64 each
     - a pop (``vic_ready && filled[0]``), or a push while ``i`` lies within count - 1 to count + 2
     - flops, one level
   * - ``u_victim.u_leaf_vic_data``
     - ``vic_data``
     - 64
     - ``filled[0]``
     - flop
   * - ``u_bist.u_leaf_way0_capture``, ``u_leaf_way1_capture``
     - ``way0_capture_q``, ``way1_capture_q``
     - 64 each
     - ``busy && mask_q[0]`` (``[1]`` for way 1)
     - flops, one AND
   * - ``u_bist.u_leaf_st_a_capture``, ``u_leaf_st_b_capture``
     - ``st_a_capture_q``, ``st_b_capture_q``
     - 16 each
     - ``busy && mask_q[2]``
     - flops, one AND

At the top, ``queue_clk`` is the output of the queue's root gate. The other gates hang on the free-running ``clk`` or
``pclk``.

.. list-table:: Top leaf gates
   :header-rows: 1

   * - Instance
     - Registers
     - Flops
     - Clock
     - Enable
     - Enable from
   * - ``u_router.u_leaf_host``
     - ``host_cmd_q``
     - 77
     - ``clk``
     - ``cmd_valid``
     - input port, driven by the command front end's register within the 2.9 ns budget
   * - ``u_router.g_queue[e].u_leaf_entry``, 8
     - queue entry ``e``
     - 77 each
     - ``queue_clk``
     - ``host_valid_q && tail_q == e``
     - flops, one level
   * - ``u_router.u_leaf_request``
     - ``req_id``, ``req_op``, ``req_cmd``, ``req_bucket``
     - 85
     - ``clk``
     - ``host_valid_q`` or a queued command
     - flops, one level
   * - ``u_results.g_buffer[b].g_entry[e].u_leaf_entry``, 16
     - result buffer entry ``e`` of bank ``b``
     - 64 each
     - ``queue_clk``
     - ``rsp_valid[b] && buffer_write_q[b] == e``
     - bank output register and a top flop
   * - ``u_results.u_leaf_result``
     - ``res_data_q``
     - 64
     - ``clk``
     - a result offered by a bank or held in a buffer
     - flops, one OR
   * - ``u_victim.g_skid[b].u_leaf_skid``, 4
     - the three skid entries of bank ``b``
     - 192 each
     - ``queue_clk``
     - ``vic_valid[b]``
     - bank output register
   * - ``u_victim.u_leaf_merge``
     - ``merge_q``
     - 64
     - ``queue_clk``
     - any skid buffer not empty
     - flops, one OR
   * - ``u_victim.u_leaf_output``
     - ``dst_data_q``
     - 64
     - ``clk``
     - ``merge_valid_q`` or a head entry held
     - flops, one level
   * - ``u_victim.g_head[e].u_leaf_entry``, 3
     - head entry ``e``
     - 64 each
     - ``queue_clk``
     - ``(read_pending_q || merge_valid_q) && head_write_q == e``
     - flops, one level
   * - ``u_core_regs.g_count[i].u_leaf_count``, 8
     - counter ``i``
     - 32 each
     - ``clk``
     - the counter's event, or reset
     - flops, one level
   * - ``u_core_regs.u_leaf_settings``
     - ``evict_enable``, ``watermark``, ``bist_mask``, ``bist_schedule``
     - 28
     - ``clk``
     - ``capture || settings_loaded || !rst_n``
     - flops
   * - ``u_core_regs.u_leaf_read``
     - ``read_data_q``
     - 32
     - ``clk``
     - ``read_req_seen``
     - synchronizer output flop
   * - ``u_leaf_evict``
     - ``evict_enable_q``, ``evict_watermark_q``
     - 44
     - ``clk``
     - ``settings_loaded || !rst_core_n``
     - flop (``settings_loaded``, added for this gate)
   * - ``u_test_ctrl.u_leaf_results``
     - ``mask_q``, ``sched_q``, ``done_q``, ``fail_q``
     - 40
     - ``clk``
     - an APB or TAP start, or any engine running, or reset
     - flops, one level
   * - ``u_apb_regs.u_leaf_settings``
     - APB settings fields
     - 28
     - ``pclk``
     - an access phase without error, or reset
     - flops

The gates follow these rules:

- An enable comes from a flop, or from one level of logic after flops, because the gate sees the clock earlier than
  its registers by its own delay and the tree behind it. Where it comes from an input port, the driving register
  stands on the other side of the boundary and the port budget bounds the wire: ``req_valid`` at a bank comes from
  the top's ``req_`` register, and ``cmd_valid`` at the top from the command front end's own register.
- A register that more than one agent loads opens on the OR of all its loads. The memory output registers open on
  any read of their macro, where stage 3 holds every pipeline and hand read and ``bist_read`` marks the BIST reads
  (the reset sweep only writes). This bank's BIST compares from its own capture registers, but the rule holds
  anyway. Hardware-set fields open on their update as well as on an APB write: counters on their events, BIST
  results on a start and while an engine runs.
- No enable logic is put on the one-cycle update path. The view gate takes ``stage4.valid`` straight from its flop,
  so the window compare and the 128-bit select keep their whole cycle.
- A gate serves at least eight flops. The smallest group is ``memory_status`` (12 flops).
- The gate of a register with a reset value is also open while reset is asserted. A simulation that starts with
  the reset already low sees no reset edge, and such a register would otherwise keep its start value.
- Victim entries open on every pop, because a pop shifts every entry, and on a push only where its records can land.
  The BIST capture gates stay open for the whole BIST of their macro.

Several groups loaded on every edge in release 1.1. Each now loads only where the value it skips is never used:

- The stage payloads, views and memory output registers load only when the stage before them is valid, because
  nothing reads them while their own stage is empty.
- ``rsp_data`` loads only with a result and ``record`` only with a record, because the top reads ``rsp_data`` only
  under ``rsp_valid`` and the victim buffer reads ``record`` only under ``record_valid``.
- A counter changes only in a cycle with one of its events, so a closed clock holds the same value.
- ``evict_enable_q`` and ``evict_watermark_q`` equal the register file's fields at every edge except the one after
  the register file loads them, which ``settings_loaded`` covers.

These registers stay ungated:

- the bank's stage 2 register (85 flops), because its load includes the hand grant, which comes from deep compare
  logic;
- the evictor and hand registers, which count and compare on every edge while the hand runs;
- ``way_addr`` and ``status_b_addr`` (8 flops each), whose loads follow the issue decision, too deep for a gate's
  enable;
- valid bits, pointers, credits, state machines, synchronizers, the ``stat_*_q`` and ``bank_bist_*_q`` port
  registers, and the top's BIST engine ``u_bist_victim``.

Arrays with a gate for each entry are generate blocks (``g_*[i]``), and the old array name stays as a wire on the
read side.

Sign-off power of release 1.2 is given in the power comparison record.

Revision 2 by ECO (release 1.3)
-------------------------------

Release 1.3 brings revision 2 of the function (heat-aged eviction in each bank's hand and IDCODE version 2, see the
interface specification, section Revisions) into the routed databases of release 1.2 as a functional ECO. The RTL,
constraints and layout scripts of release 1.2 stay as they are, so that ``make`` still rebuilds the databases of
commit d37f365, and those databases are the start of the ECO at both levels.

Patches
~~~~~~~

Every change of revision 2 is a patch in ``eco/``: the RTL (``rtl.patch``), the testbench and reference model, and
the pipeline model (``protocol.patch``). ``make eco-sources`` copies ``rtl/``, ``tb/`` and ``model/`` to
``build/eco/`` and applies the patches there in the order of their names. Nothing under ``rtl/``, ``tb/`` or
``model/`` changes.

The RTL patch touches three modules:

- ``emap_bank_overlap``: the aging, cold, decrement and evict terms of the table above. The status write mask and
  the progress flag follow from the changed fields and need no edit;
- ``emap_bank_pipe``: the evictable ways behind ``hand_pending`` also need heat zero;
- ``emap_tap``: the IDCODE constant, 0x2E3A0001 in place of 0x1E3A0001. Only the capture values of bits 28 and 29
  change.

Before the patch, the heat rules that revision 1 could not show at a port (a LOOKUP raises heat by one, saturating at
3; a MAP installs at heat 0 with the reference bit set; a remnant keeps its parent's heat and reference bit; the reset
sweep and a BIST of the status macro leave every word zero) were checked on release 1.2's RTL by directed cases (test
note, section Revision 2). A difference would have gone into the same patch, with its cones and timing in the ECO.
The outcome is in runs/.

ECO stage
~~~~~~~~~

An ECO script for each level, beside the layout scripts, runs these steps on the routed start database:

1. Synthesis of the patched RTL with the same script and settings as release 1.2. This netlist is ``files.synth`` of
   the ECO configuration, so equivalence is proved against the patched RTL.
2. A netlist difference against the start netlist (``scripts/eco/netdiff.py``). Both netlists are simulated from
   the same 131,072 random patterns on register outputs, macro outputs and ports, with ``scan_en`` held low; half of
   the patterns hold most bits near one value, so that wide compares also match. Every input of a register, latch,
   clock gate or macro whose value differs is changed. For every other one an SMT solver proves that it is
   unchanged, so a change that no pattern shows is still found. A new net joins the start netlist only at a start
   net that the solver proves equal to it, and only while that net stays within the fanout limit of 8. Where the
   change starts inside the logic, as the hand's in-flight term does ahead of the issue select into stage 2, the
   lowest new net takes the place of the start net that it replaces, as long as that leaves fewer changed inputs
   and changes no other. The cones of the inputs still changed are then copied down to proved joins. Every start
   cell whose output is unchanged is kept, and only start cells left with no load are removed. The window compare
   and select, which also feed the unchanged view registers, and the TAP's state and instruction decode, which
   BYPASS, MBIST and ``test_mode`` share, are never removed or duplicated.
3. The edit of the routed database. Filler is removed where the new cells go, because the start is filled and a new
   cell cannot be legalized among locked cells otherwise. The new cells are placed beside their loads with every start
   cell locked, and filler is put back. The wires of every net whose pins changed are removed, and those nets are
   routed again by incremental global and detailed routing, followed by antenna repair.
4. Setup repair of the new logic. The joins load start nets whose drivers were sized for their old loads, so setup
   is repaired with every start cell under ``dont_touch`` and locked: only new cells are sized, and the joins get
   buffers in free sites. Hold is not repaired, because hold repair also pads start paths that the edit did not touch.
   No repair after placement moves or resizes a start cell.
5. The flow's final stages and the hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC).

The bank's ECO runs first. The top's ECO reads the ECO'd bank's abstract and timing views, and its own difference is
the IDCODE capture. The bank's outline, pins and clock tree are unchanged, so the top's floorplan, bank placement and
pin balance buffers stay as they are.

The ECO is judged by the bank's setup slack at the slow corner against release 1.2's +0.399 ns, and by a timing report
of the one-cycle update path before and after the ECO, which must pass through the same cells. The run record in
runs/ lists the cells added and removed, the nets routed again, the legalization report and both path reports.

.. list-table:: Size of the difference (ECO stage of commit b127e76)
   :header-rows: 1

   * - Level
     - Estimate
     - Difference
     - Cells added after repair
     - Cells removed
     - Nets routed again
   * - ``emap_bank``
     - a few dozen gates for the heat terms of two ways and ``hand_pending``
     - 56 cells, 18 pins moved
     - 93 (37 repair buffers)
     - 10
     - 114
   * - ``emap_top``
     - a few gates for the IDCODE capture of bits 28 and 29
     - 9 cells, 2 pins moved
     - 9
     - 7
     - 25

The run record ``runs/eco_1.rst`` gives the attempts that led to this method and the figures of each.

Sign-off
~~~~~~~~

Each level has its own configuration, ``signoff/emap_bank_eco.toml`` and ``signoff/emap_top_eco.toml``. They include
the same locked limits as release 1.2 and every target of release 1.2 applies to them. Their ``[frozen]`` table starts
from release 1.2's routed database of that level and keeps ports, pins, pin order, outline, placement and clock tree.
The start cells removed by the difference are listed under ``except`` with their reason; the check does not judge
filler. The goals allow at most twice the difference to be added (the repair adds at most one buffer or sizes one
new cell for each new cell: 112 cells in a bank, 18 at the top), exactly the difference's cells to be removed (10 and
7), and no start cell to be moved or resized. Equivalence (``equiv``) is proved against the synthesized patched RTL and ``rtl``
against the patched RTL. These two configurations signed off release 1.3. Releases 1.4 and 1.5 keep the bank's and
replace the top's (Revisions 3 and 4).

Protocol models
~~~~~~~~~~~~~~~

The message model (protocol models note) holds no reference or heat bits and no status write. Its hand evicts every
valid, clean, unpinned way at each visit. Revision 2 only makes the hand leave such a way in place for more visits, and
a visit that evicts one of two such ways gives the records and charges of a visit to a bucket with one such way, which
the model covers. An evicted way is clean, so its record has ``destage`` clear and holds no unsaved data. The model is
therefore not changed. It leaves out how many visits a way survives and how a hand that only lowers heats parks,
which the testbench's hand chase and the idle-power check cover.

The pipeline model holds the hand's status write, as the visit's write of the whole status word at E8, but not the
word's contents or its mask. Revision 2 changes neither the edge at which a visit publishes nor the edge at which it
writes, so the model of the design stays as it is. ``protocol.patch`` adds the constant ``HAND_MASK`` and a broken
variant (``pipeline_hand_mask``) in which a visit's change is published into the window but left out of the macro,
as a mask without the decrement would do. It must stop on a command of the visited bucket that reads the old word
after the visit's entry has retired. Which field a mask covers is beyond the model, since it tracks versions only.
``make -C build/eco/model``, after ``make eco-sources``, runs the patched models. See runs/ for the figures.

Revisions 3 to 5 (releases 1.4 to 1.6)
--------------------------------------

Release 1.4 brings revision 3, which mends the BIST start and status crossings of the top. Release 1.5 brings
revision 4, which mends two faults left in them: a second ``BIST_START`` that took over the ``BIST_CTRL`` value of a
waiting start, and a TAP start acknowledge that ``rst_n`` cleared. Release 1.6 brings revision 5, which restarts the
settings handshake cleanly after ``rst_n``, so that a ``BIST_START`` written during the reset runs after it whatever
start came before (interface specification, sections Memory BIST and Revisions). Their changes lie in the top's RTL
alone (``emap_apb_regs``, ``emap_core_regs``, ``emap_test_ctrl``, ``emap_tap`` and ``emap_top``) and go into the
same patches in ``eco/``. Release 1.3's top was made at commit 4fcfc7f, where ``rtl.patch`` held revision 2 alone,
release 1.4's top at tag ``v1.4`` and release 1.5's at tag ``v1.5``.

- The bank is release 1.3's ECO'd bank, unchanged, with its views, chain report and sign-off configuration
  ``signoff/emap_bank_eco.toml``.
- The top is laid out anew with release 1.2's top flow (``make top-rev5``, ``revision5.mk``, into
  ``build/emap_top_rev5``), from the synthesized netlist of the patched RTL and around the ECO'd bank. Revision 3
  added 17 flops to the top, 15 of them scan flops, which an ECO of release 1.3's routed top would have had to stitch
  into the chains. Revision 4 takes the reset off four of them, and revision 5 replaces one flop by another. The new
  layout stitches them by placement like every other flop, and keeps the outline, pins, bank rows and ``victim``
  place of release 1.2.
- The top's ECO stage sizes the clock tree for port skew. While a register of the host or destage ports trails the
  mean arrival of those registers by more than 0.4 ns on the extracted wires, the slowest tree buffer on its clock
  path is made one size stronger and the touched nets are routed again. Only ``revision5.mk`` sets the target, so
  release 1.2's top rebuilds to the same DEF. The first layout of revision 3 missed the sign-off bound of 0.5 ns at
  seven destage port registers (0.549 ns, ``runs/revision3_1.rst``). The layouts of revisions 4 and 5 needed no
  sizing (``runs/revision4_1.rst``, ``runs/revision5_1.rst``).
- The top is signed off with ``signoff/emap_top_rev5.toml``, which includes the same locked limits as release 1.2
  and the crossing reasons of revision 4. It has no ``[frozen]`` table, because the layout keeps no database of an
  earlier release.

.. list-table:: Size of the top (``runs/revision5_1.rst``)
   :header-rows: 1

   * - Figure
     - Release 1.2 top
     - Revision 5 top
   * - Placed cells
     - 23,894
     - 22,989
   * - Cell area (um2)
     - 445,522
     - 440,268
   * - Scan flops, ``tck`` flops
     - 3,932, 116
     - 3,947, 118

The new top has 905 fewer cells and 5,254 um2 less area, although it gains 17 flops. Hold buffers account for 2,798 um2
of that (434 cells of 5,737 um2 against 816 of 8,535 um2 in release 1.2, make checks). The chains hold
1,122 to 1,123 flops with 35 lockup latches, because every chain's top segment leaves a root-gated branch (test note,
Scan chains).
