# Mirach-RF

Mirach-RF is the dynamically allocated vector register file of one GPU processing block, in ASAP7 at 1.06 GHz. It holds 64 KB of vector registers and 16 scalar registers per warp for 16 warp slots, collects up to three source operands for each issued warp instruction, delivers them to 16 lanes as two half-warps of 512 bits, and frees a warp's registers in batches of 16 once release commands show that every thread has retired them. The block is a top (`drf_top`) over four copies of a lane slice (`drf_slice`, four 256x128 SRAM macros each) and one control partition (`drf_ctrl`, with the 256x32 scalar SRAM).

![drf_slice routed](runs/pictures/drf_slice_final.png)

The block is not signed off. Both partitions are routed to GDS with no DRC or antenna violation and have a full sign-off run, which fails on setup slack (about -60 ps at SS), clock slew and pin slew; those misses stand in `signoff/pending`. The top is placed, has its clock tree on the partitions' routed views and routes globally without overflow since a channel was left above the control partition (run top-1440); its detailed routing first stopped in pin access on four partition pins half a track off the top's M5 tracks, and with the partitions on a 0.432 um grid (run top-1512) it passes pin access; the top's final layout, GDS and layout sign-off are still to come, and its setup after global route is -528 ps. The RTL is not frozen: control's setup miss runs through the write-back inputs and may need a logic change.

## Test command

    make ci

`.ci/run` installs what the checks use and runs it. It runs, for every level, the sign-off command's lock, design, bench and mutant checks; the flow for `drf_slice` through global placement with its constraint, macro, supply, floorplan and scan checks; `signoff run --early` on every level; the floorplan check against a deliberately wrong orientation, which must fail; and the four-state reset simulation, also with a reset too short, which must fail. Run `ci-1350` (commit 5b98bf3) passed in 14 min 44 s, run `ci-1458` (commit 03cfcc8) in 14 min 18 s and run `ci-1514` (commit 1df2dea) in 12 min 33 s, each on a clean clone with an empty HOME.

`make signoff` builds every level to its final layout, partitions first and the top on the partitions' routed views, runs the sign-off command on each level with `--record`, and then the project's own checks (`scripts/own_checks.sh`). `make LEVEL-final` takes one level to `final.odb`, `final.gds`, `final.spef` and `final.v`. `make own-checks-bad` runs each own check on its bad input (`tests/cases/own_checks`). `make model` runs the Murphi models (Debian package rumur), outside CI. `scripts/reset_sim.sh` runs the four-state reset simulation in Icarus Verilog and `scripts/scan_sim.sh` the scan shift simulation through every chain.

## Tools

- `signoff`, the machine's sign-off command, which judges every level (`signoff/*.toml`). Only SIGNOFF PASS counts as signed off.
- Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout's Python module, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), and rumur for the models.

## Targets and results

Figures from run `ci-1350` (CI, commit 5b98bf3), run `top-1440` (the top placed, its tree and global route, with the channel above control, commit 30083b4), run `cov-1040` (coverage, RTL of commit 54fb4d3), run `route-1156` (the partitions' trees, routes and final layouts), run `signoff-1405` (`make signoff`: the partitions' sign-off and the top's placement and tree), run `own-1440` (the own checks on route-1156's layouts), and earlier runs where named; `runs/` holds the records (`runs.rst`, `clock-tree.rst`, `signoff.rst`). Timing is at SS (0.63 V, 100 C) for setup and FF for hold.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Issue to first operands, no bank conflict | at most 7 cycles | 6 | ci-1350 (bench) |
| Sustained workload | at least 80% of peak | 85.3% (70.0% with three collectors) | ci-1350 (bench), local run of commit 2d67f86 |
| Mutants caught (all / control logic) | 26 of 30 / 14 of 20 | top 29 / 18, control 29 / 20, slice 30 / 20 | ci-1350 |
| Coverage of the top's bench | 90% of lines and branches | 100% of lines (896), 99.7% of branches (290 of 291) | cov-1040 |
| Routed, DRC and antenna, slice / control | no violation | 0 / 0 after detailed routing; sign-off drc and routing pass | route-1156, signoff-1405 |
| Setup at SS, routed, slice | no negative slack | **-64.6 ps, 276 endpoints (missed)** | signoff-1405 |
| Setup at SS, routed, control | no negative slack | **-54.5 ps, 257 endpoints (missed)** | signoff-1405 |
| Hold, routed, slice / control | no negative slack | **-9.4 ps at FF, 6 scan endpoints (missed)** / +0.8 ps | signoff-1405 |
| Clock slew at the flops (sign-off, TT) | at most 60 ps | **slice 186.5 ps, control 90.5 ps (missed)** | signoff-1405 |
| Insertion delay inside a partition, at SS | at most 300 ps | **slice 301.0 ps mean (337.8 ps on flat timing, missed)**, control 200.9 ps mean | route-1156 |
| Insertion delay through the hierarchy | at most 595 ps | top flops 578 ps, partition flops 568 to 587 ps (after the top's tree, before routing) | signoff-1405 |
| Top's tree to the partition pins | at most 250 ps | slices 241 ps, **control 352 ps (missed)** | top-1440 |
| ECO headroom | at most 4% of instances | slice 2.46%, control 0.74% | own-1440 |
| Idle standard-cell power | at most 15% of full load | slice 7.4%, control 13.8%; the block's figure needs the top's layout | own-1440 |
| IR drop, partition share | at most 0.6% | slice 0.345%, control 0.552% | own-1440 |
| SLVT share, routed | at most 35% of cells | slice 28.2%, control 15.9% | own-1440 |
| Utilization, slice / control | 52% / 54% at placement | 51.4% / 53.1% placed; 54% / 57% routed | ci-1350, route-1156 |
| Placed setup at SS, top | WNS no worse than -47 ps | -12.6 ps, 2 endpoints (65.9% utilization) | top-1440 |
| Top global route | no overflow | 0, with 9.72 um of rows above control (17,323 without them, signoff-1405) | top-1440 |
| Setup at SS after the top's global route | no negative slack | **-166.2 ps, TNS -30,131 ps (missed)**; hold +5.0 ps | top-1440 |
| Placed cells | about 112,000 | **193,555 at place-0632 (missed)** | place-0632 |
| Scan chains | at most 1,000 flops, one domain | slice 6 of at most 754, control 5 of at most 871, top 7 own chains | ci-1350 (slice), place-0632 |
| Four-state reset simulation | no output unknown after reset | none unknown over 300 cycles | ci-1350 |
| Scan shift simulation | every chain shifts | 36 of 36 chains on the placed databases of place-0632; not run on this RTL | scan-0712 |
| Flat timing through the hierarchy, top sign-off, GDS of the top | see the specification | not run: the top has no routed layout | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `drf_pkg` first |
| `tb/`, `model/` | top-level testbench, its reference model, and the Murphi models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/`, `scripts/` | Yosys and OpenROAD scripts by stage, and the project's own checks |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, design review, models and integration notes |
| `runs/` | run table, run records, layout pictures |
