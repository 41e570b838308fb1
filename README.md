# Mirach-RF

Mirach-RF is the dynamically allocated vector register file of one GPU processing block, in ASAP7 at 1.06 GHz. It holds 64 KB of vector registers and 16 scalar registers per warp for 16 warp slots, collects up to three source operands for each issued warp instruction, delivers them to 16 lanes as two half-warps of 512 bits, and frees a warp's registers in batches of 16 once release commands show that every thread has retired them. The block is a top (`drf_top`) over four copies of a lane slice (`drf_slice`, four 256x128 SRAM macros each) and one control partition (`drf_ctrl`, with the 256x32 scalar SRAM).

<img src="runs/pictures/drf_top_final.png" width="480" alt="drf_top routed, run clean-0920">

The top as routed in run clean-0920 (`make signoff` from an empty build folder at commit 1ad4fe3); control's and the slice's layouts are under Layouts below.

The block is not signed off, and release 1.0 has not been made.

- **One run from an empty build folder, at one commit**: run `clean-0920` (`make -k -j2 THREADS=7 signoff` on a clean clone of commit 1ad4fe3, on a new machine, begun 09:44 on 2026-12-22) built every level. The sign-off command gave **SIGNOFF PASS at `drf_ctrl`, `drf_slice` and `drf_ctrl_eco`**, and SIGNOFF OPEN at `drf_slice_eco` (electrical: 11 pins over 90 ps, worst 120.5 ps). Each partition's figures equal those of its earlier layout of record to the 0.1 ps, and control's and the slice's layout pictures came out byte for byte the same. The top's four ECO rounds began from the same figures as runs top-2312 to top-0427, its fourth round moved nothing (commit 1162b0d), and its final layout was written; by the third round's extraction setup is +8.91 ps, hold +4.71 ps, and 30 pins are over 120 ps. The top's sign-off was still running when this work landed. Items it had reported by then: **setup and hold met at every corner in both modes** (its slack item failed only on the `drf_top:slack` pending row, which no longer names a miss and is removed), size, structure, design, parasitics, grid, crossings, corners, placement, equivalence, rtl, clocks, constrained, exceptions, sdc, power, bench, coverage, routing, lvs, macros, ir, gatesim and mutants pass (read at 15:18; drc was still running), and electrical is open with **30 pins over 120 ps**, worst `wire18906/A` at 260.0 ps. Its other items, the top's revision and the own checks had not ended, so no other figure of them at 1ad4fe3 is given here (`runs/runs.rst`).
- **New ECO rule, not yet run on the top**: commit 08827a6 gives a net of one load that no driver size mends a BUFx12f halfway between driver and load, at the top only, for the detoured crossing nets that keep the top's slew open. A scratch round on control's database with a 75 ps limit (run split-1140) inserted six such repeaters and ended normally; its effect on the top is not known.

- **Closed, the partitions' base**: control and the slice were rebuilt from an empty build folder and signed off on those layouts: control in run `signoff-2051` (SIGNOFF PASS, setup +2.1 ps at SS, hold +5.1 ps at FF, worst slew 107.8 ps, die 8,751.5 um2 against its 8,752 um2 goal) and the slice in run `signoff-2159` (SIGNOFF PASS, setup +9.3 ps, hold +5.1 ps, worst slew 107.9 ps, die 21,303.8 um2 against 21,450 um2), both at commit d77073f on the layouts of runs clean-1938 and top-2110 (`runs/signoff.rst`).
- **Closed, control's revision**: run `signoff-2338` gave SIGNOFF PASS at `drf_ctrl_eco` (commit 17655dd): setup +1.6 ps, hold +0.8 ps with the 10 ps uncertainty, worst slew 88.8 ps against 90 ps, 1.64% of the base's cells added, resized or moved by the frozen check's count, netlist proved equivalent to the base's; the revision's own checks on grid, macros, clock nets, constraints and share pass (run eco-own-0021).
- **Open, the top's base**: run `signoff-0627` (commit ca969b3) signed off the rebuilt top. Verdict SIGNOFF FAIL. Its clock item passes, and its only failure is a `drf_top:clocks` pending row that is now stale; the row is removed. Setup is **-0.47 ps** at SS on one endpoint, `rst_reg` to `writeback_valid_reg`. Hold is met at every corner in both modes. **29 pins are over 120 ps** at SS, the worst `place9958/A` at 325.9 ps. Both items are open in `signoff/pending`. The slew pins are long single-load repeater nets in the channels: the router detoured them to two or three times their span, and the ECO rounds' `repair_design` does not buffer them (`runs/top-setup.rst`). The setup miss came from the fourth ECO round, which moved `place9959`; the third round had ended at +8.91 ps. Commit 1162b0d makes the last round move nothing. Run top-0645 ran the fourth round again under it (the round moved nothing) and was in its route when the machine was replaced, so no final layout at 1162b0d exists. The own checks on the same layouts (run own-0628) give:
  - flat timing: setup -0.5 ps at SS, and hold -2.3 ps at FF on 4 endpoints in slice 1's command registers (signoff-1831 had -423.5 ps and -85.7 ps);
  - insertion through the hierarchy: 492.6 ps at SS, within 595 ps;
  - skew: 111.3 ps at SS and 104.8 ps at FF, against 100 ps;
  - the top's tree to the slices' pins: 256.5 to 269.4 ps at SS, against 250 ps; to control's pin, 233.5 ps;
  - idle power: 15.6% of full load, against 15%;
  - the SLVT share, hold-buffer area, ECO headroom, scan shift and reset simulations all pass.
- **Open, the slice's revision**: run `signoff-0607` (commit ca969b3) on run slice-eco-0339's layout. Setup is +2.2 ps and hold +1.0 ps with the 10 ps uncertainty. The frozen, equivalence and routing checks pass, and 2.75% of the base's cells were changed. The revision's own checks pass (run eco-own-0717). Electrical fails with **9 pins over 90 ps**, the worst `place13620/A` at 153.1 ps after the third round moved its driver, and a gate copy's clock pin at 112.6 ps at FF. Commit 4ba5646 moved the clock inputs that had been at 107.9 ps, and they are no longer over the limit. Run slice-eco-0645, the third round again under 1162b0d, was stopped by the machine's memory limit in its route. In run clean-0920 (commit 1ad4fe3) the revision's third round moved nothing, and the sign-off gives SIGNOFF OPEN with setup +2.2 ps, hold +1.0 ps, the same 492 / 316 / 137 cells changed, and **11 pins over 90 ps**, worst `place13619/A` at 120.5 ps.
- **Open, the top's revision**: it needs both partitions' revision views and the top's base, and it has not run.
- **Open, release 1.0**: not made. The hand-off views (`make handoff`) were written for the partitions' base (run handoff-2319) and for control's revision (run handoff-0115); `make release` has not run.

What changed in the last sessions (records in `runs/`):

- **ECO rules from the top's and the slice's rounds** (`top-setup.rst`, `eco.rst`):
  - a buffer that drives other clock buffers stays in place (commit ca969b3); the top's third round had moved its trunk root 76 um and ended at -63.14 ps;
  - the last round of a chain moves no driver (commit 1162b0d);
  - in the revision, a clock cell driven directly by a clock port, with its input over the limit, moves to the middle between the port and its loads (commit 4ba5646). This brought the slice's clock inputs from 107.9 ps to under 90 ps.
- **The top signed off on its rebuilt layout** (`signoff.rst`): the clock item passes. Flat timing through the hierarchy went from -423.5 to -0.5 ps for setup, and from -85.7 to -2.3 ps for hold.
- **The ECO stage is in the chain** (`eco.rst`). Four rounds on each level's routed database, each on the extraction of the round before: a register whose whole leaf clock net has room takes a later clock, a tie far from its load moves beside it, a clock buffer whose sinks are over the slew limit moves to their middle, slew drivers take the smallest stronger size of their kind, new slew buffers take BUFx12f, setup is repaired by sizing and threshold and pin swaps 10 ps over zero, hold with the flow's 5 ps margin and from the reset ports as shift mode times them, and only the touched nets are routed again. A router stop on a pin without access (DRT-1231) reruns the route with that net's wires removed.
- **The top's wires across the slices' row** (`top-setup.rst`): every crossing wire is repeated on a planned route down the channels between the slices, each reset copy is kept, and global route chooses layers by resistance; global route went from -195.9 ps (run top-0110) to +9.6 ps with no overflow (run top-0915).
- **The next stepping's revision** (`eco.rst`): three rounds on each level's final base with a hold uncertainty of 10 ps and a transition of 90 ps. A round with no pin over the slew or capacitance limit no longer runs `repair_design` (commit 17655dd), since control's third round buffered nets inside the margin and came back at -3.87 ps.
- **Mutants**: the slice's two survivors change only the edges of the gated slice clock, which the sign-off bench cannot see; a gating simulation in CI fails on both (`mutants.rst`).
- **Mutant proofs**: the top's two survivors are proved not to change an output, the write queue's counter bit under any inputs and the register port's flag at the specified clock ratio, each proof also failing on its bad input; CI runs them (`mutants.rst`, runs mut-1404 and mut-1451).
- **ECO rules from the clean run** (`eco.rst`): a round leaves setup alone where it already meets, a slew driver that no size mends moves to the middle of its loads, and a BUFx24 keeps its size. With them both partitions' base rounds end with nothing failing and no pin over 120 ps (runs clean-1938 and top-2110).
- **`make release`** is one `make signoff` with the sign-off command's release bars on every run.
- **The top's global-route stage** (`top-setup.rst`): the installed router stops in its 3D maze step (GRT-0183) when it routes a repaired net again incrementally, so at the top that stage's slew repair times on the placement estimate and each incremental route is a whole route (trial top-gr-2301: setup +0.68 ps, hold +5.05 ps by its estimate, no overflow).
- **ECO rounds** move a slew driver to its loads only when it has two loads or more (commit 629bf09): the top's crossing repeaters had moved onto their next repeater.
- **Own checks** judge the clock tree at SS and FF and include the four-state reset simulation; `make handoff` writes plain SDC from the final layout (run for the partitions' base in run handoff-2319).

**RTL freeze** was declared at commit e1e8c74. The changes after it, each with the report or review finding that called for it:

- the top's port stages capture every cycle on ungated flops, the operand stage is a two-entry ring that `opd_ready` reaches only through its pointers and status, and the ports close after the third edge of a core reset through registered copies in each pin strip (the design review, R16 to R18, from signoff-1831's -456 ps on `wb_valid` and -26 ps on `opd_valid`);
- control's write-back pins on its south edge with 45% of the period (R20, from signoff-1831's -54.5 ps), and its `opd_stage_ready` pin beside them (R26);
- the slice's collector select and its banks' hits registered one-hot a cycle ahead, and the fill registered before the write buffer's slot gates (signoff-1831's -64.6 and -46.2 ps).

An independent review of these changes against the requirements and the changed specification found eight faults (R21 to R28, `doc/design_review.rst`); each is fixed in the specification or the RTL, or listed as open, with its covering test. Shift mode now keeps the two clocks asynchronous (R19). On the changed RTL the benches cover 100% of the lines and branches of each partition's RTL (signoff-0112); the top's coverage was last measured on the frozen RTL (cov-1645: 100% of lines, 99.7% of branches).

## Test command

    make ci

`.ci/run` installs what the checks use and runs it. It runs, for every level, the sign-off command's lock, design, bench and mutant checks; the flow for `drf_slice` through global placement with its constraint, macro, supply, floorplan and scan checks; `signoff run --early` on every level; the floorplan check against a deliberately wrong orientation, which must fail; the four-state reset simulation, also with a reset too short, which must fail; the slice's gating simulation, also on three mutated copies of the RTL, which must fail; and the proofs that the top's two surviving mutants change no output (`tests/cases/mutants/proofs.sh`), each also run on a bad input on which it must fail. Run `ci-1350` (commit 5b98bf3) passed in 14 min 44 s, run `ci-1830` (commit 3d355b4) in 14 min 51 s, run `ci-2046` (commit 061d876) in 13 min 8 s, run `ci-0212` (commit 6fc0269, with the post-freeze changes) in 14 min 11 s, run `ci-0645` (commit e98a4e4, with the ECO stage, the top's crossing step and the gating simulation) in 21 min 59 s while routing and ECO runs used the other cores, and run `ci-0837` (commit 40203ef) in 23 min 10 s, run `ci-1330` (commit 2b7c265) in 8 min 23 s, run `ci-1404` (commit 8b009de) in 24 min 21 s run `ci-1829` (commit 1d4dd62, with the mutant proofs) in 24 min 9 s run `ci-0021` (commit 19675a1) in 23 min 16 s run `ci-0048` (commit 6e53c32) in 23 min 31 s run `ci-0211` (commit a11dbe3) in 22 min 59 s run `ci-0428` (commit ca969b3) in 21 min 14 s, and run `ci-1420` (commit 08827a6, on the new machine) in 10 min 40 s, the six before it while layout runs used 14 of the 15 cores, each on a clean clone with an empty HOME (`runs/ci.rst`).

`make signoff` builds every level to its final layout, partitions first and the top on the partitions' routed views, runs the sign-off command on each level with `--record`, and then the project's own checks (`scripts/own_checks.sh`: flat timing at SS and FF, insertion and skew through the hierarchy at SS and FF, the IR-drop split, idle power, SLVT share, hold-buffer area, ECO headroom, the scan shift simulation and the four-state reset simulation). `make LEVEL-final` takes one level to `final.odb`, `final.gds`, `final.spef` and `final.v`. `make LEVEL-eco` runs the ECO stage, four rounds of `flow/eco_extract.tcl`, `flow/eco.tcl` and `flow/eco_route.tcl` (through `scripts/eco_route.sh`), on a routed level into `8_eco.odb`, keeping the wires of every net that a round does not touch; the final stage takes its result (`runs/eco.rst`). `eco/eco.mk` adds the next stepping's revision (hold uncertainty 10 ps, transition 90 ps): `make LEVEL-eco-final` runs three rounds with the patched constraints of `eco/` into `build/eco/LEVEL`, `make signoff-eco` signs it off with `signoff/LEVEL_eco.toml`, `make handoff` writes both revisions' views into `build/handoff` (each mode's SDC as plain SDC written from the final layout), and `make release` runs `make signoff` once with the sign-off command's release bars (`--release`), under which an open item fails; `make signoff` includes `signoff-eco`. None of these targets has run to its end yet. `make own-checks-bad` runs each own check on its bad input (`tests/cases/own_checks`). `make model` runs the Murphi models (Debian package rumur), outside CI. `scripts/reset_sim.sh` runs the four-state reset simulation in Icarus Verilog and `scripts/scan_sim.sh` the scan shift simulation through every chain. `scripts/gating_sim.sh` simulates the slice alone in Verilator and requires its first-level clock gate to pass exactly the edges after a reset or a bank's command, read or merge-read flag, and `tests/cases/gating/bad_inputs.sh` requires it to fail on mutated copies of the RTL.

## Tools

- `signoff`, the machine's sign-off command, which judges every level (`signoff/*.toml`). Only SIGNOFF PASS counts as signed off.
- Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout's Python module, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), and rumur for the models.

## Targets and results

Figures come from the runs named in each row; `runs/` holds their records (`runs.rst`, `clock-tree.rst`, `signoff.rst`, `checks.rst`, `eco.rst`). The runs are:

- `signoff-2051`, `signoff-2159`: `make signoff-drf_ctrl` and `make signoff-drf_slice` at commit d77073f, on the partitions' layouts of record, rebuilt from an empty build folder (runs clean-1356, clean-1828, clean-1938 and top-2110, all in one folder on a clean clone; `runs/runs.rst` gives the commit of each stage);
- `signoff-2338`: `signoff run signoff/drf_ctrl_eco.toml --record -j 3` at commit 17655dd on control's revision (runs ctrl-eco-2051 and ctrl-eco-2315);
- `clean-0920`: `make -k -j2 THREADS=7 signoff` on a clean clone of commit 1ad4fe3 with an empty build folder, on a new machine; its sign-off steps ran the sign-off command with `--record` on each level in turn;
- `split-1140`: one ECO round of commit 08827a6's `flow/eco.tcl` in a scratch folder, on control's third-round database of clean-0920, with the rule switched on and the slew limit lowered to 75 ps, to run the new rule's code;
- `signoff-0627`: `signoff run signoff/drf_top.toml --record -j 8` at commit ca969b3 on the top's layout of runs top-2312, top-0023 (rounds 1 and 2, commit 629bf09) and top-0427 (rounds 3 and 4 and the final stage, commit ca969b3), with the partitions' layouts of record;
- `own-0628`: `THREADS=4 scripts/own_checks.sh eco flat clock power slvt hold scan reset` at commit ca969b3 on the same layouts;
- `signoff-0607`, `eco-own-0717`: `signoff run signoff/drf_slice_eco.toml --record -j 3` and the revision's own checks for the slice, at commit ca969b3, on the slice's revision layout of run slice-eco-0339 (commit 4ba5646);
- `slice-eco-2224`, `slice-eco-0035`, `slice-eco-0211`, `slice-eco-0339`: the slice's revision rounds (`runs/eco.rst`);
- `top-0326`, `top-0427`, `top-0645`: the top's third and fourth ECO rounds again after the trunk-root move and after the last-round rule (`runs/top-setup.rst`);
- `top-2110`, `top-2312`: the top's base layout on the partitions' layouts of record, with the trials of its global-route stage (`runs/top-setup.rst`);
- `handoff-2319`, `handoff-0115`: `make build/handoff/base/drf_ctrl/.done build/handoff/base/drf_slice/.done` at commit 17655dd, and `make build/handoff/eco/drf_ctrl/.done` at commit 86b70a6 (which wrote control's revision views again first, since its configuration's stamp had changed);
- `signoff-0748`, `signoff-0756`: `make signoff-drf_ctrl` and `make signoff-drf_slice` at commit abbacc0, with the pending rows of commit 7dd9c1e, on the layouts of the ECO stage (runs eco-0440 to eco-0650) and final-0722 (commit e98a4e4);
- `signoff-1753`: `make signoff-drf_ctrl` at commit 2c38012 on control's layout from the empty build folder of run clean-1356;
- `top-timing-1130`: the sign-off's slack, clocks, electrical, corners, parasitics, sdc, constrained and exceptions items on the top's layout of top-final-1059 (commit ad04699);
- `top-eco-1242`: the top's third ECO round at commit 7a236c8, by its own extraction;
- `eco-rev-1215`, `eco-rev-1254`: control's revision rounds at commit 7a236c8 and on the working tree of commit 2b7c265;
- `top-0552`: the top's flow through detailed routing at commit 288a269 on the partitions' second-round views, and its first ECO round's extraction;
- `signoff-1831`: `make signoff` at commit d97fcc7, on the layouts of route-1156 and top-1610; its own checks ran with the scan simulation's fix of commit b65bb24 and ended at 21:27;
- `own-1820`: the own checks by hand on the same layouts, with the same figures as signoff-1831's own checks;
- `scan-1910`: the scan simulation with the clock gates modelled;
- `cov-1645`: coverage on the frozen RTL;
- `top-1610`: the top's detailed route and final layout (commit 1669c25);
- `route-1156`: the partitions' trees and routes;
- `ci-0428`: CI (commit ca969b3).

Timing is at SS (0.63 V, 100 C) for setup and FF for hold.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Issue to first operands, no bank conflict | at most 7 cycles | 6 | signoff-1831 (bench) |
| Sustained workload | at least 80% of peak | 85.3% (70.0% with three collectors) | signoff-1831 (bench), local run of commit 2d67f86 |
| Mutants caught (all / control logic) | 26 of 30 / 14 of 20 | top 30 / 18, control 30 / 20, slice 28 / 20 on the changed RTL; survivors: top 95 (a register port flag), proved to change no output while each `csr_clk` period holds two rises of `clk` (the specified rates give five or six), and 99 (a write queue delay counter that counts 2, 3, 0 instead of 2, 1, 0), proved equivalent, each proof failing on its bad input | fn-3, fn-slice-1, fn-ctrl-2, mut-1404, mut-1451 |
| Coverage of the top's bench | 90% of lines and branches | 100% of lines (896), 99.7% of branches (290 of 291), no exclusion | cov-1645 |
| Routed, DRC, every level | no violation | slice and control rebuilt: router 0, sign-off drc (on a sample of windows), lvs and routing pass; top: router 0, sign-off lvs and routing pass on the new layout, drc not known: the run ended, but its drc verdict was not read before the machine was replaced (`runs/signoff.rst`) | signoff-2159, signoff-2051, signoff-0627 |
| Setup at SS, slice / control | no negative slack | +9.3 ps / +2.1 ps on the layouts of record (were +8.9 / +3.8 ps in signoff-0756 / signoff-0748) | signoff-2159, signoff-2051 |
| Setup at SS, top (partitions as views) | no negative slack | **-0.47 ps on one endpoint** (`rst_reg` to `writeback_valid_reg`, after the fourth ECO round moved `place9959`); met in shift mode | signoff-0627 |
| Hold, slice / control / top | no negative slack | +5.1 ps / +5.1 ps / +2.2 ps at FF, met at every corner in both modes | signoff-2159, signoff-2051, signoff-0627 |
| Flat timing through the hierarchy | no negative slack | **setup -0.5 ps at SS (1 endpoint); hold -2.3 ps at FF on 4 endpoints** (slice 1's command registers); were -423.5 ps and -85.7 ps on 1,062 endpoints in signoff-1831 | own-0628 |
| Clock slew at the flops (TT) | at most 60 ps | slice 48.4 ps, control 44.0 ps, top within the limit (the sign-off's clock item passes) | signoff-2159, signoff-2051, signoff-0627 |
| Pin slew at SS | at most 120 ps | slice 107.9 ps, control 107.8 ps at worst, none over; top **29 pins over, up to 325.9 ps** (`place9958/A`), long repeater nets detoured by the router | signoff-2159, signoff-2051, signoff-0627 |
| Insertion delay through the hierarchy | at most 595 ps | 492.6 ps at SS, 356.5 ps at FF (656.0 ps in signoff-1831) | own-0628 |
| Skew through the hierarchy | at most 100 ps | **111.3 ps at SS, 104.8 ps at FF (missed)**; 246.2 ps in signoff-1831 | own-0628 |
| Insertion inside a partition | at most 300 ps | mean arrival at the port registers at SS: slice 244.2 ps, control 190.7 ps (skew 58.0 and 32.2 ps) on the layouts of record; route-2345's range from the clock port, by the flow's report: slice 210.1 to 288.7 ps, control 187.6 to 229.0 ps; the flat own check has not run on the new layouts | signoff-2159, signoff-2051, route-2345 |
| Top's tree to the partition pins | at most 250 ps | **slices 256.5 to 269.4 ps at SS (missed)**, control 233.5 ps; 193.7 to 204.9 and 155.6 ps at FF | own-0628 |
| ECO headroom | at most 4% of instances | slice 0.98%, control 0.46%, top 2.24% | own-0628 |
| Idle standard-cell power | at most 15% of full load | **block 15.6% (missed)**: slice 13.3%, control 14.8%, top's own cells 23.6% (12.33 mW idle against 79.17 mW at the workload; 11.3% in signoff-1831, before the top's ungated port stages) | own-0628 |
| IR drop | at most 0.6% in a partition, 2.4% at the top | slice 0.364%, control 0.373% on the layouts of record; top 1.65% on the first pass; signoff-0627's ir item passed, its figure was lost with the machine | signoff-2159, signoff-2051, signoff-1831, signoff-0627 |
| SLVT share, routed | at most 35% of cells | slice 25.7%, control 16.3%, top 10.4% | own-0628 |
| Hold buffers | under 10% of cell area | slice 1.87%, control 0.79%, top 5.85% | own-0628 |
| Utilization, slice / control | 52% / 54% at placement | 51.7% / 52.8% placed; slice 53.7% routed on its layout of record, control 57% routed | place-1112, signoff-2159, route-1156 |
| Placed setup at SS, top | WNS no worse than -47 ps | -12.6 ps, 2 endpoints (65.9% utilization) | top-1440 |
| Top global route | no overflow | 0 (top-0552, with -resistance_aware) | top-0552 |
| Placed cells | requirements' estimate about 112,000; corrected plan about 197,000 (4 x 37,700 + 27,300 + 19,200) | 197,251 placed (4 x 37,688 + 27,310 + 19,189), 219,992 routed; **missed against the estimate**, within 0.2% of the corrected plan | place-1112, top-1512, top-1610 |
| Scan chains | at most 1,000 flops, one domain | 36 chains: slice 6 of at most 756, control 5 of at most 873, top 7 | scan-1910 |
| Four-state reset simulation | no output unknown after reset | none unknown over 300 cycles, core ports sampled from the third clock edge of the reset | own-0628, ci-0428 |
| Scan shift simulation | every chain shifts | 36 of 36 chains on the final layouts (two runs of 1,810 shift cycles) | own-0628 |

### The next stepping (ECO revision)

Hold uncertainty 10 ps and transition 90 ps, on each level's final base layout, with at most 4% of its instances added, resized or moved.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, control | no negative slack | +1.6 ps | signoff-2338 |
| Hold at FF with 10 ps uncertainty, control | no negative slack | +0.8 ps | signoff-2338 |
| Pin slew, control | at most 90 ps | 88.8 ps at worst, none over (846 pins over before the revision) | signoff-2338, ctrl-eco-2051 |
| Instances changed, control | at most 4% | 1.64% of 29,131 (226 added, 186 resized, 65 moved), by the frozen check's figures | signoff-2338, eco-own-0021 |
| Grid, macros and clock nets of control | unchanged | unchanged (24,038 grid shapes, 1 macro, 680 clock nets) | eco-own-0021 |
| Slice | as above | setup +2.2 ps, hold +1.0 ps at FF with 10 ps, 2.75% of 34,390 cells changed (492 added, 316 resized, 137 moved), equivalence, frozen, grid, macros and clock nets pass; **9 pins over 90 ps** (153.1 ps at `place13620/A`, the gate copy's clock pin at 112.6 ps at FF); at commit 1ad4fe3, 11 pins over, worst 120.5 ps at `place13619/A` | signoff-0607, eco-own-0717, clean-0920 |
| Top | as above | no result: its rounds were running in run clean-0920 when this work landed | clean-0920 |
| SIGNOFF PASS, every level | required for release | control only; the slice open on slew; the top not run | signoff-2338, signoff-0607, clean-0920 |

## Layouts

![drf_ctrl routed, run clean-1938](runs/pictures/drf_ctrl_final.png)

Control's layout of record, from the empty build folder (run clean-1938, commit d77073f), signed off in run signoff-2051; run clean-0920 (commit 1ad4fe3) drew the same picture, byte for byte, and signed it off again.

![drf_slice routed, run top-2110](runs/pictures/drf_slice_final.png)

The slice's layout of record, from the same folder (runs clean-1938 and top-2110, commit d77073f), signed off in run signoff-2159; run clean-0920 drew the same picture and signed it off again.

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
