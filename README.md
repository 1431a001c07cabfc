# Jauja-EMAP: extent map and eviction engine

The extent map and eviction engine of a hybrid drive controller keeps the map from host LBA extents to NAND cache
pages. It answers lookups, splits and trims extents on overlapping writes, and evicts cold entries to the flash
channel controller through a destage port. It is built in IHP SG13G2 at 137.5 MHz as a top level, `emap_top`, that
holds four hardened bank partitions, `emap_bank`, and 13 SRAM macros, with full scan, memory BIST and an IEEE 1149.1
TAP.

<img src="doc/images/emap_bank_routed.png" width="420" alt="Routed bank partition: SRAM band on the north edge">

## Status

**Release 1.2 is signed off at both levels.** It is commit `d37f365`, tagged `v1.2`. Its release run (a fresh clone,
an empty build folder and one `make signoff`, 7,558 s) ended SIGNOFF PASS for `emap_bank` (29 checks,
`bank_release_5`) and `emap_top` (30 checks, `top_release_5`), and the project's checks (`make checks`, 12 checks)
and all 18 final-netlist simulations (`make sims`) passed. The record is [runs/release_4.txt](runs/release_4.txt),
with the checks' tables and simulation lines in [runs/checks/](runs/checks/). The RTL is frozen at commit `f848e47`.
Releases 1.1 and 1.0 still build from their own commits.

Changes from release 1.1:

- **Leaf clock gates.** Each register group that loads on a condition is clocked from a leaf gate behind the clock
  gate wrapper: 39 in each bank (commit `d065a1b`) and 49 in the top's own logic (`f848e47`). A gate's enable comes
  from a register or one level of logic after it, and no enable logic sits on the one-cycle update path. Memory
  output registers open on any read of their macro (pipeline, hand, reset sweep and BIST), and hardware-set fields
  open on their update. The test enable is `test_mode && scan_en`, so capture runs on the functional enables. The
  choice of groups follows the power table in the specification's power section
  ([doc/plan.rst](doc/plan.rst)), made from release 1.1's sign-off power
  ([runs/power_breakdown_1.rst](runs/power_breakdown_1.rst)). Nothing changes at the pins: the pin tables, the
  bank view's pins and every port budget stay as in release 1.1.
- **Power.** Full-load sign-off power fell from 22.25 to 8.43 mW in a bank and from 119.14 to 47.95 mW at the top,
  nearly all of it in flop clock pins and the clock tree
  ([runs/power_compare_2.rst](runs/power_compare_2.rst)).
- **Layout.** The clock scripts place each leaf gate at the centroid of its registers before the tree, match the
  top's root gates by name, and hang each SRAM on a copy of a tree leaf that clocks registers. Scan branches are
  traced through the leaf gates, and no clock group of a chain ends on a synchronizer's first stage.
- **Checks.** `make checks` times `scan_en` flat at the slow corner to the test enable of all 205 leaf gates and the
  scan enable of all 17,944 flops (`check-scan-enable`). `make ci` runs its four lanes side by side.

The figures below come from the release run of commit `d37f365` (`bank_release_5`, `top_release_5`, `make checks`,
`make sims`).

| Target | Specification | Measured | State |
| --- | --- | --- | --- |
| Full-load power | bank at most 16.7 mW, top at most 89.0 mW | bank 8.43 mW, top 47.95 mW (22.25 and 119.14 in release 1.1) | met |
| Core clock, setup | 137.5 MHz, slow corner, 5% OCV, 0.22 ns uncertainty, every mode | slack bank +0.399 ns, top +0.280 ns; flat across both levels +0.197 ns | met |
| Hold | slow and fast corners, 50 ps uncertainty | slack bank +0.067 ns, top +0.107 ns; flat +0.046 ns | met |
| Skew within a domain | at most 0.7 ns across the hierarchy | 0.451 ns (clk, func, slow) | met |
| Port skew at port registers | within the command's bound (0.5 ns for clk with macros) | top clk 0.363 ns slow, 0.097 ns fast, pclk 0.005, tck 0.004; bank clk 0.092 ns | met |
| Pin map | every pin at its place in the pin table | 353 pins of the top and 262 of the bank at their places | met |
| Outline goals | bank at most 988,000 um2, top at most 5,200,000 um2 | 983,412 and 5,165,314 um2 | met |
| Idle power | at most 15% of full load | 7.5% (3.71 of 49.38 mW) | met |
| Static drop | within 2% per rail at 1.25 times the heaviest load | 1.181% in a scan capture cycle (134.2 mW), the heaviest load; 0.680% under BIST of all macros (101.4 mW) | met |
| Current density, taps | kit's average limits at 1.25 times the load | worst segment 17.4% of its limit, worst via array 3.8%; worst tap 25.7 of 150 mA (capture) | met |
| Test-mode power | every load measured | workload 55.5 mW, idle 3.7, BIST schedule 0 101.4 (peak 103.5), schedule 1 24.6 (peak 35.6, 34% of schedule 0), shift 61.9, capture 134.2, TAP 3.7 | measured |
| Scan | 16 chains, each within 1% of the longest | 16 chains of 1,121 and 1,122 flops with 34 lockup latches; scan_en reaches all 205 leaf gates and 17,944 flops with 0.992 ns to spare; every chain shifts in netlist simulation at both corners | met |
| Memory BIST | March C- on 13 macros, names a faulty macro | passes good macros over TAP and APB in both schedules; names a faulty way, status (either port) and victim macro, in netlist simulation at both corners | met |
| Hold buffers | under 10% of cell area | bank 1.75%, top 1.92% | met |
| DRC, LVS, antennas | clean | clean at both levels (the top's extra rules not run, see below) | met |
| Testbench, coverage | every run passes; 90% of lines and branches | every run of the locked testbench at both levels; 100% of lines and branches | met |
| Mutants | 85% of 30, 70% of 20 in control logic | bank 26 of 30 and 16 of 20; top 27 of 30 and 19 of 20 | met |
| Lookup latency, throughput | at most 9 cycles; one command per cycle | 8 cycles; 100% of spread traffic accepted | met |

Open:

- Surviving mutants: 4 over all logic and 4 in control logic at the bank, 3 and 1 at the top, each with its reason in the [verification note](doc/verification.rst). Two bank
  survivors only add loads behind a leaf gate, which the locked testbench cannot see. The design review's answer, an
  assertion in a bind file under `tests/`, could not be used, because sign-off's design check refuses a bind file as
  a place where the bench reaches inside the design and an extra bench does not count at a release.
- `make signoff` runs the top's DRC without the kit's extra rules, because they take about 90 minutes at this size.
  They last ran on the layout of release 1.1 (`make drc-full-top`, [runs/top_full_deck_1.txt](runs/top_full_deck_1.txt))
  and were not run on release 1.2. Metal density and fill were not checked.
- Power comes from simulation without delays, so it has no glitches, and from random test patterns rather than ATPG
  patterns. Current density is checked for average current on the supply grids; the kit gives no limit for signal
  wires, and the grids inside the SRAMs are not seen.
- Five reset faults that no port shows, and the steps of the survivor 6 proof that rest on reasoning, are listed in
  the verification note.
- `make sim-cases` and the survivor 6 proof are not part of `make signoff`; CI runs the proof.
- The tagged commit still lists the skew miss of the earlier leaf-gate layouts in `signoff/pending`; the release
  run measured 0.451 ns, and the list is empty from commit `5b940d5` on.
- The header comment of `rtl/common/emap_clock_gate.sv` still calls the wrapper a root clock gate, although it now
  serves the leaf gates too. The RTL is frozen, so the comment was left.
- The test-power bench shifts 1,119 cycles per load, a count fixed for the chains of release 1.1, so the shift
  load of `make checks` covers three cycles fewer than the 1,122-flop chains of this release. The shift peak, taken
  over 64-cycle windows, is not affected.
- A few figures in the integration and test notes were not measured again on release 1.2 and are marked there as
  release 1.1's: the sign-off drop's tap currents, capture current density, the clock driver table and the
  arrivals from `scripts/checks/clock_root.tcl`.
- CI (`.ci/run` on a fresh clone with an empty HOME) passed in 1,103 s on commit `8df6cbc`, the last commit before the release records, against about 20 minutes aimed at and 2,945 s on release 1.1's commit `50fb4f4`. It ran alone on the machine, with `make ci`'s four lanes side by side.

Release 1.1 (commit `14ca1c3`, tag `v1.1`) was signed off by its own release run
([runs/release_3.txt](runs/release_3.txt)): 119.14 mW at the top, with the pin map of the interface. Release 1.0 is
commit `342c66d` (tag `v1.0`).

- For the chip team: [doc/integration.rst](doc/integration.rst) (outline, pin map, taps and their currents, current
  density, clocks, resets, budgets, test pins and what the views leave unchecked). For the test engineers:
  [doc/test.rst](doc/test.rst) (with test-mode power) and the scan chain description.
- Hand-off views: `make handoff` builds GDS, LEF, Liberty at each corner, the netlist, SPEF at each corner and the
  SDC of each mode for both levels under `build/`, writes the scan chain description to `build/handoff/`, and reads
  every view back. Views are built, not committed.

## Using the repository

The tools the project needs are the sign-off command `signoff` and the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), with the IHP SG13G2 kit under `$PDK_ROOT`. The protocol models
need `rumur` (Debian package).

- `make ci` is the test command. It runs the testbench, coverage and mutants at both levels through `signoff`, places
  the bank, checks its floorplan, runs the bad cases of the project's checks, proves top survivor 6 and runs its bad
  cases, proves the bank's placed netlist equal to the RTL, and runs the early sign-off of both levels.
- `make signoff` builds both levels to GDS and their hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF,
  SDC), runs the whole sign-off at each level and then the project's own checks (`make checks`) and netlist
  simulations (`make sims`).
- `make model` runs the protocol models.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with pipeline, credits, sizes, floorplan, clocking and power.
- [doc/interface.rst](doc/interface.rst): ports, command and result words, registers, ordering and resets.
- [doc/test.rst](doc/test.rst): the TAP, scan chains and memory BIST for the test engineers.
- [doc/constraints.rst](doc/constraints.rst): clocks, modes, port budgets and every timing exception.
- [doc/checks.rst](doc/checks.rst) and [doc/models.rst](doc/models.rst): the project's own checks and the protocol
  models.
- [doc/verification.rst](doc/verification.rst): the testbench runs, its SRAM fault models and the surviving mutants.
- [doc/design_review.rst](doc/design_review.rst): the review cases and what covers each.
- [runs/](runs/): the run table and the records of runs that decided something.
