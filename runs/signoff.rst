Sign-off runs
=============

The first full sign-off runs of the partitions ran on the routed layouts of run ``route-1156`` (``runs/clock-tree.rst``), from ``make signoff`` (run ``signoff-1405``, commit 8d2ac81) with ``--record``, four jobs each. Control had also been run twice before by hand (``signoff-ctrl-1315`` and ``signoff-ctrl-1345``); the first stopped on a delay buffer and net named alike, the second failed ``structure`` on the unread ``wb_part`` input, now allowed with its reason in ``signoff/drf_ctrl.toml``. Each level's figures are in ``signoff.csv``, which the sign-off command writes.

Verdicts
--------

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

Own checks
----------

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
