Collector count
===============

Runs ``bench-c3`` and ``bench-c4`` (2026-12-20) set ``NUM_COLLECTORS`` by the specification's rule: the count whose total comes nearest 112,000 cells among those whose workload run reaches 80% of peak. Both ran the top-level testbench through the sign-off command (``signoff run signoff/drf_top.toml --only bench``) on commit 5717ce9, ``bench-c3`` with ``NUM_COLLECTORS`` set to 3 in a scratch copy. Cell counts are from the flow's synthesis (``make LEVEL-synth``) on the same sources, before scan and placement buffers.

======================== ============ ============ ============ ========== ============== ====================
``NUM_COLLECTORS``       drf_slice    drf_ctrl     drf_top      total      throughput_pct first_operand_cycles
======================== ============ ============ ============ ========== ============== ====================
3 (``bench-c3``)         27,185       23,124       12,021       143,885    64.0           6
4 (``bench-c4``)         33,210       24,974       12,021       169,835    80.8           6
======================== ============ ============ ============ ========== ============== ====================

The total counts four slices. Three collectors miss the throughput target, so four is the only count that qualifies nearest the planned size, and it stays. Five and six were not run: they can only add cells.

Every synthesized total is well above the planned 112,000. A slice comes to 33,210 cells against the planned 21,000, mostly in the bank-to-collector crossbar and collector storage (3,072 flops with their bank selects) and in the write buffer's eight slots and per-bank write data selects. Control comes to 24,974 against 19,000. The locked size bars (twice the plan, with synthesis allowed 1.5 times that) still hold. The excess is recorded here as a miss against the plan's estimate and is not worked round by removing function.

At four collectors the workload's margin is thin. Seeds 1 to 6 of the workload gave 80.8, 79.6, 81.0, 81.3, 79.9 and 80.9 in a development run of the same RTL, so two of six seeds fall short of 80. The sign-off figure comes from the bench's fixed seed.

After the dispatch rule that keeps half 1 directly behind half 0 (commit 2d67f86), the workload run gave 80.0% at four collectors, on the bench of commit 9c29b66 with its two reset checks taken out (a local Verilator build, run ``bench-0520``). Freeing a collector one edge sooner, when its half 1 enters control's operand command, raised it to 85.3% (seeds 0 to 6: 83.5% to 85.4%). The same build with ``NUM_COLLECTORS`` set to 3 in a copy of the package gave 70.0% (seeds 1 to 3: 70.3% to 71.4%), so four collectors remain the only count near the planned size that reaches 80%. The current bench gives 85.3% at four (run ``mut-0636``).
