# Mirach-RF

Mirach-RF is the dynamically allocated vector register file of one GPU processing block, in ASAP7 at 1.06 GHz. It holds 64 KB of vector registers and 16 scalar registers per warp for 16 warp slots, collects up to three source operands for each issued warp instruction, delivers them to 16 lanes as two half-warps of 512 bits, and frees a warp's registers in batches of 16 once release commands show that every thread has retired them. The block is a top (`drf_top`) over four copies of a lane slice (`drf_slice`, four 256x128 SRAM macros each) and one control partition (`drf_ctrl`, with the 256x32 scalar SRAM).

<img src="runs/pictures/drf_top_final.png" width="480" alt="drf_top routed, run rev-1819">

The top as routed in run rev-1819 (run top-1819 with its closing round, commits 3944625 and 57cc78f), whose global route keeps M7 free over the partitions: the upright pink wires over control are the nets from the band below it to its north side. Control's and the slice's layouts are under Layouts below.

**The design is not signed off.** The requirements sign it off when one `make signoff` run from a clean checkout gives SIGNOFF PASS at every level and the project's own scripts pass; no such run has been made, and the own checks miss two targets. Every base level passes the sign-off command (SIGNOFF PASS): the slice (signoff-0545), control (ctrl-0011) and the top (signoff-2010), whose clock tree is built for the next stepping's 90 ps transition. Every level of the ECO revision passes it too: the slice (slice-eco-1245), control (ctrl-eco-1245) and the top (top-eco-0108), whose revision now takes a fourth round. The two targets that the own checks miss are listed under Status: idle power and the top's share of the insertion delay. Release 1.0 has not been made.

## Status

The layouts of record are of the current RTL, with control's bank arbiter's age bound (commit 8bb60ce, `runs/write-age.rst`). The slice's and control's bases come from run `clean-2111`, their revisions from run `rev-1104` (clean clone `/var/cache/mirach-rf/src2`), and the top's base and revision from run `rev-1819`, the revision with its fourth round (run `eco4-0041`), in a second clean clone (`/var/cache/mirach-rf/src3`) that holds copies of those partition layouts (`runs/runs.rst`, notes (18), (22), (23) and (24)). Each verdict is the sign-off command's (`signoff run LEVEL.toml --record`), with the lock compared:

| Level | Verdict | Sign-off run, commit | Setup at SS / hold at FF | Open |
|---|---|---|---|---|
| `drf_slice` | **SIGNOFF PASS** | signoff-0545, 8adc723 (layout slice-2111) | +9.3 / +5.1 ps | nothing |
| `drf_ctrl` | **SIGNOFF PASS** | ctrl-0011, 558cb61 | +4.6 / +5.0 ps | nothing; die 8,751.5 um2 |
| `drf_top` | **SIGNOFF PASS** | signoff-2010, 57cc78f (layout top-1819 with its closing round) | +19.5 / +4.8 ps | nothing; 29 items pass, drc among them |
| `drf_slice_eco` | **SIGNOFF PASS** | slice-eco-1245, f750c66 | +7.2 / +1.7 ps (10 ps hold uncertainty) | nothing; 2.58% of cells changed |
| `drf_ctrl_eco` | **SIGNOFF PASS** | ctrl-eco-1245, f750c66 | +4.6 / +2.0 ps (10 ps hold uncertainty) | nothing; 1.67% of cells changed |
| `drf_top_eco` | **SIGNOFF PASS** | top-eco-0108, dd1e908 (layout of rev-1819 with its fourth round, eco4-0041) | +19.5 / +1.8 ps (10 ps hold uncertainty) | nothing; 30 items pass, drc and electrical among them (no pin over 90 ps); 3.52% of cells changed |

- **The top's clock tree for the next stepping**: the revision may size and move clock cells but add none, and on rev-1104's base 13 of its clock pins stayed over 90 ps. The base now builds the tree for 90 ps (commit 3944625): the trunk's repeaters stand at most 100 um apart, and a leaf clock buffer more than 20 um from its loads moves to their middle after the tree stage (`flow/tree_leaves.tcl`). The base signs off (signoff-2010), and its revision's first round found no clock pin over 90 ps (`runs/top-setup.rst`, `runs/eco.rst`). The top's share of the insertion delay is missed in the base: its tree reaches slice 0's and slice 1's pins at 251.3 and 253.1 ps at SS against the specification's 250 ps (own-2010, `signoff/pending`), with the repeaters' delay and the base slice's own wire from its clock port to its root cells, which the slice's revision shortens (trial mixed-0250: 231.2 to 239.6 ps with the revision's slices); the insertion through the hierarchy (476.6 ps) and the skew (89.7 ps) meet the requirement.
- **The top's closing round**: a fifth ECO round for the top alone (`flow/eco_close.tcl`) reads the extraction before the constraints, as the sign-off does, and gives cells on setup paths into or out of the partitions under 20 ps their SLVT twins (paths out of a partition from commit 57cc78f). In top-1819 it took 148 cells at 177 endpoints from +0.94 to +14.87 ps by its route session's reading, and added 131 hold buffers.
- **The top revision's fourth round**: the third round is a last round, which moves no driver, and left two data pins over 90 ps that no later extraction timed (sign-off top-eco-2314: `place11338/A` 115.7 ps and `_15100_/B` 90.3 ps). The top's revision now runs a fourth round on the third's extraction (commit 9db5837, `eco/eco.mk`): it sized the two drivers, and its route session read no pin over 90 ps. Its repair also gives a partition input that another partition drives a hold buffer when the views give it under 12 ps (`eco/cross_hold.tcl`): on such a wire the two views' errors add, and the flat timing of the three-round revision had found control's `fill_slot[1]_reg` to slice 1's `u_wbuf.fill_target[1]_reg` at -2.8 ps at FF where the views gave +8.1 ps. Two such inputs took a buffer (`runs/eco.rst`).
- **Closed, the arbiter's unbounded wait**: the testbench's allocation run opens with the reported case and with eight-write rounds in every bank; it fails on the RTL before the mend and passes after it (`runs/write-age.rst`). The workload reaches 83.9% to 85.3% of peak over seeds 1 to 6 (run seeds-2135).
- **The top's drop from its bumps**: the sign-off configuration gives 60 bumps per rail as the ir item's sources (`scripts/bumps.tcl`), and the top's grid takes M8 at 2.0 um every 10.8 um and M9 at 2.0 um every 6.0 um (`runs/ir-bumps.rst`). signoff-2010 passes its ir item at 2.03% on VDD; the split check passes (own-ir-2146: top 2.027% and 1.890%, slice 0.364% and 0.319%, control 0.373% and 0.299%).
- **Coverage in CI**: `make ci` runs the coverage check at every level from commit fc5df06 on (run fn-2207: top 100% of lines and 99.3% of branches, control 100% and 99.6%, slice 100% and 100%).
- **The revision's own checks**: `make eco-own-checks` runs flat timing at SS and FF, insertion and skew through the hierarchy, idle power, SLVT share, hold-buffer area and the scan shift on the revision's databases, with the share of changed cells, the constraints' targets and the freeze of grid, macros and clock nets. On the revisions of record (run eco-own-0108, `REVISION=eco THREADS=3 scripts/own_checks.sh` at commit dd1e908): flat setup +6.3 ps at SS and hold +1.7 ps at FF with 10 ps of uncertainty; insertion 474.6 / 330.8 ps and skew 86.7 / 77.5 ps at SS / FF, the top's tree to the slices' pins 232.7 to 239.0 ps; SLVT 25.6 / 15.7 / 11.0%; hold buffers 2.12 / 1.03 / 6.03%; 36 chains shift; share 2.58%, 1.67% and 3.52%, and the constraints' targets, grid, macros and clock nets pass at every level (eco-targets-0210: `scripts/eco_targets.py`, `scripts/eco_share.py` and `scripts/eco_freeze.tcl` after the sign-off). **One miss: idle power 15.5%**.
- **Missed**: idle power, 15.6% of full load against 15% (own-2010), and 15.5% on the revision (eco-own-0108); the top's tree to slice 0's and slice 1's pins, 251.3 and 253.1 ps against the specification's 250 ps (own-2010). Each stands in `signoff/pending`.
- **Not run**: one `make signoff` from a clean checkout, which the requirements' sign-off asks for; the levels' layouts and sign-offs of record come from the runs named above, in three build folders.
- **Not made**: release 1.0.

The status lists as they stood before run clean-1545, after it, after run inc-2210, after run rev-0548, after clean-2111's first steps, after run rev-0305, after run rev-1104 and after rev-1819's three revision rounds are in `runs/history.md`.



**RTL freeze** was declared at commit e1e8c74. The changes after it, each with the report or review finding that called for it:

- the top's port stages capture every cycle on ungated flops, the operand stage is a two-entry ring that `opd_ready` reaches only through its pointers and status, and the ports close after the third edge of a core reset through registered copies in each pin strip (the design review, R16 to R18, from signoff-1831's -456 ps on `wb_valid` and -26 ps on `opd_valid`);
- control's write-back pins on its south edge with 45% of the period (R20, from signoff-1831's -54.5 ps), and its `opd_stage_ready` pin beside them (R26);
- the slice's collector select and its banks' hits registered one-hot a cycle ahead, and the fill registered before the write buffer's slot gates (signoff-1831's -64.6 and -46.2 ps);
- control's bank arbiter: the oldest queued vector write stops yielding to reads after 16 edges, since a read of its bank on every edge held it, and the freed batch that it named, for ever (commit 8bb60ce, `runs/write-age.rst`).

An independent review of these changes against the requirements and the changed specification found eight faults (R21 to R28, `doc/design_review.rst`); each is fixed in the specification or the RTL, or listed as open, with its covering test. Shift mode now keeps the two clocks asynchronous (R19). CI runs the coverage check at every level from commit fc5df06 on; the figures of run fn-2207 are in the target table.

## Test command

    make ci

`.ci/run` installs what the checks use and runs it. It runs, for every level, the sign-off command's lock, design, bench, coverage and mutant checks; the flow for `drf_slice` through global placement with its constraint, macro, supply, floorplan and scan checks; `signoff run --early` on every level; the floorplan check against a deliberately wrong orientation, which must fail; the four-state reset simulation, also with a reset too short, which must fail; the slice's gating simulation, also on three mutated copies of the RTL, which must fail; and the proofs that the top's two surviving mutants change no output (`tests/cases/mutants/proofs.sh`), each also run on a bad input on which it must fail. Run `ci-1350` (commit 5b98bf3) passed in 14 min 44 s, run `ci-1830` (commit 3d355b4) in 14 min 51 s, run `ci-2046` (commit 061d876) in 13 min 8 s, run `ci-0212` (commit 6fc0269, with the post-freeze changes) in 14 min 11 s, run `ci-0645` (commit e98a4e4, with the ECO stage, the top's crossing step and the gating simulation) in 21 min 59 s while routing and ECO runs used the other cores, and run `ci-0837` (commit 40203ef) in 23 min 10 s, run `ci-1330` (commit 2b7c265) in 8 min 23 s, run `ci-1404` (commit 8b009de) in 24 min 21 s run `ci-1829` (commit 1d4dd62, with the mutant proofs) in 24 min 9 s run `ci-0021` (commit 19675a1) in 23 min 16 s run `ci-0048` (commit 6e53c32) in 23 min 31 s run `ci-0211` (commit a11dbe3) in 22 min 59 s run `ci-0428` (commit ca969b3) in 21 min 14 s, run `ci-1420` (commit 08827a6, on the new machine) in 10 min 40 s, run `ci-2124` (commit c4a665a, on the next new machine) in 9 min 30 s, run `ci-0750` (commit b8ab694, with the coverage check at every level) in 15 min 39 s while the top's sign-off, the own checks and the top's revision used the other cores, run `ci-1625` (commit 95c3e55) in 16 min 46 s while the top revision's sign-off and own checks used 8 cores, run `ci-1907` (commit 3944625, the tree built for 90 ps) in 12 min 23 s and run `ci-2225` (commit 83416d8, whose code is that of commit 21b141a) in 17 min 12 s while the top's revision used 12 cores, run `ci-0226` (commit dd1e908, with the top revision's fourth round) in 19 min 23 s, run `ci-0253` (commit ec7a482, the current code) in 17 min, the six before ci-1625 while layout runs used 14 of the 15 cores, each on a clean clone with an empty HOME (`runs/ci.rst`).

`make signoff` builds every level to its final layout, partitions first and the top on the partitions' routed views, runs the sign-off command on each level with `--record`, and then the project's own checks (`scripts/own_checks.sh`: flat timing at SS and FF, insertion and skew through the hierarchy at SS and FF, the IR-drop split, idle power, SLVT share, hold-buffer area, ECO headroom, the scan shift simulation and the four-state reset simulation). `make LEVEL-final` takes one level to `final.odb`, `final.gds`, `final.spef` and `final.v`. `make LEVEL-eco` runs the ECO stage, four rounds of `flow/eco_extract.tcl`, `flow/eco.tcl` and `flow/eco_route.tcl` (through `scripts/eco_route.sh`), on a routed level into `8_eco.odb`, keeping the wires of every net that a round does not touch; the final stage takes its result (`runs/eco.rst`). `eco/eco.mk` adds the next stepping's revision (hold uncertainty 10 ps, transition 90 ps): `make LEVEL-eco-final` runs three rounds (four at the top) with the patched constraints of `eco/` into `build/eco/LEVEL`, `make signoff-eco` signs it off with `signoff/LEVEL_eco.toml`, `make handoff` writes both revisions' views into `build/handoff` (each mode's SDC as plain SDC written from the final layout), and `make release` runs `make signoff` once with the sign-off command's release bars (`--release`), under which an open item fails; `make signoff` includes `signoff-eco`. In run rev-1104 the parts of `make signoff` ran as separate make and sign-off commands (`runs/runs.rst`, note (22)), `eco-own-checks` as its parts by hand (run eco-own-1548), and `make handoff` wrote both revisions' views (run handoff-1548); In run rev-1819 the top's base and revision ran as `make drf_top-final` and `make drf_top-eco-final`, their sign-offs and own checks as separate commands (`runs/runs.rst`, notes (23) and (24)). `make release` has not run. The top's base runs a fifth, closing ECO round (`flow/eco_close.tcl`) after its fourth: the extraction is read before the constraints, as the sign-off reads them, and cells on setup paths into the partitions with less than 20 ps take their SLVT twin (`runs/top-setup.rst`). `make own-checks-bad` runs each own check on its bad input (`tests/cases/own_checks`). `make model` runs the Murphi models (Debian package rumur), outside CI. `scripts/reset_sim.sh` runs the four-state reset simulation in Icarus Verilog and `scripts/scan_sim.sh` the scan shift simulation through every chain. `scripts/gating_sim.sh` simulates the slice alone in Verilator and requires its first-level clock gate to pass exactly the edges after a reset or a bank's command, read or merge-read flag, and `tests/cases/gating/bad_inputs.sh` requires it to fail on mutated copies of the RTL.

## Tools

- `signoff`, the machine's sign-off command, which judges every level (`signoff/*.toml`). Only SIGNOFF PASS counts as signed off.
- Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout's Python module, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), and rumur for the models.

## Targets and results

Figures come from the runs named in each row; `runs/` holds their records (`runs.rst`, `clock-tree.rst`, `signoff.rst`, `checks.rst`, `eco.rst`). The runs are:

- `rev-1819`: in the clean clone `/var/cache/mirach-rf/src3` and its build folder, with copies of rev-1104's partition layouts, views and revisions, from 18:19 on 2026-12-24: the top's base built for 90 ps on its clock nets (`top-1819`, `make THREADS=12 drf_top-final` at commit 3944625, its closing round again by hand at commit 57cc78f) and the top's revision (`make THREADS=12 drf_top-eco-final` at commit 21b141a, from 22:01; a first revision at commit 3944625 with a 5 ps hold margin was stopped, `runs/eco.rst`; `runs/runs.rst`, note (23)); `signoff-2010`: `signoff run signoff/drf_top.toml --record -j 4` at commit 57cc78f on top-1819; `own-2010`: `THREADS=3 scripts/own_checks.sh eco flat clock power slvt hold scan reset` at 57cc78f on the base layouts of slice-2111, ctrl-0011 and rev-1819, and `own-ir-2146`: `THREADS=4 scripts/own_checks.sh ir` after signoff-2010; `handoff-2213`: `make THREADS=3` of the base's hand-off views at every level and the partitions' revisions' at commit 21b141a, and `handoff-2313`: `make THREADS=2 build/handoff/eco/drf_top/.done` at commit 7c726ad on the top's revision; `top-eco-2314`: `signoff run signoff/drf_top_eco.toml --record -j 10` at commit 7c726ad on the top's revision; `eco-own-2310`: `REVISION=eco THREADS=3 scripts/own_checks.sh` at 21b141a on the revisions (the partitions' of rev-1104, the top's of rev-1819), and `eco-targets-2358`: `scripts/eco_targets.py`, `scripts/eco_share.py` and `scripts/eco_freeze.tcl` for each level after top-eco-2314; `eco4-0041`: the top revision's fourth round and final stage (`make THREADS=12 drf_top-eco-final` at commit 9db5837, 00:41 to 01:03 on 2026-12-25, the third round's database and extraction kept under their new names; note (24)); `top-eco-0108`: `signoff run signoff/drf_top_eco.toml --record -j 10` at commit dd1e908 on it; `eco-own-0108`: `REVISION=eco THREADS=3 scripts/own_checks.sh` at dd1e908 on the revisions, and `eco-targets-0210`: the three revision scripts for each level after top-eco-0108; `handoff-0109`: `make THREADS=2 build/handoff/eco/drf_top/.done` at dd1e908 on the top's revision; `mixed-0250`: `scripts/clock_tree.tcl` at SS by hand at dd1e908 on the base top's netlist with the slices' revision netlists (`runs/signoff.rst`);
- `rev-1104`: in the clean clone `/var/cache/mirach-rf/src2` and its build folder (the slice's stages of slice-2111, control's of ctrl-0011), from 11:04 on 2026-12-24: the top's base (`top-1104`, `make THREADS=7 drf_top-final` at commit 2af3a51, its closing round included), the partitions' revisions (`make THREADS=4 drf_ctrl-eco-final` and `make THREADS=4 drf_slice-eco-final` at commit b0ecbd9, then `make THREADS=4 eco-views`) and the top's revision (`make THREADS=7 drf_top-eco-final` at commit f750c66, 13:55 to 15:43; `runs/runs.rst`, note (22)); `rev-0305`: the same folder from 03:05, the layouts before the grid's change and the isolation rule (note (19));
- `signoff-1355`: `signoff run signoff/drf_top.toml --record -j 4` at commit f750c66 on the top's layout of rev-1104; `slice-eco-1245` and `ctrl-eco-1245`: the same for `drf_slice_eco` and `drf_ctrl_eco` at commit f750c66 on rev-1104's revisions; `top-eco-1548`: the same for `drf_top_eco` at commit f750c66 on rev-1104's top revision; `signoff-0545`: `drf_slice` at commit 8adc723 on slice-2111's layout; `ctrl-0011`: control's layout and its sign-off at commit 558cb61 (`runs/runs.rst`, note (18)); `signoff-0721`: the top's layout of rev-0305, SIGNOFF FAIL on drc (M9.W.5);
- `own-1407`: `THREADS=4 scripts/own_checks.sh eco flat clock power slvt hold scan reset` at commit f750c66 on the base layouts of slice-2111, ctrl-0011 and rev-1104, and `own-ir-1543`: `THREADS=4 scripts/own_checks.sh ir` after signoff-1355; `eco-own-1548`: `REVISION=eco THREADS=4 scripts/own_checks.sh flat clock power slvt hold scan` at f750c66 on rev-1104's revisions, with `scripts/eco_targets.py`, `scripts/eco_freeze.tcl` and `scripts/eco_share.py` for each level; `handoff-1548`: `make THREADS=4 handoff` at f750c66 on the layouts of rev-1104;
- `fn-2207`, `seeds-2135`: the function checks and the workload over seeds 1 to 6 on the current RTL (`runs/write-age.rst`);
- the runs below are of the RTL before the arbiter's age bound, named in the rows that still rest on them:

- `signoff-2051`, `signoff-2159`: `make signoff-drf_ctrl` and `make signoff-drf_slice` at commit d77073f, on the partitions' layouts of record, rebuilt from an empty build folder (runs clean-1356, clean-1828, clean-1938 and top-2110, all in one folder on a clean clone; `runs/runs.rst` gives the commit of each stage);
- `signoff-2338`: `signoff run signoff/drf_ctrl_eco.toml --record -j 3` at commit 17655dd on control's revision (runs ctrl-eco-2051 and ctrl-eco-2315);
- `inc-2210`: `make signoff` on a clean clone of commit f5215f6, brought to dee659c and 206d9c4 before the steps that read the files changed in them, in a copy of clean-1545's build folder, begun 22:10 on 2026-12-22 (`runs/runs.rst`, note (15)); its sign-off steps ran the sign-off command with `--record` on each level;
- `m7-2153`, `m8-2200`: one global route of clean-1545's routed-stage database of the top in a scratch session, with M2 to M7 and with M8 added at no capacity, reading the gcells' capacity and usage over control and the crossing nets' guides (`runs/top-setup.rst`);
- `t2-2203`: the top's global-route stage at commit f5215f6 in a scratch folder on clean-1545's clock-tree database;
- `exp3`: the slice's second revision round with the load split of commit f5215f6, in a scratch folder on rgr-1925's first-round database (its route was stopped by the kernel for want of memory);
- `ci-2306`: `.ci/run` on a clean clone of commit dee659c with an empty HOME (`runs/ci.rst`);
- `clean-1545`: `make -k -j2 THREADS=7 signoff` on a clean clone of commit 4f40391 with an empty build folder, on a new machine, begun 15:44 on 2026-12-22; its sign-off steps ran the sign-off command with `--record` on each level in turn;
- `rgr-1925`: the slice's three revision rounds in a scratch folder with the rules of commit 83f84ae, from clean-1545's base layout (`runs/eco.rst`);
- `topfix-2118`, `topfix-2118b`: the top's first revision repair step with commit daf0350's and commit c4a665a's `flow/eco.tcl`, in a scratch folder on clean-1545's inputs, without its route;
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

Timing is at SS (0.63 V, 100 C) for setup and FF for hold. Rows that name runs before commit 8bb60ce (inc-2210, rev-0548 and earlier) are of layouts of the RTL before the arbiter's age bound, and say so.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Issue to first operands, no bank conflict | at most 7 cycles | 6 at the bench's seed and at seeds 1 to 6 | fn-2207 (bench), seeds-2135 |
| Sustained workload | at least 80% of peak | 85.3% at the bench's seed, 83.9% to 85.3% over seeds 1 to 6 (70.0% with three collectors, at commit 2d67f86) | fn-2207 (bench), seeds-2135 |
| Mutants caught (all / control logic) | 26 of 30 / 14 of 20 | top 30 / 18, control 30 / 20, slice 28 / 20 at commit d32775b; the slice's two survivors are answered by the gating simulation; the top's survivors: top 95 (a register port flag), proved to change no output while each `csr_clk` period holds two rises of `clk` (the specified rates give five or six), and 99 (a write queue delay counter that counts 2, 3, 0 instead of 2, 1, 0), proved equivalent, each proof failing on its bad input | fn-2207, mut-1404, mut-1451 |
| Coverage of every level's bench | 90% of lines and branches | top 100% of lines (933), 99.3% of branches (300 of 302); control 100% (668), 99.6% (236 of 237); slice 100% (114), 100% (24); no exclusion | fn-2207 |
| Routed, DRC, every level | no violation | router 0 at every level; lvs, routing and the sign-off command's drc (on a sample of windows) pass at every level | signoff-0545, ctrl-0011, signoff-2010 |
| Setup at SS, slice / control / top (partitions as views) | no negative slack | +9.3 / +4.6 / +19.5 ps | signoff-0545, ctrl-0011, signoff-2010 |
| Hold, slice / control / top | no negative slack | +5.1 / +5.0 / +4.8 ps at FF, met at every corner in both modes | signoff-0545, ctrl-0011, signoff-2010 |
| Flat timing through the hierarchy | no negative slack | setup +4.8 ps at SS, hold +0.4 ps at FF, every driver annotated | own-2010 |
| Clock slew at the flops (TT) | at most 60 ps | the sign-off command's clocks item passes at every level | signoff-0545, ctrl-0011, signoff-2010 |
| Pin slew at SS | at most 120 ps | none over at any level (the sign-off command's electrical item, SS, TT and FF in both modes) | signoff-0545, ctrl-0011, signoff-2010 |
| Insertion delay through the hierarchy | at most 595 ps | 476.6 ps at SS, 341.0 ps at FF | own-2010 |
| Skew through the hierarchy | at most 100 ps | 89.7 ps at SS, 88.2 ps at FF | own-2010 |
| Insertion inside a partition | at most 300 ps | mean arrival from the partition's clock pin at SS: slice 223.6 ps (skew 58.0 ps), control 192.0 ps (skew 41.0 ps) | own-2010 |
| Top's tree to the partition pins | at most 250 ps | **slices 244.6 to 253.1 ps (missed at u_slice0 and u_slice1)**, control 236.4 ps at SS; 182.2 to 189.3 and 155.4 ps at FF; the trunk's legs take a repeater halfway so that the revision can hold its clock pins under 90 ps, and the base slice's wire from its clock port to its root cells loads the last trunk buffer: with the slices' revision netlists, whose root cells stand 37 um nearer the port, the same top tree reaches them at 231.2 to 239.6 ps (trial mixed-0250, `runs/signoff.rst`) | own-2010, mixed-0250 |
| ECO headroom | at most 4% of instances | slice 0.98%, control 0.59%, top 1.68% | own-2010 |
| Idle standard-cell power | at most 15% of full load | **block 15.6% (missed)**: slice 13.3%, control 14.5%, top's own cells 23.8% (12.38 mW idle against 79.39 mW at the workload) | own-2010 |
| IR drop | at most 0.6% in a partition, 2.4% at the top, 3% per rail | slice 0.364% (VDD) and 0.319% (VSS), control 0.373% and 0.299%; top 2.03% and 1.89% from its 60 bumps a rail; the split check passes (2.40% and 2.21% a rail with the worse partition's drop added) | signoff-0545, ctrl-0011, signoff-2010, own-ir-2146 |
| SLVT share, routed | at most 35% of cells | slice 25.7%, control 15.8%, top 10.9% | own-2010 |
| Hold buffers | under 10% of cell area | slice 1.87%, control 0.90%, top 5.92% | own-2010 |
| Utilization, slice / control | 52% / 54% at placement | 51% / 53% placed (the flow's placement report); control's outline is that of RTL freeze, 0.544 | slice-2111, ctrl-0011 |
| Placed setup at SS, top | WNS no worse than -47 ps | +10.6 ps (66% utilization) | top-1104 (kept by top-1819) |
| Top global route | no overflow | 0; setup +8.5 ps, hold +5.0 ps | top-1819 |
| Placed cells | requirements' estimate about 112,000; corrected plan about 197,000 (4 x 37,700 + 27,300 + 19,200) | 197,251 placed (4 x 37,688 + 27,310 + 19,189), 219,992 routed; **missed against the estimate**, within 0.2% of the corrected plan | place-1112, top-1512, top-1610 (RTL before the age bound) |
| Scan chains | at most 1,000 flops, one domain | 36 chains: slice 6 of at most 816, control 5 of at most 874, top 6 of at most 650 on `clk` and 1 of 38 on `csr_clk` | own-2010 (scan simulation's report) |
| Four-state reset simulation | no output unknown after reset | none unknown over 300 cycles after reset | own-2010, ci-1907 |
| Scan shift simulation | every chain shifts | 36 of 36 chains on the final layouts (two runs of 1,812 shift cycles) | own-2010 |

### The next stepping (ECO revision)

Hold uncertainty 10 ps and transition 90 ps, on each level's final base layout, with at most 4% of its instances added, resized or moved ("Setup still closes, all else held").

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice | as above | **SIGNOFF PASS**: setup +7.2 ps, hold +1.7 ps at FF with 10 ps, no pin over 90 ps, 886 of 34,390 cells changed (2.58%), equivalence and frozen pass | slice-eco-1245 |
| Control | as above | **SIGNOFF PASS**: setup +4.6 ps, hold +2.0 ps at FF with 10 ps, no pin over 90 ps, 494 of 29,512 cells changed (1.67%), equivalence and frozen pass | ctrl-eco-1245 |
| Top | as above | **SIGNOFF PASS**: setup +19.5 ps, hold +1.8 ps at FF with 10 ps, no pin over 90 ps; 30 items pass, drc among them; 808 of 22,926 cells changed (3.52%: 411 added, 284 resized, 113 moved) | top-eco-0108, eco-targets-0210 |
| The revision's own checks (flat timing at SS and FF, clock tree, idle power, SLVT share, hold buffers, scan shift, share of changed cells, constraints' targets, grid and macros) | as for the base | on the revisions of record: flat setup +6.3 ps at SS, hold +1.7 ps at FF with 10 ps; insertion 474.6 / 330.8 ps, skew 86.7 / 77.5 ps at SS / FF, the top's tree to the slices' pins 232.7 to 239.0 ps at SS; SLVT 25.6%, 15.7%, 11.0%; hold buffers 2.12%, 1.03%, 6.03%; 36 of 36 chains shift; share 2.58%, 1.67% and 3.52%; constraints' targets, grid, macros and clock nets pass; **idle power 15.5% (missed)** | eco-own-0108, eco-targets-0210 |
| SIGNOFF PASS, every level | required for release | every level of both revisions, in separate runs, not one `make signoff` | signoff-0545, ctrl-0011, signoff-2010, slice-eco-1245, ctrl-eco-1245, top-eco-0108 |

## Layouts

![drf_ctrl routed, run ctrl-0011](runs/pictures/drf_ctrl_final.png)

Control's layout of the current RTL (run ctrl-0011 of clean-2111, commit 173c99a), signed off at commit 558cb61.

![drf_slice routed, run top-2110](runs/pictures/drf_slice_final.png)

The slice's layout of record (runs clean-1938 and top-2110, commit d77073f); run slice-2111 of clean-2111 drew the same picture, byte for byte, and it was signed off at commit 02c7b7a and again, with the lock compared, in run signoff-0545 (commit 8adc723). The top's layout of record is the picture at the head of this file (run rev-1819).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `drf_pkg` first |
| `tb/`, `model/` | top-level testbench, its reference model, and the Murphi models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/`, `scripts/` | Yosys and OpenROAD scripts by stage, and the project's own checks |
| `eco/` | the next stepping's ECO revision: constraint patches by level, the round's step script (`eco.tcl`), the top's fourth-round rule (`cross_hold.tcl`) and the make rules (`eco.mk`) |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, design review, models and integration notes |
| `runs/` | run table, run records, layout pictures |
