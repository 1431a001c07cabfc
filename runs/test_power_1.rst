Test-mode power 1: scan, capture, both BIST schedules and the TAP
=================================================================

``make check-test-power`` ran on the sign-off exports of release 1.0 (``bank_release_3`` and ``top_release_3``:
final netlists, DEFs, typical parasitics and the bank's views), copied into an empty build folder, at 4 threads. The
run of 2026-12-23 23:59 made the workload, idle and BIST loads of the other power checks first, because the folder
held none, and then the new loads. The run of 2026-12-24 00:49 repeated the new loads alone, after a change to the
window main's comments that rebuilt its simulation, with the power sessions four at once. Both gave the same figures.
The check passed::

    BIST schedule 0 summed over its windows 167.00 mW, as one file 167.04 mW
    BIST peak: schedule 1 105.14 mW, schedule 0 169.14 mW (62%)
    heavier than BIST schedule 0 (167.04 mW): capture
      capture VDD      9.58     0.74    10.32    1.075   0.1839
      capture VSS      9.75     0.82    10.58    1.102   0.1839
      static drop: PASS static drop 1.102% of the supply (VSS, capture load, top and bank, at 1.25 times the
        load), limit 2% per rail
      tap currents: PASS worst tap 34.01 mA at 1.25 times the capture load (VSS, tap at 1480.72, 1740.58 um),
        limit 150.0 mA
    test power: PASS heaviest test load capture 183.05 mW against 167.04 mW for BIST schedule 0; 1 heavier, drop
      and taps judged at 1.25 times

.. list-table:: Power of each load (mW, typical corner, cells and macros)
   :header-rows: 1

   * - Load
     - Average
     - Peak
     - Peak window
   * - host workload
     - 112.95
     - not analysed
     - one file over the load
   * - idle
     - 7.31
     - not analysed
     - one file over the load
   * - BIST, schedule 0
     - 167.04
     - 169.14
     - window 5 of 6 (352 ``clk`` cycles from 16.16 us)
   * - scan shift
     - 59.40
     - 61.28
     - window 13 of 17 (64 shift cycles from 84.08 us)
   * - capture
     - 183.05
     - 183.05
     - the cycle itself
   * - BIST, schedule 1
     - 94.64
     - 105.14
     - window 32 of 65 (352 ``clk`` cycles from 85.28 us, bank 2)
   * - TAP alone
     - 7.22
     - 7.22
     - window 0 of 3 (50 ``tck`` cycles from 3.16 us)

Capture is the only test load heavier than BIST of schedule 0, and its drop at 1.25 times (1.102% on VSS, 1.075% on
VDD) is within 2%, so no test condition or change is needed. In the schedule 1 windows, the bank that runs draws
34.8 mW and each waiting bank 16.2 to 16.3 mW, against 34.4 mW for every bank in schedule 0.

Toggles of the first dump
-------------------------

The first analysis of the capture cycle gave 405.23 mW. Of the 580,177 toggles in its activity file, 285,821 were a
single toggle on a net that stayed high through the whole 7.272 ns window. The simulator's activity file counts a
toggle on every net that is high at its first dump, as if the net had been low before, and further toggles on nets
that start high and then switch. The window main now dumps each window once at its boundary, writes that dump
alone to a file of its own and takes its toggles off, and ``windows.py`` checks that the nets high at each window's
end follow from those at its start and its toggles. The capture cycle then has 212,091 toggles.

.. list-table:: One toggle on every high net at the first dump, and without it
   :header-rows: 1

   * - Load
     - Counted from the first dump (mW)
     - First dump taken off (mW)
   * - capture cycle
     - 405.23
     - 183.05
   * - TAP alone, 9 us
     - 7.306
     - 7.221
   * - idle, 14.5 us, standard cells
     - 7.288
     - 7.234
   * - BIST schedule 0, 17.45 us
     - 167.044
     - 166.998

The workload, idle and BIST checks keep the extra toggle, so that their figures stay those of release 1.0. It adds
0.7% to the idle figure and 0.03% to BIST. The TAP and idle rows come from single runs outside the check with the
same simulation.

Time
----

The run of 23:59 took 1,721 s, of which the loads of the other checks took the first 815 s (the workload simulation
alone about 410 s). The release run spends those in ``check-power-idle`` and ``check-drop`` anyway. The run of 00:49
is the new loads alone, as they run inside ``make checks``, and took 905 s:

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - stamps and the window simulation build
     - 13
   * - capture, one window
     - 23
   * - scan shift, 18 windows
     - 156
   * - BIST schedule 1, 66 windows
     - 480
   * - TAP, 4 windows
     - 50
   * - BIST schedule 0, 7 windows
     - 74
   * - 13 power sessions, four at once
     - 79
   * - drop sessions of the capture cycle and the verdict
     - 29

Other runs shared the machine (load average about 10 on 15 cores). The same steps outside the check, in a quieter
hour, took 129 s for shift, 386 s for BIST schedule 1, 47 s for the TAP and 73 s for BIST schedule 0. Recording
activity slows the simulation about tenfold and its cost grows with the number of toggles, so BIST schedule 1, with
every clock tree running for 168 us, takes half of the time.

Not run
-------

- Peaks of the workload and idle loads. Their activity comes from the existing checks, which write one file per
  load.
- Drop and tap currents of scan shift, BIST schedule 1 and the TAP, which draw less than BIST of schedule 0.
- Capture with ``pclk`` pulsed, launch-off-shift or two capture pulses, and ATPG patterns. Every pattern here is
  random, which toggles more flops than patterns with repeated fill.
- Glitches, because the simulation has no delays, and the slow and fast corners.
- Windows that rank third or lower by toggles. Toggles weigh neither net loads nor macro access energy, so the
  highest power of a load could lie there.
- The layout of release 1.1, whose figures the release run will give.
