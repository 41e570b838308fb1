# Mirach-RF

Mirach-RF is the dynamically allocated vector register file of one GPU processing block, in ASAP7 at 1.06 GHz. It holds 64 KB of vector registers and 16 scalar registers per warp for 16 warp slots, collects up to three source operands for each issued warp instruction, delivers them to 16 lanes as two half-warps of 512 bits, and frees a warp's registers in batches of 16 once release commands show that every thread has retired them. The block is a top (`drf_top`) over four copies of a lane slice (`drf_slice`, four 256x128 SRAM macros each) and one control partition (`drf_ctrl`, with the 256x32 scalar SRAM).

![drf_top placed on its floorplan](runs/pictures/drf_top_place.png)

The block is not signed off. Every level has been placed on its floorplan at full size and meets setup at SS within 5% of the period at placement (see below). Clock trees, routing, GDS and the full sign-off run come next.

## Test command

    make ci

`.ci/run` installs what the checks use and runs it. It runs, for every level, the sign-off command's lock, design, bench and mutant checks; the flow for `drf_slice` through global placement with its constraint, macro, supply, floorplan and scan checks; `signoff run --early` on every level; the floorplan check against a deliberately wrong orientation, which must fail; and the four-state reset simulation, also with a reset too short, which must fail. Run `ci-0656` (commit a7d2d38) passed in 18 min 42 s, and run `ci-0851` (commit e795f12) in 19 min 5 s.

`make model` runs the Murphi models (Debian package rumur), outside CI. `make place` builds every level to a placed database, partitions first, the top on the partitions' views from their placed databases. `make drf_slice-final` and `make drf_ctrl-final` take a partition on through its clock tree, global and detailed routing to `final.odb`, `final.gds` and `final.spef`; these stages are a first version that does not yet close (runs/clock-tree.rst). `scripts/reset_sim.sh` runs the four-state reset simulation in Icarus Verilog, and `scripts/slvt_share.tcl` and `scripts/hold_buffers.tcl` measure the SLVT share and the hold-buffer area of a level's database.

## Tools

- `signoff`, the machine's sign-off command, which judges every level (`signoff/*.toml`). Only SIGNOFF PASS counts as signed off.
- Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), and rumur for the models.

## Targets and results

Figures from run `ci-0656` (CI, commit a7d2d38), run `cov-0702` (coverage, commit a7d2d38's RTL and bench), run `scan-0712` (scan shift simulation), run `cts-0526` (the partitions' clock trees and global routes, in a scratch build), run `place-0632` (every level placed from an empty build, commit fde09be), runs `mut-0552` and `mut-0636` (mutants on the current bench), the local bench runs of commit 6dc525b and later, run `place-0254` (commit ec49d36) and runs `bench-c3`/`bench-c4`; `runs/` holds the records. Placed timing is setup at SS with ideal clocks and placement parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Issue to first operands, no bank conflict | at most 7 cycles | 6 | mut-0636 (bench) |
| Sustained workload | at least 80% of peak | 85.3% (70.0% with three collectors) | mut-0636 (bench), local run of commit 2d67f86 |
| Testbench runs at every level | pass | 11 of 11 at each level | ci-0656 |
| Mutants caught (all / control logic) | 26 of 30 / 14 of 20 | top 30 / 18, control 29 / 20, slice 30 / 20 | ci-0656 |
| Coverage of the top's bench | 90% of lines and branches | 100% of lines, 99.7% of branches | cov-0702 |
| Placed setup at SS, slice | WNS no worse than -47 ps | 0.0 ps | place-0632 |
| Placed setup at SS, control (rename path, R8) | WNS no worse than -47 ps | -3.6 ps, 23 endpoints | place-0632 |
| Placed setup at SS, top | WNS no worse than -47 ps | -33.6 ps, 2 endpoints; -43.5 ps, 1 endpoint at commit 7859739 | place-0632, place-0930 |
| Utilization, slice / control | 52% / 54% | 52.0% / 53.5% | place-0632 |
| Channels between partitions | at most 10 um | 9.72 um | place-0632 (floorplan check) |
| Scan chains | at most 1,000 flops, one domain | slice 6 of at most 754, control 5 of at most 871, top 7 own chains; partition chains 2 flops longer at the top | place-0632 |
| SLVT share (placed) | at most 35% | slice 33.0%, control 12.2%, top 18.0% | place-0632 |
| Four-state reset simulation | no output unknown after reset | none unknown over 300 cycles | reset_sim on commit dd4c500 |
| Scan shift simulation | every chain shifts | 36 of 36 chains | scan-0712 on place-0632's databases |
| Placed cells | about 112,000 | **193,555 (missed)** | place-0632 |
| Flop clock arrival spread in a partition, at SS | skew at most 100 ps through the hierarchy | slice 38.6 ps, control 43.7 ps (partition only) | cts-0526 |
| Insertion delay inside a partition, at SS | at most 300 ps (595 ps through the hierarchy) | **slice 334 ps, control 336 ps mean (missed)** | cts-0526 |
| Setup at SS after the partitions' trees | no negative slack | **slice -289.8 ps, control -184.7 ps, at the partition gate's enable (missed)** | cts-0526 |
| Hold at FF, transition, IR drop, idle power, routed hold buffers, flat timing | see the specification | not run yet | |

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
