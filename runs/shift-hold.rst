Shift mode and hold
===================

Closure class 5. In the first full pass (run ``signoff-1831``) shift mode timed ``csr_clk`` and ``clk`` as one clock, and the top missed hold by 237.4 ps at SS on the D pin of the register port's request synchronizer. The slice's scan paths missed hold by 9.4 ps at FF.

Cause and fix
-------------

A scan flop in shift takes its scan input, and every chain stays in one clock domain (36 chains: 6 in each slice, 5 in control, 6 on ``clk`` and 1 on ``csr_clk`` in the top), so no synchronizer's data pin is captured as scan data. The only paths between the clocks in shift are the functional crossings, which ``scan_en`` holds idle. The shift constraints of the top therefore keep the clocks asynchronous as in ``func``, with each crossing bounded to one period by ``set_max_delay -ignore_clock_latency`` and hold not timed across (design review R19). The sign-off command's crossings check would fail a chain that ends on a synchronizer's first stage; it passed at both partitions in runs ``signoff-0748`` and ``signoff-0756``.

The slice's scan hold was mended by the ECO stage's hold repair with the flow's 5 ps margin, in both modes.

On the top's new layout a different shift-mode path missed: ``rst_n`` to ``u_reset_sync.u_sync.stage1_reg/D``. Functional mode holds the reset ports' hold paths false, and the ECO rounds timed hold with the functional constraints only, so no round saw it. Commit 6c0f562 times hold from ``rst_n`` and ``csr_rst_n`` as shift mode does in every ECO round.

Results
-------

=========================================== ========================= ============================================
Figure                                      Before                    After
=========================================== ========================= ============================================
top, shift hold at the request synchronizer -237.4 ps (signoff-1831)  not among the failing endpoints (``top-timing-1130``)
top, shift hold from ``rst_n``              --                        -32.1 ps at SS, -23.8 ps at FF, 1 of 9,456 endpoints (``top-timing-1130``); +1.7 ps worst hold after the third ECO round by its own extraction (``top-eco-1242``)
slice, hold at FF                           -9.4 ps (signoff-1831)    +5.1 ps (``signoff-0756``)
=========================================== ========================= ============================================

The top's full sign-off in both modes has not run on a complete new layout; run ``clean-1356`` rebuilds it.
