# Jauja-EMAP: extent map and eviction engine

The extent map and eviction engine of a hybrid drive controller keeps the map from host LBA extents to NAND cache
pages. It answers lookups, splits and trims extents on overlapping writes, and evicts cold entries to the flash
channel controller through a destage port. It is built in IHP SG13G2 at 137.5 MHz as a top level, `emap_top`, that
holds four hardened bank partitions, `emap_bank`, and 13 SRAM macros, with full scan, memory BIST and an IEEE 1149.1
TAP. Release 1.3 implements revision 2 of the function (heat-aged eviction in each bank's hand and IDCODE version 2)
as a functional ECO on the routed databases of release 1.2.

<img src="doc/images/emap_bank_eco_routed.png" width="420" alt="Routed bank partition after the ECO: SRAM band on the north edge">

## Status

**Release 1.3 is signed off at both levels.** It is commit `4fcfc7f`, tagged `v1.3`. Its release run (a fresh
clone, an empty build folder and one `make signoff`, 8,833 s) rebuilt release 1.2's layouts, applied the ECO and
ended SIGNOFF PASS for `emap_bank_eco` (30 checks, `bank_release_6`; the lock check reads not applicable in a fresh
clone) and `emap_top_eco` (31 checks, `top_release_6`). The project's checks (`make checks LEVEL_SUFFIX=_eco`, 12
checks), the figures of the notes, all 18 netlist simulations, the TAP simulation at three corners, the heat cases
and the equivalence checks of both ECO'd netlists passed on the ECO'd design. The record is
[runs/release_5.txt](runs/release_5.txt), with the checks' tables and simulation lines in
[runs/checks/checks_eco.txt](runs/checks/checks_eco.txt) and [runs/checks/sims_eco.txt](runs/checks/sims_eco.txt).

Revision 2 changes two things (the interface note's section Revisions). At a visited bucket the hand clears a set
reference bit, lowers the heat of an unreferenced, clean, unpinned way by one, and evicts such a way only at heat
zero; a lowered heat counts as progress for parking. The TAP's IDCODE reads 0x2E3A0001 (version 2); the APB `ID`
register is unchanged.

How it was built:

- **Patches, not edits.** The RTL, constraints and layout scripts of release 1.2 stay as they are, and `make`
  rebuilds release 1.2's databases from them. Revision 2's RTL, bench, reference model and pipeline model are
  patches in `eco/`, which `make eco-sources` applies to a copy under `build/eco/`. The locked bench still passes
  on release 1.2's RTL in CI.
- **Heat rules first.** Directed cases on release 1.2's RTL (`make heat-rules`) found it keeps every heat rule
  (raise saturating at 3, MAP at heat 0 with the reference bit, remnants keep heat and reference, sweep and BIST
  leave zeros), so the RTL patch carries no heat fix ([runs/heat_rules.rst](runs/heat_rules.rst)).
- **The ECO.** The patched RTL is synthesized with the same script. `scripts/eco/netdiff.py` compares that netlist
  with release 1.2's routed netlist by simulation and proves every unchanged register input and every join with an
  SMT solver; it puts the hand's changed in-flight term in where it starts and copies the rest down to proved joins.
  The bank's difference is 56 cells added and 10 removed, the top's 9 and 7. `flow/lib/function_eco.tcl` places the
  new cells with every start cell locked, reroutes the touched nets, repairs setup on new cells only (37 buffers in
  the bank) and runs the flow's final stages and views; the top takes the ECO'd bank's views
  ([runs/eco_1.rst](runs/eco_1.rst)).
- **Sign-off.** `signoff/emap_bank_eco.toml` and `signoff/emap_top_eco.toml` include the same locked limits, hold
  the design to release 1.2's routed database by a `[frozen]` table (ports, pins, pin order, outline, placement and
  clock tree) and bound the cells added and removed by the size of the difference. They are the design of release
  1.3.

The figures below come from the release run of commit `4fcfc7f` (`bank_release_6`, `top_release_6`, `make checks`,
`make sims`); the pre-release runs `bank_eco_pre_1` and `top_eco_pre_1` gave the same.

| Target | Specification | Measured | State |
| --- | --- | --- | --- |
| ECO frozen | ports, pins, pin order, outline, placement and clock tree of release 1.2's routed layouts | kept at both levels; no start cell moved or resized | met |
| ECO size | bank at most 112 added and 10 removed, top 18 and 7 (twice the difference added, its dead cells removed) | bank 93 added (56 + 37 repair buffers), 10 removed; top 9 and 7 | met |
| ECO equivalence | `equiv` against the resynthesized patched RTL, `rtl` against the patched RTL | pass at both levels; also EQUIVALENT by the project's equivalence check, and not equal to release 1.2's RTL | met |
| No flop, leaf gate, port or SRAM added | | none; chains, clock trees and pin tables unchanged | met |
| Full-load power | bank at most 16.7 mW, top at most 89.0 mW | bank 8.44 mW, top 47.98 mW (8.43 and 47.95 in release 1.2) | met |
| Core clock, setup | 137.5 MHz, slow corner, 5% OCV, 0.22 ns uncertainty, every mode | slack bank +0.377 ns (+0.399 in release 1.2), top +0.279 ns; flat across both levels +0.187 ns | met |
| One-cycle update path | not longer than in release 1.2 | 1.511 ns before, 1.512 ns after, same cells (flow timing, slow) | met |
| Hold | slow and fast corners, 50 ps uncertainty | slack bank +0.066 ns, top +0.107 ns; flat +0.046 ns | met |
| Skew within a domain | at most 0.7 ns across the hierarchy | 0.450 ns (clk, func, slow) | met |
| Pin map | every pin at its place in the pin table | 353 pins of the top and 262 of the bank at their places | met |
| Outline goals | bank at most 988,000 um2, top at most 5,200,000 um2 | 983,412 and 5,165,314 um2, as release 1.2 | met |
| Idle power | at most 15% of full load | 7.5% (3.71 of 49.42 mW) | met |
| Static drop | within 2% per rail at 1.25 times the heaviest load | 1.049% in a scan capture cycle (139.0 mW), the heaviest load; 0.680% under BIST of all macros (101.4 mW) | met |
| Current density, taps | kit's average limits at 1.25 times the load | worst segment 17.4% of its limit and worst via array 3.8% over the workload and BIST loads, 21.5% and 5.6% at the capture load; worst tap 28.5 of 150 mA (capture) | met |
| Test-mode power | every load measured | workload 55.6 mW, idle 3.7, BIST schedule 0 101.4 (peak 103.5), schedule 1 24.6 (peak 35.6), shift 61.9, capture 139.0, TAP 3.7 | measured |
| Scan | 16 chains, each within 1% of the longest | 16 chains of 1,121 and 1,122 flops with 34 lockup latches, as release 1.2; scan_en reaches all 205 leaf gates and 17,944 flops with 0.990 ns to spare; every chain shifts in netlist simulation at both corners | met |
| Memory BIST and TAP | March C- on 13 macros, names a faulty macro; IDCODE version 2 | passes good macros over TAP and APB in both schedules and names a faulty way, status and victim macro at both corners; IDCODE 0x2E3A0001 after `trst_n`, five `tms` ones and an IDCODE load, then BYPASS, SCAN_MODE and MBIST, on the ECO'd netlists at both corners | met |
| Hold buffers | under 10% of cell area | bank 1.74%, top 1.92% | met |
| DRC, LVS, antennas | clean | clean at both levels (the top's extra rules: see below) | met |
| Testbench, coverage | every run passes; 90% of lines and branches | every run of the patched bench on the patched RTL at both levels; 100% of lines and branches | met |
| Mutants | 85% of 30, 70% of 20 in control logic | bank 26 of 30 and 16 of 20; top 27 of 30 and 19 of 20 | met |
| Lookup latency, throughput | at most 9 cycles; one command per cycle | 8 cycles; 100% of spread traffic accepted | met |

Open:

- Surviving mutants of revision 2: bank 10, 11, 12 and 21 over all logic and 95, 98, 105 and 108 in control
  logic, top 6, 12, 16 and 98, each with its reason in the [verification note](doc/verification.rst). Bank 21 is release 1.2's
  survivor 23 (`status_a_mask[1]` stuck at 1), which touches the status write mask of review case R18; the hand
  chase of revision 2 does not kill it, because the masked-in field is written with its own value. Bank 10 and top
  98 only add loads behind a leaf gate, which the locked testbench cannot see, and sign-off's design check refuses
  the bind file that the design review proposed.
- The bank's worst setup slack is +0.377 ns against +0.399 ns in release 1.2. The path (capture mode, through the
  hand's issue select) holds no new cell but passes a start cell whose input the ECO moved, and nets that the router
  rewired; the one-cycle update path is unchanged ([runs/eco_1.rst](runs/eco_1.rst)).
- Weak spots of the patched testbench: its random-start check has not been seen to fail on a sweep that leaves
  status words set; its lap bound after a hit (512 cycles against about 1,270 cycles a lap) catches little, so the
  order check carries the heat faults; and the case of a hit between two visits may skip one of its four subjects.
- The protocol models hold no heat; the pipeline model only gains a broken write-mask variant. On the patched copy
  at 4 threads on a loaded machine the `pipeline` run needed 377 s, over the 300 s limit of `make model`, which
  runs it at 8 threads (101 to 112 s in release 1.2).
- The ECO's netlist difference rests on an SMT solver (`z3`) and on the final equivalence proofs; it runs in `make
  signoff`, not in CI.
- `make signoff` runs the top's DRC without the kit's extra rules, which take over 90 minutes. `make
  drc-full-top-eco` ran them on the ECO'd top, the same layout as the release run's, and found no marker (6,217 s,
  [runs/top_full_deck_2.txt](runs/top_full_deck_2.txt)). Metal density and fill were not checked.
- Still open from release 1.2: power comes from simulation without delays and from random test patterns; current
  density is checked for average current on the supply grids only; five reset faults that no port shows; `make
  sim-cases` runs outside `make signoff` and CI, and the survivor 6 proof in CI only; the header comment of `rtl/common/emap_clock_gate.sv` still calls the wrapper a root clock gate; and the tagged
  commit of release 1.2 still lists the skew miss in `signoff/pending`.
- CI (`.ci/run` on a fresh clone with an empty HOME) passed in 1,386 s on commit `516217f` (`make ci` 1,380 s),
  while the release run and the top's full-deck DRC shared the machine, against about 20 minutes aimed at. Its
  longest lanes are the locked bench's mutants of the bank and the patched benches.

Releases 1.2 (commit `d37f365`, tag `v1.2`, [runs/release_4.txt](runs/release_4.txt)), 1.1 (`14ca1c3`, `v1.1`) and
1.0 (`342c66d`, `v1.0`) still build from their own commits; `make release-1.2-signoff` runs release 1.2's own
sign-off on this commit's rebuild of its layouts.

- For the chip team: [doc/integration.rst](doc/integration.rst) (outline, pin map, taps and their currents, current
  density, clocks, resets, budgets, test pins and what the views leave unchecked). For the test engineers:
  [doc/test.rst](doc/test.rst) (with test-mode power and revision 2's cases) and the scan chain description.
- Hand-off views: `make handoff` builds release 1.2's views and `make eco-handoff` the ECO'd ones (GDS, LEF,
  Liberty at each corner, netlist, SPEF at each corner and SDC) under `build/`. Views are built, not committed.

## Using the repository

The tools the project needs are the sign-off command `signoff` and the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), with the IHP SG13G2 kit under `$PDK_ROOT`. The protocol models
need `rumur` (Debian package), and the ECO's netlist difference needs the SMT solver `z3`.

- `make ci` is the test command. It runs the locked testbench, coverage and mutants at both levels on release 1.2's
  RTL through `signoff`, applies the patches of `eco/` and runs the patched testbench with coverage at both levels,
  runs the heat cases and their bad case, places the bank, checks its floorplan, runs the bad cases of the
  project's checks, proves top survivor 6 and runs its bad cases, proves the bank's placed netlist equal to the RTL,
  and runs the early sign-off of both levels. The mutants of revision 2 run in `make signoff` only: the bank's took
  1,268 s alone at 2 jobs, and CI already takes about 23 minutes on a shared machine.
- `make signoff` is the release run of 1.3. It builds release 1.2's layouts and views, applies the ECO to both
  levels, runs the whole sign-off on both ECO configurations, then the project's checks (`make checks
  LEVEL_SUFFIX=_eco`), the figures of the notes (`make figures`), the netlist simulations, the TAP simulation, the
  heat cases and the equivalence checks of the ECO'd netlists.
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
