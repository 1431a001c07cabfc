# Jauja-EMAP: extent map and eviction engine

The extent map and eviction engine of a hybrid drive controller keeps the map from host LBA extents to NAND cache
pages. It answers lookups, splits and trims extents on overlapping writes, and evicts cold entries to the flash
channel controller through a destage port. It is built in IHP SG13G2 at 137.5 MHz as a top level, `emap_top`, that
holds four hardened bank partitions, `emap_bank`, and 13 SRAM macros, with full scan, memory BIST and an IEEE 1149.1
TAP. Release 1.6 implements revision 5 of the function: revision 2's heat-aged eviction, with the BIST start and
status crossings of the top mended. Its bank is release 1.3's, a functional ECO of release 1.2's bank, and its top
is laid out anew.

<img src="doc/images/emap_top_rev5_routed.png" width="420" alt="Routed top of release 1.6: four bank partitions and the spine">

## Status

**Release 1.6 is signed off at both levels.** It is commit `0dda05c`, tagged `v1.6`. Its release run (a fresh
clone, an empty build folder and one `make signoff`, 4,367 s) rebuilt release 1.2's layouts, applied the ECO to
the bank, laid out the new top and ended SIGNOFF PASS for `emap_bank_eco` (30 checks, `bank_release_9`) and
`emap_top_rev5` (30 checks, `top_release_9`); the lock check reads not applicable in a fresh clone and passed in the
working tree (`bank_eco_pre_6`, `top_rev5_pre_2`). The project's checks (`make checks LEVEL_SUFFIX=_rev5`, 12
checks), the figures of the notes, all 18 netlist simulations, the TAP simulation at three corners, the hand-off
checks of the new top, the heat and crossing checks and the equivalence checks passed on that design. The record is
[runs/release_8.txt](runs/release_8.txt), with the checks' tables and simulation lines in
[runs/checks/checks_rev5.txt](runs/checks/checks_rev5.txt) and [runs/checks/sims_rev5.txt](runs/checks/sims_rev5.txt),
and the new top's layout and sign-off runs are in [runs/revision5_1.rst](runs/revision5_1.rst).

Revision 5 mends a fault that revision 4 left in the top's settings handshake, and moves a synchronizer behind its
wrapper (the interface note's section Revisions, and review cases R28 and R29):

- a `BIST_START` written during `rst_n`, more than one `pclk` period after it asserts, runs once after the status
  sweep, also when a start came just before the reset. `rst_n` now drops the core's settings acknowledge, which rises
  again only once the core has seen the request low, so the first word it captures after the reset was loaded after
  the reset began and keeps its start bit;
- the TAP start toggle crosses into `clk` through the synchronizer wrapper, with its reset tied off.

Revision 4, kept in revision 5, made the register file ignore a `BIST_START` while another start waits and took the
reset off the TAP start acknowledge. Revision 3 made a `BIST_START` carry the `BIST_CTRL` value of its write, made
`BIST_STATUS` and `busy` read 1 from a start's write, cleared the results when a run begins with `busy` falling two
cycles after them, and held the settings word through `presetn`.

How it was built:

- **Patches, not edits.** The RTL, constraints and layout scripts of release 1.2 stay as they are, and `make`
  rebuilds release 1.2's databases from them. The revised RTL, bench, reference model and pipeline model are patches
  in `eco/`, which `make eco-sources` applies to a copy under `build/eco/`. The locked bench still passes on release
  1.2's RTL in CI.
- **The bank keeps its ECO.** Revision 5 leaves the bank's RTL alone, so `make eco-bank` rebuilds release 1.3's
  ECO'd bank (bit-identical DEF), and its configuration `signoff/emap_bank_eco.toml` keeps its `[frozen]` table
  against release 1.2's bank ([runs/eco_1.rst](runs/eco_1.rst)).
- **The top is laid out anew.** Revision 5 changes the top's netlist, so `make top-rev5` (`revision5.mk`) runs release
  1.2's top flow on the synthesized netlist of the patched RTL around the ECO'd bank, as releases 1.4 and 1.5 did. The
  top's ECO stage sizes up a clock tree buffer when a port register trails the mean arrival by more than 0.4 ns; the
  new layout needed none (0.272 ns). Release 1.5's layout is built by `make top-rev4` at its own commit (`f85d776`),
  release 1.4's by `make top-rev3` at `0c83ddf`, and release 1.3's top ECO rules stay in `eco.mk`, outside `make
  signoff` and CI; they made release 1.3's top at commit `4fcfc7f`.
- **Tests first.** The fault has a case in the patched bench (`start_in_reset_after_start` in the `bist` run) that
  fails on revision 4's RTL and passes on revision 5's, and `make revision5-cases` puts revision 4's handshake back
  into a copy of the RTL, and a first version of revision 5 that ignored a start at the edge that clears the sent one,
  and needs the `bist` run to fail on both ([verification note](doc/verification.rst), section Revision 5).

The figures below come from the release run of commit `0dda05c` (`bank_release_9`, `top_release_9`, `make checks`,
`make figures`, `make sims`); the pre-release runs `bank_eco_pre_6` and `top_rev5_pre_2` gave the same figures.

| Target | Specification | Measured | State |
| --- | --- | --- | --- |
| Bank ECO frozen | ports, pins, pin order, outline, placement and clock tree of release 1.2's routed bank | kept; no start cell moved or resized; 93 cells added, 10 removed (bounds 112 and 10) | met |
| Equivalence | `equiv` against the resynthesized RTL, `rtl` against the patched RTL | pass at both levels; the project's equivalence check gives EQUIVALENT for the ECO'd bank and the new top | met |
| Full-load power | bank at most 16.7 mW, top at most 89.0 mW | bank 8.44 mW, top 47.87 mW (47.64 in release 1.5) | met |
| Core clock, setup | 137.5 MHz, slow corner, 5% OCV, 0.22 ns uncertainty, every mode | slack bank +0.377 ns, top +0.483 ns (+0.298 in release 1.5); flat across both levels +0.187 ns | met |
| Hold | slow and fast corners, 50 ps uncertainty | slack bank +0.066 ns, top +0.083 ns; flat +0.046 ns | met |
| Port skew | port registers within 0.5 ns of their mean arrival | 0.248 ns (clk, slow) | met |
| Skew within a domain | at most 0.7 ns across the hierarchy | 0.333 ns (clk, func, slow) | met |
| Pin map | every pin at its place in the pin table | 353 pins of the top and 262 of the bank at their places | met |
| Outline goals | bank at most 988,000 um2, top at most 5,200,000 um2 | 983,412 and 5,165,314 um2, as release 1.2 | met |
| Idle power | at most 15% of full load | 8.2% (4.01 of 49.10 mW) | met |
| Static drop | within 2% per rail at 1.25 times the heaviest load | 1.128% in a scan capture cycle (133.2 mW), the heaviest load; 0.681% under BIST of all macros (101.7 mW) | met |
| Current density, taps | kit's average limits at 1.25 times the load | worst segment 17.4% of its limit and worst via array 3.8% over the workload and BIST loads, 23.8% and 6.1% at the capture load; worst tap 25.4 of 150 mA (capture) | met |
| Scan | 16 chains, each within 1% of the longest | 16 chains of 1,122 and 1,123 flops with 35 lockup latches; scan_en reaches all 205 leaf gates and 17,959 flops with 0.983 ns to spare; every chain shifts in netlist simulation at both corners | met |
| Memory BIST and TAP | March C- on 13 macros, names a faulty macro | passes good macros over TAP and APB in both schedules and names a faulty way, status and victim macro at both corners; IDCODE 0x2E3A0001, BYPASS, SCAN_MODE and MBIST on the new netlists at both corners | met |
| BIST crossings | a start runs with its own `BIST_CTRL`, once, and its status covers it; no capture mixes bits of two values | the bench's revision 3 to 5 cases, `make crossing-checks`, `make revision4-cases` and `make revision5-cases` pass; their bad cases fail | met |
| Hold buffers | under 10% of cell area | bank 1.74%, top 1.30% | met |
| DRC, LVS, antennas | clean | clean at both levels; the top's extra rules clean too (`make drc-full-top-rev5`) | met |
| Testbench, coverage | every run passes; 90% of lines and branches | every run of the patched bench at both levels; 100% of lines and branches | met |
| Mutants | 85% of 30, 70% of 20 in control logic | bank 26 of 30 and 17 of 20; top 28 of 30 and 19 of 20 | met |
| Lookup latency, throughput | at most 9 cycles; one command per cycle | 8 cycles; 100% of spread traffic accepted | met |

Open:

- `make signoff` runs the top's DRC without the kit's extra rules, which take most of an hour. `make
  drc-full-top-rev5` ran them on the new top, the layout of the release run, and found no marker (3,080 s,
  [runs/top_full_deck_5.txt](runs/top_full_deck_5.txt)). Metal density and fill were
  not checked.
- Surviving mutants: bank 10, 11, 12 and 21 over all logic and 95, 98 and 108 in control logic; top 5 and 12 over
  all logic and 97 in control logic, each with its reason in the [verification note](doc/verification.rst). The
  top's survivors are release 1.3's 6, 12 and 98, renumbered by the new draw; top 5 is the mutant that
  `make proof-survivor6` proves harmless. Bank 21 (`status_a_mask[1]` stuck at 1) is not killed and not proved.
- What the crossing checks leave out: they run on the RTL without delays, outside the sign-off, and judge the order
  of the bits where they leave the test controller and the settings register. A `presetn` that asserts within a
  flop's hold time of the edge at which the settings word goes out can still cut the request to a runt pulse while
  the word takes part of the reset values, which needs a metastable first stage in the core as well. An `rst_n`
  that asserts within a hold time of the edge at which the TAP acknowledge changes can likewise show one capture of
  a lost start as waiting. The `presetn` argument holds while `clk` runs.
- The BIST start cases sweep the nine phases of the settings loop only at the default `clk` period (`pclk` at 20.2 ns
  during the sweep). The `rst_n` case of revision 3 needs one stretched `pclk` phase to show its fault. The case of
  revision 5 gives both starts the same `BIST_CTRL` value, so it cannot tell which of them ran, and it catches the
  first version of revision 5 only in the whole `bist` run (sequence 7), not when run alone (`+only=start_in_reset`).
  The `bist` run now ends at 2.218 ms of simulated time against its 2.5 ms watchdog.
- The bound of one `pclk` period after `rst_n` asserts, for a `BIST_START` that must run after the sweep, holds in the
  RTL. In the layout the reset reaches the register file's synchronizer through the acknowledge's path, so an `rst_n`
  that asserts within that delay before a `pclk` edge, followed by a write one period after that edge, can still lose
  both starts. No simulation with delays covers it.
- No check of the project tells the TAP toggle's synchronizer behind its wrapper from two flops written inline
  (review case R29); the sign-off crossing check finds the two stages either way.
- A single record already in the destage output register does not hold a BIST start (the specification asks for an
  empty victim queue); the bench's second-start case uses four records.
- IDCODE stays at version 2 in revisions 3 to 5, so a tester cannot tell releases 1.3 to 1.6 apart by it.
- Weak spots of the patched testbench from revision 2: its lap bound after a hit catches little, so the order check
  carries the heat faults, and the case of a hit between two visits may skip one of its four subjects. Its
  random-start check is seen to fail on two broken sweeps (`make sweep-cases`, in CI).
- The protocol models hold no heat and no BIST crossing; on the patched copy at 4 threads on a loaded machine the
  `pipeline` run needed 377 s, over the 300 s limit of `make model`, which runs it at 8 threads.
- Still open from release 1.2: power comes from simulation without delays
  and from random test patterns; current density is checked for average current on the supply grids only; five
  reset faults that no port shows; `make sim-cases` runs outside `make signoff` and CI, and the survivor 6 proof in
  CI only; the header comment of `rtl/common/emap_clock_gate.sv` still calls the wrapper a root clock gate; and the
  tagged commit of release 1.2 still lists the skew miss in `signoff/pending`.
- CI (`.ci/run` on a fresh clone with an empty HOME) passed in 647 s on commit `b7200d9`, which holds release 1.6's
  sources with its records and notes. Its longest lanes are the locked bench's mutants of the bank and top.

Releases 1.5 (commit `f85d776`, tag `v1.5`, [runs/release_7.txt](runs/release_7.txt)), 1.4 (`0c83ddf`, `v1.4`,
[runs/release_6.txt](runs/release_6.txt)), 1.3 (`4fcfc7f`, `v1.3`,
[runs/release_5.txt](runs/release_5.txt)), 1.2 (`d37f365`, `v1.2`, [runs/release_4.txt](runs/release_4.txt)), 1.1
(`14ca1c3`, `v1.1`) and 1.0 (`342c66d`, `v1.0`) still build from their own commits; `make release-1.2-signoff` runs
release 1.2's own sign-off on this commit's rebuild of its layouts.

- For the chip team: [doc/integration.rst](doc/integration.rst) (outline, pin map, taps and their currents, current
  density, clocks, resets, budgets, test pins and what the views leave unchecked). For the test engineers:
  [doc/test.rst](doc/test.rst) (with test-mode power and revision 2's cases) and the scan chain description.
- Hand-off views: `make eco-bank top-rev5` builds those of release 1.6 (GDS, LEF, Liberty at each corner, netlist,
  SPEF at each corner and SDC) under `build/emap_bank_eco` and `build/emap_top_rev5`, and `make handoff` release
  1.2's. Views are built, not committed.

## Using the repository

The tools the project needs are the sign-off command `signoff` and the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), with the IHP SG13G2 kit under `$PDK_ROOT`. The protocol models
need `rumur` (Debian package), and the ECO's netlist difference needs the SMT solver `z3`.

- `make ci` is the test command. It runs the locked testbench, coverage and mutants at both levels on release 1.2's
  RTL through `signoff`, applies the patches of `eco/` and runs the patched testbench with coverage at both levels,
  runs the heat cases, the crossing checks with their bad cases, the bad sweeps of the evictor run and the start
  faults of revisions 3 and 4 put back into the RTL (`make revision4-cases`, `make revision5-cases`), places the
  bank, checks its floorplan, runs the bad cases of the project's checks, proves top survivor 6 and runs its bad
  cases, proves the bank's placed netlist equal to the RTL, and runs the early sign-off of both levels. The mutants of
  the patched design run in `make signoff` only.
- `make signoff` is the release run of 1.6. It builds release 1.2's layouts and views, applies the ECO to the bank,
  lays out the new top, runs the whole sign-off on `emap_bank_eco` and `emap_top_rev5`, then the project's checks
  (`make checks LEVEL_SUFFIX=_rev5`), the figures of the notes, the netlist simulations, the TAP simulation, the
  hand-off checks of the new top, the heat and crossing checks and the equivalence checks.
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
