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

Not run: clock trees, routing, hold at FF, drop analysis and flat timing.
