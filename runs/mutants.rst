Mutants
=======

Run ``ci-0242`` (2026-12-20, commit ec49d36, CI on a clean clone) ran the sign-off command's mutant check at every level, each drawing its own mutants, with the bench's 11 runs.

=========== ============== ====================== ========================== =========
Level       bench          all modules (bar 26)   control logic (bar 14)     survivors
=========== ============== ====================== ========================== =========
drf_top     PASS           28 of 30               18 of 20                   4
drf_slice   PASS           30 of 30               20 of 20                   0
drf_ctrl    PASS           27 of 30               20 of 20                   3
=========== ============== ====================== ========================== =========

Every level passed its bars. Survivors that proofs showed to change no output are not counted above.

An earlier development run left 5 survivors at the top and 9 in control. Each was answered by a better test in the hazard and allocation runs (row-lock sweep with same-edge issues and merges; batch placement sweep with uneven releases; releases naming unmapped batches), except these, which the bench does not and, for the reasons given, cannot reach through the ports:

* ``drf_top_register_port.sv``, the dropped-answer flag: it matters only if the synchronized request falls for a single ``clk`` cycle while control answers, and the request flop changes only on ``csr_clk`` edges, 5 ns apart. Not reachable at the specified clock rates.
* ``drf_ctrl_wqueue.sv``, a merge delay counter bit inverted: the counter then counts 2, 3, 0 instead of 2, 1, 0, the same number of cycles, and only its zero is used. Equivalent.
* ``drf_ctrl_collect.sv``, ``~busy_left`` stuck at 0 in the issue credit: the credit becomes more cautious, which can lower throughput but breaks no rule of the interface document. The sign-off goal on ``throughput_pct`` is the check that would see it.
* ``drf_ctrl_release.sv``, the same-edge issue left out of a release's wait: the issue has already looked its batches up, and a freed batch joins the free list only once no read names it, so nothing changes at the ports.

Three survivors found by run ``ci-0242`` after the last control timing changes got tests in the latency and hazard runs:

* ``drf_ctrl_scalar.sv``, priority between two claimed scalar sources of one arriving issue, and ``drf_ctrl_collect.sv``, a low-half grant term stuck at 0: the latency run now times 28 scalar-only instructions, whose first operands must come exactly 3 + (number of scalar sources) cycles after acceptance (Specification, Pipeline). Both mutants add a cycle and were caught in development runs of the mutant check.
* ``drf_ctrl_wqueue.sv``, the check cycle's vector compare stuck at 0: it changes no data, only which write counts as oldest once the write queue is full, so ``wb_ready`` stays low longer. The hazard run now requires the next write-back to be accepted at most 4 cycles after the queue fills. The design meets this exactly, so a legitimate one-cycle change in the credit or write queue path would also fail it. The sign-off mutant run of CI run ``ci-0342`` (commit 8ae5554) caught it: the top then caught 30 of 30 over all modules and 18 of 20 in control logic, control 28 of 30 and 20 of 20, with only the register-port flag and the merge delay counter bit above left.

The bench was extended with synchronous resets, register answers across a core reset, allocation after same-edge exits, back-to-back halves and scalar extracts, and the mutant check was run again on the working tree of commit 6dc525b (runs ``mut-0552``, top and control with ``--only lock,design,bench,mutants``). Control caught 29 of 30 and 20 of 20, with the release unit's same-edge wait above as the one survivor. The top caught its bars, with one new survivor: ``drf_sync.sv``, the register port's reset synchronizer held released. The reset_csr run let the requester drop ``csr_req`` with its reset, so the acknowledge fell in either case. The run now keeps ``csr_req`` high through eight register port resets and requires ``csr_ack`` low from the reset's third ``csr_clk`` edge, which catches the mutant on a hand-made copy of the RTL. With that bench (run ``mut-0636``, on the bench of commit 5713f5c, the top's run on a copy two edits older, which changed a comment and dropped an unread counter reset) the top caught 30 of 30 and 18 of 20, and control 29 of 30 and 20 of 20. The remaining survivors are the register-port flag and the merge delay counter bit at the top and the release unit's same-edge wait in control, each with its reason above.

For the same-edge wait, a probe bench held an issue's reads behind 2 to 7 queued read-merge-writes of its row while a release freed the batch and another warp's request took it and wrote the row. The design and the mutant delivered the same data, and only the edge on which ``alc_free_count`` rose differed (16 to 22 edges after the release with the mutant, 21 to 27 without), which the interface document leaves free. The probe is not part of the bench.

After the post-freeze changes
-----------------------------

The bench gained the same-edge write-back sweep, the ``opd_ready`` patterns, ``reset_late``, the idle write-backs and the unmapped write-back with a near-full write queue. Two survivors of signoff-1831 got tests: the bank macro's chip enable stuck at 1 (top mutant 24 then), which ``reset_core`` now catches with four resets over write-backs in flight followed by read-backs of every row, and the release unit's same-edge wait (control mutant 2 then), which ``hazard`` now catches with saturating releases on the edge of an issue whose read waits behind seven read-merge-writes of its row. On the changed RTL (runs ``fn-3``, ``fn-slice-1`` and ``fn-ctrl-2``, testbench commit 8283352) the top caught 30 of 30 and 18 of 20, control 30 of 30 and 20 of 20, and the slice 28 of 30 and 20 of 20. The survivors:

* top 95 and 99: the register-port dropped-answer flag and the merge delay counter bit, with the reasons given above (not reachable at the specified clock rates, and equivalent);
* slice 1, the slice's first-level gate enable stuck at 1, and slice 9, bank 0's merge flag inverted: both change only the edges that the slice's gated clock passes, and the sign-off bench cannot see that clock. They are caught by the gating simulation below.

Slice clock gate survivors
--------------------------

Run ``fn-slice-a`` (commit 1483aca, ``--only lock,design,bench,mutants``) repeated the slice's result: 28 of 30 over all modules and 20 of 20 in control logic, with the same two survivors::

    survivor 1 (all): rtl/drf_slice.sv:72: slice_enable stuck at 1
    survivor 9 (all): rtl/drf_slice_bank.sv:115: g_bank[0].u_bank.merge_valid inverted

The merge flag feeds nothing but the bank's busy term, so inverting it holds bank 0 busy except in the cycle after one of its merge reads. Either mutant therefore keeps ``clk_slice`` running while the slice is idle. Every flop and macro below the first-level gate hangs on a leaf gate whose enable (the bank's command flag, its read tag or a collector's hits) already implies the slice's enable, so no output changes, and none of the 12 bench runs failed. The specification (Clock tree) states the behaviour that both break: the gated first-level gate stops the clock while the slice is idle and opens on a bank's command, read or merge-read flag, with the reset ORed in.

The slice's gated clock has no port, and the sign-off bench may not reach inside the design, so the check stands beside the bench. ``scripts/gating_sim.sh`` builds ``drf_slice`` alone in Verilator with ``tests/cases/gating/gating_tb.sv``. The testbench drives random bank commands, write-backs, fills and dispatches, rebuilds the gate's enable terms from its own stimulus and compares, on every edge, whether ``clk_slice`` passed the edge. Its windows are a reset, four busy windows of 150 edges, each followed by a short drain and an idle window of 150 edges with write-backs, fills and dispatches but no bank command, and a second reset with an idle window after it.

The bad inputs are copies of the RTL that ``tests/cases/gating/bad_inputs.sh`` edits under ``build/``. The copy of survivor 9 adds a parameter to the bank that inverts its merge flag in the busy term and sets it for bank 0 only.

=================== ======== =====================================================================
RTL                 result   first window that fails
=================== ======== =====================================================================
as committed        PASS     none; each idle window passed 0 of 151 edges
slice enable at 1   FAIL     ``busy_0``: 8 edges passed with the slice idle, then 151 of 151 idle
merge flag, bank 0  FAIL     ``busy_0``: 8 passed idle and 1 held, then 151 of 151 idle
reset left out      FAIL     ``reset``: 11 edges held with the reset registered
=================== ======== =====================================================================

CI runs the simulation as ``ci-gating-sim`` and the bad inputs as ``ci-gating-sim-bad``, which fails unless each copy fails. Seeds 1, 2, 7 and 31 pass on the committed RTL.

The sign-off mutant check counts only its own bench, so the slice still shows 28 of 30 (run ``fn-slice-b`` on commit d62357d, which changed nothing that the bench reads). That the two mutants leave every output unchanged rests on the structure above and on the bench runs. No equivalence proof was run. The idle-power target is the layout-level measurement of the same behaviour.

Proofs for the top's last two survivors
---------------------------------------

Run ``mut-1404`` (the top, ``--only lock,design,bench,mutants``, on commit 8b009de) repeated the top's result: 30 of 30 over all modules (2 others proved equivalent, 1 set aside) and 18 of 20 in control logic (1 other proved equivalent), with the same two survivors::

    survivor 95 (control): rtl/drf_top_register_port.sv:111: '~request_sync' stuck at 0 in 'busy & ~request_sync', in the logic of u_register_port.dropped
    survivor 99 (control): rtl/drf_ctrl_wqueue.sv:269: bit 1 of 'delay[q] - 2'd1' inverted, in the logic of u_ctrl.u_wqueue.delay (Yosys's $sub, pin Y, bit 1 of 2)

In the check's mutated netlist survivor 99 sits in entry 0's counter only. Survivor 95 never sets the dropped-answer flag.

The specification (Clocks and modes) gives ``clk`` 0.943 ns and ``csr_clk`` 5 ns in ``func``, asynchronous, and the interface document (Ports) gives 1.06 GHz and 200 MHz. Asynchronous leaves the phase free but not the ratio, so every ``csr_clk`` period holds five or six rising edges of ``clk``. The ``shift`` mode runs both clocks at 10 ns, but ``scan_en`` then holds every scan flop on its chain, so no register access runs. No bench run at another ratio was added, and ``tb/`` is unchanged. Instead ``tests/cases/mutants/proofs.sh`` runs SymbiYosys proofs on a miter of each module and a copy carrying the mutant, which the script makes from the RTL by one text edit. Every register starts at zero, as in the check's own proofs, and the inputs are free from then on, resets included. Both use smtbmc with Yices. The script exits non-zero when a proof fails or stays undecided, or when a bad input does not fail.

* Write queue: the two copies of ``drf_ctrl_wqueue`` run on one clock, since control clocks both ``clk`` and ``clk_free`` from ``clk`` through always-enabled gates. The record gates become clock enables (``formalff -declockgate``). Every output is compared on every edge, together with the relation that makes the induction step close: every register equal, and a mutated counter showing 3 where the original's shows 1.
* Register port: each copy of ``drf_top_register_port`` answers through its own ``drf_ctrl_regs``, which answers one edge after ``reg_req`` and leaves reset one edge after the port, as in control. Control's partition gate passes every edge on which ``reg_req`` or ``reg_ack`` is high, so the register unit runs on the ungated ``clk``. ``clk`` rises on every second solver step. ``csr_clk`` is free, except that each of its periods must hold at least a given number of ``clk`` rises and, in one task, of solver steps. ``csr_ack`` and ``csr_rdata`` are compared in every step, and the proof also carries the core-side outputs and a relation in which every register but the flag is equal and the mutant's flag stays clear.

Run ``mut-1451`` (``OUT_DIR=/var/cache/mirach-rf/mut/proofs tests/cases/mutants/proofs.sh``, about a minute):

================================== ====== ===========================================================================
case and task                      result meaning
================================== ====== ===========================================================================
``wqueue prove``                   PASS   survivor 99 changes no output: k-induction at depth 8
``wqueue cover``                   PASS   the mutated counter reaches 3 with a merge write pending (step 4), and that write is requested (step 5)
``wqueue_bad prove``               FAIL   the bad input, with bit 0 inverted instead so that the counter runs 2, 0: the base case fails at step 4
``wqueue_bad differ``              FAIL   the same without the relation: ``entry_request[0]`` differs at step 4
``register_port spec_prove``       PASS   survivor 95 changes no output with at least 5 ``clk`` rises per ``csr_clk`` period: k-induction at 40 steps (20 ``clk`` cycles)
``register_port margin_prove``     PASS   the same with at least 2
``register_port spec_cover``       PASS   at the specified ratio the flag is set on an access in flight and meets control's answer (step 37), and an answer reaches ``csr_ack`` (step 41)
``register_port free_prove``       FAIL   the bad input, with no ratio assumption: the base case fails at step 15
``register_port free_differ``      FAIL   the same without the relation: ``csr_rdata`` differs at step 20
``register_port near_differ``      FAIL   a ``csr_clk`` period of at least 1.5 ``clk`` periods: ``csr_ack`` differs at step 26
================================== ====== ===========================================================================

With the ratio left free, two ``csr_clk`` edges on consecutive ``clk`` cycles let the synchronized request fall for one cycle just after an issue. The design then drops control's answer and performs the access again for the request that follows, while the mutant hands that request the old access's data. At a period ratio of 1.5 (``near_differ``), where some ``csr_clk`` periods hold a single rise of ``clk``, the mutant already changes ``csr_ack``, so the earlier record's bound, ``clk`` slower than ``csr_clk``, was too narrow. The margin proof shows that the flag cannot change an output while every period holds two rises, that is, whenever ``csr_clk`` runs at most at half the rate of ``clk``, and at the specified rates a period holds at least five. Both survivors are therefore proved not to change an output, 99 under any inputs and 95 at the specified clock rates.

What the proofs do not show: each is a proof on one module and, for 95, on its model of control's register unit, and not on the top as the check's own proof would be. The RTL synchronizers have no metastability. A first stage that resolves late moves each change of the synchronized request by at most one edge, so at the specified rates each of its levels still lasts at least four ``clk`` edges, which the margin proof covers. That last step is an argument and was not proved. The sign-off check counts only its bench, so it still reports both as survivors, and the bars still pass. Run ``mut-1442`` (``--only lock,design,bench``) passed all 12 bench runs on the unchanged bench.
