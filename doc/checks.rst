Own checks of the final layout
==============================

The sign-off run judges each level on its own. A few targets of the statement of work span both levels or are not
measured there, so short scripts of the project check them on the final views that the sign-off run exports
(``layout/final.v``, ``layout/final.def`` and ``parasitics/CORNER.spef`` of each level under ``build/signoff``).
``make checks`` runs them all and ``make check-NAME`` one of them. Each prints PASS or FAIL with its figure, keeps
its result in ``build/checks`` and exits non-zero on a failure. A missing file, a missing section of a report or a
line that the script cannot read is a failure, never a pass.

.. list-table::
   :header-rows: 1

   * - Target
     - make target
     - Measured on
     - Limit
   * - setup and hold across the hierarchy
     - ``check-timing-flat``
     - both netlists and parasitics, every mode, slow and fast corners
     - no negative slack
   * - skew within each clock domain
     - ``check-skew``
     - the same sessions
     - 0.7 ns
   * - scan enable
     - ``check-scan-enable``
     - both netlists and parasitics, flat, slow corner
     - 16 ns from ``scan_en`` to every leaf gate's test enable and every flop's scan enable
   * - hold cells
     - ``check-hold-area``
     - final DEF of each level
     - under 10% of cell area
   * - scan chains
     - ``check-chains``
     - both final netlists
     - 16 chains, each within 1% of the longest
   * - bank outline, utilization and top channels
     - ``check-outline``
     - both final DEFs
     - 2:1, 52%, channels at most 40 um
   * - idle standard-cell power
     - ``check-power-idle``
     - final netlists, parasitics, simulated activity
     - 15% of full load
   * - static drop
     - ``check-drop``
     - both final DEFs, simulated activity
     - 2% per rail, top and bank together
   * - current of each supply tap
     - ``check-taps``
     - the top's drop sessions
     - taps carry the loads' current; each tap under TopMetal1's current density times its width at 1.25 times the load
   * - current density of the supply grids
     - ``check-density``
     - the drop sessions of both levels
     - every segment and via array under its layer's average current density at 1.25 times each load
   * - pin map
     - ``check-pins``
     - the abstract of each level (``emap_bank.lef``, ``emap_top.lef``)
     - every signal pin at its layer, centre and size in ``flow/pins/LEVEL.csv``, and no pin beyond the table
   * - test-mode power
     - ``check-test-power``
     - final netlists, parasitics, simulated activity of each test load
     - drop and tap limits as above at 1.25 times every test load that draws more than BIST of all macros at once

Pin map
-------

``scripts/checks/pins.py`` reads each pin of the abstract that is not a supply and requires one port rectangle on
the table's layer, whose centre and size equal the table's within half a database unit. A pin in the table and not
in the abstract, or the reverse, fails the same way. The bad case is a small abstract in which one of four pins
stands 1.92 um east of its place (``tests/cases/checks/pins_moved.lef``).

Flat timing and skew
--------------------

One session for each mode and corner reads the bank's netlist and the top's netlist, links the top and reads the
top's parasitics and the bank's parasitics under each of the four instances (``read_spef -path``). The top's mode
constraints are read with the clocks propagated, so paths run through the bank registers and the bank's timing view
is never used. The check judges the worst setup and hold slack of the paths between registers and macros. Paths from and to
the top's ports are reported beside them but not judged, because their budgets count from the mean clock arrival at
the registers, which in a flat session takes in the banks' registers too. The sign-off run of the top judges those
paths against its own registers. The sessions run the router's timing engine because it reads the flat design
several times faster than ``sta``. Every driver with a load must carry parasitics, since a net without them would be
timed as a bare pin. A driver without a load is passed over, because repair can leave a buffer that drives nothing.

Skew is taken from the same sessions. For each clock the check collects the clock arrival at every sink (registers, lockup
latches and macro clock pins, with clock gates left out as part of the tree). Each sink counts midway between its
early and late arrival, so that the 5% derates do not widen the spread, and a sink behind an inverter counts the
arrival of the clock's rising edge. The skew is the latest sink less the earliest, and the worst clock over all modes
and corners is judged against 0.7 ns.

Scan enable
-----------

The leaf clock gates take ``test_mode && scan_en`` as their test enable, so ``scan_en`` opens clocks as well as
selecting scan inputs. The sign-off modes hold ``scan_en`` by case analysis and never time it, and the layout bounds
it at each level on its own (16 ns at the top, 12 ns at a bank). ``scripts/checks/scan_enable.tcl`` reads the flat
design as the flat timing sessions do (``flat_design.tcl``), with the slow parasitics of both levels, and the top's
layout constraints (``constraints/emap_top/flow.sdc``), which bound ``scan_en`` to 16 ns from its pin. It collects the
test enable of every leaf gate (a gate cell whose instance name holds ``u_leaf_``, 205 in all) and the scan enable of
every flop (17,944), and times the paths from ``scan_en`` to each at the slow corner. Root gates are left out,
because their test enable comes from ``test_mode`` and BIST.

``scripts/checks/scan_enable.py`` judges the result. ``scan_en`` must reach every pin of both kinds, and the worst
slack against the bound must not be negative. The check fails when either kind has no pin at all, when a driver with
a load lacks parasitics, and on an unread line or a result cut short.

Hold cells, chains and outline
------------------------------

- Hold cells are the instances that hold repair names ``holdN``, together with every delay cell, which only hold
  repair places. Their area is compared with the standard-cell area of the same level, fill, decap and taps left out.
  A level with no hold cell at all fails, because that means the repair has changed its names or did not run.
- The chains are traced through the netlists from ``scan_in[k]``. Each net is followed through buffers, inverters
  and assigns to the next scan input, lockup latch, bank ``scan_in`` pin or ``scan_out`` port, and into the bank
  netlist at its ports. A net that leads to no place or to two fails. Chain ``k`` must come out at ``scan_out[k]``,
  every scan flop of the flat design must lie on exactly one chain, and the shortest chain must hold at least 99% of
  the flops of the longest. Lockup latches are counted but not included in the length.
- The bank outline is the die of its DEF and the core is the bounding box of its rows. Utilization is standard-cell
  area over core area less macro area. The check accepts an aspect within 1% of 2.0 and a utilization within one point of
  52%, which allows for the rounding of the outline to rows and sites.
- At the top, every pair of banks that face each other with no bank between them leaves a gap. A gap that holds no
  standard cell is a plain channel and must be at most 40 um wide. The gap between the rows holds the spine's logic
  and is reported but not judged.

Activity and idle power
-----------------------

Activity comes from simulation of the final netlists, bank and top together. Cells are modelled from the typical
Liberty file (the clock gates by hand in ``tests/power/clock_gate_cells.v``, because their state table is not
translated), and the memories by the kit's models. The simulator writes SAIF with every cell pin, including the
nets that synthesis names with a leading underscore, and ``tests/power/activity.vlt`` keeps the memory arrays out.
The command that builds the simulation comes from the tool layer (``SIM_VERILATE_CMD``), and the build is redone
only when the content of its inputs changes.

Each load is simulated twice. The first run must pass and prints the start and end of its window. The second run
opens the activity file at the start and ends at the end (``tests/power/activity_window.sv``). The SAIF counts its
duration from time zero, so ``activity.py`` shifts the low time and the duration to the window. It also escapes the
brackets of flattened names, which the timer would otherwise read as bus bits.

.. list-table::
   :header-rows: 1

   * - Load
     - Run
     - Window
   * - full load
     - testbench, ``+test=workload``
     - ``load_start_ns`` to ``load_end_ns`` (spread and hot-bucket phases)
   * - idle
     - ``tests/power/emap_power_tb.sv``, ``+phase=idle``
     - 2,000 cycles after every bank is full of dirty extents and the hands have parked
   * - BIST
     - ``tests/power/emap_power_tb.sv``, ``+phase=bist``
     - 2,400 cycles of March C- on all 13 macros at once

The idle stimulus sets the watermark to 64 and maps two dirty extents of whole regions into every bucket of every
bank (2,048 MAPs, each answered DONE with no record). The hand then clears the reference bits in one lap and finds
nothing to evict in the next, so it parks. The window opens 3,000 cycles after the last result and the run fails if a
record appears or ``cmd_ready`` is low in it.

Power is computed at the typical corner with the typical parasitics and the functional constraints, and standard-cell
power is the total less the macros. At least 99% of the pins must take their activity from the simulation. The idle
figure is then compared with the full-load figure.

Static drop
-----------

The drops of the two levels add, so each level is analysed on its own final DEF and the worst drops are summed per
rail. The drop of a static grid is linear in the current, so each load is analysed at its simulated power and
the sum is scaled by 1.25. Both loads are analysed, and the larger sum counts, which covers the heavier of the two.

- The top is fed over its supply pins, which the power grid script makes at both ends of each of the rail's three
  TopMetal1 trunks: six taps per rail. A rail with other than six pin shapes, or a pin off TopMetal1, fails. Each
  bank instance draws the power that the flat analysis gave it (``set_pdnsim_inst_power``). Earlier the session gave
  the solver source points at the trunk ends, which it tied to the nearest TopMetal2 node about 60 um inside the
  block, so the trunk ends carried no current and the top's drop read about 1 to 2 mV low.
- A bank is fed on its TopMetal1 supply pins every 60 um, where the top's TopMetal2 straps cross them. Each of the
  four bank instances is analysed with its own activity and the worst is taken.

The supply is 1.2 V and the limit is 2% per rail, 24 mV for top and bank together at 1.25 times the load.

Tap currents
------------

The sessions of both levels also write the current of every grid segment (``emap_bank0_bist_VDD.current.csv``, for
example), and the top's sessions list the tap pins (``emap_top_bist_VDD.taps``). ``scripts/checks/taps.py`` takes a
tap's current as the sum over the TopMetal1 segments that leave the tap's pin shape. The taps of a rail must
together carry what the top and its banks draw (power over supply) within 2%, so a tap the solver missed fails. At
1.25 times each load every tap must stay under the layer's average current density from the technology LEF
(``DCCURRENTDENSITY``, 15 mA/um on TopMetal1) times the tap's width. The trunks behind the taps and the vias below
them are judged by the current density check.

Current density
---------------

Each drop session also writes the geometry of each rail (``emap_bank0_bist_VDD.grid``): every special wire, the
metal and the cuts of every via array, and the supply pins of the SRAMs and, at the top, of the banks.
``scripts/checks/density.py`` reads it with the segment currents of the same session. A metal segment takes the
width across its current of the widest shape that holds both of its ends, and a via piece is given to the nearest
array of its layer pair. A segment may carry the layer's ``DCCURRENTDENSITY AVERAGE`` from the technology LEF times
its width, and an array the sum of its pieces up to the cut layer's value times its cuts, because the kit gives the
values of the cut layers per via (SG13G2 Process Specification, section 2.15). Every session of both levels (the top
and the four banks, under the workload and under BIST) is judged at 1.25 times its load, so the heavier load is
covered whichever it is at each level. The check prints the worst segment of each layer and the worst array of each
cut layer, with place, load and rail, and what the solver's model holds at each level.

A segment that no shape holds, a via piece farther than 10 um from every array of its layer pair, a layer without a
limit or a missing or cut-short file fails the check.

- The solver joins nodes that lie close together on a shape, so one via piece can stand for several cuts (a 12-cut
  Via1 array of a rail shows as three pieces), and the nodes of a piece can lie off its array. The check counts the
  pieces that lie off their array, those within 1 um of a second array, and the arrays left without a piece of their
  own, which would mean that another array's piece carries their current.
- The cuts of an array are taken to share its current evenly, and a segment to carry it evenly across its width.
  Crowding at the edge of an array or a wide wire is not modelled.
- The solver links each instance to all of its pin shapes through one node and does not write those links out. The
  current along an SRAM's Metal4 pins, and at the top along a bank's TopMetal1 pins, follows that model, and the
  grids inside the macros are not seen. The banks' own straps are judged in the bank sessions.
- The currents are averages at the typical corner from zero-delay simulation. Peak and RMS currents and signal wires
  are not checked, because the kit's LEF gives no limit for them.

Test-mode power
---------------

The bench of the idle and BIST loads also drives four test loads: scan shift, one capture cycle, BIST one bank at a
time and the TAP alone. The test note gives their conditions and windows. They run through a simulation main of
the project's own, ``tests/power/activity_windows.cpp``, in place of the generated one. It runs the bench without activity up
to a given time, because recording slows the simulation several times over, and from there writes one activity
file for each window of a given length until the load ends.

``windows.py`` runs the bench once to read the load's start, end and clock period, then four simulations at once,
each writing a share of the windows. It counts the toggles of every window, sums all windows into the activity file
of the whole load and keeps the two busiest windows of full length. The load and both windows go to the power
session of the idle check, four sessions at once with one thread each, and the larger window is the load's peak.
BIST of all macros at once runs through both mains, and its windows must sum to within 1% of the drop check's file
over the same 2,400 cycles.

The simulator's activity file counts a toggle on every net that is high at its first dump, as if the net had been
low before. That is negligible over the drop check's windows, but it more than doubled the power of the 7.272 ns
capture window. The main therefore dumps each window once at its boundary, ahead of any event there, and also writes
a file of that single dump, whose toggles ``windows.py`` takes off. It then requires that the nets high at the end of
each window follow from those high at its start and the window's own toggles.

``test_power.py`` tabulates the average and peak of every load. A test load whose peak exceeds BIST of all macros
at once, as the drop check analyses it, gets the drop sessions at its heaviest window, and the drop and tap judges
then judge it at 1.25 times that load. The check fails on a missing or cut-short result, on BIST windows that do not
sum to the whole load, and on any drop or tap failure of a heavier load.

Bad cases
---------

``make checks-bad`` runs every judge on a small bad input in ``tests/cases/checks`` and requires the failure that the
input was made for.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Expected failure
   * - flat timing
     - ten session results, a register-to-register hold of -12 ps in ``func`` at the fast corner
     - worst hold -0.012 ns
   * - skew
     - the same results, clk spread of 0.85 ns in ``shift``
     - largest skew 0.850 ns
   * - scan enable
     - a result in which ``scan_en`` reaches 30 of 32 leaf gates, the latest 0.25 ns past the bound
       (``tests/cases/checks/scan_enable_late.txt``)
     - scan_en reaches 30 of 32 pins
   * - hold cells
     - a DEF whose two delay cells are 23% of the cell area
     - 22.78%
   * - chains
     - netlists of 16 chains, one with two more flops than the rest
     - chains of 4 to 6 flops
   * - outline
     - a bank of 3:2 with almost no cells and a top with 60 um channels
     - aspect, utilization and channel
   * - missing input
     - a bank DEF that does not exist
     - cannot run
   * - idle power
     - power results where idle is a third of full load
     - 32.8%
   * - static drop
     - drop results summing to 2.2% under BIST
     - 2.198%
   * - tap currents
     - segment currents whose VSS taps carry 6 mA of a 10 mA load
     - the taps do not carry the load
   * - tap currents
     - taps of 250 mA each on a 10 um tap (limit 150 mA)
     - worst tap 312.50 mA
   * - tap currents
     - no drop result
     - cannot run
   * - pin map
     - a table of four pins and an abstract with one of them moved
     - 1 of 4 pins differ
   * - current density
     - a bank whose 0.44 um rail carries 0.5 mA and whose two-cut Via1 array carries 0.75 mA
     - worst segment at 142.0%, worst via array at 117.2%
   * - test-mode power
     - results in which the capture cycle draws 300 mW and its drop sums to 2.3% at 1.25 times
     - 2.312%

The activity, power and drop sessions themselves have no bad case of their own. Their judges fail on a missing or
cut-short result, on a simulation that did not pass and on activity that does not cover the design.

Limits of the method
--------------------

- The netlist simulation has no delays, so glitches are not counted in the activity.
- The activity files of the workload, idle and BIST loads keep the extra toggle of their first dump. It adds 0.03%
  to the BIST figure in the release run of release 1.1 (170.14 mW from the drop check's file against 170.10 mW summed
  over the windows). The idle load has no windowed run, so its share (0.7%) is still the one measured on release
  1.0's layout (``runs/test_power_1.rst``).
- Windows are ranked by their toggle count, which weighs neither the load of a net nor the energy of a macro
  access, so the highest power can lie in a window that ranks lower than second.
- The bank drop assumes that the top's straps feed every bank pin at the strap pitch. The top's own analysis covers
  the drop up to the bank pins, so the two together follow the real path from the taps to each cell.
- Power and drop are computed at the typical corner, as the sign-off power check does. The memory models are the
  kit's, so macro power rests on the kit's Liberty tables for the macros.
