# Jauja-EMAP: extent map and eviction engine

The extent map and eviction engine of a hybrid drive controller keeps the map from host LBA extents to NAND cache
pages. It answers lookups, splits and trims extents on overlapping writes, and evicts cold entries to the flash
channel controller through a destage port. It is built in IHP SG13G2 at 137.5 MHz as a top level, `emap_top`, that
holds four hardened bank partitions, `emap_bank`, and 13 SRAM macros, with full scan, memory BIST and an IEEE 1149.1
TAP.

<img src="doc/images/emap_top_placed.png" width="420" alt="Placed top level: four banks around the spine">

## Status

The design is **not signed off**. Both levels are synthesized and placed at full size with scan stitched, the
testbench passes every run at both levels, and the placed netlists are proved equal to the RTL. Clock tree, routing,
GDS and the whole sign-off run are not done yet, so the layout, power, drop and sign-off timing rows below are open.
Open items stand in [signoff/pending](signoff/pending).

The figures below come from the CI run of commit `7aa58bf` (`make ci` on a clean clone), unless a row names a run in
[runs/](runs/).

| Target | Specification | Measured | State |
| --- | --- | --- | --- |
| Core clock | 137.5 MHz, slow corner, 5% OCV, 0.22 ns setup uncertainty | placed setup slack: bank +0.553 ns, top +0.032 ns (ideal clocks, before the tree) | open until routed |
| Lookup latency | at most 9 cycles | 8 cycles (`FIGURE lookup_latency_cycles`) | met in the testbench |
| Throughput, spread traffic | one command per cycle | 100% (`FIGURE spread_accept_pct`), also with every command of a bank on one bucket | met in the testbench |
| Cells, bank | about 17,000 (ceiling 34,000) | 16,473 synthesized, 18,950 placed | met |
| Cells, top's own logic | about 14,000 (ceiling 28,000) | 17,246 synthesized at queue depth 8, 22,686 placed | above the estimate, under the ceiling |
| Bank outline | 2:1 at 52% utilization | 1,353.60 x 676.62 um core, 52.9% at placement | open until routed |
| Scan | 16 chains, each within 1% of the longest | bank segments 872 to 873 flops; top chains stitched | open until the final chain report |
| Testbench on RTL | every run passes | 12 of 12 runs pass at both levels | met |
| Mutants | 85% of 30, 70% of 20 in control logic | top 66.7%, bank 70% | open |
| Equivalence | placed netlist equal to RTL | proved at both levels | met at placement |
| Hold, skew, hold-buffer area, idle power, static drop, DRC, LVS | see the statement of work | not run | open |

## Using the repository

The tools the project needs are the sign-off command `signoff` and the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), with the IHP SG13G2 kit under `$PDK_ROOT`.

- `make ci` is the test command. It runs the testbench and mutants at both levels through `signoff`, places the bank,
  checks its floorplan, proves its placed netlist equal to the RTL, and runs the early sign-off of both levels.
- `make place-bank`, `make place-top` build each level through global placement with scan stitched.
- `make model` runs the protocol models (outside CI).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with pipeline, credits, floorplan, clocking and power.
- [doc/interface.rst](doc/interface.rst): ports, command and result words, registers, ordering and resets.
- [doc/constraints.rst](doc/constraints.rst): clocks, modes, port budgets and every timing exception.
- [doc/design_review.rst](doc/design_review.rst): the review cases and what covers each.
- [runs/](runs/): the run table and the records of runs that decided something.
