Continuous integration
======================

``bash .ci/run`` installs ``make``, ``git`` and ``python3`` from Debian's packages and runs ``make ci``, which runs four jobs side by side. Run ``ci-0242`` (2026-12-20, commit ec49d36) ran it on a clean clone with an empty ``HOME`` and only ``PATH`` set, and finished in 18 min 51 s (84 min of processor time).

================================================== ==================================================================
Job                                                Result in ``ci-0242``
================================================== ==================================================================
lock, design, bench, mutants of drf_top            PARTIAL, nothing failed; 11 runs pass; mutants 28 of 30 and 18 of 20
lock, design, bench, mutants of drf_slice          PARTIAL, nothing failed; mutants 30 of 30 and 20 of 20
lock, design, bench, mutants of drf_ctrl           PARTIAL, nothing failed; mutants 27 of 30 and 20 of 20
drf_slice to global placement, with checks         every constraint, macro, supply, floorplan and scan item passes
``--early`` on drf_slice's placed database         PARTIAL; lock, placement, sdc, constrained, exceptions pass
``--early`` on drf_ctrl's and drf_top's netlists   PARTIAL; sdc, constrained, exceptions pass
floorplan check told to expect R0 for every macro  fails on ``macro_orientation``, as it must
================================================== ==================================================================

In a clone outside the project's home the lock check reads N/A, because there is no locked copy to compare with. In the working checkout it passes (``signoff lock``: 0 of 3 locked files missing or changed).

The slice's flow takes about 15 minutes of the run, most of it synthesis and global placement; the top's mutant check about 10.

Run ``ci-0342`` (commit 8ae5554) ran the same way after the bench's last additions, passed every job and finished in 18 min 48 s; its mutant figures are in the mutants record.

Run ``ci-0656`` (commit a7d2d38, clean clone, empty HOME) ran the same jobs on the synchronous resets, the new dispatch and allocation rules, the top's scan stage and the extended bench, and finished with exit 0 in 18 min 42 s. Benches pass at every level (top 15 of 15 items, slice and control 14 of 14); mutants caught: top 30 of 30 and 18 of 20, control 29 of 30 and 20 of 20, slice 30 of 30 and 20 of 20. From commit 3460374 on, CI also runs the four-state reset simulation and requires it to fail with a 2-edge reset.

Run ``ci-0851`` (commit e795f12, clean clone, empty HOME) passed every job, the four-state reset simulation and its required failure on a 2-edge reset included, and finished with exit 0 in 19 min 5 s, with the machine's other cores busy with routing runs.

Run ``ci-1830`` (commit 3d355b4, the ECO round's script and the new layout pictures; clean clone, empty HOME) passed every job and finished with exit 0 in 14 min 51 s, while a sign-off run and the own checks used the machine's other cores. Benches pass at every level (top 15 of 15 items, slice and control 14 of 14), the reset simulation passes and fails as it must on a 2-edge reset, and the slice's flow checks pass, the floorplan check failing on the wrong orientation as it must.

Run ``ci-2046`` (commit 061d876, with the scan simulation's clock gate models and the rewritten pending list; clean clone, empty HOME) passed every job the same way and finished with exit 0 in 13 min 8 s, while the own checks of signoff-1831 ran.

Run ``ci-0107`` (commit 770c067, the post-freeze RTL, bench and flow changes; clean clone, empty HOME) failed in 9 min 46 s on the four-state reset simulation: it sampled the core ports from the second clock edge of a reset, where the changed specification now closes them after the third, and found them unknown on that one sample. Commit 8083de5 moved the sampling to the third edge; a two-edge reset still fails it.

Run ``ci-0212`` (commit 6fc0269; clean clone, empty HOME) passed every job and finished with exit 0 in 14 min 11 s, while the partitions' ECO rounds and the top's global route used other cores. Benches pass at every level (top 16 of 16 items, slice and control 15 of 15), the mutant bars hold (top 30 of 30 and 18 of 20, control 30 of 30 and 20 of 20, slice 28 of 30 and 20 of 20), the reset simulation passes and fails as it must on a 2-edge reset, and the slice's flow checks pass, the floorplan check failing on the wrong orientation as it must.

Run ``ci-0645`` (commit e98a4e4: the ECO stage in the chain, the top's crossing step, the kept reset copies and the slice's gating simulation; clean clone, empty HOME) passed every job and finished with exit 0 in 1,319 s (21 min 59 s), while ECO rounds and the top's detailed route used most of the other cores. Benches pass at every level (top 16 of 16 items, slice and control 15 of 15), the mutant bars hold, the reset simulation passes and fails as it must on a 2-edge reset, the gating simulation passes and fails as it must on each of its three edited copies, and the slice's flow checks pass, the floorplan check failing on the wrong orientation as it must.

Run ``ci-0837`` (commit 40203ef: the ECO rounds' later commits, which CI does not exercise, and the records; clean clone, empty HOME) passed every job the same way and finished with exit 0 in 1,390 s (23 min 10 s), while the top's ECO round used eight cores.

Run ``ci-1330`` (commit 2b7c265: the ECO rounds' clock buffer moves, the reset ports' hold, the revision's three rounds and the freeze check's clock topology; clean clone, empty HOME) passed every job and finished with exit 0 in 503 s (8 min 23 s). Its log went with the machine that was replaced at about 13:50; only its exit status and time were read from it.

Run ``ci-1404`` (commit 8b009de: the revision's stamps, the own checks at SS and FF with the reset simulation, the release and hand-off targets and the records; clean clone, empty HOME) passed every job and finished with exit 0 in 1,461 s (24 min 21 s), while both partitions' global and detailed routes of run clean-1356 used 14 of the 15 cores. Benches pass at every level (top 16 of 16 items, slice and control 15 of 15), the mutant items pass, the reset simulation passes and fails as it must on a 2-edge reset, and the gating simulation passes and fails as it must on each of its three edited copies.

Run ``ci-1829`` (commit 1d4dd62: the mutant proofs as a CI job, the ECO rules from the clean run and the records; clean clone, empty HOME) passed every job and finished with exit 0 in 1,449 s (24 min 9 s), while run clean-1828's two ECO rounds used 14 of the 15 cores. The mutant proofs passed and each bad input failed as required.

Run ``ci-0021`` (commit 19675a1: ``make release`` as one make signoff with the release bars, the top's global-route workaround, the revision's rule for rounds with no pin over the limit, and the records; clean clone, empty HOME) passed every job and finished with exit 0 in 1,396 s (23 min 16 s), while the top's detailed route and ECO round and the slice's revision used 14 of the 15 cores.

Run ``ci-0048`` (commit 6e53c32: the ECO rounds' single-load rule, the revision's fixed clock buffers, and the records; clean clone, empty HOME) passed every job and finished with exit 0 in 1,411 s (23 min 31 s), while the top's ECO round and the slice's revision used 14 of the 15 cores.

Run ``ci-0211`` (commit a11dbe3: the slew-driver move held back for clock buffers in the revision, which CI does not run, and the records; clean clone, empty HOME) passed every job and finished with exit 0 in 1,379 s (22 min 59 s), while the top's ECO round and the slice's revision used 14 of the 15 cores.

Run ``ci-0428`` (commit ca969b3: the revision's rule for clock cells on a clock port, the ECO rounds' rule that keeps a buffer driving other clock buffers in place, both outside what CI runs, and the records; clean clone, empty HOME) passed every job and finished with exit 0 in 1,274 s (21 min 14 s). The slice's revision route and the top's ECO round used 14 of the 15 cores meanwhile.

Run ``ci-1420`` (commit 08827a6: the ECO rounds' repeater rule for single-load nets, which CI does not run, and the records; clean clone, empty HOME, on the new machine) passed every job and finished with exit 0 in 640 s (10 min 40 s), while the top's sign-off and revision in run clean-0920 ran beside it. The later commits change records and ``signoff/pending`` only.

Run ``ci-2124`` (commit c4a665a: the slice revision's routing rule and the last-round clock-size rule of commit 83f84ae, the ECO rounds' cell lookup of commits daf0350 and c4a665a, all outside what CI runs, and the records; clean clone ``/var/cache/mirach-rf/ci2``, ``env -i`` with an empty HOME, on a new machine) passed every job and finished with exit 0 in 570 s (9 min 30 s), while the top's sign-off of run clean-1545 used eight more cores.

Run ``ci-2306`` (commit dee659c: the top's global route with M8 in its range at no capacity and the detailed router kept to M7, the revision's load split in its second round, both outside what CI runs; clean clone ``/var/cache/mirach-rf/ci3``, ``env -i`` with an empty HOME) passed every job and finished with exit 0 in 684 s (11 min 24 s), while the make run inc-2210 used up to 14 of the 15 cores beside it.

Run ``ci-1036`` ran ``.ci/run`` on a clean clone of commit 79075d5 with ``env -i`` and an empty HOME, begun 10:35 on 2026-12-23: exit 0 in 602 s.

Run ``ci-2232`` ran ``.ci/run`` on a clean clone of commit d32775b (the arbiter's age bound, the write age case in the allocation run, and the coverage check added to every level's function run) with ``env -i`` and an empty HOME, begun 22:32 on 2026-12-23: exit 0 in 1312 s (21 min 52 s), while two layout runs used 14 of the 15 cores beside it and each level's bench took 355 to 518 s. Every coverage check passed.

Run ``ci-0022`` ran ``.ci/run`` on a clean clone of commit 6bdc200 (the top's straps and bump sources, control's outline utilization, the revision's own checks and their bad inputs, and records, none of them in what CI runs but the slice's grid stage) with ``env -i`` and an empty HOME, begun 00:22 on 2026-12-24: exit 0 in 1150 s (19 min 10 s), while the top's detailed route and control's layout used 14 of the 15 cores beside it.

Run ``ci-0750`` ran ``.ci/run`` on a clean clone of commit b8ab694 (the revision's access-file path, control revision's pending row and the top's closing round, none of them in what CI runs but the Makefile that it reads) with ``env -i`` and an empty HOME, begun 07:45 on 2026-12-24: exit 0 in 939 s (15 min 39 s), while the top's sign-off, the own checks and the top's revision used 15 cores beside it. Every coverage check passed, and every bad input failed as it must.

The commits after b8ab694 (a1871cb, 437842f, c7eb71f) change records, documents and ``signoff/pending`` only; no CI run was made on them.

Run ``ci-1625`` ran ``.ci/run`` on a clean clone of commit 95c3e55 (the top's M9 straps and bump sources, the revision's buffer beside a driver with no stronger size, the specification and ``signoff/pending``; of these CI reads the sign-off configurations, through ``signoff run --early``, and not the flow's top or revision stages) with ``env -i`` and an empty HOME, begun 16:25 on 2026-12-24: exit 0 in 1006 s (16 min 46 s), while the top revision's sign-off and own checks used 8 cores beside it. The commits after 95c3e55 change records and documents only.

Run ``ci-1907`` ran ``.ci/run`` the same way on a clean clone of commit 3944625 (the top's tree built for 90 ps: ``flow/drf_top.tcl``, ``flow/tree_leaves.tcl`` and the Makefile's tree step for the top), with exit 0 in 743 s, while the top's layout used 12 cores. Run ``ci-2225`` ran it on commit 83416d8, whose code is that of commit 21b141a (the closing round's SLVT step on paths out of a partition, and the revision's hold margin back to 2 ps), with exit 0 in 1032 s, while the top's revision used 12 cores. CI reads none of the top's flow files beyond the sign-off configurations, which these commits leave as they were. The commits after 83416d8 change records, documents and ``signoff/pending`` only.

Run ``ci-0226`` ran ``.ci/run`` the same way (clean clone ``/var/cache/mirach-rf/ci``, ``env -i`` with an empty HOME) on commit dd1e908, with the top revision's fourth round (``eco/eco.mk``, ``eco/cross_hold.tcl``) and ``signoff/pending`` without the electrical row, begun 02:26 on 2026-12-25: exit 0 in 1163 s (19 min 23 s), with no layout run beside it (a scratch session of about a minute read two databases). CI reads neither ECO file. Run ``ci-0253`` ran it the same way on commit ec7a482 (records, the specification and the own rows of ``signoff/pending`` after dd1e908), begun 02:53: exit 0 in 1020 s (17 min), with no layout run beside it. The commits after ec7a482 change records and ``signoff/pending``'s own rows only.
