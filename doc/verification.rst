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

Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog. Together they take about 2.6 s in Verilator.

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
       hand records and command records interleaved while ``vic_ready`` toggles, and LOOKUPs that chase the hand
   * - ``gates``
     - each bank idle, then one LOOKUP at full latency; wake-up by a watermark or enable write (R4); every bank's
       clock stops once its traffic drains and runs again for a command
   * - ``evictor``
     - watermark, parking after a lap without progress, disabled hand, reference bits
   * - ``resets``
     - each reset alone in mid-traffic at its minimum length with an access in the first cycle after it, all resets
       together, each reset in each cycle of an APB transfer, ``rst_n`` during a core-register read
   * - ``bist``
     - BIST of good macros over the TAP and over APB in both schedules, a start while records wait and while a hand
       evicts, a faulty macro of each type named exactly, and a mask change during a run
   * - ``tap``
     - IDCODE, BYPASS, SCAN_MODE entry and exit, pause states, resets from the pins in test mode
   * - ``apb``
     - reset values, wait states of the core registers, errors, counters after traffic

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

The sign-off mutant check draws 30 mutants over all the logic and 20 more in control logic at each level. The
figures below come from the mutant runs of the sign-off at the commit that added the SRAM models.

.. list-table::
   :header-rows: 1

   * - Level
     - All logic (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - ``emap_bank``
     - 28 of 30
     - 15 of 20
   * - ``emap_top``
     - 27 of 30
     - 20 of 20

The surviving mutants follow. Each cause below is reasoned from the RTL and the bench, and none of them is proved.

- bank, the second stage of the reset synchronizer without its reset. The bank then enters reset one clock edge
  later, and every reset in the bench lasts several running clock cycles, so no port shows it.
- bank, the functional clock of the status macro's port A inverted. In a zero-delay simulation the port A inputs
  are stable around both edges, so the macro takes the same values.
- bank, the BIST mask register loaded in every cycle. The top holds ``bist_mask`` steady for the whole run, so the
  mutant is equivalent in the engine. A bank used on its own would show it.
- bank, three parts of the hand's bookkeeping (the hand term of the pending flag, the hand's bucket interlock and the
  hand flag of a popped victim entry). The race and chase cases in the ``victim`` run did not expose them.
- bank, the idle output ignoring one pipeline stage. A monitor at the bank's own ports caught it in a trial run, but
  the top's three-cycle idle filter hides it at the engine's ports, and the sign-off bench may not reach inside the
  design.
- top, a flag write in the victim buffer that changes no value the buffer later reads, the hand term of the bank's
  idle output (the credits keep the gate open while the hand works), and the unreset first stage of the TAP start
  synchronizer (hidden by the three-cycle start filter).
