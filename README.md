# Jauja-EMAP: extent map and eviction engine

The extent map and eviction engine of a hybrid drive controller keeps the map from host LBA extents to NAND cache
pages. It answers lookups, splits and trims extents on overlapping writes, and evicts cold entries to the flash
channel controller through a destage port. It is built in IHP SG13G2 at 137.5 MHz as a top level, `emap_top`, that
holds four hardened bank partitions, `emap_bank`, and 13 SRAM macros, with full scan, memory BIST and an IEEE 1149.1
TAP.

<img src="doc/images/emap_bank_routed.png" width="420" alt="Routed bank partition: SRAM band on the north edge">

## Status

The RTL is frozen at commit `a5740c4` (see the plan's RTL freeze section); a later RTL change needs a reason from a
sign-off report, a review or a failing test. Both levels are taken from RTL to GDS at full size.

The layouts changed at commit `63726d1`: the clock and reset pins of the bank stand in the middle of its south
edge, the top's root clock gates and reset synchronizer stand at the centre of the spine behind a buffered trunk,
and the top's antenna diodes come only from its antenna repair (12 in place of 1,328). The before-and-after
record is [runs/closure_1.rst](runs/closure_1.rst), and the clock structure is described in the plan.

- On these layouts, every layout, logic, decks and timing check of the bank passes (`bank_closure_1`), and every
  logic, layout and timing check of the top passes (`top_closure_1`); the top's power, ir, DRC and LVS checks need a
  whole bank run first.
- The release run of commit `16afbf0` (a fresh clone, an empty build folder and one `make signoff`) gave 28 passing
  checks in the bank's whole run and failed its `record` check only, on `power_mw` (21.628 mW against the 22.314 mW
  recorded for the earlier layouts); [runs/release_1.txt](runs/release_1.txt) keeps its verdict lines, and the
  bank's rows of `runs/signoff.csv` now hold this run's figures. The top's whole run, `make checks` and `make sims`
  had not finished when these records were written.
- **Neither level is signed off on these layouts yet, and release 1.0 is not made.** The earlier layouts of commit
  `a5740c4` were signed off at both levels (`bank_signoff_7`, `top_signoff_6`, and the `--release` runs
  `bank_release_1`, `top_release_1`).
- Open: the directed tests of the hand's bookkeeping and the added reset cases, whose survivors and gaps the
  [verification note](doc/verification.rst) lists; the flat timing, skew, hold-area, chain and power checks
  (`make checks`) and the netlist simulations (`make sims`) on the new layouts; the `scan_out` figures of the
  constraints note.
- Hand-off: `make handoff` builds both levels' views and passes its chain description and read-back of every view
  on these layouts. The chip team's notes are [doc/integration.rst](doc/integration.rst).

The targets below give the figures of the new layouts where a run above measured them, and otherwise those of the
signed-off layouts of `a5740c4` (whole runs `bank_signoff_7` and `top_signoff_6` on commit `9bce8f3`,
[runs/signoff_final.txt](runs/signoff_final.txt), and [runs/checks/](runs/checks/)), as each row says.

| Target | Specification | Measured | State |
| --- | --- | --- | --- |
| Core clock, setup | 137.5 MHz, slow corner, 5% OCV, 0.22 ns uncertainty, every mode | slack bank +0.409 ns, top +0.557 ns (63726d1); flat +0.368 ns (a5740c4) | met |
| Hold | slow and fast corners, 50 ps uncertainty | slack bank +0.103 ns, top +0.103 ns (63726d1); flat +0.052 ns (a5740c4) | met |
| Port skew at port registers | within the command's bound (0.5 ns for clk with macros) | top clk 0.218 ns slow, 0.096 ns fast; bank 0.052 ns (63726d1) | met |
| Outline goals | bank at most 988,000 um2, top at most 5,200,000 um2 | 983,412 and 5,154,133 um2 | met |
| Lookup latency | at most 9 cycles | 8 cycles | met |
| Throughput, spread traffic | one command per cycle | 100%, also with every command of a bank on one bucket | met |
| Cells, bank | about 17,000 (ceiling 34,000) | 16,470 synthesized | met |
| Cells, top's own logic | about 14,000 (ceiling 28,000) | 17,222 synthesized at queue depth 8 | above the estimate, under the ceiling |
| Skew within a domain | at most 0.7 ns across the hierarchy | 0.223 ns (a5740c4; not rerun) | met on the earlier layouts |
| Hold buffers | under 10% of cell area | bank 1.50%, top 1.27% | met |
| Scan | 16 chains, each within 1% of the longest | 16 chains of 1,118 and 1,119 flops with 35 lockup latches, traced from the routed netlists (63726d1, `make handoff`); every chain shifted in simulation on the a5740c4 layouts | met |
| Memory BIST | March C- on 13 macros, names a faulty macro | passes good macros over TAP and APB; names a faulty way, status (either port) and victim macro in the testbench and in netlist simulation | met |
| Bank outline | 2:1 at 52% utilization | 1,391.04 x 695.52 um core (1.989), 51.6% | met |
| Top channels | at most 40 um | 39.84 um | met |
| Idle power | at most 15% of full load | 7.0% (7.71 of 110.24 mW) | met |
| Static drop | within 2% per rail at 1.25 times the heavier load | 0.87% (BIST is the heavier load); sign-off `ir` passes at both levels | met |
| DRC, LVS, antennas | clean | clean at both levels (the top's DRC without the kit's extra rules) | met |
| Testbench, coverage | every run passes; 90% of lines and branches | 12 of 12 runs at both levels; 100% of lines and branches | met |
| Mutants | 85% of 30, 70% of 20 in control logic | bank 28 of 30 and 15 of 20; top 27 of 30 and 20 of 20 | met |

## Using the repository

The tools the project needs are the sign-off command `signoff` and the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), with the IHP SG13G2 kit under `$PDK_ROOT`. The protocol models
need `rumur` (Debian package).

- `make ci` is the test command. It runs the testbench, coverage and mutants at both levels through `signoff`, places
  the bank, checks its floorplan, proves its placed netlist equal to the RTL, and runs the early sign-off of both
  levels.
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
