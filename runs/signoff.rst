Sign-off runs
=============

Runs signoff-0748 and signoff-0756: both partitions signed off
--------------------------------------------------------------

The partitions were signed off on the layouts of their ECO stage (runs eco-0440, eco-0600, eco-0645 and eco-0650 in ``eco.rst``) and final stage (run ``final-0722``, commit e98a4e4). A first pass (``make signoff-drf_ctrl`` at commit e98a4e4 and ``make signoff-drf_slice`` at commit abbacc0, ``SIGNOFF_JOBS=4``) found slack and electrical met at both levels, and failed them only because their pending rows were still listed ("nothing fails under the pending row ... remove the row"); the slice's pass was stopped once that was shown. The rows were removed and both levels signed off again: ``signoff-0748`` (control) and ``signoff-0756`` (slice), at commit abbacc0 with the pending list that commit 7dd9c1e holds, ``--record``, both modes.

::

    SIGNOFF PASS drf_ctrl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS drf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================================== ======================= =======================
Figure (``runs/signoff.csv``)                   drf_ctrl, signoff-0748  drf_slice, signoff-0756
=============================================== ======================= =======================
setup slack at SS                               +3.8 ps (was -7.6)      +8.9 ps (was +9.1)
hold slack at FF                                +4.8 ps (was +1.8)      +5.1 ps (was -2.9)
electrical (slew over 120 ps)                   none (was 104 pins,     none (was 274 pins,
                                                188.7 ps)               141.8 ps)
die area                                        8,751.5 um2 (goal       21,303.8 um2 (goal
                                                8,752)                  21,450)
cell area                                       4,315.4 um2             5,338.5 um2
power at TT                                     11.28 mW                34.25 mW
checks passed                                   28, none failed         28, none failed
=============================================== ======================= =======================

The figures in brackets are signoff-0112's, on route-2345's layouts before the ECO stage.

At control the drc check ran the deck on 36 of the die's 98 windows, as the command samples them. Coverage, bench, mutants, gate-level simulation, equivalence, clocks and IR drop passed in the same runs at both levels.

Run signoff-0112: partitions with the post-freeze changes
---------------------------------------------------------

Run ``signoff-0112`` is ``make -j 2 signoff-drf_slice signoff-drf_ctrl SIGNOFF_JOBS=2`` at commit 770c067, on the layouts of run route-2345: the RTL changes of the design review's R16 to R28 (the slice's one-hot selects and registered fill, control's south-edge write-back pins with 45% of the period), leaf gate copies grouped by location with buffered enables, and the fast views' shortest clock-to-output arcs. The command ran in full on both partitions with ``--record``, in both modes. The top was not signed off in this run.

=========== ============ ========================================= ==========================================
Level       Verdict      Open (each with a pending row)            Not applicable
=========== ============ ========================================= ==========================================
drf_slice   SIGNOFF FAIL slack (hold), electrical; clocks failed   frozen, antenna, rebuilt, levels, faults,
                         only on its stale pending row             record
drf_ctrl    SIGNOFF FAIL slack (setup), electrical; clocks failed  frozen, antenna, rebuilt, levels, faults,
                         only on its stale pending row             record
=========== ============ ========================================= ==========================================

Both clocks checks passed every item but the pending list's own: "nothing fails under the pending row ... remove the row". Those rows were removed after the run, so the next run of the same layouts ends SIGNOFF OPEN. Every other check passed at both levels, drc on its sample of windows (48 of 240 in the slice, 36 of 98 in control).

================================================ =========================== =======================
Figure (sign-off command)                        drf_slice                   drf_ctrl
================================================ =========================== =======================
setup at SS (worst slack)                        +9.1 ps                     **-7.6 ps, 51 endpoints**
hold at FF (worst slack)                         **-2.9 ps, 12 endpoints**   +1.8 ps
slew over 120 ps at SS                           **274 pins, 141.8 ps**      **104 pins, 188.7 ps**
flop clock slew at TT (limit 60 ps)              pass                        pass
die area (goal)                                  21,303.8 um2 (21,450)       8,751.5 um2 (8,752)
cell area                                        5,314.3 um2                 4,307.6 um2
synthesized cells                                29,759                      25,032
power                                            34.23 mW                    11.27 mW
wire length                                      377,976 um                  203,419 um
================================================ =========================== =======================

Against signoff-1831: the slice's setup went from -64.6 to +9.1 ps and its hold from -9.4 to -2.9 ps; control's setup from -54.5 to -7.6 ps. The flop clock slew at TT went from 186.5 and 90.5 ps to under 60 ps at both. The worst slews moved: in the slice to nets that global route's repair buffered and detailed routing lengthened, in control to the input buffers of ``iss_reg``, each a BUFx2 driving 15 rename loads. The slice's outline is 141.91 x 150.12 um, 0.97 um narrower than at RTL freeze, because the floorplan derives the width from the synthesized cell area, which fell by 6,400 cells with the one-hot selects; it stays inside the die-area goal.


Run signoff-1831: every level routed
------------------------------------

Run ``signoff-1831`` is ``make -j 3 signoff THREADS=6`` at commit d97fcc7, in the build folder of route-1156 and top-1610. No stage of the flow ran again: every input was unchanged except the picture script, so only the layout pictures were redrawn. The sign-off command then ran in full on both partitions, four jobs each, and on the top, with ``--record``, both modes each. The own checks followed.

An earlier run, ``signoff-1656`` (commit 1669c25), was stopped during the top's drc check. Its partitions gave the same verdicts and figures as signoff-1405, since their layouts had not changed. At the top, every check whose pending row was written for the missing layout failed on "nothing fails under the pending row", and those checks had passed. Commit d97fcc7 rewrote the top's rows with the routed figures and dropped the others. Sign-off of the top takes about 2 h 40 min with four jobs, two hours of it in drc: the die is checked on 305 windows of 10 um, a fifth of its area.

=========== ============ ========================================= ==========================================
Level       Verdict      Open (failed, each with a pending row)    Not applicable
=========== ============ ========================================= ==========================================
drf_slice   OPEN         slack, clocks, electrical                 frozen, antenna, rebuilt, levels, goals,
                                                                   faults, record
drf_ctrl    OPEN         slack, clocks, electrical                 frozen, antenna, rebuilt, levels, goals,
                                                                   faults, record
drf_top     OPEN         slack, clocks, electrical, levels (the    frozen, antenna, rebuilt, faults, record
                         partitions' runs are OPEN)
=========== ============ ========================================= ==========================================

Every other check passed at every level. At the top these were:

- lock, design, size, structure and crossings;
- bench (15 of 15 items), coverage (100% of 896 lines, 290 of 291 branches), mutants (29 of 30, and 18 of 20 in control logic) and gatesim;
- equiv and rtl (the routed netlist against the synthesised one and the RTL);
- placement, macros and grid;
- routing (0 opens in 27,506 nets, 0 violations, 0 shorts);
- power (160.6 mW at the workload, TT) and ir (1.65% on VDD, at most 2.4% for the top);
- drc and lvs;
- corners, parasitics, sdc, constrained and exceptions;
- goals.

The partitions' figures are those of signoff-1405 (table below), since their layouts are the same. The top's:

=============================================== ==========================================================
Figure (sign-off command, drf_top)              Value
=============================================== ==========================================================
setup WNS at SS                                 -456.3 ps, 409 of 9,512 endpoints (``wb_valid`` to the
                                                write-back gate's copies); -302.5 ps at TT
output setup at SS                              -26.2 ps on ``opd_valid``, from the reset synchroniser
hold WNS                                        -6.0 ps at FF (43 endpoints); -237.4 ps in shift mode at SS,
                                                the CSR request synchroniser's D pin
port registers' clock spread at SS              140.0 ps against 47.2 ps (395 of 2,315 registers)
flop clock slew at TT                           70.9 ps against 60 ps, 12 of 3,976 pins
pin slew at SS                                  738.5 ps against 120 ps, 221 pins
power at the workload (TT)                      160.6 mW, partitions counted from their own runs
IR drop                                         1.65% VDD, 1.55% VSS
wire length, vias                               334,524 um, 223,822
die, core, cell area                            149,885 / 148,051 / 3,417 um2 (macros and partitions 94,550)
=============================================== ==========================================================

The drc check ran the deck on 305 of the die's 1,525 windows of 10 um and took 101 minutes of the run. It left 158,462 markers in 21 rules that stock blocks also break, which it does not judge. The lvs check traced the GDS's metal and vias to the cells' pins and to the partitions' pins, not inside the partitions.

Causes, as read in the reports and the own checks:

- **Setup.** The top's setup miss is the write-back valid: an input at 45% of the period that passes an AND and 17 repeaters to the enables of 64 gate copies spread over the die.
- **Pin slew.** The worst slew is on ``~scan_mode | rst_n``, which one BUFx2 drives across the die. The flow holds ``scan_mode`` by case analysis, which hides that net from repair.
- **Shift-mode hold.** The miss is on the D pin of the CSR request synchroniser, where shift mode times ``csr_clk`` and ``clk`` as one clock.
- **Hold inside the hierarchy.** The sign-off command times the top on the partitions' views and does not judge flat timing (see the levels topic of its help). Each view carries one clock-to-output arc per pin, from the longest path: 516 ps for ``opd_c[54]`` at FF, against 265 ps on the shortest path. The top's hold across the partition boundary is therefore read here as met. The project's flat timing (own-1820) finds -85.7 ps at FF on 1,062 endpoints, from the slices' collector records to the top's operand skid registers. There, the top's tree reaches its flops 164 ps after the slices' flops: the top balances its wire-dominated tree against the partitions with chains of BUFx4 delay cells, which speed up at FF much more than wires do.

Own checks of the same layouts
------------------------------

Run ``own-1820`` ran ``scripts/own_checks.sh`` by hand at commit 3d355b4 on these layouts, while signoff-1656 was still running. Run ``scan-1910`` ran the scan simulation again after its clock gate models were fixed (commit b65bb24). signoff-1831 then ran the own checks itself, with the scan simulation's fix in place, and ended at 21:27. It gave the same figures as own-1820 and scan-1910. It also gave the top's IR split, 1.650% on VDD against its 2.4% share (pass), and the scan simulation passed 36 of 36 chains. ``make signoff`` exits 1, as it must while own checks fail: flat timing, the clock tree and the top's idle power.

=================================================== ============== ============== ============== ==============
Check (limit)                                       drf_slice      drf_ctrl       drf_top        block
=================================================== ============== ============== ============== ==============
ECO headroom (4% of instances)                      2.46%          0.74%          2.94%
flat setup WNS at SS (0)                                                                         **-423.5 ps**,
                                                                                                 781 endpoints
flat hold WNS at FF (0)                                                                          **-85.7 ps**,
                                                                                                 1,062 endpoints
insertion through the hierarchy at SS (595 ps)                                                   **656.0 ps**
skew through the hierarchy at SS (100 ps)                                                        **246.2 ps**
insertion inside the partition (300 ps)             **320.7 to     220.3 ps
                                                    325.9 ps**
top's tree to the partition's pin (250 ps)          **241.1 to     **322.9 ps**
                                                    302.1 ps**
idle / full-load standard-cell power (15%)          7.4%           13.8%          **23.7%**      11.3%
IR drop, level's share (0.6%; top 2.4%)             0.345%         0.552%         1.650%      
SLVT share of cells (35%)                           28.2%          15.9%          17.3%
hold buffers, share of cell area (10%)              2.41%          0.86%          8.67%
scan shift simulation                                                                            36 of 36
                                                                                                 chains
=================================================== ============== ============== ============== ==============

The flat timing reads every level's final netlist with its own parasitics (``read_spef -path`` for each partition copy), at SS and at FF. Its worst setup paths are the top's write-back enables. Setup at FF is -208.5 ps, and hold at SS is -80.0 ps on 409 endpoints. The requirement on idle power (clocks on, no issue, at most 15% of full load) is stated for the block, which passes at 11.3%. The script also judges each level, and fails on the top's own cells, which idle at 23.7% of their full-load power. In own-1820 the IR split had no top entry, since it reads the top's sign-off report, which did not exist yet.

Partitions, run signoff-1405
----------------------------

The first full sign-off runs of the partitions ran on the routed layouts of run ``route-1156`` (``runs/clock-tree.rst``), from ``make signoff`` (run ``signoff-1405``, commit 8d2ac81) with ``--record``, four jobs each. Control had also been run twice before by hand (``signoff-ctrl-1315`` and ``signoff-ctrl-1345``); the first stopped on a delay buffer and net named alike, the second failed ``structure`` on the unread ``wb_part`` input, now allowed with its reason in ``signoff/drf_ctrl.toml``. Each level's figures are in ``signoff.csv``, which the sign-off command writes.

Verdicts in signoff-1405
------------------------

=========== ============ ========================================= ==========================================
Level       Verdict      Failed                                    Not applicable
=========== ============ ========================================= ==========================================
drf_slice   FAIL         slack, clocks, electrical                 frozen, antenna, rebuilt, levels, goals,
                                                                   faults, record
drf_ctrl    FAIL         slack, clocks, electrical                 frozen, antenna, rebuilt, levels, goals,
                                                                   faults, record
drf_top     see below    no routed layout                          
=========== ============ ========================================= ==========================================

Every other check passed at both partitions: lock, placement, grid, size, structure, design, lvs, crossings, equiv (with the leaf gate copies, proved as enables), parasitics, corners, routing, macros, exceptions, constrained, sdc, coverage, rtl, bench, power, ir, gatesim, drc and mutants. The failures stand in ``signoff/pending`` with their figures, so a run now ends in SIGNOFF OPEN for the partitions.

=============================================== ==================== ====================
Figure (sign-off command)                       drf_slice            drf_ctrl
=============================================== ==================== ====================
setup WNS at SS                                 -64.6 ps             -54.5 ps
endpoints missing setup                         215 of 390 outputs,  257 of 9,049
                                                61 of 10,142 inside
hold WNS (corner)                               -9.4 ps (FF)         +0.8 ps
worst slew, pins over 120 ps at SS              238.5 ps, 460        144.3 ps, 52
worst flop clock slew at TT (limit 60 ps)       186.5 ps, 69 pins    90.5 ps, 84 pins
power at the workload (macros per the limits)   34.2 mW              10.9 mW
cell area, core area                            5,524 / 20,822 um2   4,327 / 8,325 um2
wire length                                     454,880 um           210,800 um
=============================================== ==================== ====================

Causes, as read in the reports: control's setup misses run from the write-back inputs, which arrive at 65% of the period, through the collectors' incoming-write match; the slice's run from the dispatch register to the operand outputs (``opd_c``) and from the banks' merge flags to the write buffer's slot gates. The clock slew comes from leaf gate copies (``ICGx3``) that drive their sinks with no buffer, and the slew misses from the copies' enables and from cells that timing repair cloned. The slice's hold misses are scan paths.

The DRC deck ran on a sample of windows (48 of 240 in the slice, 36 of 98 in control), and markers in rules that stock blocks also break are not judged; the sign-off command says so in its notes. The kit has no antenna rules. LVS traced metal and vias to the cells' pins, with the macros as black boxes.

Own checks in own-1440
----------------------

``make signoff`` then runs ``scripts/own_checks.sh``: ECO headroom, flat timing at SS and FF, skew and insertion through the hierarchy, the IR-drop split, idle against full-load power, SLVT share, hold-buffer area and the scan shift simulation. Each check fails on its bad input in ``tests/cases/own_checks`` (``bad_inputs.sh``). The checks that need the top's routed layout (flat timing, skew and insertion through the hierarchy, the top's ECO headroom, IR split and power, and the scan simulation on final netlists) fail for want of it, as they must.

Run ``own-1440`` ran ``scripts/own_checks.sh`` by hand at commit 5378a97 on route-1156's layouts and the partitions' sign-off runs of signoff-1405 (``make signoff`` had stopped before it):

======================================================= =================== ===================
Check                                                   drf_slice           drf_ctrl
======================================================= =================== ===================
ECO headroom (slow-slew drivers and hold endpoints       2.46%, pass         0.74%, pass
failing at 10 ps uncertainty, share of instances, 4%)
idle against full-load standard-cell power (15%)        7.4% (1.071 of      13.8% (1.123 of
                                                        14.385 mW), pass    8.146 mW), pass
IR drop against the level's 0.6% share                  0.345%, pass        0.552%, pass
SLVT share of cells (35%)                               28.2%, pass         15.9%, pass
hold buffers, share of standard-cell area (10%)         2.41%, pass         0.86%, pass
======================================================= =================== ===================

Every check of the top, and the block's idle power, flat timing, skew and insertion through the hierarchy and the scan shift simulation, failed in own-1440 for want of the top's final layout. The checks' development runs (13:31 on control, 13:57 on the slice) also measured the insertion delay inside each partition with ``scripts/clock_tree.tcl`` under a stand-in top without a tree: 337.8 ps in the slice, over 300 ps, and 231.1 ps in control, with every ``clk`` sink behind exactly two clock gates. The power figure is the standard cells' internal, switching and leakage power at TT, fill and taps in, macros out, over the bench's idle and workload runs.

The top's own sign-off run ``signoff-top-1435`` (by hand at commit 5378a97, without ``--record``) passed design, bench, coverage, mutants, size and goals, and every check that reads the layout failed on the missing ``final.odb``; each stands in ``signoff/pending``.

Control in the clean run, signoff-1753
--------------------------------------

Run ``signoff-1753`` is ``make signoff-drf_ctrl SIGNOFF_JOBS=4`` in run clean-1356's folder at commit 2c38012, after control's views were written there one corner a session, on the final layout of run ctrl-final-1736 (``eco.rst``, the base's rounds in the clean run). It took 29 minutes:

::

    SIGNOFF PASS drf_ctrl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================================ =======================
Figure (sign-off command)                        drf_ctrl
================================================ =======================
setup at SS (worst slack), func / shift          +5.7 ps / +5,302 ps
hold (worst slack), SS / TT / FF                 +4.9 / +8.9 / +5.1 ps
clock slew at the flops (TT)                     44.2 ps
clock skew, port registers' skew                 32.1 ps, 16.0 ps
die area (goal)                                  8,751.5 um2 (8,752)
cell area, utilization                           4,318.3 um2, 56.5%
IR drop                                          0.373% (2.6 mV)
power at the workload (TT)                       11.29 mW
router and drc violations                        0 and 0 (13,958 stock markers not judged)
================================================ =======================

The layout is not the one of record: the ECO rules of commits 7d5ba4a and 3593231 change control's first round, and runs clean-1828 and clean-1938 made control's rounds again (signoff-2051 below).

Control in the clean run, signoff-2051
--------------------------------------

Run ``signoff-2051`` is ``make signoff-drf_ctrl SIGNOFF_JOBS=3`` in run clean-1356's folder at commit d77073f, on control's final layout from run clean-1938, whose ECO rounds ran with the slew-driver rules of commits 7d5ba4a and 3593231 (``eco.rst``, the base's rounds in runs clean-1828 and clean-1938). This is the layout of record for control's base. It took 46 minutes beside two seven-thread layout runs:

::

    SIGNOFF PASS drf_ctrl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================================ =======================
Figure (sign-off command)                        drf_ctrl
================================================ =======================
setup at SS (worst slack), func / shift          +2.1 ps / +5,299 ps
hold (worst slack), SS / TT / FF                 +5.1 / +7.9 / +5.1 ps
worst pin slew at SS (limit 120 ps)              107.8 ps (``place6843/A``)
clock slew at the flops (TT)                     44.0 ps
clock skew, port registers' skew at SS           32.2 ps, 16.0 ps
mean clock arrival, port registers, SS/TT/FF     190.7 / 144.0 / 118.9 ps
die area (goal)                                  8,751.5 um2 (8,752)
cell area                                        4,316.9 um2
IR drop                                          0.373% (2.6 mV)
power at the workload (TT)                       11.29 mW
router and drc violations                        0 and 0 (13,979 stock markers not judged)
================================================ =======================

The drc check ran the deck on 36 of the die's 98 windows. Its figures replace signoff-0748's in ``runs/signoff.csv``.

The slice in the clean run, signoff-2159
----------------------------------------

Run ``signoff-2159`` is ``make signoff-drf_slice SIGNOFF_JOBS=2`` in run clean-1356's folder at commit d77073f, on the slice's final layout from runs clean-1938 and top-2110 (``eco.rst``, the base's rounds in runs clean-1828 and clean-1938). This is the layout of record for the slice's base. It took 76 minutes beside two seven-thread layout runs:

::

    SIGNOFF PASS drf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================================ =========================
Figure (sign-off command)                        drf_slice
================================================ =========================
setup at SS (worst slack), func / shift          +9.3 ps / +5,508 ps
hold (worst slack), SS / TT / FF                 +15.8 / +10.7 / +5.1 ps
worst pin slew at SS (limit 120 ps)              107.9 ps (``place11192/A``)
clock slew at the flops (TT)                     48.4 ps
clock skew, port registers' skew at SS           58.0 ps, 31.0 ps
mean clock arrival, port registers, SS/TT/FF     244.2 / 185.7 / 155.3 ps
die area (goal)                                  21,303.8 um2 (21,450)
cell area, utilization                           5,355.0 um2, 53.7%
IR drop                                          0.364% (2.5 mV)
power at the workload (TT)                       34.27 mW
router and drc violations                        0 and 0
================================================ =========================

The drc check ran the deck on 48 of the die's 240 windows, and 17,797 markers lie in 15 rules that stock blocks break too, which the command does not judge. Mutants: 93.3% of all and 100% of the control logic's caught. Its figures replace signoff-0756's in ``runs/signoff.csv``.

Control's revision, signoff-2338
--------------------------------

Run ``signoff-2338`` is ``signoff run signoff/drf_ctrl_eco.toml --record -j 3`` (the command of ``make signoff-drf_ctrl_eco`` without its make prerequisite, which would have run signoff-2051 again) in run clean-1356's folder at commit 17655dd, on control's revision from runs ctrl-eco-2051 and ctrl-eco-2315 (``eco.rst``). It took 41 minutes beside two seven-thread layout runs:

::

    SIGNOFF PASS drf_ctrl_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================================ =========================
Figure (sign-off command)                        drf_ctrl_eco
================================================ =========================
setup at SS (worst slack), func / shift          +1.6 ps / +5,300 ps
hold with 10 ps uncertainty, SS / TT / FF        +1.7 / +4.7 / +0.8 ps
worst pin slew at SS (limit 90 ps)               88.8 ps (``wire9418/A``)
clock slew at the flops (TT)                     43.9 ps
clock skew, port registers' skew at SS           32.3 ps, 16.1 ps
frozen: ports, pins, pin order, outline, logic   no change
frozen: cells added / resized / moved / removed  226 / 186 / 65 / 0 (1,153 nets rerouted)
die area, cell area                              8,751.5 um2, 4,367.4 um2
IR drop                                          0.373% (2.6 mV)
power at the workload (TT)                       11.33 mW
router and drc violations                        0 and 0 (14,099 stock markers not judged)
================================================ =========================

The equivalence check proved the revision's netlist against the base's final netlist (``[files] synth``). The drc check ran the deck on 36 of the die's 98 windows. The revision's own checks on the same layout, run by hand with the commands of ``make eco-own-checks`` for control alone (run ``eco-own-0021``, the share check again after commit e2e71ac, which reads a check's figures as the command writes them):

::

    PASS targets/signoff/drf_ctrl_eco.toml/func: build/eco/drf_ctrl/constraints/drf_ctrl.func.sdc keeps the stepping's hold uncertainty and transition
    PASS targets/signoff/drf_ctrl_eco.toml/shift: build/eco/drf_ctrl/constraints/drf_ctrl.shift.sdc keeps the stepping's hold uncertainty and transition
    PASS share/drf_ctrl_eco: 1.64% of 29131 base cells changed (226 added, 186 resized, 65 moved), at most 4%
    PASS grid/drf_ctrl: 24038 grid shapes unchanged
    PASS macros/drf_ctrl: 1 macro places unchanged
    PASS clocks/drf_ctrl: 680 clock nets unchanged

The slice's revision, run signoff-0607
--------------------------------------

Run ``signoff-0607`` is ``signoff run signoff/drf_slice_eco.toml --record -j 3`` at commit ca969b3 on the slice's revision layout of run slice-eco-0339 (``runs/eco.rst``), in the clean clone's folder:

::

    SIGNOFF FAIL drf_slice_eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record
    fail slew/func/SS: 9 pins over; worst place13620/A 0.1531 ns (at most 0.09), place13621/Y 0.1364 ns (at most 0.09)
    fail slew/func/FF: 6 pins over; worst g_bank[0].u_bank.u_gate_macro.u_icg/CLK 0.1126 ns (at most 0.09), place10714/A 0.1089 ns (at most 0.09)

================================================ =========================
Figure (sign-off command)                        drf_slice_eco
================================================ =========================
setup at SS (worst slack), func / shift          +2.2 ps / +5,509 ps
hold with 10 ps uncertainty, SS / TT / FF        +12.4 / +6.7 / +1.0 ps
pins over 90 ps at SS / TT / FF                  9 / 7 / 6 (worst 153.1 ps at ``place13620/A``)
clock slew at the flops (TT)                     48.0 ps
clock skew, port registers' skew at SS           59.6 ps, 32.2 ps
frozen: ports, pins, pin order, outline, logic   no change
frozen: cells added / resized / moved / removed  492 / 316 / 137 / 0 (2,344 nets rerouted)
die area, cell area                              21,303.8 um2, 5,452.3 um2
IR drop                                          0.364% (2.5 mV)
power at the workload (TT)                       34.45 mW
router and drc violations                        0 and 0 (18,098 stock markers not judged)
================================================ =========================

The equivalence check proved the revision's netlist against the base's final netlist, every output, register, clock, reset and macro input. The slew item is open in ``signoff/pending``. Two of its causes are in the rounds: the third round's move of ``place13620``, which commit 1162b0d stops, and clock nets that the revision's rounds may not move a buffer on (``runs/eco.rst``). The revision's own checks on the same layout, run by hand with the commands of ``make eco-own-checks`` for the slice alone (run ``eco-own-0717``):

::

    PASS targets/signoff/drf_slice_eco.toml/func: build/eco/drf_slice/constraints/drf_slice.func.sdc keeps the stepping's hold uncertainty and transition
    PASS targets/signoff/drf_slice_eco.toml/shift: build/eco/drf_slice/constraints/drf_slice.shift.sdc keeps the stepping's hold uncertainty and transition
    PASS share/drf_slice_eco: 2.75% of 34390 base cells changed (492 added, 316 resized, 137 moved), at most 4%
    PASS grid/drf_slice: 51559 grid shapes unchanged
    PASS macros/drf_slice: 4 macro places unchanged
    PASS clocks/drf_slice: 868 clock nets unchanged

The top on its rebuilt layout, run signoff-0627
-----------------------------------------------

Run ``signoff-0627`` is ``signoff run signoff/drf_top.toml --record -j 8`` at commit ca969b3, in the clean clone's folder, on the top's final layout of runs top-2312, top-0023 (rounds 1 and 2) and top-0427 (rounds 3 and 4 and the final stage), over the partitions' layouts of record (signoff-2051 and signoff-2159). Its verdict was SIGNOFF FAIL. These items were read from its report while it ran, the last at 07:50 on 2026-12-22:

- slack: open, setup -0.465 ps at SS in func mode on one endpoint (``rst_reg`` to ``writeback_valid_reg`` through ``place9959`` and ``place9958``); hold met at every corner in both modes;
- clocks: every item passes; the verdict also failed on the ``drf_top:clocks`` row of ``signoff/pending``, which no longer named a miss and was removed (commit a7b0a0f);
- electrical: 29 pins over 120 ps at SS, worst ``place9958/A`` at 325.9 ps, then ``wire18906/A`` at 278.5 ps and repeater inputs at 125 to 226 ps (``top-setup.rst``);
- lvs, routing, ir and power: pass.

The drc item was still running at 07:50. The run then ended and wrote its figures to ``runs/signoff.csv`` (below), but its drc verdict, its IR figure and its log were not read before the machine that held the build folder was replaced, and they are lost. The top's DRC on this layout is therefore not known; the router ended with no violation (top-2312). Figures from ``runs/signoff.csv``:

================================================ =========================
Figure (``runs/signoff.csv``)                    drf_top, signoff-0627
================================================ =========================
setup at SS, worst slack                         -0.465 ps
hold, worst slack                                +2.2 ps
die area (goal), core area                       148,999 um2 (149,890), 147,172 um2
cell area (the top's own cells)                  3,390.1 um2
power at the workload (TT)                       161.32 mW
timed endpoints, exceptions (endpoints)          22,184, 15 (308)
wire length                                      328,516 um
================================================ =========================

Views against flat timing on the same layouts: the sign-off command times the top with the partitions' fast views (one session per corner) and gives hold +2.2 ps at its worst. ``scripts/flat_timing.tcl`` in run own-0628, on the same top and partition layouts joined flat, gives -2.3 ps at FF on 4 endpoints, all inside slice 1 (its bank command registers), which the views do not time: those paths are the slice's own, signed off at +5.1 ps in signoff-2159. The two worst figures differ by 4.5 ps, but they are not the same paths, and a path-by-path comparison of the top's own endpoints on views and flat was not made on these layouts; the comparison of record on the clock pins is in ``clock-tree.rst``. The flat hold miss inside a slice, 7.4 ps below that slice's own figure, is open: its cause (the clock arriving at slice 1's pin through the top's tree, with its input slew and the on-chip variation of the shared path, against an ideal port in the slice's own run) was reasoned, not read from the path.

Own checks of the same layouts, run own-0628
--------------------------------------------

Run ``own-0628`` is ``THREADS=4 scripts/own_checks.sh`` at commit ca969b3 in the clean clone's folder, on the layouts above:

================================================ ========================== ========
Own check                                        figure                     verdict
================================================ ========================== ========
ECO headroom (slice / control / top)             0.98% / 0.46% / 2.24%      pass
flat setup at SS                                 -0.5 ps (1 endpoint)       fail
flat hold at FF                                  -2.3 ps (4 endpoints)      fail
insertion through the hierarchy at SS            492.6 ps (595)             pass
skew at SS / FF                                  111.3 / 104.8 ps (100)     fail
the top's tree to the slices' / control's pin    256.5 to 269.4 / 233.5 ps  fail
idle power, block (slice / control / top share)  15.6% (13.3 / 14.8 / 23.6) fail
SLVT share (slice / control / top)               25.7 / 16.3 / 10.4%        pass
hold-buffer area (slice / control / top)         1.87 / 0.79 / 5.85%        pass
scan shift simulation                            36 of 36 chains            pass
four-state reset simulation                      pass                       pass
IR-drop split                                    not run                    --
================================================ ========================== ========

The IR-drop split reads the top's sign-off folder; it was to run after signoff-0627 and did not, since the machine was replaced. It is not a pass.

Own checks of run inc-2210
--------------------------

``make own-checks`` (``scripts/own_checks.sh``, ``THREADS=7``) ran in run inc-2210 at commit 206d9c4 after the top's sign-off, on the layouts of that run (the partitions' as in clean-1545, the top's with M7 over the partitions), from 03:18 to 03:49 on 2026-12-23. By ``build/own_checks.log``:

================================================ ============================== ========
Own check                                        figure                         verdict
================================================ ============================== ========
ECO headroom (slice / control / top)             0.98% / 0.46% / 1.76%          pass
flat setup at SS / FF                            +7.5 / +197.9 ps               pass
flat hold at SS / FF                             +17.7 / +5.1 ps                pass
insertion through the hierarchy at SS / FF       461.6 / 331.4 ps (595)         pass
skew at SS / FF                                  89.9 / 85.9 ps (100)           pass
the top's tree to the slices' / control's pin    220.3 to 238.4 / 224.0 ps (SS) pass
IR-drop split (top / slice / control, VDD)       1.637 / 0.364 / 0.373%         pass
idle power, block (slice / control / top share)  15.5% (13.3 / 14.8 / 23.4)     fail
SLVT share (slice / control / top)               25.7 / 16.3 / 10.5%            pass
hold-buffer area (slice / control / top)         1.87 / 0.79 / 5.99%            pass
scan shift simulation                            36 chains, 2 runs of 1,810     pass
four-state reset simulation                      no unknown over 300 cycles     pass
================================================ ============================== ========

Against own-0628 (commit ca969b3, an older top layout), flat timing, skew and the top's tree to the slices' pins now pass; their causes were not read path by path here. The top's tree to the slices' pins came down from 256.5 to 269.4 ps to 220.3 to 238.4 ps with the trunk's wires now routed over control and the slices where its estimate had them (``runs/top-setup.rst``), which is the likely reason for the three; that was reasoned, not measured leg by leg. Idle power is still over, by 0.5 points of the block's share, with the top's own cells at 23.4%. The revision's own checks (``eco-own-checks``) were not run.

Idle power: where the block's 15.5% goes
-----------------------------------------

Read from the power check's table of instances (``power/instances.tsv``) of inc-2210's own-check windows (``build/own_checks/power``, TT, standard cells only, macros out), grouped by instance name in a scratch script. The block idles at 12.30 mW against 79.17 mW at full load; 15% would be 11.87 mW, 0.43 mW less.

=============================================================================== ===== =====
Group (idle window)                                                             cells mW
=============================================================================== ===== =====
slice: leaf buffers of the free branch (``clkbuf_leaf_*_clk_free_root``, BUFx8) 86    0.937
slice: upper buffers of the free branch                                         12    0.250
slice: clock gates (leaf copies and partition gates)                            604   0.234
slice: collector hit registers                                                  --    0.128
slice: all standard cells (one of four copies)                                  --    1.818
control: all standard cells                                                     --    1.215
top: write-back capture registers (``writeback_data``)                          --    0.682
top: free branch gate copies (``u_gate_free.u_icg_copy*``)                      --    0.523
top: south regions' tree buffers (``clk_core_south*``)                          --    0.697
top: all standard cells                                                         --    3.815
=============================================================================== ===== =====

Four slices take 7.27 mW of the 12.30 mW, and more than half of each slice's share is the free branch's tree, which toggles every cycle while every leaf gate below it is closed: 86 BUFx8 leaf buffers drive two or three leaf gate copies each (0.551 mW internal, 0.386 mW switching), beside 65 balancing loads (INVx4) that the tree builder added. In signoff-1831, before the leaf copies were grouped by location, the slice idled at 7.4% of its full load; it is 13.3% now. The top's own cells idle at 23.4%: its port capture registers are ungated by the plan (R17) and clock every cycle.

Trial ``cts-0527`` built the slice's tree again from inc-2210's placed database in a scratch folder, once as the flow does and once with BUFx4 as the leaf buffer of the tree builder's sink clusters (``-sink_clustering_buffer``), and read the tree's power at TT with the placement estimate and OpenSTA's default activity: the free branch's buffers went from 0.637 to 0.480 mW, the balancing loads from 79 cells (0.050 mW) to 15 (0.012 mW), and the gated branch's buffers from 1.754 to 1.466 mW. Scaled to the window's figures that is some 0.25 mW a slice, about 1 mW for the block, enough for the target if it holds on the routed layout. Global route of that tree (the flow's stage in the same folder) gave setup **-28.0 ps** at SS (TNS -1,638 ps) against +0.6 ps for the flow's tree, so the change was not taken; its paths were not read. Idle power stays open.

Sign-offs of the current RTL (runs clean-2111 and rev-0305)
------------------------------------------------------------

Each is ``signoff run signoff/LEVEL.toml --record -j N`` in the clean clone ``/var/cache/mirach-rf/src2``, with the lock compared:

- ``ctrl-0011``: ``drf_ctrl`` at commit 558cb61, **SIGNOFF PASS**, setup +4.6 ps at SS, hold +5.0 ps at FF, die 8,751.5 um2, ir 0.373% (VDD) and 0.299% (VSS) (``runs.rst``, note (18)).
- ``signoff-0545``: ``drf_slice`` at commit 8adc723 on slice-2111's layout, 05:45 to 06:24, **SIGNOFF PASS**, 28 items; the figures of slice-2111's first sign-off (setup +9.3 ps, hold +5.1 ps, ir 0.364% and 0.319%). It ran again in this folder because the top's levels item reads the partitions' runs beside it.
- ``signoff-0437``: ``drf_slice_eco`` at commit d3f9f8a, **SIGNOFF PASS**, 29 items, setup +6.3 ps, hold +1.8 ps at FF with 10 ps of uncertainty.
- ``signoff-0635``: ``drf_ctrl_eco`` at commit f83891d, **SIGNOFF OPEN**, 28 passed, electrical open under its pending row: 4 pins over 90 ps at SS in both modes, worst ``load_slew9822/A`` and ``_38420_/A1`` at 108.7 ps (``eco.rst``, "The revisions in run rev-0305"); setup +6.0 ps at SS, hold +2.0 ps at FF with 10 ps of uncertainty, equivalence and frozen pass.
- ``signoff-0624``: ``drf_top`` at commit 8adc723 on top-0305's first final layout, stopped at 07:11: slack failed, hold at FF -3.2 ps on 20 of 9,454 endpoints in both modes (``wb_data[252]`` to ``writeback_data[252]_reg/D`` the worst); lock, size, structure, design, placement, grid, rtl, equiv, parasitics, electrical, crossings, corners, macros, lvs, ir and routing had passed (``top-setup.rst``, "The top's base in run rev-0305").
- ``signoff-0721``: ``drf_top`` at commit b8ab694 on the layout after the closing round, begun 07:21. At landing every item that had ended had passed: lock, size, structure, design, placement, equiv, grid, parasitics, electrical, slack (setup +17.8 ps at SS, hold +5.3 ps at FF by its timing reports, in both modes), crossings, corners, power, coverage, clocks, exceptions, constrained, sdc, ir (60 bump sources a rail; 9.5 mV on VDD and 12.7 mV on VSS at worst by its voltage maps), lvs, routing and gatesim. It ended at 08:53 with **SIGNOFF FAIL** on drc alone: rule M9.W.5 (maximum width of M9, 2.0 um), 55 markers in the 300 windows that the deck drew of the die's 1,500, at y = 124.33 um and elsewhere on the M9 straps, which commit 2a1b28a made 8.0 um wide for the drop from the bumps. The earlier top layouts had 1.6 um straps and passed drc. 28 items passed, among them mutants, levels and goals; the run wrote the top's figures to ``signoff.csv`` (setup +17.8 ps, hold +5.3 ps). The project's split check on it (``own-ir-0900``, ``THREADS=4 scripts/own_checks.sh ir``) passes: top 1.357% on VDD and 1.820% on VSS, slice 0.364% and 0.319%, control 0.373% and 0.299%.

Sign-offs of run rev-1104
------------------------------------------------------------

Each is ``signoff run signoff/LEVEL.toml --record -j N`` in the clean clone ``/var/cache/mirach-rf/src2`` at commit f750c66, with the lock compared:

- ``signoff-1355``: ``drf_top`` on top-1104's layout (M9 straps 2.0 um every 6.0 um), 13:55 to 15:33, **SIGNOFF PASS**, 29 items: setup +20.1 ps at SS and hold +5.3 ps at FF in both modes, electrical, clocks, crossings, equivalence, lvs, routing, gatesim, mutants, levels and goals; drc on 300 of the die's 1,500 windows with no marker in a judged rule (210,896 markers in 19 rules that stock blocks break too, not judged); ir from the 60 bumps a rail, 14.2 mV (2.03%) on VDD and 13.2 mV (1.89%) on VSS at worst by its PDNSim logs; power 161.47 mW at TT. The project's split check on it (``own-ir-1543``, ``THREADS=4 scripts/own_checks.sh ir``) passes: top 2.026% and 1.890%, slice 0.364% and 0.319%, control 0.373% and 0.299%.
- ``ctrl-eco-1245``: ``drf_ctrl_eco`` on rev-1104's control revision, **SIGNOFF PASS**, 29 items, setup +4.6 ps, hold +2.0 ps at FF with 10 ps of uncertainty, electrical 13 of 13 (no pin over 90 ps).
- ``slice-eco-1245``: ``drf_slice_eco`` on rev-1104's slice revision, **SIGNOFF PASS**, 29 items, setup +7.2 ps, hold +1.7 ps at FF with 10 ps of uncertainty.
- ``top-eco-1548``: ``drf_top_eco`` on rev-1104's top revision, 15:48 to 17:30, **SIGNOFF OPEN**, 29 items passed (drc among them) and electrical open under its pending row: 13 pins over 90 ps at SS, 10 at TT and 10 at FF, worst ``clkbuf_trunk_north_west_pad7/A`` at 115.9 ps; setup +4.2 ps at SS, hold +0.8 ps at FF with 10 ps of uncertainty; power 162.24 mW at TT.

Own checks of the base layouts of run rev-1104 (run ``own-1407``, ``THREADS=4 scripts/own_checks.sh eco flat clock power slvt hold scan reset`` at commit f750c66, 14:07 to 14:46):

================================================ ========================== =======
Own check                                        figure                     verdict
================================================ ========================== =======
ECO headroom (slice / control / top)             0.98% / 0.59% / 1.66%      pass
flat timing, setup at SS / hold at FF            +6.7 / +1.2 ps             pass
insertion through the hierarchy, SS / FF         464.0 / 333.1 ps           pass
skew through the hierarchy, SS / FF              87.5 / 84.7 ps             pass
idle power (block)                               15.5% of full load         **fail**
SLVT share (slice / control / top)               25.7 / 15.8 / 10.4%        pass
hold buffers (slice / control / top)             1.87 / 0.90 / 5.94%        pass
scan shift simulation                            36 chains                  pass
four-state reset simulation                      300 cycles                 pass
IR-drop split (own-ir-1543; top, VDD / VSS)      2.026 / 1.890%             pass
================================================ ========================== =======
