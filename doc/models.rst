Protocol models
===============

Two protocols of the control partition are model-checked in Murphi before their RTL is written. The ownership model follows the messages that allocate, count, free and reuse physical batches. The ordering model follows the control pipeline edge by edge and checks the order of reads, writes and read-merge-writes to each bank row. Both are checked with rumur by ``make -C model``, which writes the generated C, the verifiers and their logs to ``build/h_model``. The make fails when rumur is missing, when a verifier stops without the verdict ``No error found``, or when any property is violated.

The models follow the interface document (sections Release, Order of requests, Issue and operand delivery, Back-pressure) and the specification (sections Pipeline, Partition interfaces, Allocator and Dispatch). Where neither states a rule, the rule chosen here is listed under Decisions, and the control RTL must follow it.

Batch ownership model
---------------------

The model is ``model/ownership.m``. Every step is one message taking effect at control: an allocation request, the allocation itself, the grant being taken, an issue or write-back reaching control with its rename lookup, a bank read or write, a release or exit arriving, a release being applied, and a freed batch joining the free list. A further step applies a release on the same edge as the rename lookup of an issue or write-back, and that lookup sees the table as it was before the edge.

An allocation request is a step of its own, so a release or exit accepted on the request's edge reaches control in an earlier step. When the allocator takes a request while the release queue holds a command of the request's warp, it waits, and the request is checked against the rename table in the step that applies the last such command. A request finding no command of its warp is checked at once. A request refused for its fields (a free choice in the model) waits in the same way.

A physical batch is in one of three states:

============ =====================================================================
State        Meaning
============ =====================================================================
Free         on the free list, counted by ``alc_free_count``
Mapped       named by exactly one valid rename entry, counter running
Draining     freed and its rename entry cleared, still named by a pending read or a queued write
============ =====================================================================

A release counts down the counter of each named batch and frees a batch at zero or on saturation. An exit frees the batch of every valid entry of the warp. A release or exit waits while any collector that held an unread operand of its warp at its arrival still has that read pending. A message that the state of its batch does not expect (a free of a batch that is Free or Draining, an allocation over a valid entry, a read or write of a Free batch) stops the check with an error.

================================ ============ ===================
Parameter                        Model        Design
================================ ============ ===================
warp slots (symmetric)           2            16
logical batches a warp           2            16
physical batches                 3            32
collectors                       2            ``NUM_COLLECTORS``
write queue entries              1            8
waiting release commands         1            not fixed
launched threads                 1 or 2       1 to 32
registers a batch                1            16
================================ ============ ===================

Two logical batches make one release segment, so a release can name a mapped and an unmapped batch together. Three physical batches with two warps of two batches force allocations to wait for frees and reuse batches that another warp has just released. A counter starts at the thread count, and a release takes threads times registers, so a single release of two threads saturates a counter of one.

The properties are:

================================== =====================================================================
Property                           Check
================================== =====================================================================
rename entry and batch agree       a valid entry names a Mapped batch whose owner and logical batch are the entry's
mapped batch has its entry         a Mapped batch is named by its owner's entry
pending read names an owned batch  every pending read names a batch that is not Free and belongs to the read's warp
queued write names an owned batch  the same for every queued write
control drains                     from every reachable state, a state with no pending read, queued write, waiting release, Draining batch or busy allocator can be reached
allocation after exit is granted   a request that arrives while an exit of its warp is queued is not refused for valid entries
deadlock                           no reachable state without a successor
================================== =====================================================================

The check ``allocation after exit is granted`` is asserted when the request is checked. An exit applied before the request arrived needs no check of its own, because only the allocator writes rename entries and it is busy with the request. A bank access also asserts that its batch is owned by its warp. Data is not tracked in this model, because one warp alone can write a batch while the batch is named by that warp's accesses, so a read returns its own warp's data or stale contents. Data versions are checked in the ordering model.

The model leaves out the error bits, the threads and register masks beyond their counts, scalar registers (owned by their warp slot from reset), the register port and reset. The release queue holds one command, so the order of two waiting releases is not exercised.

Per-row ordering model
----------------------

The model is ``model/ordering.m``. One rule firing is one rising edge of ``clk``, and every register is computed from its value before the edge. The inputs of an edge are an issue offer, a write-back offer and the top's ``opd_stage_ready``, each chosen freely. The model contains the top's issue and write-back stages, the credits, the collectors, the write queue with its write buffer slots, the bank arbiter, the bank pipeline, the dispatch select (``disp_*``), control's operand command (``opd_*``) and the top's capture.

An access granted on edge g moves through the bank pipeline as follows:

=========== ====================== ===========================================================
Edge        Read                   Read-merge-write
=========== ====================== ===========================================================
g           bank command register  read phase in the bank command register
g + 1       slice command register slice command register
g + 2       bank reads the row     bank reads the row
g + 3       collector captures     merged row in the write buffer slot
=========== ====================== ===========================================================

A write phase granted on edge g' writes the slot into the row on edge g' + 2. A write-back accepted on edge a reaches control on edge a + 1, takes a write queue entry, and fills its slot on edge a + 2.

The arbiter grants, for each bank, the oldest access that is free to go. A read is free to go when no older write of its row is still ungranted and the row is not locked. A plain write or the read phase of a merge is free to go when no older read or write of its row is still ungranted and the row is not locked. A row is locked from the read grant of a merge until its write grant. The write phase is free to go two edges after its read grant (Decision 9). A write-back that reaches control on the same edge as an issue is older than it.

On every edge at which ``opd_stage_ready`` is high, the top captures the half in ``opd_*``, the half in ``disp_*`` moves into ``opd_*``, and dispatch makes a new selection. Half 1 of a collector whose half 0 has gone is always that selection. Otherwise dispatch takes half 0 of the oldest collector whose half 0 reads were granted two edges earlier, whose half 1 reads were all granted one edge earlier, and which has no older instruction of the same warp with a half still to be selected.

A collector is freed on the edge at which its half 1 moves from ``disp_*`` into ``opd_*``, and an issue reaching control on that edge can take it. Issues take the lowest-numbered collector that is free after the edge. The half in ``opd_*`` keeps its own record of the sources it uses, because its collector may already hold a newer instruction. No read of a collector is requested while ``opd_*`` holds that collector's old half 1.

Every write is given the next version of its row when it reaches control, and every read records the version of its row at that moment. The checks are:

================================== =====================================================================
Check                              Where
================================== =====================================================================
read returns its version           on the edge the bank reads the row for a collector
merge reads the previous version   on the edge the bank reads the row for a merge
writes apply in order              the row holds the previous version when a write lands
slot ready                         a plain write finds its slot filled, a merge finds its slot merged
one access a bank                  at most one bank read or write a bank on each edge
credits                            an issue or write-back reaching control finds a free collector or entry
data before capture                half 0 is captured only after every used source of it has landed, a collector is freed only after every used source of its half 1 has landed, and no read of a newer occupant lands in a register of a half 1 that the top has not yet captured
order of one warp                  no older instruction of the warp is still in a collector when half 0 is captured or half 1 leaves its collector
half 1 ready in turn               when half 1 is the next selection, every used source of it was granted two edges earlier
halves back to back                between the captures of half 0 and half 1 of one instruction the top captures no other half, however long ``opd_stage_ready`` stays low
no stall                           accesses never wait three edges in a row with none granted, except while a read waits behind an old half 1 in ``opd_*``
================================== =====================================================================

================================ ============ ===================
Parameter                        Model        Design
================================ ============ ===================
warps                            2            16
banks                            1            4
vector registers a bank          1            512 half rows
rows (halves of that register)   2            256 a bank
sources an instruction           2            3
collectors                       2            ``NUM_COLLECTORS``
write queue entries              2            8
versions of a row                4, relative  not applicable
================================ ============ ===================

With one bank every access collides on the bank, and two sources of one instruction, two collectors and two write queue entries collide on the two rows. Row versions are kept relative to the row contents, which keeps equal histories in one state.

The stall watchdog does not count edges with a read held behind an old half 1, because the top may hold that half for any number of edges. The model leaves out scalar sources and scalar write-backs, the unmapped paths, the rename table and releases (covered by the ownership model), the third source, more banks, lanes and sizes (a merge is a merge whatever its lanes), the two-entry operand stage of the top (its ``opd_stage_ready`` is a free input, which covers every pattern of ``opd_ready``), and reset. Issues take the lowest-numbered free collector only, so other choices of collector are not explored. A half 1 in ``opd_*`` is checked for landed data on the edge that frees its collector, one edge earlier than its capture needs. Progress is checked by the stall watchdog only. A liveness property that the pipeline drains was tried and did not finish in five minutes.

Results
-------

Both models were run by ``make -C model`` with four verifier threads on a shared machine. The whole make, with generation and compilation, took 6 minutes 37 seconds. The ordering model took between 226 and 266 seconds over three runs, depending on the load from other jobs, which leaves little margin below five minutes.

=========== ============ ============== ========== ========
Model       States       Rules fired    Run time   Result
=========== ============ ============== ========== ========
ownership   3,365,209    32,083,880     153 s      no error
ordering    4,695,163    20,584,158     236 s      no error
=========== ============ ============== ========== ========

Larger sizes were cut because they ran too long. These runs were made before Decisions 5, 6 and 11 took their present form, and the present models have 1.8 (ownership) and 1.9 (ordering) times the states of the models then measured. The ownership model with two write queue entries, two waiting releases and two registers a batch explored more than 200 million states in 30 minutes without finishing and without an error. The ordering model with two banks explored more than 13 million states in 220 seconds without finishing, and with two banks and one source it still ran past five minutes.

Decisions
---------

1. A batch freed by a count, a saturation or an exit enters the Draining state and joins the free list on a later edge, never on the edge that frees it. The join test counts every read and write whose rename lookup was registered up to and including the freeing edge (Counterexample 1).
2. A rename lookup on the edge that applies a release reads the table as it was before that edge. The resulting read or write names the batch it saw and holds that batch in the Draining state until its access is granted.
3. A read stops naming its batch when its bank read is granted, and a write when its write (the write phase of a merge) is granted. Later accesses to the row are granted later and reach the bank in grant order, so they cannot overtake it.
4. A release or exit waits for the collectors that held an ungranted vector read of its warp when it arrived. Reads of younger instructions do not hold it, and an unmapped or scalar source holds nothing. While the command waits, ``rel_credit`` stays low, and commands are applied strictly in acceptance order.
5. The allocator takes a request and waits while the release queue holds a command of the request's warp, so that every release and exit accepted on the request's edge or earlier is applied first. It then tests for valid entries of the warp, and a grant writes all its rename entries on one edge. Draining batches of the warp are not valid entries, so a warp can be allocated again while its old batches drain (Counterexample 3).
6. A collector is free from the edge at which its half 1 moves from ``disp_*`` into ``opd_*``, and an issue reaching control on that edge can take it. The new occupant's reads are not requested while ``opd_*`` holds the old half 1, because a read granted on edge g lands on edge g + 3 in the registers from which the top still takes that half (Counterexample 6). Write queue entries are taken only when they were free before the edge.
7. A write queue entry and its slot stay allocated until the edge on which the bank writes the row (write grant + 2), because the slices read the slot on that edge. The specification (Write queue) frees the entry after its write grant instead. That rule is not model-checked. It is safe only if the bank takes the slot data on edge g' + 2 from the slot as it was before that edge, since a new write-back can fill the slot on that same edge.
8. Reads of one collector in one bank are granted source a first, then b, then c, and half 0 before half 1 of a source.
9. The write phase of a read-merge-write is granted no earlier than two edges after its read phase (g' >= g + 2). The merged row lands in the slot on edge g + 3, and the bank samples the slot on edge g' + 2 (Counterexample 2).
10. A release is never applied before an older write-back has looked up its rename entry. The model looks a write-back up on the edge on which it reaches control. Where the RTL looks it up one cycle later (edge 2), a release that reaches control on edge 1 is applied on edge 2 at the earliest, and the free-list join counts a write queue entry whose lookup is still to come as naming every batch. Otherwise a write-back and a release accepted on one edge drop the write with ``write_unmapped``, against the interface document (Order of requests).
11. Half 1 of a collector whose half 0 has gone is the next selection, made on the next edge at which ``opd_stage_ready`` is high. Half 0 is selected only when its own reads were granted two edges earlier and every vector read of its half 1 one edge earlier, so that half 1 is ready in its turn (Counterexample 4). Among the collectors whose half 0 may go, the oldest without an older instruction of the same warp still to be selected is taken. The two halves of one instruction are therefore captured back to back (Counterexample 5).

Counterexamples
---------------

**Counterexample 1: a batch joins the free list while a lookup of the same edge names it.** With a freed batch joining the free list on the edge that frees it, the check failed after 424 states. Warp 1 is allocated one batch (physical batch 0) for two threads. A release of two threads covering the batch's register arrives and is applied on the same edge as a write-back of warp 1 to that batch. The write-back's lookup reads the table before the edge and names batch 0, while the release frees batch 0 and, finding no queued write in the registered state, returns it to the free list. The invariant ``queued write names an owned batch`` fails. Batch 0 can then be granted to another warp and receive warp 1's late write. The interface document requires a freed batch to wait for every read and write that names it, but does not say which edge's lookups count. Decision 1 and Decision 2 close the hole, and with them the model passes.

**Counterexample 2: a merge writes its slot back before the merged row lands.** With the write phase allowed one edge after the read phase, the check failed after 1,484 states. A read-merge-write reaches control with no other traffic, its read phase is granted on edge 2 and its write phase on edge 3. The bank writes the slot on edge 5, but the merged row lands on edge 5 too, so the bank writes the new data without the old lanes and bytes. The assertion ``merge writes back a slot that is not merged`` fails. The specification locks the row from the read grant to the write grant but gives no least distance between them. Decision 9 sets it to two edges.

**Counterexample 3: an allocation request checked before an exit of its warp.** With the request checked against the rename table as soon as it is taken, the ownership model failed after 566 states. Warp 1 is allocated one batch and its grant is taken. An exit of warp 1 and a new allocation request of warp 1 then reach control, the exit first. The allocator checks the request while the exit still waits in the release queue, finds the warp's entry valid and refuses it, and ``allocation after exit is granted`` fails. Decision 5 closes the hole.

**Counterexample 4: half 0 goes before the half 1 reads are granted.** With half 0 allowed to go on its own reads alone, the ordering model failed after 549,097 states. A read-merge-write of row half 1 is older than an instruction with one source. The merge locks the row from its read grant on edge 3 until its write grant on edge 5, so the instruction's half 0 read is granted on edge 4 and its half 1 read only on edge 6. Half 0 is selected on edge 6, and on edge 7 half 1 is the next selection with a read granted one edge earlier. The check ``half 1 ready in turn`` fails.

**Counterexample 5: another collector's half between the two halves.** With the select of the earlier model (the oldest collector whose next half is ready, with no turn for a started half 1), the ordering model failed after 291,276 states. An instruction of warp 1 with one source waits for its half 0 read behind a merge, while a younger instruction of warp 0 with no vector source is selected for half 0 on edge 9. On edge 10 the older collector's half 0 is ready and is taken ahead of the younger collector's half 1. The top captures half 0 of the younger and then half 0 of the older instruction on edges 11 and 12, and ``halves back to back`` fails.

**Counterexample 6: a new occupant overwrites a half 1 that the top holds.** With the new occupant's reads requested while the old half 1 is still in ``opd_*``, the ordering model failed after 3,506,012 states. Instruction A of warp 0 with one source has its half 1 moved into ``opd_*`` on edge 9, which frees its collector, and instruction B reaches control on the same edge and takes it. ``opd_stage_ready`` is low on edges 10 to 13. B's half 1 read is granted on edge 10 and lands on edge 13 in the register that still holds A's half 1, and the top captures that half on edge 14. The check ``data before capture`` fails.

Each of Counterexamples 3 to 6 was made in a copy of the model with the one rule removed, and the models as kept pass.

Observations
------------

These observations were made on the models before Decisions 5, 6 and 11 took their present form, and they were not repeated.

The per-row rules of the specification are implied by oldest-first arbitration in every case except a merge whose write phase waits. A model with the older-write test removed from reads, or the older-access test removed from writes, still passed, because the row lock stops the only access that could overtake. With both the row lock and the older-write test removed from reads, the check failed after 41,765 states (a read between a merge's read and write returns the old row). The RTL keeps all three rules as stated.

With the release wait of Decision 4 removed, the ownership model still passed, because the Draining state holds every batch that a pending read names. The wait matters only for a lookup made later than the edge after acceptance, which the credits exclude. The RTL keeps the wait as the interface document states.

A model whose write-back credit ignored the transfer in the top's stage failed after 504 states with a write-back reaching a full write queue, so the credit check is live.

The control RTL against the decisions
-------------------------------------

The control RTL was written alongside the models and then held to each decision by a directed and random bench of control alone, with a model of the slices, and by faults seeded into copies of the RTL. That bench is a development aid and is not kept in the project. Decisions 5, 6 and 11 in their present form were compared with ``drf_ctrl_alloc``, ``drf_ctrl_release``, ``drf_ctrl_dispatch`` and ``drf_ctrl_collect`` by reading the RTL only, and no bench of control alone was run for them. Every decision holds, with these differences, none of which changes an outcome of the interface document:

* Decision 5: the allocator takes the request into its check state and, from the next edge on, stays there while ``release_queued`` shows a command of the warp. A release that reached control on the request's edge is in the queue by then. Requests refused for their fields wait in the same way, as in the model.
* Decision 6: the RTL is one edge more cautious. An arriving issue takes the lowest-numbered collector that was free before the edge, so a collector is taken from the edge after its half 1 moves into ``opd_*``. The credit counts that collector as free from the same edge, as in the model. Reads of a collector are not requested while ``opd_*`` holds its half 1 (``collector_draining``).
* Decision 11: when a started collector's half 1 is not ready, the RTL select falls back to the oldest eligible half 0, which would place another half between the two. The check ``half 1 ready in turn`` shows that this never happens. Half 0 waits while any half 1 read of its collector is still pending, which is the same as granted one edge earlier at the latest.
* Decision 3 and Decision 9: the RTL is one edge more cautious. A read names its batch until one edge after its grant, and a merge's write phase comes three edges after its read phase at the earliest.
* Decision 4: the release queue holds two commands, so ``rel_credit`` can be high while one waits. Commands are still applied in acceptance order, and a release also waits for scalar reads of its warp.
* Decision 8: the RTL grants half 0 of every source of a collector before any half 1, where the model takes a source's two halves together. No checked property depends on this order.
* Decision 10: a release is applied four edges after it arrives at the earliest, by which time every older write-back has been looked up. The term that counts a pending lookup as naming every batch is not needed, because a batch waiting to join has no valid rename entry for a lookup to return.

The control's bank arbiter no longer chooses strictly oldest first (Specification, Bank arbiter). The row rules are then explicit in the RTL, and the seeded faults that removed the older-write test for reads, or the lock, were caught. A seeded fault that removed only the older-read test for writes was not caught, because the age order of the write queue still covers it.

Testbench cases
---------------

1. Release and write-back freeing one batch on one edge (Counterexample 1). Allocate one batch to warp 1 with 1 thread. On one edge, offer a write-back of warp 1 to register 0 (word, all lanes) and a release of warp 1 with ``rel_threads`` = 1, segment 0 and ``rel_regs`` = 0x0000ffff. Then allocate one batch to warp 2 at once (it is given the freed batch, the lowest-numbered free one), write register 0 of warp 2 and read it back. The read must return warp 2's value.
2. Read-merge-write on an idle bank (Counterexample 2). Write a word to register 0 half 0 of a mapped batch with all lanes set, then write one byte (size 2, part 1) with all lanes set and no other traffic, then issue a read of register 0. Every lane must return the word with only byte 1 replaced.
3. Exit and allocation request on one edge (Counterexample 3). Allocate one batch to warp 1 and take the grant. On one edge, offer an exit of warp 1 and an allocation request of warp 1 for one batch. The grant must come with ``alc_gnt_error`` low, and ``alloc_refused`` must stay clear.
4. Halves under a merge (Counterexamples 4 and 5). Write one byte to register 0 of warp 1 (a read-merge-write), and on the next edge issue an instruction of warp 1 reading register 0, then an instruction of warp 0 with scalar sources only, with ``opd_ready`` toggling. The operand port must show both halves of each instruction as successive transfers.
5. Collector reuse under a long stall (Counterexample 6). Issue instruction A, and let instruction B of the same warp, reading registers with other values, take the collector that A has just left while A's half 1 waits in the operand stage. Hold ``opd_ready`` low for at least 8 cycles from then. A's half 1 must carry A's values, and B must follow with its own.
