Idle power, storage behind the queue gate
=========================================

The first run of the idle-power check on the sign-off exports read 15.2% of full load, against the specification's
15%::

    load    sequential  combinational     clock  cells mW  macros mW
    full        60.591         12.200    37.788   110.579      6.127
    idle         8.770          0.069     8.016    16.855      0.019
    idle power: FAIL idle standard-cell power 16.855 mW is 15.2% of full load 110.579 mW, limit 15%

The banks drew nothing in the idle phase, since their root gates were closed. Nearly all of the idle power was the
clock pins of the top's free-running registers (8.77 mW) and the tree that feeds them (8.02 mW). Of the top's
3,900 or so registers on the free-running clock, the four result buffers (1,024 flops) and the four victim skid
buffers with the merge register (832 flops) hold data only while a bank runs or records wait.

Their writes now take the queue gate's clock. The queue gate opens as before for queue and victim-queue activity,
and also whenever any bank's gate is open, because a running bank is the only source of what these buffers take,
and they take it at the edge after the bank launches it. Control registers (counts and pointers) stay on the
free-running clock. The testbench passed all runs on the change, and the top's whole sign-off then passed every
check but mutants, as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Idle standard-cell power (mW)
     - 16.855
     - 7.709
   * - Full-load standard-cell power (mW)
     - 110.579
     - 110.242
   * - Idle against full load
     - 15.2%
     - 7.0%
   * - Top setup slack, sign-off (ns)
     - 0.320
     - 0.250
   * - Top hold slack, sign-off (ns)
     - 0.096
     - 0.071

The power figures come from simulation of the final netlists without delays, so glitches are not counted.
