The top's setup at global route
===============================

Closure class 2 (the top's setup). Run ``top-0110`` (commit 770c067, ``make drf_top-final THREADS=5``) placed the top with setup met at ideal clocks, built its tree, and then spent 95 minutes in global route's setup repair without finishing a pass; it was stopped. Its global route had no overflow, and before repair:

::

    worst slack max -195.87    tns max -13,481.5    173 endpoints    worst u_ctrl/wb_word[13]

Figures below are setup at SS with propagated clocks and global route's own parasitic estimate, unless a line says otherwise.

Probes
------

Three probes read ``top-0110``'s tree database (``build/drf_top/6_cts.odb``) with the stage's own commands (repair_design, global route, the estimate) and reported the failing paths with their cells' places. They are not runs of the flow; their scripts were kept outside the repository.

``top-gr-0340``: the worst path, from ``writeback_data[13]_reg`` in the south strip under slice 0 to control's ``wb_word[13]`` pin on its south edge, 865 ps of data path:

::

     2    3.9   60.3   85.5  571.7 ^ writeback_data[13]_reg/QN (SDFHx1_ASAP7_75t_L)
     1   17.0   17.3   36.0  736.7 v wire15770/Y (BUFx12f_ASAP7_75t_R)
     ...  eight BUFx3 at 145.5 to 151.4 um, 82 to 90 um up the first channel, 1.0 to 1.6 fF each
     1   51.7   17.3   29.1 1014.1 v wire18373/Y (BUFx12f_ASAP7_75t_R)
               492.3  163.9 1178.0 v wire14235/A (BUFx6f_ASAP7_75t_L)
     ...
                20.1    3.4 1436.9 v u_ctrl/wb_word[13] (drf_ctrl)
                            -223.0   slack (VIOLATED)

The placement stage's repair had buffered the wire as if the slices were not there. Legalising moved the buffers that stood over slices to the nearest rows, so eight of them stand side by side at the first channel's middle, and the leg from there to the second channel (``wire18373`` to ``wire14235``, 145 um apart across slice 1) cannot run straight: the slices block M1 to M6, so a level wire goes round by the strip on the lower layers (51.7 fF, 163.9 ps).

``top-gr-0355``: the second group, 134 of the operand stage's clock gate copies (-141 ps), starts at ``rst_reg`` by the reset pin on the north edge (235, 239 um) and reaches the enables' OR gate in the south strip (282, 12 um) through a wire of 275.6 ps. Synthesis had merged ``rst``, ``rst_ctrl`` and all four ``rst_slice`` into that one register, although the RTL writes them apart. The south pins' reset copy ``reset_south_n_reg`` stood by the north pins as well, so ``opd_valid`` (-220.4 ps) and ``wb_ready`` (-208.3 ps) began with a 242 ps wire.

Repeaters on a route of the probe's own choosing (upright over slice 0, then along the band to control) took the scalar word to -153.1 ps. Its upright leg came out on M5 and its level legs on M2, global route's lowest free layers:

::

    NET net15768   guide span by layer: M1 2 M2 2 M3 4 M4 50 M5 156    wire capacitance 36.0 fF
    u_ctrl/wb_word[13] (drf_ctrl)        1200.9 1354.0 -153.1 (VIOLATED)

With ``global_route -resistance_aware`` on the same database the path met:

::

    u_ctrl/wb_word[13] (drf_ctrl)        1203.7 1100.1  103.7 (MET)

and the whole level before repair went from TNS -22,642.6 ps to -156.2 ps, worst -26.4 ps (``opd_valid``, still from the misplaced reset copy).

Fixes
-----

Commit 1483aca:

- ``flow/crossings.tcl``, a step at the end of the top's placement stage (``PLACE_EXTRA_drf_top`` in the Makefile), finds every chain of single-load buffers that crosses the slices' row, removes its buffers and puts repeaters on a route that the router can take: upright over the slices at the south end's x, where M7 is free, with a BUFx12f at each end of the leg, and level in the south strip and in the band between the slices and control, with a BUFx12f every 80 um. Clock, scan enable and scan chain pins are left out.
- Every reset copy is kept in the RTL, each slice's in a process of its own, and the operand stage takes a copy of its own (``rst_operand``). The copies take the same value on the same edge as before, so the function is unchanged: the top's bench passed 16 of 16 and the four-state reset simulation passed on the changed RTL (``fn-top-0426``).
- ``reset_south_n_reg`` and ``rst_operand_reg`` wait in the south strip at the middle channel's x during global placement (``strip_registers`` in ``flow/drf_top.tcl``).
- The top's global route runs with ``-resistance_aware`` (``global_route_args``).

Result
------

Run ``top-trial-0424`` ran the top's stages by hand on the working tree of commit 1483aca, in a scratch build folder and on route-2345's partition views, outside make. Its figures show the fixes at work; they are not the top's layout of record, which make builds on the partitions' views after the ECO stage.

=================================== ========================= =========================
Figure                              top-0110                  top-trial-0424
=================================== ========================= =========================
placement, ideal clocks             0.0 ps                    +18.8 ps
after the crossings step            --                        +13.6 ps (185 chains, 1,268 buffers out, 520 repeaters in)
after the tree and its repair       +0.6 ps, hold +5.3 ps     +1.6 ps, hold +5.1 ps
global route, before repair         -195.9 ps, TNS -13,481    -12.7 ps, TNS -26.6
global route, after repair          stopped after 95 min      +0.5 ps, hold +5.0 ps, in 8 min
global route overflow               0                         0
=================================== ========================= =========================

After detailed routing
----------------------

Run ``top-0552`` (``make drf_top-final THREADS=6`` at commit 288a269) reached the same global route on the partitions' second-round views: -9.3 ps before repair (TNS -16.4 ps), +7.6 ps and hold +5.0 ps after, no overflow, 66% utilization. Its detailed route ended with no violation in 45 min. Its first ECO round's extraction, with the trunk nets named apart, gave setup -47.9 ps, hold -13.4 ps and 234 nets over 108 ps: the crossing step's upright legs over the slices, which only M7 can take there, came back on M3 to M5 at 42 to 45 fF with about 300 ps of slew, and no repeater can stand beside them (``eco.rst``).

Commit 7047f6a takes the legs down the channels between the slices instead, with a repeater at each turn and every 80 um. Run ``top-0915`` (``make drf_top-route THREADS=8`` at that commit, on the partitions' final views) placed 973 repeaters on 185 chains, with setup +2.7 ps at placement, and global route before repair at +9.6 ps (hold -6.9 ps), after repair +9.6 ps and hold +5.0 ps, with no overflow.

Its detailed route ended with no violation in about 35 min on eight threads. The routed layout, extracted as the ECO stage's first round does (``flow/eco_extract.tcl``, nets named apart) and timed by hand (probe ``top-check-0955``):

::

    worst slack max -39.25    tns max -1246.00
    worst slack min  -1.68    tns min    -3.97
    slew violations: 67       u_gate_core.u_icg/ENA 805.21 ps, then place11006/A 175.45 ps

The worst setup endpoints are the operand stage's source registers (``u_operand.g_entry[*].source[457..501]``), which take the slices' operand outputs; the slews over the limit are, apart from the core gate's far tie, at most 175 ps. The ECO stage then started on this database (``make drf_top-eco THREADS=12``, run ``top-eco-1000``).

The ECO stage's first round on it (run ``top-eco-1000``, ``make drf_top-eco THREADS=12`` at commit 481462b) moved three ties beside their loads, swapped 55 slew drivers, added 122 slew buffers at BUFx12f and 80 hold buffers, resized 9 cells for setup (estimated +10.0 ps), and routed 309 nets with no violation left in 21 min 45 s. Its own extraction after the route:

::

    worst slack max 16.34    tns max 0.00
    worst slack min  4.28    tns min 0.00
    u_gate_free.u_icg_copy59/CLK   120.00  122.63   -2.63 (VIOLATED)
    ... four clock gate copies' clock pins at 121.3 to 122.6 ps and u_slice0/cmd_row[10] at 120.8 ps

The clock pins of four gate copies on the top's free branch are over the limit by up to 2.6 ps; the ECO rounds leave clock nets to the tree stage, so those need the tree stage or a round that may resize clock buffers. The second round swapped one driver, added 9 slew buffers and 2 hold buffers and routed 13 nets; after it, setup +16.46 ps, hold +5.07 ps, and only the four clock pins over the limit (122.6 ps at most). The third round found nothing to mend and skipped the router ("no net lost its wires"); the fourth did the same. The final stage (run ``top-final-1059``, ``make drf_top-final THREADS=12`` at commit ad04699) then wrote the top's final layout; its own report shows no negative setup or hold slack at SS and FF. The sign-off has not run on it.


Sign-off timing on the final layout, run top-timing-1130
--------------------------------------------------------

Run ``top-timing-1130`` is ``signoff run signoff/drf_top.toml --only slack,clocks,electrical,corners,parasitics,sdc,constrained,exceptions -j 4`` in a folder of its own, on top-final-1059's layout (commit ad04699). Of its checks, parasitics and corners passed; slack and electrical were open; the verdicts of clocks, sdc, constrained and exceptions were not read before the machine that held the run was stopped, and the run's reports went with it.

- **slack**: setup met in both modes at every corner. Hold failed at one endpoint of 9,456, in shift mode only: ``rst_n`` to ``u_reset_sync.u_sync.stage1_reg/D``, at -32.1 ps (SS), -23.1 ps (TT) and -23.8 ps (FF). Functional mode holds the reset ports' hold paths false, and the ECO rounds timed hold with the functional constraints, so no round saw this path.
- **electrical**: the four clock pins of ``u_gate_free.u_icg_copy56`` to ``copy59`` at up to 122.6 ps against 120 ps. Their driver, the BUFx12f ``clkbuf_2_1_0_clk_core_north``, stands at (227, 173) um, some 70 um from its ten gate copies; its own output slew is 36.7 ps, so the wire, not the cell, is the cause.

Probe ``top-rst`` read the final database with the reset ports' hold timed as shift mode times it (the functional false path taken back, input delay -min 0 at the ports): it showed -31.7 ps on the same endpoint, and three hold buffers placed by ``repair_timing -hold`` there mended it by the probe's own estimate. The probe's script was not kept.

Commit 6c0f562 adds both fixes to the ECO rounds (``flow/eco.tcl``): a clock buffer whose sinks are over the slew limit moves to the middle of those sinks (``eco_move_clock_buffers``), and hold is timed from ``rst_n`` and ``csr_rst_n`` as shift mode times it. Commit 7a236c8 makes a slew driver take the smallest stronger size of its kind in place of the strongest.

Rounds three and four again, run top-eco-1242
---------------------------------------------

Run ``top-eco-1242`` is ``make drf_top-final THREADS=4`` at commit 7a236c8, on top-eco-1000's second round (the base's ECO stamp was refreshed by hand, so that rounds one and two were kept and rounds three and four ran with the new script). Its third round moved the BUFx12f to (255.6, 241.6) um, among its gate copies, and added three hold buffers. Its own extraction after that round's route:

::

    worst slack max 16.36    worst slack min 1.71    slew violations: 0

The fourth round added two hold buffers; its route was under way when the machine was stopped, and the run, the database and its logs were lost. The hold of +1.71 ps is under the rounds' 5 ps margin but met. No final stage or sign-off ran on this layout.

The clean run ``clean-1356`` (``make -k -j2 THREADS=7 signoff`` on a clean clone of commit 9b8cb71 with an empty build folder) rebuilds every level with these rounds from the start.

The global router's stop at the top, run top-2110
-------------------------------------------------

Run ``top-2110`` (``make -k -j1 THREADS=7 build/drf_top/final.gds build/drf_top/reports/final.png`` in run clean-1356's folder at commit d77073f) built the top on the partitions' new views, from the floorplan through the clock tree, and its global-route stage stopped in the first ``repair_design`` on the global route's estimate:

::

    worst slack max -0.42    worst slack min -15.33    (the stage's first global route, no overflow)
    [ERROR GRT-0183] Net net9957: heap underflow during 3D maze routing.

``net9957`` is a BUFx5 that the stage's first repair (on the placement estimate) had put ahead of the crossing repeater ``cross185_1`` and five AND3 gates; it runs 73 um down the channel between slices 1 and 2, at x = 304.5 um. The resizer routes each net that it changes again incrementally, and the router's 3D maze step found no path for it. The router's tracker gives this stop as a fault of that step (OpenROAD issues 10156 and 10273), which its pull request 11404 mends, after the installed release. Trials of the stage by hand on the same tree database, in the same folder, each a whole stage of ``flow/global_route.tcl`` at seven threads:

- ``top-gr-2232``: an incremental route that stops on GRT-0183 becomes a whole route. The same stop, in ``repair_design``, before any explicit route.
- ``top-gr-2238``: the route's resistance-aware mode off for the incremental steps. The same stop.
- ``top-gr-2244``: ``repair_design`` runs again on the placement estimate after the stop, followed by a whole route. That route stopped at once with ``GRT-0116`` and wrote its congestion report to a file with a garbled name: the router's state after the stop is not sound.
- ``top-gr-2251``: at the top, once the session times on the global route's estimate, both repairs time on the placement estimate, and each incremental route is a whole route. Passed, at setup -7.84 ps and hold -7.34 ps by the global route's estimate, after 885 hold buffers that the placement estimate asked for.
- ``top-gr-2301``: as top-gr-2251, but only ``repair_design`` times on the placement estimate, and ``repair_timing`` on the global route's. Passed: setup +0.68 ps, hold +5.05 ps, no overflow, 34 hold buffers, 66% utilization.

Commits f2838c2 and 4617db0 keep top-gr-2301's rule. The tree and every stage before it are unchanged by it (the top's configuration is in their stamps, so those were refreshed by hand and their databases kept; synthesis ran again and gave the same netlist, byte for byte), and top-gr-2301's database is the stage's result. Run ``top-2312`` (the same make command at commit 17655dd) took the top on from there to detailed routing.

Detailed route and the first ECO round, runs top-2312 and top-0023
------------------------------------------------------------------

Run ``top-2312``'s detailed route ended with no violation in 56 minutes (5,045 after the first pass). The first ECO round's extraction of the routed database, with the functional constraints:

::

    worst slack max -29.85    worst slack min -1.98    tns max -725.27
    [INFO FLW-0057] ECO before: 74 setup and 3 hold endpoints failing, 223 pins over the slew limit
    u_gate_core.u_icg/ENA                 120.00  484.07 -364.07 (VIOLATED)
    wire15264/A                           120.00  326.05 -206.05 (VIOLATED)

The global-route stage had repaired slew on the placement estimate (the rule above), so long wires that its estimate did not show came out of the router over the limit. That round then moved 15 crossing repeaters (BUFx12f, each driving the next repeater of its planned route) onto their one load, up to 80 um along the channel, and two drivers of three loads: the rule of commit 7d5ba4a, which moves a slew driver that no size mends to the middle of its loads, only hands a single load's wire to the driver's input net. The round was stopped in its route. Commit 629bf09 moves a driver only when it has two loads or more and leaves a single-load net to ``repair_design``. Every driver that the partitions' rounds had moved (base and revision) drove 9 to 23 loads, so their rounds are unchanged by it: their ECO stamps were refreshed by hand and their databases kept. Run ``top-0023`` (the same make command at commit 629bf09) runs the top's four rounds and final stage again from the routed database.

In run top-0023 the first round's route session stopped once on ``DRT-1231`` (``u_operand.g_entry[0].source[672]_reg/SI`` without an access point) after 50 minutes, and ``scripts/eco_route.sh`` ran it again with that pin's net unrouted, as it is written to; that second attempt ended at 02:04 with no violation. By the round's own extraction after it: setup +8.69 ps with no endpoint failing, hold -3.82 ps on 5 endpoints, 34 pins over 120 ps (from 223). The second round ended at setup +8.94 ps and hold +2.72 ps with no endpoint failing, and 38 pins over 120 ps (the worst ``place9958/A`` at 274.2 ps, the input of the BUFx5 on net9957's driver side, then ``wire*`` repeaters' inputs at 202 to 265 ps): long nets that the rounds' ``repair_design``, which times its new buffers without wire, has not yet mended. The third round was under way at 03:04, when this session ended.

The session's stop ended top-0023 in its third round's route. Run ``top-0326`` (the same make command in the same folder at commit 1774aec, whose flow is that of 920984d) ran the third round again from the start and then the fourth round's repair. The third round moved the trunk's root, ``clkbuf_trunk_root`` (a BUFx24 that the tree stage places at the clock pin and that drives ``clkbuf_trunk_centre`` and control's leg), 76 um to the middle of its two sinks, because ``clkbuf_trunk_centre/A`` was at 124.0 ps; legalisation put it 32 um short of that. It also moved ``place9958`` back towards its loads, added 4 slew buffers on the 70 nets that ``repair_design`` found, and 3 hold buffers. By its own extraction after its route (40 min, no violation):

::

    worst slack max -63.14    worst slack min -3.09    tns max -17526.77
    [INFO FLW-0057] ECO before: 721 setup and 7 hold endpoints failing, 30 pins over the slew limit
    clkbuf_trunk_u_ctrl_pad6/A            120.00  156.09  -36.09 (VIOLATED)

The root's move took the clock pin's wire with it and shifted the trunk's legs against the partitions' insertion, which the trunk is laid out to match. The fourth round would have moved the root again. Commit ca969b3 keeps in place any buffer that drives other clock buffers (``drives_clock_buffers`` in ``flow/eco.tcl``). The clock buffers that the top's first two rounds moved (``clkbuf_2_{0,1,3}_0_clk_core_north``) drive 9 or 10 gate copies and load cells and no clock buffer; so do the drivers that the slew-driver rule moved in those rounds. This was read from the routed database and from the first round's database. The partitions' base rounds moved no clock buffer, and the revision moves none. The ECO stamps of all three levels, and control's revision round stamp, were therefore refreshed by hand, and their databases were kept. The third round's database and logs of top-0326 are kept outside the build folder. Run ``top-0427`` (the same make command at commit ca969b3) runs the top's third and fourth rounds and its final stage again from the second round's database.

Refreshing the slice's stamp by hand ran ``make -s build/drf_top/.eco.stamp`` before the slice's rounds had been touched. Through the top's dependence on the partitions' layouts, that make began the slice's first base round again; it was stopped after 2 minutes by its time-out, in the round's repair. That session had written the round's input extraction again and overwritten the first round's log (``logs/8_eco_1.log``), and it had written no database. The figures of that round are in ``eco.rst`` from the earlier log. The top's stamp was then written with the stamp rule's own command alone.

The long nets that are left over the limit were read on the second round's database. ``wire14812`` and its like are BUFx3 inputs, each driven by one BUFx12f repeater whose net spans 69 to 73 um. The router has detoured them: ``net14801`` is 178 um routed (67 um on M3, 61 um on M4, 48 um on M6), ``net15249`` 183 um (114 um on M6, 69 um on M7) and ``net18909`` 212 um (131 um on M2), with 4.1 to 6.9 kOhm and 30 to 41 fF in the extraction. The rounds' ``repair_design`` sees these nets over the limit. It sizes the buffers that it would insert on a Steiner estimate of the pins' span with the layers' unit RC, and that estimate finds no need: the third round inserted 4 buffers for 70 nets. This is open. The net needs a repeater at its routed middle, or a layer range that keeps it on M6 and M7 without a detour.

Run ``top-0427``'s third round moved no clock buffer. It sized or moved 5 slew drivers (``place9958`` among them), and added 4 slew buffers on the 70 nets that ``repair_design`` found and 3 hold buffers. After its route (no violation): setup +8.91 ps and hold +4.71 ps with nothing failing, and 30 pins over 120 ps, the same long nets as above (``wire18906/A`` at 260.0 ps at worst). ``clkbuf_trunk_centre/A`` is at 123.2 ps. Its fourth round found 66 nets over the limit with its margin and inserted no buffer. It moved ``place9958``, ``place9959`` and ``wire18921`` towards their loads again; legalisation had taken ``place9958`` back 32 um after the same move in the earlier rounds.

The halfway repeater on the top, run clean-1545
-----------------------------------------------

Run ``clean-1545`` (``make -k -j2 THREADS=7 signoff`` on a clean clone of commit 4f40391 with an empty build folder, begun 15:44 on 2026-12-22) is the first to run commit 08827a6's rule on the top: a net of one load that no driver size mends takes a BUFx12f halfway between driver and load, in every round but the last. The top's base came out of detailed routing as in clean-0920 (the first round's extraction: 74 setup endpoints failing, 3 hold, 223 pins over 120 ps). By each round's log (``FLW-0057``, ``FLW-0070``):

====================================== ============== ============== ==============
Figure                                 round 1        round 2        round 3
====================================== ============== ============== ==============
pins over 120 ps before                223            34             35
halfway repeaters added                17             24             19
pins over 120 ps after its route       34             35             26
====================================== ============== ============== ==============

clean-0920, without the rule, had 34, 38 and 30 pins after the same rounds. After the third round, by its own extraction: setup +9.06 ps and hold +2.67 ps with nothing failing, and 26 pins over 120 ps, the worst ``wire18906/A`` at 258.4 ps (260.0 ps in clean-0920), then ``place9958/A`` at 246.0 ps and ``wire15127/A`` at 220.4 ps. The fourth round, which adds no repeater and moves nothing, ended with setup and hold met and 25 pins over. The sign-off command on the final layout (clean-1545's sign-off step, ``--record``) gave, by 21:10, electrical open with 25 pins over 120 ps at SS (``wire18906/A`` 254.5 ps, ``place9958/A`` 247.1 ps), 24 at TT and 23 at FF, and its slack item passing at every corner in both modes; its drc item and verdict had not been read. The rule therefore did not mend the detoured nets. Read on the second round's database (a scratch OpenROAD session that printed each named cell's box): the nets that it split cross control. ``net14801`` runs from ``wire14813`` at (310.2, 170.9) um, just below control's south edge (control's outline is 232.0 to 367.0 um in x and 173.1 to 237.9 um in y), to ``wire14812`` at (311.2, 239.5) um, just above its north edge. Its halfway point, (311.1, 205.3) um, lies inside control, so legalisation put the new repeater ``eco_split19218`` at (311.1, 242.2) um, beside the load: the net from the driver to the repeater spans 71.4 um, against 68.8 um for the whole net before. ``eco_split19220``, ``eco_split19229`` and ``eco_split19230`` landed the same way, and their inputs were at 168 to 208 ps after the second round. The earlier reading of ``net14801`` (178 um routed, on M3, M4 and M6 and none on M7) fits a wire that goes round control's east end, since control's abstract blocks M1 to M6 over its outline. Control's abstract leaves M7 free apart from the top's power stripes, and why the router does not take these nets over control on M7 was not read.

This is the fourth attempt on the top's slew, and it missed. The rule also split two nets of 0.2 and 0.3 um (``u_gate_core.u_icg/ENA`` behind its driver, and ``u_gate_core.u_icg_north/ENA`` behind a tie cell), whose slew comes from their drivers' inputs and not from their wire; the repeaters are harmless, but they show that the rule's test (no size mends) does not look at the wire. What the nets need is a route: M7 over control for the crossing, or repeaters on a planned path round control, as the crossing step gives the nets that cross the slices' row. Neither is made here.

The top's revision in run clean-1545 began from this final layout with the partitions' revision views. Its first round's repair stopped after moving four slew drivers (``FLW-0060``: ``wire18921``, ``place9959``, ``place9958``, ``place11158``) with ``invalid command name "NULL"``: the revision reads ``flow/drf_top.tcl``, so the halfway-repeater rule runs in it too, and the rule looked a driver up in the database by its timing name, unchecked. A timing name escapes a bus bit's brackets and the database may not; a driver without an output net would give the same message. Commit daf0350 looks a cell up under both names, stops with ``FLW-0074`` when neither finds it, and treats a driver without an output net as driving no clock buffer. The same repair step with it in a scratch folder (run ``topfix-2118``, on clean-1545's inputs) stopped with ``FLW-0074`` on ``scan_in_stage[16]_reg``: the database holds that name with its brackets escaped, and the timing name does not. Commit c4a665a also tries the name with its brackets escaped, and the step then ended normally (run ``topfix-2118b``): 578 pins over 90 ps before it, 285 slew drivers sized, 4 moved to their loads, 129 halfway repeaters, 105 slew buffers on 104 nets and 64 hold buffers, 861 nets to route. Its route and the later rounds were not run.

M7 over the partitions: the global router's view of the top (probes m7-2153, m8-2200, t2-2203)
-------------------------------------------------------------------------------------------------

The plan has the top route over the partitions on M7 (the specification's Floorplan), and the partitions' abstracts block M1 to M6 over their outlines and leave M7 free apart from the top's power stripes. Why the router took the crossing nets round control and not over it on M7 had not been read (the section before). Three scratch sessions on the layouts of run clean-1545 read it:

- Probe ``m7-2153``: one global route of the top's routed-stage database (``7_1_groute.odb``) with the stage's own settings (M2 to M7, the 25% adjustment, ``-resistance_aware``), then the capacity and usage that the router wrote for each gcell (``dbGCellGrid``) in a column at x = 300 um. Over control (y 173 to 237 um) M7 had capacity 9 and usage 9 in every gcell, and M6 the same; beside control, below and above it, M7 had capacity 9 and usage 3 (the top's power stripes). The router therefore gave M7 no free track over control. Every one of the 27 nets of one load that run upright from the band below control to its north side (the crossing nets of the section before, listed with their pins on both sides of control) had guides from x 232.0 or to x 366.5 um, control's ends, and none on M7. Total wirelength 371,559 um, no overflow.
- Probe ``m8-2200``: the same route with M8 added to the range and M8's adjustment at 1.0, so that it has no capacity. M7 over control then had capacity 9 and usage 6 (the stripes and 3 nets), all 27 nets went straight over control on M7 (guides at most 22 um wide in x), M8 had no demand, and there was no overflow. Total wirelength 369,346 um. M7's derated resources rose from 916,097 to 1,636,202: the tracks over the five partitions.

So the installed global router blocks M7 over a partition whose obstructions reach M6 when M7 is the top of its range, and not when a layer above is in the range; this was read from its output, not from its source. Commit f5215f6 makes every global route of the top (the global-route stage, the ECO rounds' incremental routes and the revision's) take M8 into its range at no capacity (``flw_route_over_partitions`` in ``flow/drf_top.tcl``, ``FLW-0075``), and gives the detailed router back M2 to M7 before it runs, since it takes its layers from ``set_routing_layers`` (``-top_routing_layer`` is refused: ``DRT-0510``). No wire can therefore land on M8, and the sign-off command's routing item reads the layers used.

- Run ``t2-2203``: the top's global-route stage with that commit in a scratch folder, on clean-1545's clock-tree database and partition views (four threads). Its first route: setup -0.42 ps in clean-1545 and +3.57 ps here, hold -15.33 and +0.93 ps, wirelength 371,416 and 369,227 um, no overflow in either; at the stage's end, after its repairs: setup +0.68 and +3.87 ps, hold +5.05 and +5.58 ps. The same folder's detailed route was stopped at 90% of its first iteration (2,764 violations, against 2,772 at the same point in clean-1545) to free memory for the make run.

The top in run inc-2210 (commit dee659c)
----------------------------------------

Run ``inc-2210`` is ``make signoff`` on a clean clone of commit f5215f6, brought to commit dee659c at 22:20 before any step that reads the changed file (``eco/eco.tcl``, read only by the revisions) had started, in a build folder copied from clean-1545's (without its sign-off folder), so that every stage whose inputs' content was unchanged was kept (``runs/runs.rst``, note (15)). The top ran again from its synthesis, since ``flow/drf_top.tcl`` is among every top stage's inputs; synthesis wrote the same netlist byte for byte, and placement, the crossing step and the clock tree ran as in clean-1545 up to the global route. By each stage's log and each round's own extraction (``FLW-0057``), against clean-1545:

====================================== ================== ==================
Figure                                 clean-1545         inc-2210
====================================== ================== ==================
global-route stage, setup / hold       +0.68 / +5.05 ps   +3.87 / +5.58 ps
detailed route: wire on M7, total      1,374 / 329,387 um 3,783 / 327,174 um
first extraction: setup WNS, TNS       -29.85, -725.3 ps  -59.73, -9,993 ps
first extraction: failing setup / hold 74 / 3             428 / 0
first extraction: pins over 120 ps     223                157
after round 1: setup / hold WNS        +8.29 / -3.82 ps   -3.44 / -2.00 ps
after round 1: pins over 120 ps        34                 4
after round 2: setup / hold WNS        +9.11 / +3.15 ps   +8.53 / +5.08 ps
after round 2: pins over 120 ps        35                 4
after round 3: setup / hold WNS        +9.06 / +2.67 ps   +8.86 / +4.98 ps
after round 3: pins over 120 ps        26                 0
====================================== ================== ==================

The first extraction's setup was worse, and read on its worst path (a scratch session with the round's libraries, constraints and parasitics on both layouts): ``u_ctrl/opd_sel[3]`` through the crossing chain ``cross101`` and the operand stage's select fan-out to ``u_operand.g_entry[0].source[549]_reg``, -5.2 ps in clean-1545 and -59.7 ps here. Of the 54.5 ps, 22.0 ps is in the required time, since the capture clock comes 21.1 ps sooner: the trunk's wire from ``clkbuf_trunk_root`` at the clock pin to ``clkbuf_trunk_centre`` below control now runs straight over control (17.5 fF on the root's output against 35.0 fF, slew at the centre buffer 50.1 ps against 92.5 ps), so the south regions' clock comes 21.1 ps sooner while control's leg, which does not cross control, is as it was. The tree stage balances the trunk on the placement estimate of its wires, which does not see control's outline, so this wire is now closer to what the trunk was balanced on; how the trunk's balance came out is read by the own checks below. The other 32.6 ps is in the arrival: the data path is 35.7 ps slower, most of it on the crossing chain's legs (``cross101_4/A`` at 103.1 ps of slew and 32.8 ps of wire against 58.4 and 17.7 ps), and the launch clock 3.1 ps sooner. The first round's sizing mended it: setup -3.44 ps on 6 endpoints after it, and +8.53 ps after the second. The crossing nets of one load that made the slew open item went over control: 4 pins over 120 ps after the first round against 34 (``place11213/A`` at 149.3 ps, ``u_slice2/cmd_row[12]``, ``place11214/Y`` and ``place11098/A``; where their nets run was not read), and none after the third.

The fourth round, with setup met and no pin over the limit before it, added 2 hold buffers and nothing else. The sign-off command on the final layout (inc-2210's sign-off step, ``signoff run signoff/drf_top.toml --record -j 4`` at commit 206d9c4, begun 02:07) gave **SIGNOFF PASS** for ``drf_top``, the first at the top: 28 items passed, among them electrical (13 of 13: no pin over 120 ps at SS, TT or FF in either mode), slack at every corner in both modes (setup +8.9 ps, hold +5.3 ps), routing (wire on M7 5,489 um, on M8 and M9 none), drc (0 violations on 300 of the die's 1,500 windows; 154,747 markers in 21 rules that stock blocks break too, not judged), lvs, ir (1.64%), equivalence, mutants and gatesim. A first sign-off of the same layout at commit dee659c was stopped after its electrical item failed on the pending row alone (``nothing fails under the pending row drf_top:electrical: remove the row``); commit 206d9c4 removed the row.

Trial trunk-0519: the trunk's repeaters at most 100 um apart
------------------------------------------------------------

The top's revision keeps the base's clock tree, and its trunk pins and the free branch's gate copies stay over 90 ps (``runs/eco.rst``, "The revisions in run rev-0548"): ``clkbuf_trunk_west`` drives the north-west region's pad chain 145 um west, slice 0's and slice 1's legs and the strip's first repeater from one BUFx24, and ``clkbuf_trunk_centre`` drives both 151.6 um legs to the west and east junctions. Trial ``trunk-0519`` builds the top's base again in a scratch folder (``/var/cache/mirach-rf/clean3``, a clone of commit c715132 with inc-2210's partition layouts) with ``clock_repeater_distance`` at 100 um instead of 160 um in ``flow/drf_top.tcl``, so that the legs from the root to the centre (150.3 um), from the centre to the west and east junctions (151.6 um) and from the west junction to the north-west region (145 um) each take a repeater halfway. It ran from synthesis to global route (05:19 to 05:30), then detailed route (06:33 to 06:57).

====================================== ==================== ====================
Figure                                 inc-2210             trunk-0519
====================================== ==================== ====================
slices' clock pins, tree stage, SS     211.7 to 224.3 ps    226.0 to 229.7 ps
control's clock pin, tree stage, SS    231.3 ps (7 pads)    237.7 ps (8 pads)
pads on the trunk                      30                   22
setup / hold, global route             +3.87 / +5.58 ps     +2.32 / +5.41 ps
overflow, global route                 0                    0
====================================== ==================== ====================

Read on the detailed route with its extraction and a 85 ps limit (a scratch session), no trunk pin is over 85 ps; the free branch's gate copies still are, on ``clknet_2_3_0_clk_core_north`` (10 copies, 123.8 to 135.4 ps) and ``clknet_2_1_0_clk_core_north`` (9 copies, 104.1 to 121.7 ps), whose drivers stand some 70 um south of them. The base's rounds move such a buffer to the middle of its sinks only when a sink is over the base's 120 ps, which ``clknet_2_1_0`` never was. The trial's rounds therefore ran with a lower target for clock pins at the top (a buffer whose clock loads are over 81 ps, 10% under the next stepping's limit, moves to the middle of its sinks; a change to ``flow/eco.tcl`` in the scratch clone), and the first round moved both buffers, ``clkbuf_2_3_0_clk_core_north`` by 106 um and ``clkbuf_2_1_0_clk_core_north`` by 101 um (Manhattan), up to the copies. Before that round setup was -29.86 ps on 56 endpoints (TNS -513 ps) and hold -1.42 ps, against -59.7 ps on 428 endpoints at inc-2210's first extraction.

After the first round setup was +4.02 ps and hold -0.24 ps on one endpoint, with 3 pins over 120 ps (inc-2210: -3.44 ps and 4 pins), and the second round moved ``clkbuf_2_0_0_clk_core_north`` too; after the second round's route 2 setup and 4 hold endpoints failed (TNS -6.1 and -4.3 ps) with no pin over 120 ps. The trial was stopped in its third round's route at 10:34 to end the session between runs; its final layout, its clock pins on the final extraction and its revision were not reached, and neither change is in the flow.

The top's base in run rev-0305, and the closing round
------------------------------------------------------------

Run ``top-0305`` is ``make THREADS=7 drf_top-final`` at commit d3f9f8a in ``/var/cache/mirach-rf/src2``, on the views of slice-2111 and ctrl-0011 (the current RTL), with the wider M8 and M9 straps of commit 2a1b28a; its synthesis was copied from top-2355's, whose stamp was the same. Global route: setup +8.70 ps, hold +5.17 ps, no overflow. The ECO rounds, by each round's reading of the extraction before its repair: round 1 -28.65 ps setup on 297 endpoints, 5 hold endpoints, 133 pins over 120 ps; round 2 +6.61 / -1.12 ps, 3 hold endpoints, 5 pins over; rounds 3 and 4 nothing failing and no pin over (+7.09 / +4.48 and +6.57 / +5.28 ps). The final stage ended at 06:15.

The sign-off command on that layout (run ``signoff-0624``, ``signoff run signoff/drf_top.toml --record -j 4`` at commit 8adc723) failed slack: hold at FF -3.2 ps on 20 of 9,454 endpoints in both modes, the worst ``wb_data[252]`` to ``writeback_data[252]_reg/D``; every other item read by then passed (setup, electrical, clocks, crossings, equivalence, the grid, macros, lvs, routing, and ir from the bumps). It was stopped at 07:11, since the layout was to change. The project's flat timing on the same layouts (run ``own-0620``, ``THREADS=4 scripts/own_checks.sh eco flat clock power slvt hold scan reset``) found setup at SS -9.4 ps on 5 endpoints, all ``u_ctrl/entry_word[*]_reg/D`` from ``writeback_data[17]_reg``, through the eight-repeater crossing ``cross139_1`` to ``cross139_8`` (some 600 ps of wire) and control's three input hold buffers; the sign-off, timing the same path on control's view, gave +7.1 ps, 16.5 ps apart, and the next flat endpoint was at +6.7 ps.

The hold miss comes from the base's rounds reading the constraints before the extraction, so that the ports' reference register (``at_mean_arrival``) is chosen on arrivals without wire; the revision's rounds already read the extraction first (``runs/eco.rst``, rev-0548). The base's rounds are shared by all three levels, and changing them would have laid the signed-off partitions out again; a fifth round for the top alone (``flow/eco_close.tcl``, commit b8ab694) takes the fourth round's database and extraction, reads the extraction before the constraints, and, ahead of its hold repair, gives every top-level cell on a setup path into a partition pin with less than 20 ps the SLVT cell of the same size, keeping its wires: the kit's LEFs of a cell and its SLVT twin differ in the threshold layers only. The round was run by hand from 06:36 with the Makefile's recipe lines of that commit (``mv`` of the fourth round's database and extraction to ``8_eco_4``, the repair, the route through ``scripts/eco_route.sh``); the top's ECO stamp, which now names ``flow/eco_close.tcl``, was then written anew, since rounds 1 to 4 do not read that script, and ``make drf_top-final`` ran the final stage. The stamp's first refresh gave it a new date as well as its new content, so that make, which compares dates, began the first round again at 07:11; it was stopped at 07:19, before that round's route wrote a database. Its repair session had written ``8_eco_1_place.odb`` and the first round's logs again (the first round's figures above were read from them before); the stamp's date was then set back before the first round's database, and the final stage ran from 07:20.

================================== ====================
Figure                             closing round
================================== ====================
setup / hold WNS before            +7.06 / -2.77 ps
failing setup / hold before        0 / 13
cells given their SLVT twin        8 (``_15620_``, ``cross139_1`` to ``cross139_4``, ``cross139_6`` to ``cross139_8``), on 1 partition pin
hold buffers                       67
nets rerouted / kept               77 / 25,370
setup / hold WNS, route session    +20.18 / +5.35 ps
pins over 120 ps after             0
================================== ====================

The verdict of the sign-off on the new final layout is in ``runs/signoff.rst``.

The top's base in run rev-1104: M9 within its width rule
------------------------------------------------------------

Run ``top-1104`` is ``make THREADS=7 drf_top-final`` at commit 2af3a51 in ``/var/cache/mirach-rf/src2`` (11:04 to 13:55), on the same partition views as top-0305, with the top's M9 straps at 2.0 um and a pair every 6.0 um (``flow/drf_top.tcl``); since that file changed, the top ran from synthesis on. The bump sources of both top sign-off configurations were written again by ``scripts/bumps.tcl`` from this run's grid stage (commit 45e70c3). Placement gave setup +10.6 ps and global route +8.70 / +5.17 ps with no overflow, as in top-0305, since the top's signals stop at M7. By each round's reading of the extraction before its repair, and the route session's after it:

================================== ================ ================ ================ ================ ================
Figure                             round 1          round 2          round 3          round 4          closing round
================================== ================ ================ ================ ================ ================
setup / hold WNS before            -27.88 / -1.77   +13.95 / -0.72   +21.90 / +4.99   +21.96 / +5.14   +19.99 / -2.78
failing setup / hold before        292 / 4          0 / 2            0 / 0            0 / 0            0 / 13
pins over 120 ps before            133              6                0                0                0
slew drivers sized or moved        110              6                0                0                0
halfway repeaters                  5                0                0                0                0
hold buffers                       26               23               1                0                67
nets routed                        578              78               4                2                134
setup / hold WNS, route            +13.95 / -0.72   +21.90 / +4.99   +21.96 / +5.14   +21.99 / +5.07   +22.04 / +5.35
================================== ================ ================ ================ ================ ================

The closing round gave no cell its SLVT twin this time (``FLW-0082``: no partition pin under 20 ps by its reading), and the project's flat timing on the final layouts (run ``own-1407``, ``signoff.rst``) found setup +6.7 ps at SS, its worst path inside control (``u_ctrl/collector_new[0]_reg`` to ``u_ctrl/u_wqueue.wait_read[80]_reg``); top-0305's layout before its closing round had -9.4 ps on control's write-back word, which its closing round mended with 8 SLVT twins. Why this layout's rounds left that path over 20 ps was not read.

The top's base in run rev-1819: a tree built for 90 ps
------------------------------------------------------------

The top's revision may size and move clock cells but add none, and on rev-1104's base its clock pins stayed over the next stepping's 90 ps (``eco.rst``): the trunk's legs ran up to 150 um from one BUFx24, and the tree builder had set the north region's two leaf buffers some 75 um from the gate copies that they drive. Commit 3944625 builds the base's tree for 90 ps instead. The trunk's repeaters stand at most 100 um apart (``clock_repeater_distance`` in ``flow/drf_top.tcl``, 160 um before), as in trial trunk-0519, and a step after the tree stage (``flow/tree_leaves.tcl``, the top only) moves a leaf clock buffer that stands more than 20 um away from its loads to their middle. Commit 57cc78f widens the closing round's SLVT step to setup paths out of a partition.

Run ``top-1819`` is ``make THREADS=12 drf_top-final`` in the clean clone ``/var/cache/mirach-rf/src3`` (build folder ``build3``, with copies of rev-1104's partition layouts and views) at commit 3944625, from 18:19. The stages before the tree do not read the changed settings, so their databases were kept from top-1104 and their stamps written anew by hand with their old dates. The tree stage placed 22 trunk repeaters and pads (30 in top-1104), with the slices' clock pins at 226.0 to 229.6 ps and control's at 237.9 ps at SS, and the new step moved ``clkbuf_2_1_0_clk_core_north`` and ``clkbuf_2_3_0_clk_core_north`` by 77.3 and 74.4 um to their eight and nine gate copies. Global route gave setup +8.51 ps and hold +5.01 ps with no overflow, and detailed route ended with no violation in 18 min.

The fourth round ended with setup at +0.94 ps, on control's ``opd_sel[2]`` through the crossing ``cross101`` and a chain of five buffers to ``u_operand.g_entry[0].source[534]_reg``, and a dozen more of the operand stage's source registers under 6 ps (scratch session on the second round's database and extraction). The rounds repair setup only where it fails, and the closing round gave SLVT twins only on paths into a partition, so the run was stopped in its closing round's route at 19:44, the closing round was changed (commit 57cc78f), and it ran again by hand from the fourth round's database with the Makefile's recipe lines (19:46 to 20:09). The ECO stamp was then written anew with its old date, and ``make THREADS=12 drf_top-final`` wrote the final layout at 20:10.

================================== ================ ================ ================ ================ ================
Figure                             round 1          round 2          round 3          round 4          closing round
================================== ================ ================ ================ ================ ================
setup / hold WNS before            -10.35 / -3.81   +0.83 / +3.80    +0.94 / +5.07    +0.94 / +5.07    +0.94 / +2.52
failing setup / hold before        5 / 10           0 / 0            0 / 0            0 / 0            0 / 0
pins over 120 ps before            135              3                0                0                0
slew drivers sized or moved        114              3                0                0                0
halfway repeaters                  6                0                0                0                0
hold buffers                       46               2                0                0                131
cells given their SLVT twin        --               --               --               --               148, at 177 endpoints
nets routed                        397              16               0                0                327
setup / hold WNS, route            +0.83 / +3.80    +0.94 / +5.07    (not routed)     (not routed)     +14.87 / +5.14
================================== ================ ================ ================ ================ ================

Read with a 90 ps limit on the second round's database and extraction, 586 pins were over, all of them data pins and none a clock pin; on inc-2210's base the trunk's pins were at up to 111.8 ps on the final layout. The final stage's own report shows no negative setup or hold slack at SS and FF.
