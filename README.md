# Mirach-RF

Mirach-RF is the dynamically allocated vector register file of one GPU processing block, in ASAP7 at 1.06 GHz. It holds 64 KB of vector registers and 16 scalar registers per warp for 16 warp slots, collects up to three source operands for each issued warp instruction, delivers them to 16 lanes as two half-warps of 512 bits, and frees a warp's registers in batches of 16 once release commands show that every thread has retired them. The block is a top (`drf_top`) over four copies of a lane slice (`drf_slice`, four 256x128 SRAM macros each) and one control partition (`drf_ctrl`, with the 256x32 scalar SRAM).

![drf_top placed on its floorplan](runs/pictures/drf_top_place.png)

The block is not signed off. Every level has been placed on its floorplan at full size; the partitions meet setup at SS and the top misses it (see below). Clock trees, routing, GDS and the full sign-off run come next.

## Test command

    make ci

`.ci/run` installs what the checks use and runs it. It runs, for every level, the sign-off command's lock, design, bench and mutant checks; the flow for `drf_slice` through global placement with its constraint, macro, supply, floorplan and scan checks; `signoff run --early` on every level; and the floorplan check against a deliberately wrong orientation, which must fail.

`make model` runs the Murphi models (Debian package rumur), outside CI. `make place` builds every level to a placed database, partitions first.

## Tools

- `signoff`, the machine's sign-off command, which judges every level (`signoff/*.toml`). Only SIGNOFF PASS counts as signed off.
- Yosys with read_slang, OpenROAD and OpenSTA, Verilator, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), and rumur for the models.

## Targets and results

Figures from run `ci-0242` (CI, commit ec49d36), run `place-0254` (every level placed from an empty build, commit ec49d36), run `place-0328` (control and the top placed again at commit 8dbe849), run `ci-0342` (CI, commit 8ae5554) and runs `bench-c3`/`bench-c4` (commit 5717ce9); `runs/` holds the records. Placed timing is setup at SS with ideal clocks and placement parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Issue to first operands, no bank conflict | at most 7 cycles | 6 | ci-0242 |
| Sustained workload | at least 80% of peak | 80.8% (64.0% with three collectors) | ci-0242, bench-c3 |
| Testbench runs at every level | pass | 11 of 11 at each level | ci-0242 |
| Mutants caught (all / control logic) | 26 of 30 / 14 of 20 | top 30 / 18, slice 30 / 20, control 28 / 20 | ci-0342 (top, control), ci-0242 (slice) |
| Placed setup at SS, slice | WNS no worse than -47 ps | 0.0 ps | place-0254 |
| Placed setup at SS, control (rename path, R8) | WNS no worse than -47 ps | 0.0 ps; -1.2 ps, 1 endpoint with the fifth scan chain | place-0254, place-0328 |
| Placed setup at SS, top | WNS no worse than -47 ps | **-339.7 ps, 44 endpoints; -339.0 ps, 45 endpoints at 8dbe849 (missed)** | place-0254, place-0328 |
| Utilization, slice / control | 52% / 54% | 52.0% / 53.0% | place-0254 |
| Channels between partitions | at most 10 um | 9.72 um | place-0254 (floorplan check) |
| Scan chains | at most 1,000 flops, one domain | slice 6 of at most 754, control 5 of at most 871, top 7 | ci-0242, place-0254, place-0328 |
| SLVT share (placed) | at most 35% | slice 33.0%, control 13.1%, top 19.8% | place-0254 |
| Placed cells | about 112,000 | **193,547 (missed)** | place-0254 |
| Clock, hold at FF, transition, skew, insertion, IR drop, idle power, hold buffers | see the specification | not run yet | |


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
