ECO stage on a routed level
===========================

The ECO stage is the last step before the final layout at every level (``make LEVEL-eco``, then ``make LEVEL-final``). It runs two rounds on the routed database (``7_route.odb``), the second on the first's result (``8_eco_1.odb``) and on the extraction that the first round's route session wrote, into ``8_eco.odb``, which the final stage reads. A round is three sessions:

1. ``flow/eco_extract.tcl`` extracts the database into a SPEF (the first round only);
2. ``flow/eco.tcl`` reads it at SS, TT and FF, swaps every buffer or inverter that drives a net over the slew limit for the strongest of its kind, runs ``repair_design`` 10% under the limit, ``repair_timing`` for setup by sizing and threshold swaps only and for hold with the flow's 5 ps margin, legalises the new and changed cells with every other cell locked, removes the wires of only the nets whose pins changed or whose cells moved or changed, and puts the old fill back wherever no changed cell stands;
3. ``flow/eco_route.tcl``, run by ``scripts/eco_route.sh``, fills the gaps, routes, writes the database and then extracts it. When the router stops with ``DRT-1231`` on a pin, the wrapper lists the pin and runs the session again, which removes that pin's net's wires too. A round that touched no net skips the router.

The sections below keep the history that led to this form.

Run ``eco-1700`` took control's routed database from run route-1156, on the working tree that became the commit adding the script, with four threads, while the sign-off run signoff-1656 used the other cores.

First try: kept wires
---------------------

The first version kept every wire except those of the nets whose pins had changed or moved (172 nets). The router's first pass then reached 504,733 violations at 30% and 1,115,919 at 80%. It reported pins that no route reached ("pin not visited") on many untouched nets, and a one-pass trial ended in a crash in ``checkConnectivity`` (exit 139). The script now removes the wires of every signal net (29,564 in control) and routes the whole level again from the guides.

Second try: whole level rerouted
--------------------------------

============================================= ================ ==================
Figure (the round's own extraction)           before           after
============================================= ================ ==================
setup WNS at SS                               -54.75 ps        -36.57 ps
setup TNS at SS                               -2,368 ps        -1,674 ps
hold WNS at FF                                +1.18 ps         -2.86 ps (TNS -7.4)
flop clock pins over 60 ps at TT              84 (90.5 ps)     5 (77.4 ps)
worst pin slew at SS (limit 120 ps)           148.3 ps, ENA    149.2 ps, ENA
detailed route violations                     0                0, after 47 min
============================================= ================ ==================

The round split 10 clock leaf nets, 8 of them the write queue's record gates. It inserted 6 slew buffers and 45 hold buffers, resized 11 cells and cloned one. The TT clock slew was read with OpenSTA on the round's own extraction, not by the sign-off command.

What is left:

- The round's hold repair ran before the new route and missed by 2.86 ps after it.
- The enables of the gate copies, which one net drives to as many as 32 copies, still exceed 120 ps.
- Rerouting the whole level takes as long as the first detailed route: 31 min for control in route-1156, and 1 h 42 min for the slice.

For these reasons the round is not yet part of the chain to the final layout.

Run ``eco-1909`` tried the round on the slice with six threads, at commit 3d355b4. It split 20 clock leaf nets, added 107 slew buffers and 210 hold buffers, resized 243 cells and cloned 16. By its own estimate, setup went from -61.49 ps to -40.0 ps, with the new and changed nets unextracted. It then removed the wires of all 42,161 signal nets, and the incremental global route that follows ran on one core for 45 minutes without ending. It was stopped, so the slice has no figure after a route.

Third try: kept wires, extraction apart
---------------------------------------

The router's failure on kept wires was traced in four one-iteration trials of ``detailed_route`` on control's routed database from run route-1156, three threads each:

======================================================================= ===============================
Trial                                                                   violations at 30% of pass 0
======================================================================= ===============================
no change                                                               9
``global_route -start_incremental`` and ``-end_incremental``, no change 9
wires of 20 two-pin nets removed                                        11
``extract_parasitics`` in the same session, no other change             512,722
======================================================================= ===============================

Extraction drops the router's patches from the database it runs on, which the final stage already allows for by writing its database before extracting. The router then reads every kept wire as broken, with lines such as ``Error2: bp.y() >= ep.y()( 32157 45243 ) ( 32157 45243 )``, and reaches 1,301,004 violations by the end of its first pass. Putting the old fill back in place, which was tried first, changed nothing (504,761 violations at 30%).

The round is therefore three sessions (``make LEVEL-eco``): ``flow/eco_extract.tcl`` extracts the routed level into a SPEF; ``flow/eco.tcl`` reads it, repairs, legalises the new and changed cells with every other cell locked, removes the wires of only the nets whose pins changed or whose cells moved or changed, puts the old fill back wherever no changed cell stands, and writes ``8_eco_place.odb``; ``flow/eco_route.tcl`` fills the gaps, routes and extracts. The round no longer splits clock leaf nets, since an ECO leaves the clock tree as it is and the tree stage now groups its leaf copies by location.

Run ``eco-2324`` took control's database from route-1156 (the old RTL) under the current constraints, in which the write-back inputs have 55% of the period, with the clock split still in: 131 nets lost their wires and 29,433 kept them, and 33,505 of 33,611 fill cells went back in place. The router's passes ended with 834, 70, 50 and 0 violations, in 22.5 min on three threads against 47 min for the whole level in eco-1700.

============================================= ================ ==================
Figure (the round's own extraction)           before           after
============================================= ================ ==================
setup WNS at SS                               -16.61 ps        -25.16 ps
setup TNS at SS                               -1,038 ps        -806 ps
hold WNS at FF                                +1.18 ps         -2.82 ps (TNS -7.1)
============================================= ================ ==================

Setup got worse at its worst endpoint because the ten clock leaf nets that the round split moved their flops' clock arrival after the repairs had been made, which is one reason why the split was taken out. Hold after the route missed by 2.82 ps, as in eco-1700: the hold repair runs before the route, on estimates for the new nets.

Run ``eco-0007`` repeated eco-2324 without the clock split: 150 nets lost their wires, 33,566 of 33,611 fill cells went back, and the router ended with 0 violations (passes 673, ..., 43, 28, 0). Hold after the route was +4.89 ps, but setup went from -16.61 to -23.67 ps (TNS -1,038 to -1,771). The worst paths after the round pass a clone that the setup repair made (``clone9695``, a BUFx4 with ten loads, 80.8 ps once routed): the repair judged it without wire, since the new net has no parasitics until the next extraction. The round's setup repair now sizes and swaps thresholds only, which keeps every net as extracted; repair_design's buffers and the hold buffers are still new nets.

Rounds on the new partitions, run eco-0136
------------------------------------------

Run ``eco-0136`` is ``make drf_ctrl-eco THREADS=3`` and ``make drf_slice-eco THREADS=4`` at commit 770c067, on route-2345's routed databases, with setup repaired by sizing and threshold swaps only. Control's round added 18 slew buffers on 11 nets and 18 hold buffers and resized 29 cells; 124 nets lost their wires and 29,198 kept them, 33,448 of 33,521 fill cells went back in place, and the router ended with 966, 75, 59 and 0 violations in 22.8 min.

============================================= ================ ==================
Figure, drf_ctrl (the round's own extraction) before           after
============================================= ================ ==================
setup WNS at SS                               -7.30 ps         **-27.06 ps**
hold WNS at FF                                +1.97 ps         +4.87 ps
worst pin slew at SS (limit 120 ps)           188.7 ps         128.3 ps
============================================= ================ ==================

Slew and hold improved, setup got worse. The worst path after the round runs from ``iss_reg[9]`` through ``load_slew9163``, one of the slew buffers that ``repair_design`` put on the issue inputs' nets, which the repair judged without wire. The round therefore still makes new nets that it cannot time until the next extraction. A second pass on the round's own extraction, or buffers placed with an estimate of their wire, is needed before the stage can go into the chain. The slice's round (80 slew buffers on 47 nets, 63 hold buffers, no setup miss before it; 110 nets rerouted, 62,215 of 62,403 fill cells back) ended its router's passes with 867, 73, 61, 14, 2, 2 and 0 violations in 30 min on four threads:

============================================== ================ ==================
Figure, drf_slice (the round's own extraction) before           after
============================================== ================ ==================
setup WNS at SS                                +15.02 ps        +14.08 ps
hold WNS at FF (TNS)                           -3.01 ps (-17.5) -0.92 ps (-0.9)
worst pin slew at SS (limit 120 ps)            141.8 ps         **178.4 ps**
============================================== ================ ==================

Here the worst slew grew: the input of ``place10359``, a buffer that the round did not touch, is driven over a longer wire once the round's buffers were placed and routed. One round thus mends what its own extraction shows and leaves new misses that only the next extraction shows.

A trial of the next stepping's round on control's old database (run ``eco-0051``, on the ECO revision's patched constraints) stopped in the router's third pass with ``DRT-1231 Pin entry_word\[98\]_reg/SI does not have access point``, on a net whose wires and cells the round had not touched, and failed the same way when the route was run again. The closing notes of the sign-off command describe the same failure with the workaround of removing that net's wires too; the round does not do that yet.

A second round on control's round output (run ``eco-0229``, from eco-0136's ``8_eco.odb``) found setup still at -27.06 ps on its own extraction, resized 46 cells, and then met the same router failure as the first tries: 1,106,598 violations at 80% of the first pass. The round had written ``8_eco.odb`` after its closing extraction, so the database lacked the router's patches. The route session now writes the database before it extracts, as the final stage does; eco-0136's databases were written the old way, and a second round from them has not been run again. The chain's final stage reads ``7_route.odb`` still, so no layout that was signed off is affected.


Two rounds, run eco-0440
------------------------

The stage took its present form in commit 4773143. A first attempt (run ``eco-0400``, on route-2345's databases) lost both rounds' results: the route scripts were edited while their sessions ran, and OpenROAD reads its script as it goes, so each session failed after its route with a line from the edited file, and make deleted the unfinished ``8_eco_1.odb``. Its figures after the first round's route, read from the log, were control at -32.4 ps setup (TNS -3,906 ps) with the issue inputs' slew buffers, which led to swapping drivers first. Scripts are now replaced by renaming a new file over the old one, which a running session does not see.

Run ``eco-0440`` is ``make drf_ctrl-eco THREADS=4`` and ``make drf_slice-eco THREADS=5`` at commit 4773143 on route-2345's routed databases. Figures are each round's own extraction at SS for setup and slew and at FF for hold.

First round:

============================================= =========================== =========================
Figure                                        drf_ctrl                    drf_slice
============================================= =========================== =========================
setup WNS before                              -7.30 ps                    +15.02 ps
hold WNS before                               +1.97 ps                    -3.01 ps
pins over 120 ps before (worst)               108 (188.7 ps)              274 (141.8 ps)
drivers swapped                               9                           10
slew buffers (nets)                           19 (14)                     198 (111)
setup repair                                  29 resized, -3.3 ps est.    none needed
hold buffers                                  19                          63
nets rerouted / kept                          145 / 29,177                200 / 34,664
router                                        22 min 21 s                 30 min 55 s
setup WNS after                               **-19.65 ps** (TNS -1,110)   +14.68 ps
hold WNS after                                +4.85 ps                    +4.37 ps
pins over 120 ps after (worst)                0                           **12 (217.8 ps)**
============================================= =========================== =========================

Control's setup misses after the first round start at the issue inputs and pass ``wire9169``, a BUFx4f slew buffer with 11 loads that the round judged without wire (44.1 ps, 53.7 ps slew at the XOR behind it); the slice's worst slew is again at ``place10359``, a buffer that the round did not touch, whose input net came back longer from the router.

Second round:

============================================= ========================= =========================
Figure                                        drf_ctrl                  drf_slice
============================================= ========================= =========================
drivers swapped                               0                         1
slew buffers (nets)                           1 (1)                     7 (6)
setup repair                                  21 resized, -2.8 ps est.  none needed
hold buffers                                  2                         8
nets rerouted / kept                          46 / 29,314               15 / 35,110
setup WNS after                               **-7.27 ps** (TNS -44.8)  +14.63 ps
hold WNS after                                +5.00 ps                  +4.96 ps
pins over 120 ps after (worst)                0                         **11 (207.2 ps)**
router violations after                       0                         0
============================================= ========================= =========================

Control's 17 failing endpoints after the second round are collector source registers (``source_batch``) and ``activity_reg``, reached from the issue inputs; their clocks arrive 5 to 9 ps before the mean that the input budget counts from, and the paths from them have 330 ps or more to spare. Setup repair by sizing stopped at -2.8 ps by its own estimate. On the second round's final layout, the same repair with pin swaps, 200 passes and a 10 ps margin reached +4.55 ps (probe ``ctrl-rt-0555``). The slice's worst slews are all on one net, which the second round's ``repair_design`` gave a BUFx3 for seven loads over 70 um: ``wire17579`` (139.1 ps at its own output, 207.2 ps at ``place10359/A``). Both led to commit 4f3e4f3: a third round, every new slew buffer at BUFx12f, and setup repair with pin swaps aiming 10 ps over zero.

Third and fourth rounds, runs eco-0600 and eco-0645
---------------------------------------------------

The third round (run ``eco-0600``, commit 4f3e4f3, ``make drf_ctrl-eco THREADS=4`` and ``make drf_slice-eco THREADS=4`` on the second round's databases, renamed ``8_eco_2``) and the fourth (runs ``eco-0645`` on control and ``eco-0650`` on the slice, commit e98a4e4, on the third round's databases, renamed ``8_eco_3``) gave:

============================================= ========================= =========================
Figure                                        drf_ctrl                  drf_slice
============================================= ========================= =========================
third round: setup repair                     70 resized, 35 pin swaps  none needed
third round: slew buffers / hold buffers      0 / 0                     3 (BUFx12f) / 1
third round: nets routed                      259                       8
setup WNS after the third round               -5.12 ps (TNS -7.7)       +13.54 ps
hold WNS after the third round                +5.02 ps                  **-1.83 ps**
pins over 120 ps after the third round        0                         0
fourth round: later clocks (leaf nets)        1 (``clk_activity``)      0
fourth round: slew buffers / hold buffers     4 / 0                     0 / 4
fourth round: resized, pin swaps              8, 7                      0, 0
setup WNS after the fourth round              **+4.02 ps**              +14.60 ps
hold WNS after the fourth round               +4.99 ps                  +5.06 ps
pins over 120 ps after the fourth round       0                         0
============================================= ========================= =========================

The final stage's own report on the fourth round's databases (``reports/final.txt``) shows no negative setup or hold slack at SS and FF and no pin over the slew limit at either partition. The third round's setup repair on control estimated +4.55 ps and measured -5.12 ps after the route: the rerouted nets of the 70 changed cells took 9.7 ps back. The fourth round's later clock on ``activity_reg`` mended its 5.1 ps; the other four endpoints, at 1.9 ps or less, went with sizing.

These rounds read back a SPEF in which nets named after an instance (the tree stage's delay buffers ``clkbuf_u_gate_free_root_u_icg_delay_0``) had no parasitics (STA-1652), so one root net per partition was timed without wire. The final stage names such nets apart before it extracts, so its report and the sign-off do not share the error. Commit abbacc0 makes every ECO session do the same.

The partitions' layouts of record for this session are therefore made by two rounds of commit 4773143, a third of commit 4f3e4f3 and a fourth of commit e98a4e4; a clean build runs all four rounds with the latest script, and its results can differ.

The top's round
---------------

Run ``top-0552`` (``make drf_top-final THREADS=6`` at commit 288a269, on the partitions' second-round views) routed the top with no violation and went into its first ECO round. That round's extraction showed setup -95.1 ps and hold -79.2 ps; the probe ``top-clk-0715`` found the top's clock trunk timed without wire (slice clock pins at 100 to 125 ps at SS, 211 to 224 ps at the tree stage's estimate), because every trunk net bears its repeater's name. The round, which had added 612 hold buffers and 181 slew buffers on that timing, was stopped before its route, and commit abbacc0 followed.

Run ``top-eco-0825`` repeated that first round by hand at commit aaef5ed, on the same routed database and on the partitions' final views, with the rounds' incremental global route given the top's ``-resistance_aware``. The round swapped 65 drivers, added 220 slew buffers at BUFx12f and 71 hold buffers, moved three ties and routed 373 nets with no violation left (37 min). Its own extraction after the route:

::

    worst slack max -227.95    tns max -980.65
    worst slack min   -8.23    tns min -135.31
    wire19410/A     120.00  784.32 -664.32 (VIOLATED)

The slew buffers that ``repair_design`` put on the upright legs stood over the slices, were moved to the slices' edges by legalising, and drive the legs from there; with the router's layers chosen by resistance the worst slew fell from 1,548 to 784 ps, but the round cannot mend legs that no cell can stand beside. The legs were moved into the channels between the slices in the top's crossing step (run ``top-0915``).

The next stepping's revision
----------------------------

The revision (``eco/eco.mk``, ``make LEVEL-eco-final``) runs on a copy of each level's final routed base database, in ``build/eco/LEVEL``, with the constraints of ``eco/LEVEL.patch`` applied to copies: a hold uncertainty of 10 ps and a maximum transition of 90 ps. The base keeps 5 ps and 120 ps. The rounds are the base's (``flow/eco.tcl``), with the bounds of ``eco/eco.tcl``.

First tries, runs eco-rev-1146 and eco-rev-1215
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``eco-rev-1146`` (one round, the base's margins of 10% of the slew limit and 5 ps of hold) stopped at the slice with ``RSZ-0060``: ``repair_design`` wanted 1,179 slew buffers, since every net between 81 and 90 ps fell inside the margin, and hold repair stopped at its cap. Probe ``slice-rev-1215b`` repeated the slice's repair with drivers taking the smallest stronger size of their kind, 3% of slew margin and 2 ps of hold margin (commit 7a236c8): some 640 changes, of which 288 drivers sized, 216 slew buffers, 132 hold buffers and 2 clock buffers moved, or 1.9% of the slice's 34,470 placed cells against the 4% (1,379 cells) that the stepping allows. No route followed the probe.

Run ``eco-rev-1215`` ran that one round on control's final base (commit 7a236c8). It sized 118 drivers, added 148 slew buffers and 66 hold buffers, resized 15 cells, swapped 8 pins and moved one tie. After its route, by its own extraction with the revision's constraints:

::

    setup WNS at SS -14.57 ps    hold WNS at FF +0.30 ps    worst slew 91.1 ps (limit 90 ps)

The 148 slew buffers and 66 hold buffers were timed without wire, as in the base's first rounds. The slice's run in eco-rev-1215 was stopped by the machine's memory (three detailed routes at once).

Three rounds, run eco-rev-1254
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 2b7c265 gives the revision three rounds, each repairing on the extraction that the round before wrote after its route. Run ``eco-rev-1254`` ran the second and third rounds on eco-rev-1215's control result (renamed as the first round's):

============================================= ========================= =========================
Figure (the round's own extraction)           second round              third round
============================================= ========================= =========================
drivers sized                                 1                         0
slew buffers                                  16                        2
cells resized for setup                       63                        2
pin swaps                                     20                        9
hold buffers                                  2                         1
setup WNS at SS after                         +0.84 ps                  +3.95 ps
hold WNS at FF after (10 ps uncertainty)      +1.94 ps                  +2.02 ps
pins over 90 ps after                         --                        0
============================================= ========================= =========================

Over the three rounds control's revision sized 119 drivers, resized 80 cells, added 166 slew buffers and 69 hold buffers and moved one tie: 435 instances, 1.5% of its 29,135 placed cells against the 4% (1,165). Pin swaps change no instance and are not counted there; the sign-off command's frozen check gives the share that ``scripts/eco_share.py`` holds to 4%, and it has not run on the revision.

Control's final stage of eco-rev-1254 and the slice's three rounds (run ``eco-rev-1345``, ``make drf_slice-eco-final``) were under way when the machine was stopped at about 13:50, and their databases and logs were lost. The counts of nets over 90 ps and of hold endpoints under 10 ps before each level's revision, which those logs held, are therefore not in this record; the clean run ``clean-1356`` rebuilds the revision of every level and gives them again. The top's revision has not run: it needs the partitions' revision views.

The slice's revision in the clean run, run slice-eco-2224
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``slice-eco-2224`` is ``make -k -j1 THREADS=7 drf_slice-eco-final`` (with the slice's revision views) in run clean-1356's folder, begun at commit d77073f on the slice's base final layout of record (signed off in signoff-2159); its second and later rounds read commit 17655dd's ``eco/eco.tcl``, whose new rule does not act in a round with pins over the limit. Before the revision, with the revision's constraints: no setup or hold endpoint failing (hold +0.06 ps at FF with the 10 ps uncertainty, so no hold endpoint under it), and **1,896 pins over 90 ps** at SS.

Its first round sized or moved 299 slew drivers, added 218 slew buffers on 153 nets and 129 hold buffers, and moved two clock buffers to the middle of their sinks, ``clkbuf_4_2__f_clk_slice`` by 41 um and ``clkbuf_g_bank_0__u_bank_u_gate_macro_u_icg_0`` by 116 um (1,168 nets rerouted). After its route, by its own extraction: setup -4.49 ps (6 endpoints), **hold -39.82 ps on 329 endpoints** (TNS -3,424 ps), 121 pins over 90 ps. A probe of the worst hold paths on that database (``report_checks -path_delay min`` at FF) found scan paths whose data path is unchanged from the base (``u_wbuf.held_data[74]_reg/QN`` through the hold buffer ``hold15897`` to a collector record's ``SI``), launched at 131.2 ps from the free root's tree and captured at 209.3 ps behind the moved ``clkbuf_4_2__f_clk_slice``, which now takes 32.8 ps and its leaf buffer 38.5 ps: moving a clock buffer to its sinks' middle made its branch some 40 ps later, and the round's hold repair, timed before the route, did not see it. The second round added 39 slew buffers, resized 8 cells for setup and added 525 hold buffers for 368 endpoints, and came back from its route worse: setup -32.11 ps on 74 endpoints, hold -28.42 ps on 561 endpoints, 20 pins over 90 ps. The run was stopped in its third round. Commit 86b70a6 makes the revision leave every clock buffer in place (the base's rounds had moved none at either partition, and control's revision none), and run ``slice-eco-0035`` (the same command at that commit) runs the slice's revision again from the base layout. Its first round, with the clock buffers in place, sized or moved 301 slew drivers and added 218 slew buffers on 153 nets and 138 hold buffers (1,175 nets rerouted). After its route, by its own extraction: setup +11.17 ps, hold -0.88 ps on 11 endpoints (TNS -4.8 ps), 131 pins over 90 ps, against -39.82 ps on 329 endpoints when the two clock buffers had moved. Its second round moved ``clkbuf_4_2__f_clk_slice`` by 41 um after all, through the other move rule (a slew driver that no size mends moves to the middle of its loads), added 35 slew buffers and 62 hold buffers, and ended at setup +8.52 ps, **hold -29.06 ps on 39 endpoints** and 10 pins over 90 ps. Commit 920984d makes that rule leave clock buffers too where a level leaves them in place; the base's rounds keep both rules and are unchanged, so the partitions' and the top's ECO stamps and control's revision stamp were refreshed by hand. Run ``slice-eco-0211`` runs the slice's revision again from the base layout; it was in its first round when this was written. Among the 1,896 pins over 90 ps before the revision are the slice's clock inputs, ``u_gate_slice.u_icg/CLK`` at 107.6 ps and ``clkbuf_u_gate_free_root_u_icg_delay_0/A`` at 107.2 ps, which the ``clk`` port's stated driver (a BUFx4 in the sign-off configuration's port entry) reaches through the slice's own wire, and the SRAM macros' gate copies' outputs (``GCLK``) at 93 to 95 ps. The rounds have no rule for the first two, whose driver is the port: the cells could move nearer the clock pin, and a buffer on the clock's root net would change the frozen clock tree. This is open.

The session's stop ended slice-eco-0211 in its second round. Commit 4ba5646 gives the revision a rule for these two cells (``eco/eco.tcl``, ``FLW-0067``/``FLW-0068``): a clock cell that a clock port drives directly, with its input over the limit, moves to the middle between the port's pin and its own loads. The tree's connections stay, and the whole tree below the root moves earlier or later together. A scratch repair step on the first round's inputs moved ``clkbuf_u_gate_free_root_u_icg_delay_0`` from (71.9, 75.3) to (71.4, 112.6) um and ``u_gate_slice.u_icg`` from (74.1, 75.1) to (72.9, 112.9) um, beside the clock pin at (70.9, 150.0) um. Control's clock-port cells were under the limit in every round of its revision, so the rule takes nothing there, and its round stamp was refreshed by hand.

Run ``slice-eco-0339`` (``make -k -j1 THREADS=7 drf_slice-eco-final`` and the slice's revision views, at commit 4ba5646) ran the revision again from the base layout. Its first round moved the two cells as in the scratch step. It sized or moved 301 slew drivers, added 218 slew buffers and 138 hold buffers, and rerouted 1,180 nets. After its route, by its own extraction: setup +14.74 ps, hold -1.13 ps on 3 endpoints, and 134 pins over 90 ps. The two clock inputs are no longer among them. ``g_bank[0].u_bank.u_gate_macro.u_icg/CLK`` is now at 116.4 ps. Its driver went from BUFx12 to BUFx12f in the round, so the router routed the net again. The net from ``clkbuf_g_bank_0__u_bank_u_gate_macro_u_icg_0`` to the gate copy spans 117 um. In the base it was routed on M4 and M5 with 11 vias; in this round it has 29 um on M3 and 45 vias. The second round added 46 slew buffers on 43 nets and 64 hold buffers, and moved two slew drivers. After its route: setup +7.02 ps, hold +0.82 ps, nothing failing, and 15 pins over 90 ps. The worst of these is ``place13619/A`` at 123.5 ps. The clock pins among them are ``g_bank[0].u_bank.u_gate_macro.u_icg/CLK`` at 116.5 ps, and ``g_bank[2].u_bank.u_gate_tag.u_icg/CLK`` at 95.4 ps and ``clkbuf_leaf_24_clk_slice/A`` at 95.2 ps, both driven by the BUFx12f ``clkbuf_4_2__f_clk_slice``. The second round mended neither net. The revision's rounds move no clock buffer, and they add no repeater to a clock net. These three are open.

A fault in the Makefile came to light here: ``ECO_SCRIPTS`` was set inside the route rules, so the first level's ECO stamp (the slice's) had been made before the list existed and left the ECO scripts out. Commit 6c0f562 sets it before the rules.

Control's revision in the clean run, runs ctrl-eco-2051 and ctrl-eco-2315
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``ctrl-eco-2051`` is ``make -k -j1 THREADS=7 drf_ctrl-eco-final`` (with control's revision views) in run clean-1356's folder at commit d77073f, on control's base final layout of record (signed off in signoff-2051). Before the revision, by the extraction of that layout with the revision's constraints: no setup or hold endpoint failing (hold +0.05 ps at FF with the 10 ps uncertainty, so no hold endpoint under it), and **846 pins over 90 ps** at SS (worst 107.8 ps in the base's sign-off).

============================================= ============= ============= =============== =============
Figure (the round's own extraction)           round 1       round 2       round 3, first  round 3
============================================= ============= ============= =============== =============
slew drivers sized or moved (left to repair)  119 (20)      1             0               0
slew buffers (nets)                           150 (83)      10 (6)        3 (2)           not run
cells resized for setup, pin swaps            49, 12        22, 19        none            none
hold buffers                                  66            0             0               0
nets rerouted / kept                          714 / 28,650  98 / 29,482   2 / 29,588      0, not routed
setup WNS at SS after (failing endpoints)     -9.29 (4)     +1.55 (0)     **-3.87 (8)**   +1.55 (0)
hold WNS at FF after (10 ps uncertainty)      +2.02         +2.00         +2.06           +2.00
pins over 90 ps after                         7             0             **2 (91.4 ps)** 0
============================================= ============= ============= =============== =============

The first third round began with nothing failing and no pin over 90 ps, and ``repair_design`` still buffered two nets that lay inside its 3% margin (between 87.3 and 90 ps), timing the three new buffers without wire. After the route the new nets made 8 setup endpoints fail and two pins exceed the limit. Commit 17655dd makes a revision round with no pin over the slew or capacitance limit leave both alone (``FLW-0066``, in ``eco/eco.tcl``). Rounds one and two had pins over the limit, so the rule changes nothing in them: the revision's round stamp was refreshed by hand and their databases kept, and run ``ctrl-eco-2315`` (the same command at commit 17655dd) ran the third round again, which then changed nothing and skipped the router, and the final stage and views. The commits 629bf09 and 86b70a6 change nothing in control's rounds (no driver of one load and no clock buffer moved there), so its round stamp was refreshed by hand; its final stage ran again on the unchanged database and wrote a byte-identical ``final.odb`` (the GDS differs only in its header's dates). Over the rounds the revision sized or moved 120 drivers, added 160 slew buffers and 66 hold buffers and resized 71 cells for setup (417 instances by the rounds' own counts, 1.4% of control's placed cells); the frozen check's count is in the sign-off record.

The base's rounds in the clean run clean-1356
---------------------------------------------

Run ``clean-1356`` (``make -k -j2 THREADS=7 signoff`` on a clean clone with an empty build folder) built control and the slice from synthesis through the ECO stage with the current scripts. Both came out of global route as in route-2345 (the slice at +0.63 ps, control's routed layout at -7.56 ps by the first round's extraction), and the slice's detailed route ended with no violation in 94 min on seven threads.

Control's fourth round, at +4.90 ps of setup with nothing failing, sized 15 cells and swapped 10 pins for the 10 ps margin, and the incremental global route of their 69 nets then stopped with ``GRT-0116 Global routing finished with congestion``, which ended the run's control chain. Commit 2c38012 makes a round leave setup alone where it already meets (``FLW-0058``). Rounds one to three had each begun with setup failing, so the new rule changes nothing in them; their stamp was refreshed by hand and only the fourth round ran again (run ``ctrl-final-1736``, ``make THREADS=7 drf_ctrl-final``), which then found nothing to mend and kept every wire.

Control, each round's own extraction (before: the routed layout):

====================================== ============ ============ =========== ==========
Figure                                 round 1      round 2      round 3     round 4
====================================== ============ ============ =========== ==========
setup WNS before (failing endpoints)   -7.56 (60)   -10.66 (77)  -0.33 (1)   +4.90 (0)
hold WNS before                        +1.73        +4.88        +4.91       +5.15
pins over 120 ps before                108          5            0           0
drivers sized up / slew buffers (nets) 10 / 18 (13) 1 / 2 (2)    0 / 1 (1)   0 / 0
cells resized for setup, pin swaps     102, 37      60, 26       23, 13      none
hold buffers                           23           3            1           0
nets rerouted / kept                   418 / 28,904 211 / 29,153 89 / 29,280 0 / 29,371
====================================== ============ ============ =========== ==========

The first round also moved one tie beside its load and gave one leaf clock net a later clock. The final stage's own report on the fourth round's database shows no negative setup or hold slack at SS and FF (``reports/final.txt``).

The slice, each round's own extraction (before: the routed layout):

====================================== ============= =========== ========== ==========
Figure                                 round 1       round 2     round 3    round 4
====================================== ============= =========== ========== ==========
setup WNS before                       +15.15        +15.13      +15.08     +13.97
hold WNS before (failing endpoints)    -2.89 (15)    +4.53 (0)   +5.06 (0)  +4.06 (0)
pins over 120 ps before                274           9           2          2
drivers sized up / slew buffers (nets) 45 / 123 (74) 3 / 6 (5)   0 / 0      0 / 0
hold buffers                           66            5           0          4
nets rerouted / kept                   330 / 34,534  14 / 35,039 2 / 35,062 6 / 35,058
====================================== ============= =========== ========== ==========

The two pins left over the limit after the third round are ``place10713/A`` (126.2 ps) and ``place10714/A`` (133.1 ps), two of the nine loads of ``place10715``, a BUFx12f that stood at one corner of its loads, which spread over 36 x 40 um. No larger size mended the net, and ``repair_design``, which times its buffers without wire, added none. Commit 7d5ba4a moves such a driver, one that no size mends, to the middle of its loads, as the rounds already move clock buffers; a trial repair session on the second round's database (``BUILD_DIR`` in a scratch folder, no route) moved it by 19.1 um in x and 20.3 um in y. Commit 3593231 also keeps a BUFx24 slew driver at its size: the fallback to BUFx12f had stepped control's ``place5826`` down. Both rules change what control's first round does (its BUFx12f ``wire8194`` was left by the sizing there), so every round of both partitions runs again: run ``clean-1828`` (``make -k -j2 THREADS=7 drf_slice-final drf_ctrl-final`` in the same folder at commit 3593231). The slice's fourth round of clean-1356 was stopped and its final stage did not run.

First round of clean-1828, by its own extraction after the route: control went from -7.56 ps (60 failing endpoints) to -11.70 ps (33), with hold +5.04 ps and 5 pins over 120 ps, after moving its BUFx12f ``wire8194`` and its BUFx24 ``place5826`` to their loads, sizing 9 more drivers, adding 16 slew buffers and 23 hold buffers and resizing 151 cells for setup (555 nets rerouted). The slice's first round ended with no failing setup or hold endpoint and 9 pins over 120 ps, as in clean-1356. The second rounds were under way when the session stopped, and the run ends there; the finished rounds stay in the build folder under their stamps.

The base's rounds in runs clean-1828 and clean-1938
---------------------------------------------------

Run ``clean-1938`` (``make -k -j2 THREADS=7 signoff`` in the same folder at commit d77073f, whose flow scripts are those of 3593231) went on from clean-1828's first rounds. The slice's first round had been stopped while its route session wrote the extraction (``reports/8_eco_1_out.spef``), after it had written the round's database, so the second round stopped on a syntax error in the cut file (``STA-1670``, run clean-1934). The extraction was written again from that database in a session of its own (``read_db``, ``extract_parasitics`` with the kit's rules, ``write_spef``); it gave the same 35,059 nets, 458,331 segments and 778,725 coupling capacitors as the stopped session had reported. The slice's fourth round and final stage ran in run ``top-2110`` (``make -k -j1 THREADS=7`` of the top's final layout, which the second make of clean-1938 had stopped with it).

Each round's own extraction; "before" is the round before's extraction after its route:

Control:

====================================== ============= ============= =========== ==========
Figure                                 round 1       round 2       round 3     round 4
====================================== ============= ============= =========== ==========
setup WNS before (failing endpoints)   -7.56 (60)    -11.70 (33)   +2.04 (0)   +2.06 (0)
hold WNS before                        +1.73         +5.04         +5.03       +5.05
pins over 120 ps before                108           5             5           0
slew drivers sized or moved            11 (2 moved)  1             1 (moved)   0
slew buffers (nets)                    16 (13)       2 (2)         0           0
cells resized for setup, pin swaps     151, 40       24, 17        none        none
hold buffers                           23            0             0           0
nets rerouted / kept                   555 / 28,767  111 / 29,251  2 / 29,362  0 / 29,364
====================================== ============= ============= =========== ==========

After the fourth round (no net changed): setup +2.06 ps, hold +5.05 ps, no pin over 120 ps. The second round sized the BUFx8 ``wire7633`` up to BUFx24, which left its five far loads at up to 143.6 ps: the net runs from (36.5, 55.9) um to one group of eleven loads 35 um away and another of five 70 um away, and its wire, not its driver, sets the slew there (21.4 fF of wire). The third round found no larger size and moved the buffer to the middle of its loads, at (75.7, 25.1) um, and no pin was left over the limit.

The slice:

====================================== ============= =========== ============ ==========
Figure                                 round 1       round 2     round 3      round 4
====================================== ============= =========== ============ ==========
setup WNS before                       +15.15        +15.13      +15.08       +13.97
hold WNS before (failing endpoints)    -2.89 (15)    +4.53 (0)   +5.06 (0)    +4.06 (0)
pins over 120 ps before                274           9           2            0
slew drivers sized or moved            45            3           1 (moved)    0
slew buffers (nets)                    123 (74)      6 (5)       0            0
hold buffers                           66            5           0            4
nets rerouted / kept                   330 / 34,534  14 / 35,039 2 / 35,062   4 / 35,060
====================================== ============= =========== ============ ==========

After the fourth round: setup +15.04 ps, hold +5.06 ps, no pin over 120 ps. The BUFx5 ``place10715`` went to BUFx10 in the first round and BUFx12f in the second, each the fallback when no size of the ladder met the target; on the second round's extraction BUFx12f, BUFx16f and BUFx24 gave its farthest load 133.1, 129.4 and 127.1 ps (a trial session on that database). The third round moved it by 19.1 um in x and 20.3 um in y to the middle of its nine loads, and the two pins over the limit were mended. A driver therefore takes up to three rounds from its first size to its move; a round that moved it at once, when no size of its ladder meets the target, would save two, and is not made here, since it would change the first rounds of both partitions.

Control was signed off on this layout in run signoff-2051 (``signoff.rst``).
