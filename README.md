# Jauja-EMAP: extent map and eviction engine

The extent map and eviction engine of a hybrid drive controller keeps the map from host LBA extents to NAND cache
pages. It answers lookups, splits and trims extents on overlapping writes, and evicts cold entries to the flash
channel controller through a destage port. It is built in IHP SG13G2 at 137.5 MHz as a top level, `emap_top`, that
holds four hardened bank partitions, `emap_bank`, and 13 SRAM macros, with full scan, memory BIST and an IEEE 1149.1
TAP.

<img src="doc/images/emap_bank_routed.png" width="420" alt="Routed bank partition: SRAM band on the north edge">

## Status

**Release 1.0 is signed off at both levels.** It is commit `342c66d`, tagged `v1.0`. Its release run (a fresh clone,
an empty build folder and one `make signoff`, 4,354 s) ended SIGNOFF PASS for `emap_bank` (29 checks,
`bank_release_3`) and `emap_top` (30 checks, `top_release_3`), and the project's checks (`make checks`) and all 18
final-netlist simulations (`make sims`) passed. The record is [runs/release_2.txt](runs/release_2.txt), with the
checks' tables and simulation lines in [runs/checks/](runs/checks/).

- For the chip team: [doc/integration.rst](doc/integration.rst) (outline, pins, taps and their currents, clocks,
  resets, budgets, test pins and what the views leave unchecked). For the test engineers:
  [doc/test.rst](doc/test.rst) and the scan chain description.
- Hand-off views: `make handoff` builds GDS, LEF, Liberty at each corner, the netlist, SPEF at each corner and the
  SDC of each mode for both levels under `build/`, writes the scan chain description to `build/handoff/`, and reads
  every view back ([runs/handoff_1.txt](runs/handoff_1.txt) records what was read and seen in the release run). Views
  are built, not committed.
- The RTL is frozen at commit `a5740c4`. The layouts of release 1.0 come from the clock, reset-pin and antenna
  changes of commit `63726d1` ([runs/closure_1.rst](runs/closure_1.rst)).
- After the release, the interface specification gained the outcome of a TAP start that `trst_n` cuts, the
  testbench checks it before, within and after its free window, and `make proof-survivor6` proves that top survivor
  6 changes no output. These change no design file, and every testbench run passes on them at both levels in the
  sign-off's bench check; the release's own bench, coverage and mutant figures are those below.
- Open, and listed in the [verification note](doc/verification.rst): 2 surviving mutants over all logic and 3 in
  control logic at the bank, 3 at the top, each with its reason; the reset faults that no port shows. Power comes
  from simulation without delays, so it has no glitches. Current density is checked at the supply taps only. The
  top's DRC runs without the kit's extra rules.

The figures below come from the release run of commit `342c66d` (`bank_release_3`, `top_release_3`, `make checks`,
`make sims`).

| Target | Specification | Measured | State |
| --- | --- | --- | --- |
| Core clock, setup | 137.5 MHz, slow corner, 5% OCV, 0.22 ns uncertainty, every mode | slack bank +0.409 ns, top +0.557 ns; flat across both levels +0.143 ns | met |
| Hold | slow and fast corners, 50 ps uncertainty | slack bank +0.103 ns, top +0.103 ns; flat +0.060 ns | met |
| Port skew at port registers | within the command's bound (0.5 ns for clk with macros) | top clk 0.218 ns slow, 0.096 ns fast, pclk 0.011, tck 0.006; bank clk 0.052 ns | met |
| Outline goals | bank at most 988,000 um2, top at most 5,200,000 um2 | 983,412 and 5,154,133 um2 | met |
| Lookup latency | at most 9 cycles | 8 cycles | met |
| Throughput, spread traffic | one command per cycle | 100%, also with every command of a bank on one bucket | met |
| Cells, bank | about 17,000 (ceiling 34,000) | 16,470 synthesized, 20,263 placed | met |
| Cells, top's own logic | about 14,000 (ceiling 28,000) | 17,243 synthesized, 22,387 placed | above the estimate, under the ceiling |
| Skew within a domain | at most 0.7 ns across the hierarchy | 0.274 ns (clk, func, slow) | met |
| Hold buffers | under 10% of cell area | bank 1.85%, top 1.08% | met |
| Scan | 16 chains, each within 1% of the longest | 16 chains of 1,118 and 1,119 flops with 35 lockup latches; every chain shifts in netlist simulation at both corners | met |
| Memory BIST | March C- on 13 macros, names a faulty macro | passes good macros over TAP and APB in both schedules; names a faulty way, status (either port) and victim macro, in netlist simulation at both corners | met |
| Bank outline | 2:1 at 52% utilization | 1,391.04 x 695.52 um core (1.989), 51.3% | met |
| Top channels | at most 40 um | 39.84 um | met |
| Idle power | at most 15% of full load | 6.8% (7.29 of 106.81 mW) | met |
| Static drop | within 2% per rail at 1.25 times the heavier load | 0.974% (BIST is the heavier load); sign-off `ir` 0.43% at the top | met |
| DRC, LVS, antennas | clean | clean at both levels (the top's DRC without the kit's extra rules) | met |
| Testbench, coverage | every run passes; 90% of lines and branches | 12 of 12 runs at both levels; 100% of lines and branches | met |
| Mutants | 85% of 30, 70% of 20 in control logic | bank 28 of 30 and 17 of 20; top 27 of 30 and 20 of 20 | met |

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
