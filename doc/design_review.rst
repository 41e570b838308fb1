Mirach-RF design review
=======================

The architecture plan was reviewed against the requirements before design work began, and read again later against the same requirements (R11 to R15). Each finding is shown by a concrete failing case, and the plan was changed as the Fix column says. Later changes to the architecture are reviewed in the same way and added here.

The last column names the test or run that covers each fix and the run that last passed it.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 27 35

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The write queue is full of bank 2 writes, so a write-back to warp 2's r9 waits in the top's stage while ``wb_ready`` stays high. An issue reading r9, accepted one edge later or on the same edge, reaches control first and reads the old value. An issue held for a collector can likewise be overtaken by a younger write-back.
     - serious
     - The readies of issue, release, allocation request and write-back are credits kept by control, so no accepted transfer waits in the top and control sees every port in acceptance order. Transfers accepted on one edge are ordered write-back, issue, release.
     - Testbench run ``test=hazard``, with the write queue full and a dependent issue one edge after and on the same edge as the write-back. Passes in run ``ci-0242``.
   * - R2
     - All collectors are busy and a store of warp 3 waits. An exit of warp 3 then frees its batches, warp 8 is granted them, and the store reads zeros or warp 8's data.
     - serious
     - R1's in-order arrival and same-edge order, and a release is applied only after every older issue of its warp has its operands read.
     - Testbench run ``test=backpressure``, with the collectors held busy by ``opd_ready`` low and an issue then an exit of the same warp, also on one edge; passes in run ``ci-0242``. The Murphi ownership model finds no error (Murphi models document).
   * - R3
     - Warp 2's batch 0 reaches zero and is freed, and warp 6 is allocated it. Warp 2 exits and frees batch 0 again through its stale entry, and warp 7 is granted it too.
     - serious
     - The rename entry is cleared in the same step that frees its batch (count, saturation or exit). Exit frees only valid entries, and a release, read or write through a cleared entry takes the unmapped path.
     - The Murphi ownership model, which finds no error, and testbench run ``test=alloc`` (early free, reallocation to another warp, exit), which passes in run ``ci-0242``.
   * - R4
     - A collector is held for at least 6 cycles, so 2 collectors reach at most 67% of peak, and 3 fail once bank conflicts (about 0.8 cycles an instruction) and queueing are added. A collector count chosen by cell total alone can miss the 80% target.
     - serious
     - ``NUM_COLLECTORS`` is the value nearest the planned size among those whose workload run reaches 80% of peak, and a collector is reallocated on the edge at which its half 1 enters the operand stage.
     - The workload run's ``throughput_pct``: 80.8 at four collectors and 64.0 at three (runs ``bench-c4`` and ``bench-c3``, recorded in runs/ with the first synthesis).
   * - R5
     - A warp launched with 16 threads releases all 16 registers of a batch, and the counter stops at 256, so the batch is held until exit.
     - moderate
     - The allocation request carries ``req_threads``, and each counter starts at 16 times that. An exit means the whole warp has finished and ignores ``threads``.
     - Testbench run ``test=alloc``, with a 16-thread warp whose batch is freed by releases alone. Passes in run ``ci-0242``.
   * - R6
     - ``alc_req_ready`` is a register with a synchronous reset. With ``alc_req_valid`` high and ``rst_n`` falling 300 ps after an edge, the next edge both accepts the request and clears it, and no grant ever comes.
     - serious
     - Each domain's reset synchronizer asserts at once, and its output forces every ready, every valid and ``free_count`` of that domain's ports to 0 without waiting for an edge. Replaced by R11's fix, under which no port accepts a transfer once the internal reset has started.
     - Testbench runs ``test=reset_core`` and ``test=reset_csr``, holding valid high on every port across the fall of each reset, each reset alone in mid-traffic, with an access in the first cycle after each reset ends. Both pass in run ``ci-0242`` with the first fix and in run ``mut-0636`` with R11's.
   * - R7
     - A partition-level clock gate takes its enable from state behind it. At power-up it can read idle, and the free list, rename valid bits and counters never see a reset edge.
     - moderate
     - The domain's reset is ORed into the functional enable of every clock gate, and the minimum reset pulse covers the reset pipeline.
     - The four-state reset simulation (``scripts/reset_sim.sh``), which CI runs and requires to fail with a reset of two edges (passed in run ``ci-1330``), and the sign-off command's gate simulation, which passed at both partitions in runs ``signoff-0748`` and ``signoff-0756``.
   * - R8
     - With a 30/35/35 split control keeps 330 ps for the issue path, about 265 ps of logic after setup and uncertainty, while three 256-entry rename reads take about 420 ps in LVT at SS.
     - serious
     - The top's issue, release and allocation stages sit beside control and take 25% including the wire, which leaves control 75%.
     - Control's placed timing at SS on the rename path: control places with no failing endpoint in run ``place-0254``.
   * - R9
     - Outlines sized at 52% from the plain synthesized netlist put placed slices near 54% and control near 60% once scan flops are in, 7 to 16 more points come with the tree and repair, and the top's stack left only 7 um.
     - moderate
     - Utilization is counted on the placed database with scan flops and clock gates, before the tree, and the top's height is derived from the partitions' outlines (about 550 x 220 um).
     - The floorplan check (``scripts/check_floorplan.tcl``), in CI on the slice's placed database (run ``ci-0242``) and on each level's in run ``place-0254``.
   * - R10
     - The 16 bank macros put about 1.5 W/mm² into the slices' macro row before any standard cell. A top grid with bumps 50 um apart is estimated to drop 2.7% at 1.6 W/mm², while a partition's own drop is about 0.2%, so the top needs most of the 3%.
     - moderate
     - The drop limit is split as 2.4% for the top and 0.6% for each partition. The top is fed from bumps on M9, given to the analysis as pads, with a bump of each rail over every slice's macro row.
     - The drop analysis of each level and the own check of the split (``scripts/ir_split.py``): the slice 0.345% and control 0.552% in run ``signoff-1405``, the top 1.65% on VDD and 1.55% on VSS in run ``signoff-1831``, fed over every M9 strap. The drop from the planned bumps has not been analysed.
   * - R11
     - The core is reset alone while the issuer and launcher keep running. ``rst_n`` falls 200 ps before an edge, and a synchronizer that asserts at once drops ``iss_ready``, ``opd_valid``, ``alc_gnt_valid`` and ``alc_free_count`` well inside their neighbours' setup window, so some of their flops see the transfer and others do not. Timing analysis starts such a change at an asynchronous pin and zero-delay simulation cannot show it.
     - serious
     - Both reset synchronizers assert and release on their clock (a ``drf_sync``), so the port readies, valids, ``alc_free_count`` and ``csr_ack`` change only after clock edges. The minimum ``rst_n`` pulse grows by the two synchronizer edges to 10. This replaces R6's fix: R6's case stays covered because the internal reset starts only after the readies have fallen, and a transfer accepted before they fall is discarded by the reset.
     - Testbench runs ``test=reset_core`` (``rst_n`` falling 200 ps and 20 ps before edges, a 10-edge pulse, offers on the first two edges discarded or, for write-backs, leaving the old or the new value) and ``test=reset_csr``, and a monitor in every run that fails any change of a port output away from a rising edge of its clock. Pass in run ``mut-0636``. The four-state reset simulation (``scripts/reset_sim.sh``) finds no output unknown after a 10-edge reset.
   * - R12
     - A register read has been performed and its acknowledge is on its way through the ``csr_clk`` synchronizer when a core reset starts. If the reset cleared the answer, the port would acknowledge with cleared data, and after a short reset the still-raised request would be performed a second time.
     - moderate
     - The core side's answer flag and answer word have no reset and are cleared only by the fall of the synchronized request, so an access that was performed keeps its answer, and only an access not yet performed is held until the core leaves reset.
     - Testbench run ``test=csr``: 42 register accesses with a core reset started 0 to 26 ns after ``csr_req``, each acknowledged exactly once, with the value from before the reset when the acknowledge rises during it. Passes in run ``mut-0636``.
   * - R13
     - Warp 3's exit and the launcher's request to refill slot 3 are accepted on the same edge or one edge apart. The request is checked while the exit is still in the release queue, finds valid entries and is refused, so a legal launch fails and the result depends on the release unit's latency.
     - serious
     - An allocation request is ordered after every release and exit accepted on its edge or earlier: the allocator waits until the release queue holds no command of the request's warp before it checks the rename table.
     - Testbench run ``test=alloc``: warp 3's exit, or two releases freeing its batches, with a request for warp 3 on the same edge and on the next, each granted without error; the Murphi ownership model's property that a request behind an exit is never refused. Pass in run ``mut-0636`` and ``make model`` on commit e7b41bf.
   * - R14
     - Instruction A has half 0 ready but one of its half 1 reads is delayed by a bank conflict while instruction B of another warp is complete. Oldest-ready-first then delivers A0, B0, B1, A1, and lanes that take a warp as two successive halves pair A0 with B0.
     - serious
     - The two halves of an instruction are successive transfers on the operand port. Half 0 is selected only once every half 1 read has been granted, so half 1 is ready for the next transfer, and half 1 of a started instruction is always the next selection.
     - A check in every testbench run that the transfer after a half 0 is half 1 of the same instruction, and 12 rounds in ``test=latency`` with a half 1 read held behind bank 2 conflicts; the Murphi ordering model's property that no other half is captured between the two. Pass in run ``mut-0636`` and ``make model`` on commit e7b41bf.
   * - R15
     - Scalar register s2 holds 0x123480FF and a source asks for byte 0, signed. The plan extracts only in the slices, between bank and collector, so a scalar source would reach the lanes unextracted as 0x123480FF instead of 0xFFFFFFFF.
     - moderate
     - Control extracts a scalar source by its size, part and sign between the scalar store and its operand register, with the same rules as the slices. The interface document states this for scalar sources.
     - Testbench run ``test=scalar``: byte and half-word extracts of 0x123480FF, signed and unsigned, on sources a, b and c, compared in all 16 lanes of both halves. Passes in run ``mut-0636``.

Review of the corrected plan
----------------------------

The corrected plan (sizes, outlines, clock balancing and port capture) was read at RTL freeze against the requirements and the misses of the first full sign-off run, signoff-1831. Five faults were found, and the plan and the RTL were changed as the Fix column says. Every testbench case named below passed in run ``fn-top-2300`` on the changed RTL. The partitions were routed and signed off with the changes (runs ``signoff-0748`` and ``signoff-0756``); the top's sign-off has run only its timing items, on a layout that was later lost with its machine (run ``top-timing-1130``).

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 27 35

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - Peak needs one operand transfer a cycle. If ``opd_ready`` were registered before it acts, the stage could refill only one edge after each transfer and would give 50% of peak. If instead it drives the 1,547 data enables of the operand stage across the die within its 473 ps, it misses setup as ``wb_valid`` did.
     - serious
     - The operand stage is a two-entry ring used alternately. An entry is loaded only if it was free at the start of the cycle, so its load enable comes from flops and ``offer_valid`` alone, and ``opd_ready`` reaches only the read pointer (with a copy for each slice's column), the entry valids and ``opd_stage_ready``.
     - ``test=workload`` with ``opd_ready`` random (85.3% of peak) and in fixed patterns (alternating, 19 of 20 and 4 of 7 cycles high), which fails below 80% whenever ``opd_ready`` is high in at least 95% of cycles; over seeds 1 to 6, 83.5 to 85.3%. The top's setup at SS, ``opd_ready`` included, met in both modes in run ``top-timing-1130``.
   * - R17
     - Registering ``wb_valid`` alone keeps the gate path: launched from a flop, the path through an AND, 17 repeaters and 64 early-clocked gate copies still misses by about 100 ps. If the data then waits one more edge for those gates, an issue accepted on the same edge reaches control first and reads the old register (R1 again).
     - serious
     - Every input port of the core domain (issue, release, allocation request, write-back) is captured on its arrival edge in flops on the free root, with no clock gate or enable, and only the registered valid qualifies the fields. Write-back still reaches control and the slices on edge 1.
     - ``test=hazard`` with same-edge write-back and issue pairs for every write size, full and partial lanes, vector and scalar, with the operand stage free and held full, and write-back, issue, release and allocation request of one warp on one edge. The top's setup at SS met in both modes in run ``top-timing-1130``; idle power with the ungated flops has no result yet.
   * - R18
     - The reset synchronizer stands at the north edge, 225 to 530 um from the south pins, so a port output forced from it changes after the partner's budget, and a transfer can be counted on one side only (``opd_valid`` missed its output budget by 26 ps in signoff-1831).
     - serious
     - Registered copies of the synchronizer output, one for the north strip and one for the south strip, close the readies, ``opd_valid``, ``alc_gnt_valid`` and ``alc_free_count`` after the third rising edge of ``clk`` at which ``rst_n`` is low. The logic behind them enters reset on the fifth, and every output port leaves a flop through at most the AND with its strip's copy.
     - ``test=reset_late``: ``rst_n`` falls 10 to 300 ps before or after a rising edge in mid-traffic, with an offer on every port at the first, second or third edge, and a monitor fails on any change of those ports away from a rising edge. The top's setup met in run ``top-timing-1130``; the slew on the copies has no full sign-off result yet.
   * - R19
     - Shift mode times ``csr_clk`` and ``clk`` as one clock, so the register port's request synchronizer misses hold by 237 ps, which the ECO cannot fix with the tree frozen.
     - moderate
     - The two clocks are asynchronous in shift too, with the same bounded crossings as in ``func``, since every chain stays in one domain and a flop in shift takes its scan input, never a synchronizer's data.
     - The top's shift-mode hold in sign-off and the scan shift simulation. In run ``top-timing-1130`` shift-mode hold failed on one endpoint only, the reset synchronizer's first stage from ``rst_n`` (-32.1 ps at SS), and not at the register port's request synchronizer; the scan shift simulation has not run on a layout with the change.
   * - R20
     - The write-back fields come from the south strip but entered control on its north edge, after crossing its 64.8 um height around the scalar macro, and control's 35% share left about 275 ps for the incoming-write match (setup -54.5 ps in signoff-1831).
     - moderate
     - Control's write-back pins stand on its south edge, and the path from the top's write-back stage is budgeted 25% launch, 30% top and 45% control.
     - The floorplan check of pin sides, which passes on the new placement and fails on signoff-1831's control (68 write-back pins on the north edge). Control's setup at SS after global route: -3.0 ps, with the write-back inputs at +1.6 ps (run ``parts-2201``); on the routed layout +3.8 ps at sign-off (run ``signoff-0748``).

Review of the changes after RTL freeze
--------------------------------------

The changes made after the freeze to meet the review above and the partitions' setup (the top's port stages and operand ring, the ports' closing edge, control's south-edge write-back pins, and in the slice the one-hot selects and hits and the registered fill with its hold copy) were read by a reviewer who had no part in them, against the requirements and the changed specification only. Eight findings were made. Runs ``fn-3``, ``fn-slice-1`` and ``fn-ctrl-2`` passed every bench case named below, on commit 8283352 of the testbench branch merged with the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 27 35

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21
     - As the specification's clock-gating table read, the write buffer's new hold copy and slots would hang on the slice's gated root, which only a bank command, read or merge-read flag opens. A lone write-back into an idle slice would then never reach its slot, and the bank would write the slot's stale contents on edge 5.
     - serious
     - The RTL already clocks the whole write buffer from the free root, behind leaf gates opened by the landing valid, the registered fill or a merge landing. The table and the write path now say so.
     - ``test=idle`` (and ``test=idle_writeback`` alone): word, half-word, byte and partial-lane write-backs, vector and scalar, each into a block idle for 24 cycles before and after, then every register read back; also a write-back in the first cycle after a reset. An RTL copy with the write buffer moved to the gated root fails ``test=idle``, ``test=reset_core``, ``test=reset_late`` and ``test=reset_csr`` (run ``fn-gap``, not committed).
   * - R22
     - The port stages were described with no clock gate, while every sink must pass exactly two gates. On the root net they would be two gates and a leaf tree early against the top's other sinks.
     - moderate
     - The port stages hang on the top's free branch behind its two always-enabled gates, with no functional enable, and the specification says so.
     - The clock tree check of ``scripts/clock_tree.tcl`` (every sink behind exactly two gates) and the top's skew; no result yet on a layout with the change.
   * - R23
     - About 690 port flops now clock every cycle, and a neighbour may change the fields while valid is low, which the write-back stage passes onto 512 long routes: about 11 mW if half the bits toggle (the reviewer's estimate), against the 15% idle target.
     - moderate
     - Not changed. The bench's idle window holds the fields still, as a parked processing block does, so the idle figure does not show fields that move while valid is low. Zeroing each field with the local accept in front of its flop is the fix if a measurement shows the cost.
     - Open: no idle-power run with moving fields has been made. Listed as a weakness.
   * - R24
     - At six collectors the slice's flops (6,208 or more) exceed its six chains of 1,000.
     - minor
     - The accepted collector range is narrowed to 2 to 5.
     - The floorplan check's chain limit at the chosen count (4).
   * - R25
     - Synthesis merges flops with equal inputs, so the read-pointer copies and the one-hot select copies could collapse into one register with about 1,536 loads, and equivalence would still pass.
     - minor
     - Both sets of copies carry keep. Counted in the synthesized netlists of runs top-early-2340 and place-2320: the top's four read-pointer copies and two reset copies, and the slice's 96 select flops, are present.
     - Count in the synthesized netlists; no automatic check yet.
   * - R26
     - ``opd_stage_ready`` comes from the south strip and holds control's south-edge registers, yet entered control on its north edge.
     - minor
     - The pin moved to control's south edge.
     - The floorplan check of pin sides.
   * - R27
     - The "third rising edge" of the ports' closing holds only if ``rst_n`` falls clear of the synchronizer's capture window, and the text did not say what happens to an instruction whose half 0 left on the closing edge.
     - minor
     - The interface document allows the third or fourth edge after the fall and states that such an instruction is discarded.
     - ``test=reset_late``, with falls 10 to 300 ps on either side of an edge.
   * - R28
     - A write-back to an unmapped batch was said to take no write queue entry, but the lookup comes in the check cycle, so it holds an entry for a cycle and its slot is filled.
     - minor
     - The specification states the one-cycle entry and the fill.
     - ``test=hazard``: an unmapped write-back with seven entries held, after which the port takes exactly one more write-back, and at the end exactly eight.

Changes after the review
------------------------

These changes to the plan came from runs of the RTL and were checked against the same requirements. None changes an outcome of the interface document.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Covered by
   * - A write-back's rename lookup is one cycle after it reaches control, so the earliest write grant is on edge 3, not edge 2.
     - The write-back stage's signals leave control 35% of the period, which holds no rename lookup.
     - ``test=hazard`` and the Murphi ordering model's Decision 10; the write keeps its age from arrival.
   * - Among accesses that are free to go, a vector write that no queued read waits for yields to reads until the write queue is full.
     - Strict oldest-first gave 72.7% of peak at four collectors.
     - ``test=workload`` (80.8%) and ``test=hazard``; the row rules stay explicit in the RTL.
   * - A scalar read is issued on edge 1 and its value goes straight into control's operand register.
     - Three scalar sources took 8 cycles to first operands.
     - ``test=latency`` and ``test=scalar``.
   * - Each partition registers its reset once more; control keeps its credits on the incoming reset.
     - The reset port arrives at 65% of the period and fans out to some 4,500 flops.
     - ``test=reset_core`` and the readies' rise on the stated edge.
   * - A collector is free again when its half 1 passes into control's operand command, one edge before the top takes it, and a new occupant's reads wait while that half is still there.
     - Keeping half 1 directly behind half 0 (R14) lowered the workload to 80.0% of peak at four collectors. Freeing the collector one edge sooner shortens every hold by a cycle.
     - ``test=workload`` (85.3% in run ``mut-0636``), ``test=backpressure``, and the Murphi ordering model's check that the top never takes data overwritten by a newer occupant's read.
   * - A partition's gated first-level gate opens only on flops (a bank's command or read flag in the slice; the north stages' valids, the activity flag and the write queue's flags in control). Every input is captured under an always-enabled free root by a leaf gate that its own valid opens, and control's write queue sees every edge.
     - The gate stands at the partition's clock pin, up to 300 ps ahead of its flops, and its enable came from inputs that arrive at 65% of the period: setup failed there by 290 ps (slice) and 185 ps (control) in run ``cts-0526``.
     - Every bench run at every level (``ci-1350``); setup at the first-level gates after the tree in run ``route-1156``.
   * - Each bank macro hangs behind a leaf gate of its own, opened by the bank's command flag.
     - The plan asks for two gates on every sink, and the macros passed only one.
     - Every bench run; the clock tree check of ``scripts/clock_tree.tcl`` (every sink behind exactly two gates).
   * - The clock tree stage splits each leaf gate into copies of at most 12 sinks beside them, with no tree below, and builds trees only to the copies.
     - The tree builder balanced below each gate, which clocked leaf gates up to 170 ps ahead of their flops, too early for enables from the 65% inputs.
     - Equivalence of the final netlists with the RTL (sign-off ``equiv`` and ``rtl``, run ``signoff-1405``), setup after the tree in run ``route-1156``.
