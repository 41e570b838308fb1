Clock trees and routing of the partitions
=========================================

The stages after placement are ``flow/cts.tcl`` (``6_cts.odb``), ``flow/global_route.tcl`` (``7_1_groute.odb``), ``flow/detail_route.tcl`` (``7_route.odb``) and ``flow/finish.tcl`` (``final.odb``, ``final.gds``, ``final.spef``, ``final.v``), run by ``make LEVEL-cts``, ``LEVEL-route`` and ``LEVEL-final`` for the partitions. Run ``cts-0526`` ran them in a scratch build from the placed databases of commit 9c29b66's flow (slice and control, four threads each, the two side by side on a loaded machine). The partitions' RTL has not changed in the slice since, and control's has changed in dispatch, allocation and collector reuse.

The tree stage takes the macros' clock pins off before ``clock_tree_synthesis``, builds the tree with SLVT clock buffers and clock wires estimated on M5, then hangs each macro on the tree net that brings it nearest its target (40 ps ahead of the flops' mean in the slice) with buffers of its own, reads the constraints again once the tree is built, and repairs setup at SS and hold at FF with a 5 ps margin. Global routing first buffers ``scan_en``, whose 4,564 loads were left unbuffered because the constraints hold it at 0.

================================================ ===================== ====================
Figure                                           drf_slice             drf_ctrl
================================================ ===================== ====================
cells, utilization after the tree                41,004, 54.3%         29,178, 55.9%
flop clock arrival at SS (mean)                  307 to 345 ps (334)   317 to 360 ps (336)
flop arrival spread at SS / FF                   38.6 / 23.5 ps        43.7 / 24.1 ps
macro clock arrival at SS                        284 to 298 ps         334 ps
setup WNS at SS after the tree (TNS)             -289.8 ps (-1,175)    -184.7 ps (-946)
hold WNS after the tree                          +5.0 ps               +4.75 ps
hold buffers                                     3,295                 685
global route overflow                            0 (adjustment 0.10)   0 (adjustment 0.25)
setup WNS after global route (TNS)               -310.7 ps (-1,456)    -193.0 ps (-1,246)
hold WNS after global route                      -1.94 ps (1)          +2.08 ps
antenna violations                               0                     0
detailed route                                   see below             stopped, DRT-0255
================================================ ===================== ====================

The spread is measured over the flops' own arrivals; ``report_clock_skew`` gives 284 ps in the slice because it counts the partition gate's clock pin as a sink.

Causes
------

* Setup fails at the partition-level clock gate's enable in both partitions (``u_gate_slice``, ``u_gate_partition``). The enable is formed from input ports (``wb_valid``, ``cmd_valid``, ``fill_valid``, ``disp_valid`` and ``opd_stage_ready`` in the slice; the write-back valid in control), which arrive at 65% of the period after the flops' mean clock, while the gate sits at the root of the partition's tree and is clocked about 300 ps before the flops. No layout closes this. The enable of each partition-level gate must come from flops, with the first capture of every input either under an always-enabled first-level gate or announced one cycle ahead by its sender. This is an RTL change in both partitions and at the top, to be made before RTL freeze.
* Insertion delay is about 334 ps at SS against the partition's 300 ps: two ICGx1 cells and the wire from the clock pin at the die corner. The clock slew at the partition gate is 137 ps against 120 ps; ``repair_clock_nets -max_wire_length 50`` brought it to 34 ps in a trial at the cost of 21 ps elsewhere, and is not in the flow yet.
* In the slice, global routing with the stock adjustment of 0.25 left 1,662 overflows, over bank 2 and in the logic packed between the two bank pairs; an adjustment of 0.10 routed without overflow but leaves the detailed router less room.
* Control's detailed route stopped at 70% of its first pass with ``DRT-0255`` (no path) on nets of the scalar macro's read data along the macro's pin edge. The macro's 1 um keep-out leaves too little room to leave its M4 pins.
* The slice's detailed route, restarted with eight threads in run ``droute-0733``, stopped in its first pass with ``DRT-0255`` on 11 nets at bank 1's pin edge (``merge_row`` write data, the macro's clock tap). A scratch run with the pin channels widened from 10.8 to 21.6 um (``slice-rt-0800``, placed at -0.6 ps, no global route overflow) stopped the same way on 11 nets at bank 0's pin edge, so the channel's width is not the cause.
* The macros' M4 pins lie between the M4 tracks: a pin's centre is 60 nm above its macro's origin, the tracks run at 12 nm plus multiples of 48 nm, and the floorplans put the macros on row boundaries (slice at y = 63.45 um, control at 21.06 um), 42 nm off the tracks. Scratch runs started at 08:38 (``slice-rt2``, ``ctrl-rt2``) lower each macro to the nearest row boundary that puts its pins on the tracks (0.81 um lower in the slice); they place at -0.1 ps (slice) and -4.1 ps (control), but the floorplan check's ``macro_edge`` item then fails, since the macros are three rows below the north edge. The outline must grow by up to seven rows instead, so that a macro at the north edge is on the tracks. Control's runs also keep cells off a 5.4 um strip along the scalar macro's pin side. In ``slice-rt2`` the detailed router passed 30% of its first pass without any ``DRT-0255`` (8,886 violations open at that point, to be worked off in later passes), where the earlier slice runs had stopped; its end and control's are not in this record.
* The slice's macros pass only the slice gate, not two gates, and about four sinks in control hang directly under its partition gate, against the plan's two gates for every sink.

Nothing here is signed off, no ``final.odb`` or GDS exists for either partition, and the sign-off command has not been run on a routed database. The top has not been taken past placement.
