# Status history

The README's status and change lists as they stood before run clean-1545 (2026-12-22), moved here unchanged when the README was cut down to the current status. Each figure names its run; `runs.rst` gives the commit of each run.

## Status at commit 4f40391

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

## What changed in the sessions up to commit 4f40391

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

## Status as it stood after run clean-1545 (before run inc-2210)

Run `clean-1545` is `make -k -j2 THREADS=7 signoff` on a clean clone of commit 4f40391 with an empty build folder, on a new machine, begun 15:44 on 2026-12-22. Every stage of every level in it ran at that one commit. Verdicts of the sign-off command (`signoff run LEVEL.toml --record`), and what is open:

| Level | Verdict | Run, commit | Setup at SS / hold at FF | Open |
|---|---|---|---|---|
| `drf_ctrl` | **SIGNOFF PASS** | clean-1545, 4f40391 | +2.1 / +5.1 ps | nothing |
| `drf_slice` | **SIGNOFF PASS** | clean-1545, 4f40391 | +9.3 / +5.1 ps | nothing |
| `drf_ctrl_eco` | **SIGNOFF PASS** | clean-1545, 4f40391 | +1.6 / +0.8 ps (10 ps uncertainty) | nothing |
| `drf_slice_eco` | SIGNOFF OPEN | clean-1545, 4f40391 | +2.2 / +1.0 ps (10 ps uncertainty) | electrical: 11 pins over 90 ps, worst `place13619/A` at 120.5 ps |
| `drf_top` | SIGNOFF OPEN by the items read at 21:10 (drc still running) | clean-1545, 4f40391 | slack item passes at every corner in both modes | electrical: 25 pins over 120 ps, worst `wire18906/A` at 254.5 ps |
| `drf_top_eco` | not run: its first round stopped on a fault in the rounds' code, fixed in commits daf0350 and c4a665a | clean-1545, 4f40391 | -- | everything |

- **Closed**: both partitions' base and control's revision pass from an empty build folder, twice at two commits (clean-0920 at 1ad4fe3 and clean-1545 at 4f40391), with the same figures to the 0.1 ps and the same layout pictures byte for byte (`runs/signoff.csv`).
- **Open, the top's slew** (`signoff/pending`, `runs/top-setup.rst`): repeater nets from the band below control to its north side, 69 to 73 um apart, which the router takes round control's outline at 178 to 212 um. Four attempts have missed. The fourth, a repeater halfway on each net of one load (commit 08827a6), ran first in clean-1545: the halfway points lie inside control, legalisation put the repeaters beside their loads, and 26 pins were still over after the third round and 25 at sign-off (30 without the rule). The next step is a route for these nets (M7 over control, or a planned path round it); it is not made.
- **Open, the slice's revision slew** (`runs/eco.rst`): of its 11 pins, 7 sit on two nets whose wires the first round's reroute made worse than the base's (net13620 from 1.43 to 3.72 kOhm, the macro gate's clock net from 2.38 to 3.09 kOhm). Commit 83f84ae routes the slice's revision with the resistance-aware incremental global route and keeps every clock cell's size in the last round; in trial rgr-1925 (the same three rounds in a scratch folder) the rounds ended with 4 pins over 90 ps on two nets instead of 11 on four, setup +10.06 ps and hold +1.51 ps (10 ps uncertainty), and its equivalence, share and sign-off were not run. The revision has not been run again under that commit.
- **Open, the top's base sign-off and the top's revision**: clean-1545 signed off the top at one commit; by 21:10 every item it had reported passed except electrical (size, structure, design, grid, equivalence, rtl, crossings, placement, parasitics, slack, corners, macros, bench, constrained, clocks, exceptions, sdc, power, lvs, routing, coverage, ir, gatesim), and drc and the rest were still running. The top's revision stopped in its first round's repair on `invalid command name "NULL"`, a driver looked up by its escaped timing name in the halfway-repeater rule of commit 08827a6 (or a driver without an output net); commits daf0350 and c4a665a look cells up under the timing name, the name without escapes and the name with its brackets escaped, and stop with FLW-0074 when none is found. With them the same repair step on the same inputs ended normally in a scratch folder (run topfix-2118b: 285 slew drivers sized, 129 halfway repeaters, 105 slew and 64 hold buffers); its route was not run. The top's revision has never run to its end.
- **Open, the own checks** (last run own-0628 at commit ca969b3): flat hold -2.3 ps at FF inside slice 1, skew 111.3 ps at SS against 100 ps, the top's tree to the slices' pins 256.5 to 269.4 ps against 250 ps, and idle power 15.6% against 15% fail; the IR-drop split has not run. None of these has had a fix since.
- **Open, release 1.0 and the hand-off of the top**: `make release` has not run, and `make handoff` has written the partitions' views only (runs handoff-2319 and handoff-0115).

## Status as it stood after run inc-2210 (before run rev-0548)

Run `inc-2210` is `make signoff` on a clean clone of commit f5215f6, brought to dee659c before any step that reads the file changed between them and to 206d9c4 (`signoff/pending` only) before the top's sign-off, in a build folder copied from run clean-1545's, so that every stage whose inputs' content was unchanged was kept (`runs/runs.rst`, note (15)); it began at 22:10 on 2026-12-22. The partitions' layouts came out byte for byte as in clean-1545. It is not a run from an empty build folder. Verdicts of the sign-off command (`signoff run LEVEL.toml --record`), and what is open:

| Level | Verdict | Run, commit | Setup at SS / hold at FF | Open |
|---|---|---|---|---|
| `drf_ctrl` | **SIGNOFF PASS** | inc-2210, dee659c (clean-1545 at 4f40391 the same) | +2.1 / +5.1 ps | nothing |
| `drf_slice` | **SIGNOFF PASS** | inc-2210, dee659c (clean-1545 the same) | +9.3 / +5.1 ps | nothing |
| `drf_ctrl_eco` | **SIGNOFF PASS** | inc-2210, dee659c | +1.6 / +0.8 ps (10 ps uncertainty) | nothing |
| `drf_slice_eco` | SIGNOFF OPEN | inc-2210, dee659c | +7.3 / +1.9 ps (10 ps uncertainty) | electrical: 2 pins over 90 ps at SS, 91.76 and 91.57 ps, on one clock net of the base (11 pins up to 120.5 ps in clean-1545) |
| `drf_top` | **SIGNOFF PASS** | inc-2210, 206d9c4 | +8.9 / +5.3 ps | nothing (its drc item ran on 300 of the die's 1,500 windows) |
| `drf_top_eco` | SIGNOFF FAIL (electrical, slack, clocks; levels open on the slice's revision) | inc-2210, 206d9c4 | -- | its three rounds ran to their end for the first time: setup +10.45 ps, hold +2.04 ps (10 ps) by the third round's extraction, 18 pins over 90 ps before that round, mostly clock pins that the revision keeps. Its sign-off: 15 clock pins over 90 ps (worst 128.9 ps), hold -7.16 ps at FF on 152 scan-port endpoints, output setup -2.05 ps on 3, port-register skew 47.35 ps against 47.15 ps (now in `signoff/pending`); drc, equivalence and frozen pass; 3.18% of 22,976 cells changed (353 added, 280 resized, 98 moved) |

- **Closed in this run, the top's slew** (`runs/top-setup.rst`): the installed global router gave M7 no free track over the partitions while M7 was the top of its range, and took the nets from the band below control to its north side round control's ends. Commit f5215f6 gives every global route of the top M8 in its range at no capacity and keeps the detailed router to M2 to M7; the nets now run over control on M7, as the plan has it. Pins over 120 ps after the top's third round: 0, against 26 in clean-1545 (25 at its sign-off). The first extraction's setup was worse (-59.7 ps against -29.9 ps, partly the trunk's clock to the south regions now 21 ps sooner), and the first two rounds mended it (+8.9 ps after the third).
- **Open, the slice's revision slew** (`runs/eco.rst`): the second round's load split (commit dee659c) mended net10715; 2 pins stay at 91.8 ps on `clknet_4_2__leaf_clk_slice`, a clock net of the base that the revision neither reroutes by design nor drives harder in its last round.
- **Own checks of run inc-2210** (`runs/signoff.rst`): every one passes but idle power, **15.5% of full load against 15%** (slice 13.3%, control 14.8%, the top's own cells 23.4%). Flat timing now passes (setup +7.5 ps at SS, hold +5.1 ps at FF; -0.5 and -2.3 ps in own-0628), and so do skew through the hierarchy (89.9 ps at SS, 85.9 ps at FF; 111.3 ps before), the top's tree to the slices' pins (220.3 to 238.4 ps at SS against 250; 256.5 to 269.4 ps before) and the IR-drop split, which ran for the first time (top 1.64%, slice 0.36%, control 0.37%).
- **Open, release 1.0 and the hand-off of the top**: `make release` has not run, and `make handoff` has written the partitions' views only (runs handoff-2319 and handoff-0115).

The status and change lists as they stood before run clean-1545, and the status after it, are in `runs/history.md`.

## Status as it stood after run rev-0548 (before the arbiter's age bound, commit 8bb60ce)

The base is run `inc-2210` (2026-12-22/23): `make signoff` on a clean clone of commit f5215f6, brought to dee659c and 206d9c4 before the steps that read the files changed in them, in a copy of clean-1545's build folder, so every stage whose inputs' content was unchanged was kept (`runs/runs.rst`, note (15)). The revisions are run `rev-0548` (2026-12-23): the three revisions again on a clean clone of commit 975925c in inc-2210's build folder, every base stage kept (note (16)). Neither is a run from an empty build folder. Verdicts of the sign-off command (`signoff run LEVEL.toml --record`), and what is open:

| Level | Verdict | Run, commit | Setup at SS / hold at FF | Open |
|---|---|---|---|---|
| `drf_ctrl` | **SIGNOFF PASS** | inc-2210, dee659c (clean-1545 at 4f40391 the same) | +2.1 / +5.1 ps | nothing |
| `drf_slice` | **SIGNOFF PASS** | inc-2210, dee659c (clean-1545 the same) | +9.3 / +5.1 ps | nothing |
| `drf_top` | **SIGNOFF PASS** | inc-2210, 206d9c4 | +8.9 / +5.3 ps | nothing (its drc item ran on 300 of the die's 1,500 windows) |
| `drf_slice_eco` | **SIGNOFF PASS** (first time) | rev-0548, ed3f647 | +6.3 / +1.8 ps (10 ps uncertainty) | nothing; worst slew 88.6 ps, 2.73% of cells changed |
| `drf_ctrl_eco` | SIGNOFF OPEN (slack) | rev-0548, 04f56fc | **-4.15** / +2.0 ps | setup on 8 endpoints behind the third round's new buffers, timed without wire (`signoff/pending`); passed in inc-2210 at dee659c |
| `drf_top_eco` | SIGNOFF FAIL (clocks, on the stale `drf_top_eco:clocks` pending row only; electrical and levels open) | rev-0548, 04f56fc | +22.2 / +2.0 ps (10 ps uncertainty) | electrical: **14 clock pins over 90 ps** (worst 136.9 ps); levels: control's revision OPEN; **4.73% of 22,976 cells changed** (680 added, 309 resized, 97 moved), over the stepping's 4%; port skew now within its limit, so the clocks row is removed in the commit that records this run |

- **Closed in rev-0548, the slice's revision**: its last two pins over 90 ps stood on one clock net whose driver sat beside four of its six loads, 90 um from the other two. Sizing the driver sent the net to the router again and it came back worse (run rev-0520, 105.1 ps); moving the driver to the middle of its loads in the first round (commit a639830, only a buffer that stands among its loads, commit 975925c) left no pin over the limit (`runs/eco.rst`).
- **The rounds' reference register** (commit 90e4cda): the constraints set every port's budget against the register nearest the clock's mean arrival, chosen when they are read, and the revision's rounds now read the extraction first, as the sign-off does. In inc-2210 they had chosen a register 9.2 ps later, which is why their hold repair missed the scan-in ports by -7.16 ps at the sign-off; in rev-0548 the top's rounds repaired 250 such endpoints and its layout meets setup (+22.0 ps) and hold (+2.0 ps) by the sign-off's reading. The same change moved control's port budgets and rounds, and control's revision now misses setup by 4.15 ps: its third round's new buffers, timed without wire (`runs/eco.rst`).
- **Open, the top's revision slew**: the trunk's pins and the free branch's gate copies, 99 to 137 ps, on nets that the revision may neither rebuffer nor, for the trunk, resize further; coupling from the revision's new nets adds to the trunk's load. The base must build its tree for 90 ps. Trial trunk-0519 (repeaters at most 100 um apart on the trunk, and the base's rounds moving a clock buffer whose loads are over 81 ps) was stopped in its third base round at landing: no trunk pin over 85 ps after detailed route, and after its second round 0 pins over 120 ps, setup and hold within 6 ps of met (`runs/top-setup.rst`).
- **Open, idle power** 15.5% against 15% (`runs/signoff.rst`, "Idle power: where the block's 15.5% goes"): four slices' free-branch trees take 4.7 mW of the block's 12.30 mW idle; BUFx4 leaf buffers cut that tree's power by a quarter in trial cts-0527 but lost 28 ps of setup at global route.
- **Hand-off**: `make handoff` wrote every level of both revisions (runs handoff-0546 for the base, handoff-0813 for the revisions, in inc-2210's build folder); `doc/integration.rst` gives their use. The revision's views are of layouts that are not all signed off.
- **Not made**: release 1.0, and one `make signoff` from an empty build folder at one commit with the changes above.


## Status after run clean-2111's first steps (README at commit d3f9f8a)


The RTL changed after the layouts of record: control's bank arbiter gained an age bound (commit 8bb60ce, `runs/write-age.rst`), so no level's layout of the current RTL is signed off yet, and every level is being laid out again. The earlier layouts of record (base: run inc-2210, all three levels SIGNOFF PASS; revision: run rev-0548, slice PASS, control OPEN, top FAIL) are of the RTL before it; their status is in `runs/history.md`.

Run `clean-2111` (2026-12-23/24) lays out every level from an empty build folder on a new machine, in a clean clone brought forward from commit 72e4699 as the changes landed (`runs/runs.rst`, note (18)). Where it stands, by the sign-off command (`signoff run LEVEL.toml --record -j 4`):

| Level | Verdict | Run, commit | Setup at SS / hold at FF | Open |
|---|---|---|---|---|
| `drf_slice` | **SIGNOFF PASS** | clean-2111 (slice-2111), 02c7b7a | +9.3 / +5.1 ps | nothing; the slice's RTL is unchanged, and its layout and figures equal inc-2210's |
| `drf_ctrl` | **SIGNOFF PASS** | clean-2111 (ctrl-0011), 558cb61 | +4.6 / +5.0 ps | nothing; die 8,751.5 um2, the outline of RTL freeze (commit 173c99a). The first layout, ctrl-2151, failed only its die area goal (8,783 um2), since the age bound grew the outline by nine sites |
| `drf_top` | not run | | | to be laid out on ctrl-0011's views; trial top-2355 on ctrl-2151's views, with the new grid, met setup and hold with no pin over 120 ps at its third ECO round's input (+10.6 / +4.6 ps), not signed off |
| revisions | not run | | | |

- **Closed, the arbiter's unbounded wait**: the testbench's allocation run now opens with the reported case and with eight-write rounds in every bank; it fails on the RTL before the mend and passes after it (`runs/write-age.rst`). The workload reaches 83.9% to 85.3% of peak over seeds 1 to 6 (run seeds-2135).
- **Changed, the top's grid and its drop analysis**: the sign-off configuration gives the bumps as the ir item's sources, and the top's M8 and M9 straps are wider (commit 2a1b28a, `runs/ir-bumps.rst`). No sign-off has analysed the top's drop from the bumps yet; a model of the placed top puts it at 1.5% to 1.9%.
- **Changed, the revision's own checks**: `make eco-own-checks` runs flat timing, the clock tree, idle power, SLVT share, hold buffers and the scan shift on the revision's databases (commit fc5df06); not run yet.
- **Open from the earlier layouts, to be judged again on the new ones**: the top revision's clock pins over 90 ps and its 4.73% share of changed cells, control revision's setup (`signoff/pending`), and idle power (15.5% against 15% in inc-2210).
- **Not made**: release 1.0.

The status lists as they stood before run clean-1545, after it, after run inc-2210 and after run rev-0548 are in `runs/history.md`.

## Status after run rev-0305 (README at commit bcca297)


The layouts of record are of the current RTL, with control's bank arbiter's age bound (commit 8bb60ce, `runs/write-age.rst`). They come from run `clean-2111` (the slice's and control's bases) and run `rev-0305` (the top's base and the three revisions), in the clean clone `/var/cache/mirach-rf/src2` and its build folder (`runs/runs.rst`, notes (18) and (19)). Each verdict is the sign-off command's (`signoff run LEVEL.toml --record`), with the lock compared:

| Level | Verdict | Sign-off run, commit | Setup at SS / hold at FF | Open |
|---|---|---|---|---|
| `drf_slice` | **SIGNOFF PASS** | signoff-0545, 8adc723 (layout slice-2111) | +9.3 / +5.1 ps | nothing |
| `drf_ctrl` | **SIGNOFF PASS** | ctrl-0011, 558cb61 | +4.6 / +5.0 ps | nothing; die 8,751.5 um2 |
| `drf_top` | **SIGNOFF FAIL** | signoff-0721, b8ab694 (layout top-0305 with its closing round) | +17.8 / +5.3 ps | **drc: M9.W.5, 55 markers** (maximum width of M9, 2.0 um) on the 8.0 um M9 straps of commit 2a1b28a; 28 items pass. Before the closing round the first sign-off (signoff-0624) failed hold by 3.2 ps on 20 ports |
| `drf_slice_eco` | **SIGNOFF PASS** | signoff-0437, d3f9f8a | +6.3 / +1.8 ps (10 ps hold uncertainty) | nothing; 2.73% of cells changed |
| `drf_ctrl_eco` | SIGNOFF OPEN | signoff-0635, f83891d | +6.0 / +2.0 ps (10 ps hold uncertainty) | **electrical: 4 pins at 108.7 ps against 90 ps** at SS, one OAI22x1 net that each revision round's strongest-drive load buffers made worse (`signoff/pending`, `runs/eco.rst`) |
| `drf_top_eco` | not signed off | partial-0912, b8ab694 (`--only slack,electrical,clocks,frozen,equiv,levels`) | +11.4 / +2.1 ps (10 ps hold uncertainty) | **electrical: 14 pins over 90 ps at SS**, worst the clock trunk's `clkbuf_trunk_north_west_pad7/A` at 119.8 ps (`signoff/pending`); slack, clocks, frozen and equivalence pass, 3.48% of cells changed. Its base fails drc, so the full sign-off was not run |

- **Closed, the arbiter's unbounded wait**: the testbench's allocation run opens with the reported case and with eight-write rounds in every bank; it fails on the RTL before the mend and passes after it (`runs/write-age.rst`). The workload reaches 83.9% to 85.3% of peak over seeds 1 to 6 (run seeds-2135). The mend was laid out anew at every level; no metal-change script or patch was written for it, so none waits in the tree.
- **The top's drop from its bumps**: the sign-off configuration gives 60 bumps per rail as the ir item's sources (`scripts/bumps.tcl`), and the top's M8 and M9 straps are wider (commit 2a1b28a, `runs/ir-bumps.rst`). The top's sign-off (signoff-0721) passed its ir item from the 60 bumps per rail, 1.357% on VDD and 1.820% on VSS, within the top's 2.4%, and the project's split check passes (run own-ir-0900: slice 0.364% and 0.319%, control 0.373% and 0.299%; with each partition's drop added, at most 1.73% on VDD and 2.14% on VSS, within 3% a rail). **But the wider straps break the kit's M9 width rule** (M9.W.5, at most 2.0 um; the straps are 8.0 um), and the same sign-off fails drc on them: the grid must take the same metal as 2.0 um straps at a quarter of the pitch, or a mix that keeps the drop, and the top be laid out again (not done).
- **Coverage in CI**: `make ci` runs the coverage check at every level from commit fc5df06 on (run fn-2207: top 100% of lines and 99.3% of branches, control 100% and 99.6%, slice 100% and 100%).
- **The revision's own checks**: `make eco-own-checks` runs flat timing at SS and FF, insertion and skew through the hierarchy, idle power, SLVT share, hold-buffer area and the scan shift on the revision's databases (commit fc5df06). Run on rev-0305's revisions (run eco-own-0912, `REVISION=eco THREADS=4 scripts/own_checks.sh`, with `scripts/eco_share.py`, `eco_targets.py` and `eco_freeze.tcl` by hand): flat timing +7.1 ps at SS and +1.8 ps of hold at FF with 10 ps of uncertainty, insertion 467.4 / 326.4 ps and skew 91.0 / 80.9 ps at SS / FF, SLVT 25.5 / 15.7 / 10.5%, hold buffers 2.14 / 1.02 / 6.07%, 36 chains shift, share 2.73 / 1.80 / 3.48%, grid, macros and clock nets unchanged: all pass but idle power, **15.4% against 15%**.
- **The top's closing round**: the base's four ECO rounds choose the ports' reference register before reading the extraction, and the top's first sign-off on top-0305 (run signoff-0624, stopped at 07:11 when the layout changed) found hold at FF -3.2 ps on 20 write-back data ports; flat timing (run own-0620) found control's write-back word bit 17 at -9.4 ps at SS where control's view gave +7.1 ps. A fifth round for the top alone (`flow/eco_close.tcl`, commit b8ab694) reads the extraction first, as the sign-off does, and gives the 8 top cells on that path their SLVT twins (`runs/top-setup.rst`, "The closing round").
- **Missed**: the top's drc (M9 width, above); idle power, 15.5% of full load against 15% (own-0721; 15.4% on the revision, eco-own-0912); control's revision's 4 pins over 90 ps; the top's revision's 14 pins over 90 ps (its base's clock trunk) and no full sign-off of it.
- **Not made**: release 1.0.

## Status after run rev-1104 (README at commit cc543b2)


The layouts of record are of the current RTL, with control's bank arbiter's age bound (commit 8bb60ce, `runs/write-age.rst`). They come from run `clean-2111` (the slice's and control's bases) and run `rev-1104` (the top's base with M9 straps within the width rule, and the three revisions), in the clean clone `/var/cache/mirach-rf/src2` and its build folder (`runs/runs.rst`, notes (18) and (22)). Each verdict is the sign-off command's (`signoff run LEVEL.toml --record`), with the lock compared:

| Level | Verdict | Sign-off run, commit | Setup at SS / hold at FF | Open |
|---|---|---|---|---|
| `drf_slice` | **SIGNOFF PASS** | signoff-0545, 8adc723 (layout slice-2111) | +9.3 / +5.1 ps | nothing |
| `drf_ctrl` | **SIGNOFF PASS** | ctrl-0011, 558cb61 | +4.6 / +5.0 ps | nothing; die 8,751.5 um2 |
| `drf_top` | **SIGNOFF PASS** | signoff-1355, f750c66 (layout top-1104 with its closing round) | +20.1 / +5.3 ps | nothing; 29 items pass, drc among them (M9 straps 2.0 um) |
| `drf_slice_eco` | **SIGNOFF PASS** | slice-eco-1245, f750c66 | +7.2 / +1.7 ps (10 ps hold uncertainty) | nothing; 2.58% of cells changed |
| `drf_ctrl_eco` | **SIGNOFF PASS** | ctrl-eco-1245, f750c66 | +4.6 / +2.0 ps (10 ps hold uncertainty) | nothing; 1.67% of cells changed; no pin over 90 ps with the buffer beside a driver that has no stronger size (commit b0ecbd9) |
| `drf_top_eco` | SIGNOFF OPEN | top-eco-1548, f750c66 (layout of rev-1104) | +4.2 / +0.8 ps (10 ps hold uncertainty) | **electrical: 13 pins over 90 ps at SS** (10 at TT and FF), the base's clock trunk and free-branch gate copies, worst `clkbuf_trunk_north_west_pad7/A` at 115.9 ps (`signoff/pending`); 29 items pass, drc, slack, clocks, frozen and equivalence among them; 3.32% of cells changed |

- **Closed, the arbiter's unbounded wait**: the testbench's allocation run opens with the reported case and with eight-write rounds in every bank; it fails on the RTL before the mend and passes after it (`runs/write-age.rst`). The workload reaches 83.9% to 85.3% of peak over seeds 1 to 6 (run seeds-2135). The mend was laid out anew at every level; no metal-change script or patch was written for it, so none waits in the tree.
- **The top's drop from its bumps**: the sign-off configuration gives 60 bumps per rail as the ir item's sources (`scripts/bumps.tcl`), and the top's grid takes M8 at 2.0 um every 10.8 um and M9 at 2.0 um every 6.0 um, both at the kit's maximum width (`runs/ir-bumps.rst`). The top's sign-off signoff-1355 passes its ir item: 2.03% on VDD and 1.89% on VSS, within the top's 2.4%; the split check passes (run own-ir-1543: slice 0.364% and 0.319%, control 0.373% and 0.299%; with the worse partition's drop added, 2.40% on VDD and 2.21% on VSS, within 3% a rail). The 8.0 um M9 straps of commit 2a1b28a, which broke rule M9.W.5 (signoff-0721), are gone.
- **Coverage in CI**: `make ci` runs the coverage check at every level from commit fc5df06 on (run fn-2207: top 100% of lines and 99.3% of branches, control 100% and 99.6%, slice 100% and 100%).
- **The revision's own checks**: `make eco-own-checks` runs flat timing at SS and FF, insertion and skew through the hierarchy, idle power, SLVT share, hold-buffer area and the scan shift on the revision's databases (commit fc5df06). On rev-1104's revisions (run eco-own-1548, `REVISION=eco THREADS=4 scripts/own_checks.sh flat clock power slvt hold scan`, with `scripts/eco_targets.py`, `scripts/eco_freeze.tcl` and `scripts/eco_share.py` by hand): flat setup +6.3 ps at SS; insertion 463.8 / 323.7 ps and skew 87.3 / 75.8 ps at SS / FF; SLVT 25.6 / 15.7 / 10.4%; hold buffers 2.12 / 1.03 / 5.98%; 36 chains shift; share 2.58%, 1.67% and 3.32%; constraints' targets, grid, macros and clock nets pass. **Two misses: flat hold at FF -1.1 ps** with 10 ps of uncertainty on 22 top input ports (`wb_data` to `writeback_data[*]_reg`, referred to a slice register's clock, which the sign-off passes on the partitions' views), and **idle power 15.4%**.
- **The top's closing round**: a fifth ECO round for the top alone (`flow/eco_close.tcl`, commit b8ab694) reads the extraction before the constraints, as the sign-off does, and gives cells on setup paths into the partitions under 20 ps their SLVT twins; in top-1104 it added 67 hold buffers and took no twin (`runs/top-setup.rst`).
- **Missed**: idle power, 15.5% of full load against 15% (own-1407; 15.4% on the revision, eco-own-1548); the revision's flat hold at FF, -1.1 ps on 22 ports (eco-own-1548); the top's revision's 13 pins over 90 ps (its base's clock trunk, `signoff/pending`).
- **Not made**: release 1.0.

## Status after run rev-1819's three revision rounds (README at commit dd1e908)

The layouts of record are of the current RTL, with control's bank arbiter's age bound (commit 8bb60ce, `runs/write-age.rst`). The slice's and control's bases come from run `clean-2111`, their revisions from run `rev-1104` (clean clone `/var/cache/mirach-rf/src2`), and the top's base and revision from run `rev-1819`, in a second clean clone (`/var/cache/mirach-rf/src3`) that holds copies of those partition layouts (`runs/runs.rst`, notes (18), (22) and (23)). Each verdict is the sign-off command's (`signoff run LEVEL.toml --record`), with the lock compared:

| Level | Verdict | Sign-off run, commit | Setup at SS / hold at FF | Open |
|---|---|---|---|---|
| `drf_slice` | **SIGNOFF PASS** | signoff-0545, 8adc723 (layout slice-2111) | +9.3 / +5.1 ps | nothing |
| `drf_ctrl` | **SIGNOFF PASS** | ctrl-0011, 558cb61 | +4.6 / +5.0 ps | nothing; die 8,751.5 um2 |
| `drf_top` | **SIGNOFF PASS** | signoff-2010, 57cc78f (layout top-1819 with its closing round) | +19.5 / +4.8 ps | nothing; 29 items pass, drc among them |
| `drf_slice_eco` | **SIGNOFF PASS** | slice-eco-1245, f750c66 | +7.2 / +1.7 ps (10 ps hold uncertainty) | nothing; 2.58% of cells changed |
| `drf_ctrl_eco` | **SIGNOFF PASS** | ctrl-eco-1245, f750c66 | +4.6 / +2.0 ps (10 ps hold uncertainty) | nothing; 1.67% of cells changed |
| `drf_top_eco` | SIGNOFF OPEN | top-eco-2314, 7c726ad (layout of rev-1819) | +19.8 / +0.7 ps (10 ps hold uncertainty) | **electrical: 2 pins over 90 ps at SS** (`place11338/A` 115.7 ps, `_15100_/B` 90.3 ps), 1 at TT and FF, data nets after the last round (`signoff/pending`); 29 items pass, drc, slack, clocks, frozen and equivalence among them; no clock pin over 90 ps; 3.50% of cells changed |

- **The top's clock tree for the next stepping**: the revision may size and move clock cells but add none, and on rev-1104's base 13 of its clock pins stayed over 90 ps. The base now builds the tree for 90 ps (commit 3944625): the trunk's repeaters stand at most 100 um apart, and a leaf clock buffer more than 20 um from its loads moves to their middle after the tree stage (`flow/tree_leaves.tcl`). The base signs off (signoff-2010), and its revision's first round found no clock pin over 90 ps (`runs/top-setup.rst`, `runs/eco.rst`). The cost is the top's share of the insertion delay: its tree reaches slice 0's and slice 1's pins at 251.3 and 253.1 ps at SS against the specification's 250 ps (own-2010, `signoff/pending`), while the insertion through the hierarchy (476.6 ps) and the skew (89.7 ps) meet the requirement.
- **The top's closing round**: a fifth ECO round for the top alone (`flow/eco_close.tcl`) reads the extraction before the constraints, as the sign-off does, and gives cells on setup paths into or out of the partitions under 20 ps their SLVT twins (paths out of a partition from commit 57cc78f). In top-1819 it took 148 cells at 177 endpoints from +0.94 to +14.87 ps by its route session's reading, and added 131 hold buffers.
- **Closed, the arbiter's unbounded wait**: the testbench's allocation run opens with the reported case and with eight-write rounds in every bank; it fails on the RTL before the mend and passes after it (`runs/write-age.rst`). The workload reaches 83.9% to 85.3% of peak over seeds 1 to 6 (run seeds-2135).
- **The top's drop from its bumps**: the sign-off configuration gives 60 bumps per rail as the ir item's sources (`scripts/bumps.tcl`), and the top's grid takes M8 at 2.0 um every 10.8 um and M9 at 2.0 um every 6.0 um (`runs/ir-bumps.rst`). signoff-2010 passes its ir item at 2.03% on VDD; the split check passes (own-ir-2146: top 2.027% and 1.890%, slice 0.364% and 0.319%, control 0.373% and 0.299%).
- **Coverage in CI**: `make ci` runs the coverage check at every level from commit fc5df06 on (run fn-2207: top 100% of lines and 99.3% of branches, control 100% and 99.6%, slice 100% and 100%).
- **The revision's own checks**: `make eco-own-checks` runs flat timing at SS and FF, insertion and skew through the hierarchy, idle power, SLVT share, hold-buffer area and the scan shift on the revision's databases, with the share of changed cells, the constraints' targets and the freeze of grid, macros and clock nets. On rev-1819's revisions (run eco-own-2310, `REVISION=eco THREADS=3 scripts/own_checks.sh` at commit 21b141a): flat setup +6.3 ps at SS; insertion 474.6 / 330.8 ps and skew 86.7 / 77.5 ps at SS / FF, the top's tree to the slices' pins 232.7 to 239.0 ps; SLVT 25.6 / 15.7 / 11.0%; hold buffers 2.12 / 1.03 / 6.03%; 36 chains shift; share 2.58%, 1.67% and 3.50%, and the constraints' targets, grid, macros and clock nets pass at every level (eco-targets-2358: `scripts/eco_targets.py`, `scripts/eco_share.py` and `scripts/eco_freeze.tcl` after the sign-off). **Two misses: flat hold at FF -2.8 ps** with 10 ps of uncertainty on one path between partitions (control's `fill_slot[1]_reg` to slice 1's `u_wbuf.fill_target[1]_reg`), which the sign-off passes on the partitions' views, and **idle power 15.5%**.
- **Missed**: idle power, 15.6% of full load against 15% (own-2010); the top's tree to slice 0's and slice 1's pins, 251.3 and 253.1 ps against the specification's 250 ps (own-2010); the top revision's 2 data pins over 90 ps (top-eco-2314), its flat hold at FF, -2.8 ps on one endpoint, and its idle power, 15.5% (eco-own-2310). Each stands in `signoff/pending`.
- **Not made**: release 1.0.
