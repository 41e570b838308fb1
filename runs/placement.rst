Placement of every level
========================

Run ``place-0254`` (2026-12-20, commit ec49d36) built every level from an empty build folder on a clean clone with ``make -j 3 place THREADS=4``, partitions first and then the top on their abstracts, in 29 minutes. Timing is setup at SS with the functional constraints, scan flops and clock gates in, 5% derates, 30 ps uncertainty, 10% more on the SRAM macros, ideal clocks and placement parasitics. The target is a WNS no worse than -47 ps, 5% of 943 ps.

========== ============== =========== ================ ============= ========== =============== ========== =========
Level      Core (um)      Plan (um)   Placed cells     Utilization   SLVT       WNS / TNS (ps)  Failing    Verdict
========== ============== =========== ================ ============= ========== =============== ========== =========
drf_slice  140.3 x 146.6  130 x 136   36,586           52.0% (52%)   33.0%      0 / 0           0          met
drf_ctrl   133.9 x 62.4   120 x 56    27,511           53.0% (54%)   13.1%      0 / 0           0          met
drf_top    599.0 x 235.2  550 x 220   19,692 (own)     68.6%         19.8%      -339.7 / -4,748 44         missed
========== ============== =========== ================ ============= ========== =============== ========== =========

Placed cells exclude taps (slice 4,186, control 1,286, top 7,536). Utilization is cells, taps and macros over the core, with scan flops and clock gates in, as the specification counts it. The outlines are larger than the plan's because the cell counts are (Collector count record); the top's height follows from the partitions' outlines. The floorplan check passed on the slice and the top (channels at most 9.72 um, 7 top chains); on control it failed with 4 chains of up to 1,088 flops, which led to the fifth control chain in commit 8dbe849. Run ``place-0328`` placed control again with it: five chains of 870 and 871 flops, WNS -1.2 ps on one endpoint, 27,351 cells, 52.8%.

The block totals 4 x 36,586 + 27,511 + 19,692 = 193,547 placed cells without taps, against the requirement's 112,000. This is recorded as a miss against the plan's estimate.

The top's misses
----------------

The 44 failing endpoints of the top fall in four groups. The top's figures rest on the partitions' timing views, written after a trial clock tree in each corner's session, so they are estimates.

* Scan outputs in the functional mode (17 endpoints, worst -339.7 ps). The specification gives ``scan_out`` 40% of the period in the functional mode too, and a chain's last flop sits deep inside its partition, up to 500 um from the west edge: ``u_slice3/scan_out[5]`` leaves the slice's view at 350 ps and reaches ``scan_out[23]`` at 876 ps against 536 ps required. Planned fix: end each partition's chain in a top-level flop at the west edge.
* The allocation port (about 15 endpoints, worst -307.8 ps on ``alc_gnt_warp[3]``, -246.8 ps on the allocation stage's clock gate enable). Its pins are placed east of the release pins, at the far end of the north edge from control and from the grant register. Planned fix: place the allocation pins beside control's allocation pins.
* Partition scan inputs (``u_ctrl/scan_in``, ``u_slice3/scan_in``): the partitions' views keep their scan-in checks whatever the scan enable, so shift paths are timed at 943 ps at the top. Planned fix: leave them to the shift mode when the views are written.
* Die-crossing signals near their budget: ``u_slice0/opd_stage_ready``, ``u_slice0/wb_valid``, ``u_slice3/cmd_valid[2]``, ``opd_valid``, ``wb_ready``.

The top's fixes
---------------

The four groups above were fixed in the top's RTL and floorplan (commit fde09be):

* Every partition chain now passes a scan stage at the top, one plain flop on ``clk`` beside its ``scan_in`` pin and one beside its ``scan_out`` pin (58 flops, held in place through global placement). The chains grow by two flops and keep their polarity (Specification, Scan). The worst scan paths now have 106 ps (partition to stage flop) to 453 ps of slack.
* The allocation pins moved between the issue pins and the clock corner, beside control's allocation pins at its west end.
* The scan ports lie by the south strip (slice and top chains) and by the channel under control (control's chains and the ``csr_clk`` chain), since no cell stands beside slice 0.
* The slices get their own copy of the write-back valid, and that register and ``opd_stage_ready``'s register are placed in the south strip midway between their slice pins.

Run ``place-0632`` (clean clone of commit fde09be, ``make -j 2 place THREADS=4``, 23 minutes) built every level again, with the synchronous reset synchronizers, the back-to-back dispatch, the allocation order and the early collector reuse in control:

========== ============== ================ ============= ========== =============== ========== =========
Level      Core (um)      Placed cells     Utilization   SLVT       WNS / TNS (ps)  Failing    Verdict
========== ============== ================ ============= ========== =============== ========== =========
drf_slice  140.3 x 146.6  36,586           52.0% (52%)   33.0%      0 / 0           0          met
drf_ctrl   133.2 x 62.1   27,743           53.5% (54%)   12.2%      -3.6 / -23.7    23         met
drf_top    599.0 x 234.9  19,468 (own)     68.6%         18.0%      -33.6 / -48.4   2          met
========== ============== ================ ============= ========== =============== ========== =========

The floorplan check passes on every level (top: channels at most 9.72 um, 58 non-inverting stage flops for 29 partition chains, 7 top chains of 3,918 flops). The top's worst endpoints are ``wb_ready`` (-33.6 ps: ``wb_credit`` leaves control's north edge at about 243 ps and runs some 330 um around control and down the middle channel to its south pin) and ``u_ctrl/wb_word[0]`` (-14.8 ps). ``u_slice3/cmd_valid`` has 0.6 to 6 ps left. Control's misses are write queue waits fed by the issue's register fields (``iss_reg`` to ``u_wqueue.wait_read``), 3.6 ps at most. A second ``repair_design`` pass after the first legalization took the top from -42.1 to -26.1 ps in a development run and is not yet in the flow, and ``wb_credit`` would gain from a pin on control's south edge.

Run ``place-0930`` rebuilt every level at commit 7859739, whose partition views take SLVT clock buffers in their trial trees: slice and control came out the same, and the top at -43.5 ps on one endpoint (``u_ctrl/rel_regs[0]``, the release stage to control), with ``wb_ready`` at +8.1 ps. The top's floorplan check passes.

The block now totals 4 x 36,586 + 27,743 + 19,468 = 193,555 placed cells without taps, still against the requirement's 112,000.

Not run at placement: clock trees, routing, hold at FF, drop analysis and flat timing.

