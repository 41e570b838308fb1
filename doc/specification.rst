Mirach-RF specification
=======================

Mirach-RF is the dynamically allocated vector register file of one processing block. What the ports and registers show is specified in the interface document; this document gives the design behind it.

Levels and sizes
----------------

The block serves one of the four processing blocks of an SM, so a chip with 132 SMs holds 528 copies. It is built in three levels. The lane slice and the control partition are hardened separately and placed in the top as macros.

.. list-table::
   :header-rows: 1
   :widths: 10 18 46 13 13

   * - Level
     - Module
     - Contents
     - Planned cells, synthesis / placement
     - Macros
   * - top
     - ``drf_top``, one
     - port stages, grant register, operand stage with scalar distribution, register port crossing, reset synchronizers and distribution
     - 12,000 / 19,200
     - none of its own
   * - lane slice
     - ``drf_slice``, four (``u_slice0`` to ``u_slice3``)
     - four lanes of each of the four banks, bank-to-collector crossbar, half-word and byte extract, operand collectors, write buffer with read-merge-write
     - 33,200 / 37,700 each
     - four ``fakeram_256x128``
   * - control
     - ``drf_ctrl``, one (``u_ctrl``)
     - rename table, release counters, free list, allocator, release queue, collector bookkeeping, bank arbiter, write queue, dispatch, scalar store, registers
     - 25,000 / 27,300
     - one ``fakeram7_256x32``

The requirements estimate about 112,000 placed cells (top 9,000, slice 21,000, control 19,000). The planned sizes above are corrected to the first synthesis and placement at four collectors, about 197,000 placed cells and 17 macros. Four is the only collector count that reaches 80% of peak (three gave 70.0%), and the slice's excess over the estimate is real storage: 3,072 collector bits with their bank selects, and the write buffer's 8 slots of 128 bits with per-bank write data selects, about 4,500 flops in all. The measured counts of each synthesis and placement are recorded in runs/.

The sizes are set in ``drf_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Parameter
     - Value
     - Meaning
   * - ``NUM_COLLECTORS``
     - 4
     - operand collectors, accepted range 2 to 5 (see Collector count under Sizes and margins); at 6 the slice's flops exceed its six chains of 1,000
   * - ``COL_W``
     - 2
     - width of a collector number, the base-2 logarithm of ``NUM_COLLECTORS`` rounded up, so that no bit between levels is constant
   * - ``WQ_DEPTH``
     - 8
     - write queue entries, and write buffer slots in each slice
   * - ``SLOT_W``
     - 3
     - width of a write buffer slot number
   * - ``NUM_WARPS``
     - 16
     - warp slots
   * - ``NUM_BATCHES``
     - 32
     - physical batches of 16 registers
   * - ``NUM_BANKS``, ``NUM_SLICES``, ``LANES_PER_SLICE``
     - 4, 4, 4
     - banks, lane slices, lanes in each slice
   * - ``SLICE_SCAN_CHAINS``, ``CTRL_SCAN_CHAINS``, ``TOP_CLK_SCAN_CHAINS``, ``TOP_CSR_SCAN_CHAINS``
     - 6, 5, 6, 1
     - scan chains of each level (36 at the top's pins)

``NUM_COLLECTORS`` is the only sizing parameter. After the first synthesis it is set to the value whose total comes nearest 112,000 cells among the values whose workload run reaches 80% of peak.

Every SRAM, clock gate and synchronizer is instantiated through its wrapper: ``drf_sram_bank``, ``drf_sram_scalar``, ``drf_clock_gate`` (``ICGx1_ASAP7_75t_R``, which the clock tree stage replaces with ``ICGx4_ASAP7_75t_SL`` at the first level and ``ICGx1_ASAP7_75t_SL`` at the leaves), ``drf_sync`` and ``drf_reset_sync``.

Storage and addressing
----------------------

The mapping of registers to physical batches, banks and rows is given in the interface document (Storage and addressing). A bank row is 512 bits and holds one half-warp of one register, lane L in bits 32L+31 to 32L. Slice k holds bits 128k+127 to 128k of every row (lanes 4k to 4k+3) in its own macro for each bank.

Four banks of 256 rows give 1,024 half-warp rows, that is 512 warp registers or 32 physical batches of 16 registers (64 KB). A batch's 16 registers are spread over the four banks by r[1:0] and each has two halves, so a physical batch occupies 8 rows in every bank. The scalar store is one ``fakeram7_256x32`` of 256 words, 16 for each of the 16 warp slots.

The macros have one read/write port and no write mask. The platform's model drives ``rd_out`` unknown in any cycle after an edge at which ``ce_in`` was low, so read data is valid only in the cycle that follows the read, and every capture of bank data is qualified by the command that read it. Note that the platform's behavioural model ORs write data into the stored row. Sign-off replaces it with a corrected model, and the project's own simulations must use a corrected model too.

The macros come with an abstract view and a typical-only Liberty (25 C, 0.7 V) and have no layout. Their delays are derated by 10% each way in the constraints, and every figure that depends on their timing or power is an estimate.

Pipeline
--------

Edges are counted from the edge at which the top accepts an issue. Without bank conflicts the first operands leave on edge 6.

====== ======== ==========================================================================================
Edge   Level    Stage
====== ======== ==========================================================================================
0      top      issue stage captures the instruction
1      control  rename lookup, bank and row of each source, collector allocated, reads queued
2      control  bank arbiter result in the bank command registers (``cmd_*``)
3      slice    slice command registers (all four slices receive the same commands)
4      slice    macro latches the row; control registers the dispatch select (``disp_*``)
5      slice    collector captures half 0 through bank select and extract; slice dispatch register loads
5      control  operand stage command (``opd_*`` of control) registered, scalar sources extracted
6      top      operand stage captures half 0, ``opd_valid`` rises
====== ======== ==========================================================================================

A read granted on edge g lands in its collector on edge g + 3. Control therefore registers a dispatch select for half h on edge t only when every used vector source of half h was granted on edge t - 2 or earlier and every scalar source's read was granted on edge t - 1 or earlier. A scalar row {w, s} needs no rename, so the first scalar read of an arriving issue has its address registered on edge 1, and the scalar store's output is extracted straight into control's ``opd_*`` register. An instruction with three scalar sources therefore also delivers half 0 on edge 6. The dispatch select reaches the slices' dispatch registers on edge t + 1, and the top captures the selected collector's data on edge t + 2.

A write-back accepted on edge 0 reaches control and the slices' landing registers on edge 1. Control assigns it a write queue entry on edge 1 and sends ``fill_valid`` and ``fill_slot``. The slices register the fill and a copy of the landing register on edge 2 and load that write buffer slot from the copy on edge 3. The write-back stage's signals reach control with 45% of the period left, which holds no rename lookup, so control looks the entry up in the following cycle and drops an unmapped write then. The earliest write grant is therefore on edge 3 and the bank writes on edge 5, one edge later than the plan's first estimate. Order is unaffected, because the entry holds its place in the age order from edge 1.

A read-merge-write is granted twice. The read phase (``cmd_merge`` set) lands the row in the entry's write buffer slot on edge g + 3, merged with the new data by lane, size and part. The write phase writes the slot back. The row is locked from the read grant until the write grant.

Partition interfaces
--------------------

Every signal between levels is launched by a flop, and only the slices' operand outputs pass logic (the collector select) before the pin. The partitions take ``rst``, a synchronous active-high reset from the top's reset distribution.

Top to control
~~~~~~~~~~~~~~

The top's issue, release, allocation and write-back stages present each accepted port transfer to control for exactly one cycle, with a valid. Their fields are registered on every edge, so control must read them only with the valid. The issue stage packs the three sources into vectors: source a in the low bits (``iss_reg[7:0]``, ``iss_size[1:0]``, bit 0 of ``iss_used``), b next and c in the high bits. The write-back stage passes lane 0's word as ``wb_word``.

=========================== ======================================================================
Signal                      Meaning
=========================== ======================================================================
``iss_credit``              registered; the top's ``iss_ready`` is this, held low in reset
``rel_credit``              registered; ``rel_ready``
``alc_req_credit``          registered; ``alc_req_ready``
``wb_credit``               registered; ``wb_ready``
``alc_gnt_push``            one-cycle pulse that loads the top's grant register
``alc_gnt_taken``           one-cycle pulse from the top, registered, after the launcher took the grant
``alc_free_count``          registered free batch count, held at 0 in reset at the port
``reg_req``                 one-cycle pulse with ``reg_write``, ``reg_addr``, ``reg_wdata``
``reg_ack``                 registered one-cycle pulse with ``reg_rdata``, one or more cycles after ``reg_req``
=========================== ======================================================================

A credit is high only when control has room for every transfer that may still be on its way: the one that the top may accept on the next edge and any already in the top's stage. ``alc_req_credit`` is high only while the allocator is idle and no grant is outstanding.

Control to the slices
~~~~~~~~~~~~~~~~~~~~~

The bank command registers hold, for each bank b, one access. All four slices receive the same commands.

============================= ======================================================================
Signal (bank b's field)       Meaning
============================= ======================================================================
``cmd_valid[b]``              bank b performs an access on the slice's next edge but one
``cmd_write[b]``              write the write buffer slot ``cmd_slot`` to the row
``cmd_merge[b]``              read the row into write buffer slot ``cmd_slot`` and merge it
``cmd_row[8b+7:8b]``          row {P, r[3:2], half}
``cmd_slot``                  write buffer slot, ``SLOT_W`` bits a bank
``cmd_col``                   collector of a plain read, ``COL_W`` bits a bank
``cmd_operand``               0 for a, 1 for b, 2 for c
``cmd_half``                  collector half that the read fills
``cmd_size``, ``cmd_part``    extract of a plain read, two bits each a bank
``cmd_signed``                sign extension of a plain read
``fill_valid``, ``fill_slot`` move the landing register, as copied on the next edge, into this write buffer slot one edge later
``disp_valid``                a dispatch select is offered
``disp_col``, ``disp_half``   the collector and half that the slices put on their operand outputs
============================= ======================================================================

A slice merges by its own four lanes (``wb_lanes`` bits 4k+3 to 4k of slice k), with the size and part captured with the data.

Control to the top's operand stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================== ======================================================================
Signal                      Meaning
=========================== ======================================================================
``opd_valid``               a half-warp is offered to the operand stage
``opd_warp``, ``opd_tag``   the instruction's warp and tag
``opd_half``                the half offered
``opd_sel[2x+1:2x]``        source x: 0 zero, 1 the slices' vector data, 2 ``opd_scalar``
``opd_scalar[32x+31:32x]``  source x's scalar value, already extracted
``opd_stage_ready``         registered in the top; while low, control's ``disp_*`` and ``opd_*`` registers and the slices' dispatch registers hold
=========================== ======================================================================

The top captures the offer on every edge at which ``opd_stage_ready`` was high and ``opd_valid`` is high. The operand stage has two entries, and ``opd_stage_ready`` is high when at most one is occupied after the edge. A collector is free again on the edge at which its half 1 passes from control's dispatch stage into its ``opd_*`` command, one edge before the top takes that half. An issue can take it from the next edge on, and its reads wait while the old half 1 is still in the ``opd_*`` command, so that a read granted on edge g, which lands on edge g + 3, never overwrites data that the top has not yet taken, however long ``opd_ready`` stays low.

Slices to the top
~~~~~~~~~~~~~~~~~

``opd_a``, ``opd_b`` and ``opd_c`` (128 bits each) are the selected collector half of the slice's four lanes, driven from the slice's dispatch register through the collector select.

Resets
~~~~~~

``rst_n`` enters a reset synchronizer in the top, a ``drf_sync`` of two flops on ``clk`` that both asserts and releases on the clock. The synchronizer stands by the north pins, 225 to 530 um from the south pins, and its output would reach them too late in the cycle for the neighbours' budget. It is therefore registered once more in a reset copy beside each group of port pins:

=================== ===================================================================================================
Copy                Ports held at 0
=================== ===================================================================================================
``reset_north_n``   ``iss_ready``, ``rel_ready``, ``alc_req_ready``, ``alc_gnt_valid``, ``alc_free_count`` (north edge)
``reset_south_n``   ``wb_ready``, ``opd_valid`` (middle of the south edge)
=================== ===================================================================================================

Each of these ports is its register ANDed with its copy, so the neighbours on ``clk`` see it change only after a clock edge. The ports close after the third edge of the reset and the top's own logic enters reset on the fifth, so a transfer accepted up to the closing edge is in its stage before the logic behind it is reset. The copies, and the registers of the distribution, are kept apart from each other in synthesis. The distribution is a first register in parallel with the copies and, behind it, one register for each partition, one for the operand stage and one for the rest of the top, all on the same edge. Each is placed by what it drives, since a single register by the north pins reached the operand stage's clock gate enables in the south strip too late. Their outputs are ``rst`` of each partition and of the top's own logic. Every clock gate's functional enable is ORed with its domain's reset, so every flop sees clock edges during reset. The reset port arrives late in the cycle, so each partition registers it once more for its own state and clock gates. Control keeps its credit registers and ``alc_free_count`` on ``rst`` itself, so the readies still rise on the edge the interface document states, and its state, which leaves reset one edge later, runs before any transfer accepted after the credits rise can reach it.

Control partition
-----------------

Rename table
~~~~~~~~~~~~

The rename table has one entry for each warp and logical batch (16 x 16 = 256 entries), each a valid bit and a 5-bit physical batch, held in flops. On edge 1 an issue looks up the entry of each used vector source, a write-back looks up one entry and a release the two entries of its segment. An entry is written by allocation and cleared in the same step that frees its batch, whether the batch is freed by its counter reaching zero, by saturation or by exit. An access through a cleared entry takes the unmapped path.

Release counters and free list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each physical batch has a 10-bit release counter. Allocation loads it with at most 16 x 32 = 512, and one release takes off at most 32 x 16 = 512, so the counter and the decrease have the same width.

The free list has one bit for each physical batch. A freed batch is draining at first. Its rename entry is already clear, and it joins the free list only when no collector operand still to be read and no write queue entry names it. ``alc_free_count`` counts the free list without the draining batches and is registered, so it follows the list one cycle later.

Allocator
~~~~~~~~~

The allocator takes one request at a time. When it takes a request, it first waits until the release queue holds no command of the request's warp, so that every release and exit accepted on the request's edge or earlier has been applied. Then it checks the refusal conditions of the interface document (Allocation) against the rename table, and a refused request gets its grant at once. Otherwise the allocator waits until enough batches are free and then takes one batch a cycle, lowest first, loading that batch's release counter as it goes. The warp's rename entries alone are written in one step, just before the grant is pushed. It is idle again when ``alc_gnt_taken`` arrives. It has no time-out, so a request waits as long as other warps hold the batches it needs.

Release queue
~~~~~~~~~~~~~

Releases wait in control and are applied one at a time in acceptance order. The oldest is applied once every older accepted issue of its warp has its operands read. A read counts as done when it is granted, because every later access to its row is granted and performed after it. A release updates both batches of its segment in one step, and an exit all entries of its warp.

Collectors
~~~~~~~~~~

There are ``NUM_COLLECTORS`` collectors. An issue that reaches control on edge 1 takes a free collector and records its warp, tag and age, and for each source whether it is used and scalar, with its size, part and sign. It queues one bank read for each half of each used vector source and one scalar read for each used scalar source. A used vector source whose batch is unmapped is not read, and its select is zero.

Bank arbiter
~~~~~~~~~~~~

Every queued access carries the age of the transfer that caused it, in acceptance order, with write-back before issue before release for transfers accepted on one edge. Each bank performs one access per cycle. On every edge the arbiter registers in ``cmd_*``, for each bank, the oldest access of that bank that is free to go:

* a read, when no older write of its row is queued,
* a write, and the read phase of a read-merge-write, when no older read or write of its row is queued,
* no other access to a row while a read-merge-write holds it locked, from the grant of its read phase until the grant of its write phase.

A younger access can pass an older one of another row that is not free to go. Among accesses that are free to go, a vector write that no queued read waits for yields to reads. The oldest queued vector write stops yielding, and goes first by age, once the write queue is full or once it has waited ``WAIT_LIMIT`` (16) edges without a grant to the oldest vector write. The bound keeps a bank read on every edge from holding a write, and with it the batch that the write names, for ever. With strict oldest-first choice the workload reaches 76.8% to 77.4% of peak over seeds 1 to 6, and with this rule 83.9% to 85.3% (run seeds-2135), at the cost of ``wb_ready`` falling in about 12% of the workload's cycles. The row rules above still hold for every choice, so the outcomes of the interface document do not change. The earliest grant of an issue's read is on edge 2. The scalar store follows the same row rules for each scalar register and performs one access per cycle. An arriving issue's scalar read takes the port first when no write of that register is queued or arriving. That wait is bounded without a rule of its own, because every instruction takes two cycles of the operand port, so issues arrive on at most about half the edges once the collectors are full, and the oldest queued scalar access takes the port on every edge without an arrival.

Write queue
~~~~~~~~~~~

The write queue has ``WQ_DEPTH`` entries, and each entry owns one write buffer slot in every slice. A vector write-back that reaches control on edge 1 takes a free entry, whose slot the slices fill on edge 3, and looks up its rename entry in the next cycle (the check cycle). In the arrival cycle control only captures the fields, because the write-back stage's signals leave it 45% of the period. The entry takes its place in the age order in the check cycle, still ahead of the issue and the release that arrived on its own edge, and makes no request before then. A non-word scalar write is dropped, and ``scalar_size`` set, in the check cycle. A word write with all 16 lanes set is a plain write and is granted once, with ``cmd_write``. Every other vector write is a read-merge-write and is granted twice, first with ``cmd_merge`` and then with ``cmd_write``. The write phase is granted two edges after the read phase at the earliest, so that the merged row is in the slot when the bank writes it. An entry is free again after its write grant.

A vector write-back to an unmapped batch takes an entry on edge 1 like any other, since the lookup comes only in the check cycle, and gives it up in the check cycle without a request. Its slot is filled on edge 3 and never written to a bank. A scalar write-back writes ``wb_word`` to row {w, s} of the scalar store, in order with the accesses to that register.

Dispatch
~~~~~~~~

Control offers at most one collector half on each edge, once its reads are far enough ahead (Pipeline). The two halves of one collector are selected on successive selections: half 0 may go only when its own reads allow it and every vector read of half 1 has been granted, one edge earlier at the latest, so that half 1 can follow on the next edge. Half 1 of a collector whose half 0 has gone is always the next selection. Half 0 waits until both halves of every older collector of the same warp have been selected, and among the collectors whose half 0 may go the oldest is taken. With conflict-free reads the half 1 reads are granted one edge after the half 0 reads, so the rule costs no latency. A selection made on edge t is registered in ``disp_*`` on that edge and, with ``opd_sel`` and the extracted scalar values, in control's ``opd_*`` on edge t + 1. All of them hold while ``opd_stage_ready`` is low.

Scalar store
~~~~~~~~~~~~

The scalar registers are in the ``fakeram7_256x32`` behind ``drf_sram_scalar``, register s of warp w in row {w, s}. The store is not cleared by reset. Control extracts a scalar source as its size, part and sign say, in the same way as the slices extract a lane's word.

Registers
~~~~~~~~~

Control holds the registers of the interface document (Registers) and answers each ``reg_req`` with a one-cycle ``reg_ack`` and ``reg_rdata`` one or more cycles later.

Credits
~~~~~~~

Control sees the top's stages, not the ports. A credit registered on edge e decides whether the top may accept a transfer on edge e + 1, and a transfer accepted on edge e stays in the top's stage until edge e + 1. So after a cycle in which a credit was high, control must assume that a transfer was accepted and keep room for it as well as for the next.

=================== ======================================================================================
Credit              High after edge e only when
=================== ======================================================================================
``iss_credit``      a collector is free that is not promised to an issue that may be in the top's stage
``rel_credit``      the release queue has room for one release beyond any that may be in the top's stage
``wb_credit``       the write queue has room for one write-back beyond any that may be in the top's stage
``alc_req_credit``  the allocator is idle and no grant is outstanding; the top masks ``alc_req_ready`` in the cycle after an accept
=================== ======================================================================================

A port with room for one transfer can therefore accept on every other edge at most. This is always the case for the allocation port. The credits and ``alc_free_count`` are 0 while ``rst`` is high.

Lane slice
----------

Command path
~~~~~~~~~~~~

The slice registers ``cmd_*``, ``fill_*`` and ``disp_*`` one edge after control (edge 3 for a read granted on edge 2). From its command registers it drives each bank's macro on the next edge: ``ce_in`` for a valid command, ``we_in`` for ``cmd_write``, ``addr_in`` from ``cmd_row`` and ``wd_in`` from write buffer slot ``cmd_slot``.

Read path
~~~~~~~~~

For every read the slice keeps the destination (collector, operand and half) and the extract fields for one more edge, alongside the macro access. On the edge after the macro edge (g + 3), the bank's ``rd_out`` passes the crossbar's bank select and the extract into the named collector register. Up to four reads land on one edge, one from each bank, always into different collector registers. Each lane's word is extracted as the interface document defines for sources (Issue). A collector holds both halves of its three sources, 3 x 2 x 128 bits in each slice. The slice has no notion of warps, ages or errors.

Write path
~~~~~~~~~~

Every write-back loads the landing register on edge 1 with the slice's 128 bits of ``wb_data``, its four bits of ``wb_lanes`` (bits 4k+3 to 4k in slice k), ``wb_size`` and ``wb_part``. On the next edge the slice copies the landing register into a hold register and registers ``fill_valid`` and ``fill_slot``, and one edge later the hold register moves into slot ``fill_slot``. The fill is registered first because it arrives too late in its cycle to open the slot's leaf clock gate. The slot is loaded an edge before the earliest bank write reads it. Scalar write-backs are never filled, and a dropped vector write-back's slot is filled but never written to a bank. The read phase of a read-merge-write lands the row in its slot on edge g + 3, merged lane by lane as the interface document defines for write-backs (Write-back), with the slice's own lane bits. Note that a write with some lanes clear is a read-merge-write in every slice, also in a slice whose four lanes are all set, because all four slices receive the same commands.

Operand outputs
~~~~~~~~~~~~~~~

The slice's dispatch register loads ``disp_col`` and ``disp_half`` on edge t + 1, decoded one-hot and held in a copy for each operand and lane, and holds while ``opd_stage_ready`` is low. ``opd_a``, ``opd_b`` and ``opd_c`` are the three sources of that collector half, through the collector select, with no register after it.

Top
---

Port stages
~~~~~~~~~~~

The issue, release, allocation request and write-back ports each have one register stage beside their pins. It captures the port's fields on every edge, with no functional enable, on the top's free branch behind its two always-enabled gates, and sets its valid register on an edge at which the port accepts a transfer. The valid registers are reset to 0, and control and the slices use the fields only with the valid, so each accepted transfer is presented for exactly one cycle. Only the registers fan out, never the port inputs. An enable from the accept cannot reach flops across the die in its cycle, and ``wb_valid`` through the write-back stage's clock gate missed setup by 456 ps at SS (run signoff-1831).

The write-back stage also presents the transfer to every slice, slice k receiving bits 128k+127 to 128k of ``wb_data`` and bits 4k+3 to 4k of ``wb_lanes``, and still reaches control and the slices on edge 1. Control and the slices take separate valid registers. Each port's ready is control's credit ANDed with its reset copy (see Resets under Partition interfaces), and ``alc_req_ready`` is also masked in the cycle after an accept.

The grant register is loaded by ``alc_gnt_push`` and drives ``alc_gnt_valid``, ``alc_gnt_warp`` and ``alc_gnt_error`` until the launcher takes the grant. It then sends control a registered ``alc_gnt_taken`` pulse. ``alc_free_count`` is control's register, held at 0 in the same way as the readies.

Operand stage
~~~~~~~~~~~~~

The operand stage is a ring of two entries with a write pointer and a read pointer. On every edge at which ``opd_stage_ready`` was high and control's ``opd_valid`` is high, the entry at the write pointer captures the offer and builds each source from its select, and the write pointer moves on.

====== ======================================================================================
Select Source x of the entry
====== ======================================================================================
0      zero
1      the four slices' outputs, slice k in bits 128k+127 to 128k
2      ``opd_scalar[32x+31:32x]`` in each of the 16 lanes
====== ======================================================================================

The entry at the read pointer drives the operand port and leaves on an edge at which ``opd_ready`` is high, and the read pointer then moves on. ``opd_stage_ready`` is registered and is high when at most one entry is occupied after the edge, so the entry at the write pointer is free at the start of every cycle in which it may load. Its load enable therefore comes from flops and control's ``opd_valid`` alone. ``opd_ready`` acts in its arrival cycle but reaches only the status flops: the read pointer and its copies, the two entry valids, the port's valid register and ``opd_stage_ready``, never the 1,547 data flops of an entry. With an offer on every edge and ``opd_ready`` high the stage passes one transfer a cycle.

Every operand output leaves through the two-entry read mux. Each slice's 128-bit column of ``opd_a``, ``opd_b`` and ``opd_c`` is selected by a copy of the read pointer of its own, placed by that column's pins, and ``opd_warp``, ``opd_tag`` and ``opd_half`` by the read pointer. ``opd_valid`` is a register that is high while either entry is occupied, ANDed with ``reset_south_n``.

Register port crossing
~~~~~~~~~~~~~~~~~~~~~~

The register port side registers the request on ``csr_clk`` and passes it to ``clk`` through a ``drf_sync``. The core side acts on the level of the synchronized request, never on its edge, so a request that arrives during a core reset is served after it. For each request it sends one ``reg_req`` to control with ``csr_write``, ``csr_addr`` and ``csr_wdata``, keeps the answer, and raises an acknowledge that returns to ``csr_clk`` through a second ``drf_sync`` and raises ``csr_ack``. When ``csr_req`` falls, ``csr_ack`` falls and the request is withdrawn, and the core side then withdraws its acknowledge. The next request is passed to the core only after that acknowledge has fallen as seen on ``csr_clk``. This also holds back a request raised while the core still answers an access that a register port reset cut off.

Address, write flag and write data cross without synchronizers, because the protocol holds them stable from the rise of ``csr_req`` until ``csr_ack`` falls. They are sampled on ``clk`` only after the synchronized request, and the answer is sampled on ``csr_clk`` only after the synchronized acknowledge.

Timing between levels
---------------------

Each path between levels is shared out in fractions of the 943 ps period, counted from the mean clock arrival at the registers of each level. Uncertainty (30 ps) and setup are in the capture side's share. The partition SDCs express the shares as input and output delays.

.. list-table::
   :header-rows: 1
   :widths: 46 20 17 17

   * - Path
     - Launch side
     - Top, pin to pin
     - Capture side
   * - control to the slices (``cmd_*``, ``fill_*``, ``disp_*``) and to the top's operand stage (``opd_*``), across the die
     - 30% (283 ps)
     - 35% (330 ps)
     - 35% (330 ps)
   * - the top's issue, release and allocation stages to control, adjacent, with the rename lookup on control's side
     - 25% (236 ps) including the wire
     -
     - 75% (707 ps)
   * - the top's write-back stage to the slices, and the top's ``opd_stage_ready``, ``rst`` and register requests (``reg_*``)
     - 30% (283 ps)
     - 35% (330 ps)
     - 35% (330 ps)
   * - the top's write-back stage to control's south edge (``wb_*``)
     - 25% (236 ps)
     - 30% (283 ps)
     - 45% (424 ps)
   * - slice operand outputs to the top's operand stage
     - 55% (519 ps) including the collector select
     - 15% (141 ps)
     - 30% (283 ps)
   * - control's credits, ``alc_free_count``, grant and register answer to the top
     - 30% (283 ps)
     - the rest
     -

A credit reaches its port through the top's reset gating, so the top's part is what the port's output budget leaves after control's 283 ps and the uncertainty.

============================================ ============== ===============================
Port output                                  Output budget  Left to the top
============================================ ============== ===============================
``iss_ready``, ``rel_ready``                 380 ps         943 - 380 - 30 - 283 = 250 ps
``wb_ready``                                 425 ps         943 - 425 - 30 - 283 = 205 ps
``alc_req_ready``, ``alc_free_count``        515 ps         943 - 515 - 30 - 283 = 115 ps
============================================ ============== ===============================

``wb_ready`` is the longest of these routes, from control in the north band to the south edge.

Clocks and modes
----------------

============ ================== ==================== ======================================
Mode         ``clk``            ``csr_clk``          Held
============ ================== ==================== ======================================
``func``     0.943 ns           5 ns, asynchronous   ``scan_en`` = 0, ``scan_mode`` = 0
``shift``    10 ns              10 ns                ``scan_en`` = 1, ``scan_mode`` = 1
============ ================== ==================== ======================================

Setup is met at SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip variation. Clock uncertainty is 30 ps for setup and 5 ps for hold, and the maximum transition is 120 ps. The ECO revision tightens hold uncertainty to 10 ps and the transition to 90 ps.

In ``func``, ``clk`` and ``csr_clk`` are asynchronous, and the only paths between them are the register port crossing and the reset synchronizers. In ``shift`` both clocks come from the tester and every chain stays in its own domain, so no shift path crosses between them. Each level has one constraint file per mode, named by module and mode (``constraints/drf_slice.func.sdc``, for example).

Clock tree
----------

``clk`` enters the top on its north edge. The top's tree carries it to the clock pins of the five partitions and to the top's own sinks, and each partition's tree carries it on to its sinks. Every sink passes exactly two clock gates: a first-level gate near the root of its level (by the partition's clock pin, or near the clock root for the top's own sinks) and a leaf gate. Branches that are never gated pass two always-enabled gates, so that gated and free branches have the same cells and match in delay. ``csr_clk`` has a small tree of its own at the top's west end with the same two levels. Every gate is a ``drf_clock_gate``, whose test enable is ``scan_en`` and whose functional enable is ORed with its domain's reset.

The first-level gate of a partition stops its clock while it is idle, which is what the idle power target needs. Its clock arrives up to a partition insertion delay (300 ps) before the sinks' clock, so its enable must come from flops: an input that arrives at 65% of the period after the sinks' clock is about 300 ps too late for it. Each partition therefore has two first-level gates at its clock pin, a gated one and an always-enabled free root. Every flop that captures an input hangs on the free root behind a leaf gate that the input's own valid opens, and the leaf gate, clocked a leaf tree's delay before its flops, has time for the late valid. The gated first-level gate opens for work already captured:

=============== ================================================ =====================================================
Partition       Gated first-level gate opens on                   Inputs captured under the free root
=============== ================================================ =====================================================
``drf_slice``   a bank's command, read or merge-read flag         bank commands, dispatch select, the whole write buffer
``drf_ctrl``    the north stages' valids, the activity flag,      write queue (state, records and credit)
                the write queue's busy and check flags
=============== ================================================ =====================================================

The write buffer hangs on the slice's free root in full: its landing register behind a leaf gate opened by ``wb_valid``, its hold register behind one opened by the registered landing valid, and each slot behind one opened by the registered fill or a merge read landing in it, so a write-back reaches its slot while the gated gate stays shut. The north stages' valids reach control at 25% of the period, early enough for the gated gate. Each bank macro in the slice hangs behind a leaf gate of its own, opened by the bank's command flag, with no tree below the gate.

A leaf gate must also be clocked close to its flops, since its enable can come from a late input. The tree builder balances below each gate, which clocked leaf gates up to 170 ps ahead of their flops in a trial, so the clock tree stage builds the tree differently:

* The first-level gates stand at the partition's clock pin, which lies in the middle of the north edge (the slice) or just east of the scalar macro (control).
* Each leaf gate is split into copies of at most 12 sinks, each copy placed at its sinks' centre and driving them directly. The copies share the gate's enable, so they are one gate in the logic.
* Trees are built only below the first-level gates, to the copies, and the first-level branches are balanced by buffers in front of the earlier gate.
* Each bank macro's gate is hung on the slice's tree where it brings the macro clock about 40 ps ahead of the flops.

The top keeps its first-level gate at the centre of its own sinks, since those lie mostly in the south strip, and splits its leaf gates into copies of 48 sinks with trees below them: copies of 12 would spread the operand stage's late enables over 550 um. Each partition's clock pin, and each region of the top's own sinks, hangs on a trunk of BUFx24 repeaters from the clock port, along the channel above the slices and down the channels between them, with a repeater at each junction, beside each load and at most 100 um apart on every leg. The top's own tree is delayed until its flops meet the partitions' flops, whose latency inside the partition is read from the partition's routed layout.

Clock nets at the top are built for the next stepping's 90 ps transition, since its ECO may size and move clock cells but add none. With repeaters 160 um apart the trunk's pins reached 137 ps in the revision. The tree builder also sets each buffer of a region tree at a branch point of its own, and two of the north region's leaf buffers stood some 75 um from their gate copies, so a leaf buffer more than 20 um away from its loads is moved to their middle once the tree is built.

=================================================== ================
Budget                                              Limit
=================================================== ================
insertion, ``clk`` to any register or macro pin      595 ps
top, ``clk`` to the partition clock pins             250 ps
partition, clock pin to its sinks                    300 ps
skew through the hierarchy                           100 ps
skew of the top, over partition pins and own sinks   45 ps
skew inside a partition                              55 ps
=================================================== ================

The split of skew is derived under Sizes and margins. In each slice the macro clock pins are tapped about 40 ps ahead of the slice's flops. The lead gives the read path (macro to collector) 40 ps and adds 40 ps to the hold margin at the macro inputs, which need 50 ps of hold. It costs the macro input setup path 40 ps, and that path is short because the command pins face the macros' address pins. The lead is a target of the tree, so skew is measured against each sink's target arrival.

Reset sequence
--------------

The core reset's path is given under Partition interfaces (Resets). Counting rising edges of ``clk``:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Edge
     - Effect
   * - 1st with ``rst_n`` low
     - the synchronizer's first flop samples the reset
   * - 2nd with ``rst_n`` low
     - the synchronizer output falls
   * - 3rd with ``rst_n`` low
     - the reset copies fall and the first distribution register is set. The readies, ``opd_valid``, ``alc_gnt_valid`` and ``alc_free_count`` are 0 after this edge, and a transfer can still be accepted on this edge
   * - 4th with ``rst_n`` low
     - ``rst`` is high in every partition and in the top
   * - 5th to 10th with ``rst_n`` low
     - the synchronous resets take effect, and every clock gate is open because ``rst`` is ORed into its enable
   * - 1st and 2nd with ``rst_n`` high
     - the synchronizer releases after the 2nd
   * - 3rd and 4th with ``rst_n`` high
     - the reset copies rise after the 3rd, the distribution releases and ``rst`` falls after the 4th. The ports stay 0 because the credits, ``alc_free_count``, the grant register and the operand stage are still in reset
   * - 5th with ``rst_n`` high
     - credits and ``alc_free_count`` (32) are registered and the readies rise
   * - 6th with ``rst_n`` high
     - the first transfer can be accepted

The minimum pulse of 10 edges thus gives ``rst`` 6 edges high before ``rst_n`` rises, and ``rst`` stays high for 4 more edges after it. The two synchronizer edges are part of the pulse, so a pulse shorter than 10 edges can leave state that is not reset.

``csr_rst_n`` enters a ``drf_reset_sync`` on ``csr_clk`` in the register port. Its output, a flop, holds ``csr_ack`` at 0 from the second ``csr_clk`` edge of the reset and resets the register port side of the crossing only. The core side keeps the answer to an access that it has performed through a core reset: its answer flag and answer word have no reset and are cleared only by the fall of the synchronized request, so a core reset can neither drop nor repeat an access that was already performed. How a reset of either domain meets a register access in flight is given in the interface document (Resets).

While ``scan_mode`` is 1, each reset synchronizer passes its reset pin straight through, and the tester controls both domains' resets directly. The synchronizer's two edges then drop out, so every later step of the table comes two edges sooner.

Scan
----

Every flop has a synchronous reset or none, the reset synchronizers included, and every flop but the top's scan stage is a scan flop (``SDFHx1``). Its only output is inverted, so every flop of a chain inverts the data passing along it, and a chain of n scan flops inverts its data when n is odd. Chains hold at most 1,000 flops and each stays in one clock domain.

The partitions' chains end deep inside them, up to 500 um from the top's west edge, and the specification gives the scan ports 40% of the period in the functional mode as well. Each of the 29 partition chains therefore passes a scan stage at the top: one plain flop on ``clk`` between ``scan_in`` and the partition's scan input and one between the partition's scan output and ``scan_out``, each placed beside its port. A stage flop is a ``DFFHQN`` with an inverter, so it does not invert, and it lengthens its chain by one flop at each end. The stage flops are neither replaced by scan flops nor stitched into the top's own chains.

============ ============ ======== ================
Level        Domain       Chains   Flops at most
============ ============ ======== ================
each slice   ``clk``      6        6,000
control      ``clk``      5        5,000
top          ``clk``      6        6,000
top          ``csr_clk``  1        1,000
============ ============ ======== ================

The 36 chains run from ``scan_in[35:0]`` to ``scan_out[35:0]`` at the top, the slices' in 0 to 23, control's in 24 to 28, the top's own ``clk`` chains in 29 to 34 and the ``csr_clk`` chain in 35. Control has five chains because its 4,351 scan flops overfilled four. Scan flops are in the netlist before placement and count in utilization. The chains are stitched in the layout flow, so the RTL declares the scan ports with their outputs tied low. Every clock gate is open during shift because its test enable is ``scan_en``. The length, polarity and pin of each chain come from stitching and are recorded in runs/.

Floorplan
---------

Top level
~~~~~~~~~

The top is about 550 x 220 um (2.5:1). A strip about 12 um high along the south edge holds the top's operand and write-back stages, with the south pins in lane order under their slices. Above it, slices 0 to 3 stand in a row from west to east, each above its lanes, with channels of at most 10 um. A band across the north, as high as control, holds control in the middle, at most 10 um above the slices, the issue, release and allocation stages beside it under their north pins, and the register port with its synchronizers and the ``csr_clk`` tree at the west end. The west edge carries the register port beside the band. No cell stands beside slice 0, so the scan ports lie where their scan stages and partition pins are: those of the slices' and the top's ``clk`` chains by the south strip, and control's chains, the ``csr_clk`` chain, ``scan_en`` and ``scan_mode`` by the channel under control. The allocation pins lie between the issue pins and the clock corner, beside control's allocation pins at its west end. Exact outlines follow from the first synthesis, and the top's height is derived from the partitions' outlines (Outlines under Sizes and margins), never squeezed to fit. The top routes to M7, and over the partitions on M7 only.

Slice
~~~~~

A slice is about 130 x 136 um at 52% utilization. Its four macros stand along the north edge, upright, in two facing pairs: bank 0 mirrored and bank 1 upright around one pin channel, banks 2 and 3 in the same way around a second. A macro has all its pins on one side, ``rd_out`` at the lower end and the address, enables and clock at the upper end. Read data therefore leaves next to the logic below, and the address pins meet the command pins, which are on the slice's north edge in the pin channels. The collectors, crossbar, extract and write buffer fill the band below the macros, arranged by lane to match the south pins, where each lane's bits of ``opd_a``, ``opd_b``, ``opd_c`` and ``wb_data`` lie together. The slice routes to M6.

Control
~~~~~~~

Control is about 120 x 56 um at 54% utilization, with its scalar macro in the middle of its north edge. Its write-back inputs and credit, which face the top's south strip, and its command, dispatch and operand stage outputs are on the south edge. Every other input is on the north edge. Control routes to M6.

Utilization is the area of standard cells and macros over the core area on the placed database, with scan flops and clock gates in and before the clock tree.

Power grid
----------

The partitions have rails on M1 and M2 and straps on M5 and M6, with their supply pins on M6. The top adds straps on M7, M8 and M9 and is fed from bumps on M9, which the drop analysis takes as pads. Each rail's bumps are 50 um apart, and a bump of each rail stands over every slice's macro row. The top's M8 straps are 2.0 um wide with a pair every 10.8 um, and its M9 straps 2.0 um wide with a pair every 6.0 um (Supply drop under Sizes and margins). The kit allows M8 and M9 shapes at most 2.0 um wide (rules M8.W.5 and M9.W.5), and shapes that wide keep 1.0 um apart, so 6.0 um is the closest pitch of an M9 pair. The supplies are ``VDD`` and ``VSS``.

The static drop limit of 3% per rail is shared out as 2.4% for the top and 0.6% for each partition, because the drops add from bump to cell (Supply drop under Sizes and margins). Macro power is taken as 4 mW for each ``fakeram_256x128`` and 1 mW for the ``fakeram7_256x32``.

Sizes and margins
-----------------

Workload
~~~~~~~~

The workload that sets the 80% target runs on eight warps, 0, 2, 4, 5, 7, 9, 12 and 15, with 6, 2, 4, 5, 3, 4, 4 and 4 batches (all 32) and 32 threads each. Every register and scalar register is written before the measurement. The parameters are drawn uniformly unless the table says otherwise.

============================ ==========================================================================
Parameter                    Value
============================ ==========================================================================
issue                        an instruction offered on every edge, from a warp drawn among the eight
sources                      all three used; each scalar with 25% (one of 16 registers), else a vector register of the warp's batches
vector source size           subword with 10%, half-word or byte alike, any part, signed with 50%
write-backs                  one result for each instruction delivered, 4 to 9 cycles after its half 1
scalar write-backs           6% of results, word size, one of 16 registers
vector write-backs           both halves of a register of the warp; subword with 10%; lanes drawn at random with 3%, else all 16
``opd_ready``                low in 3% of cycles, drawn each cycle
measurement                  halves delivered per cycle over 3,000 cycles, after 300 cycles of warm-up
============================ ==========================================================================

The run then measures three more windows of 1,400 cycles with ``opd_ready`` high in 1 of 2, 19 of 20 and 4 of 7 cycles. Only windows with ``opd_ready`` high in at least 95% of cycles are held to the target.

Collector count
~~~~~~~~~~~~~~~

Peak is one three-source warp instruction every two cycles (0.5 a cycle), and the target is 80% of it (0.4 a cycle). A collector is held from edge 1 until its half 1 passes into control's ``opd_*`` command on edge 6, so for at least 5 cycles, and the credit loop through the issuer (the credit, the issuer's acceptance and the top's stage) keeps it idle for 2 more cycles before the next occupant arrives, so each instruction takes a collector for at least 7 cycles. By Little's law, N collectors at 0.4 instructions a cycle allow a mean hold of N / 0.4 cycles.

=========== ================== =================================
Collectors  Mean hold allowed  Cycles beyond the 7-cycle minimum
=========== ================== =================================
2           5                  none (at most 2 / 7 = 0.29 a cycle, 57% of peak)
3           7.5                0.5
4           10                 3
5           12.5               5.5
6           15                 8
=========== ================== =================================

Two collectors cannot reach the target. Three leave half a cycle for bank conflicts, estimated at about 0.8 cycles an instruction on the workload, and for queueing, which is too little. Four leave 3 cycles. The count is fixed after the first synthesis as the one whose cell total comes nearest 112,000 among those whose workload run reaches 80% of peak. The workload's ``throughput_pct`` at the chosen count and at the next smaller one is recorded in runs/ with that synthesis.

Bank bandwidth
~~~~~~~~~~~~~~

At peak an instruction needs 3 x 2 = 6 half-row reads and its result 2 half-row writes, 8 accesses every two cycles, and the four banks offer exactly 4 x 2 = 8. Peak is thus reachable only without conflicts and read-merge-writes, and the 80% target leaves a fifth of the bank cycles (0.8 a cycle) for them.

The workload has a quarter of its sources scalar and a tenth of its results subword. Taking three sources and one vector result for every instruction, an instruction needs 3 x 0.75 x 2 = 4.5 reads, 2 writes and 0.1 x 2 = 0.2 merge reads, 6.7 accesses in all. At 0.4 instructions a cycle that is 2.68 of the 4 bank accesses a cycle (67%). The scalar store has a single port as well and sees 3 x 0.25 x 0.4 = 0.3 reads a cycle, plus the scalar write-backs.

Rename lookup
~~~~~~~~~~~~~

Control's stage on edge 1 reads three of the 256 rename entries and then derives bank, row and collector. The three table reads are estimated at about 420 ps in LVT at SS. Setup is taken as about 35 ps.

================= ================ ====================================== ==============================
Split             Control's share  Less uncertainty (30 ps) and setup      Against the 420 ps lookup
================= ================ ====================================== ==============================
30/35/35          330 ps           265 ps                                  155 ps short
25/75             707 ps           642 ps                                  222 ps left for the rest
================= ================ ====================================== ==============================

The top's side keeps 236 ps including the wire. Its stage was estimated to need about 230 ps, which fits only with the issue, release and allocation stages placed beside control. Control's placed timing at SS on this path is the check, and it is recorded in runs/.

Outlines
~~~~~~~~

An outline is (macro area + standard-cell area) / utilization, with scan flops and clock gates in the cell area. A ``fakeram_256x128`` is 16.72 x 84.0 um (1,404.5 um²) and a ``fakeram7_256x32`` 8.36 x 42.0 um (351.1 um²). Read back from the planned outlines, the standard-cell area that they allow is:

======== ======================= ============ ================== ============ ================ ============== ===========
Level    Outline                 Utilization  Cells and macros   Macros       Standard cells   Planned cells  Mean cell
======== ======================= ============ ================== ============ ================ ============== ===========
slice    130 x 136 = 17,680 um²  52%          9,194 um²          5,618 um²    3,576 um²        21,000         0.170 um²
control  120 x 56 = 6,720 um²    54%          3,629 um²          351 um²      3,278 um²        19,000         0.173 um²
======== ======================= ============ ================== ============ ================ ============== ===========

The planned outlines thus allow about 0.17 um² a cell at both levels. The outlines are recomputed from the cell area of the first synthesis with scan flops, keeping their aspect ratios, and the measured areas and outlines are recorded in runs/. After the tree and repair, utilization reaches 59 to 68% in the slices and 61 to 70% in control.

The top's width holds four slices of 130 um (520 um) and leaves 30 um for the three channels and the east and west margins. Its height stacks the south strip, a slice, one channel and control, 12 + 136 + 10 + 56 = 214 um at most, which leaves at least 6 um at the north edge within 220 um. The partitions cover 4 x 17,680 + 6,720 = 77,440 um² of the top's 121,000 um² (64%). The south strip (12 x 550 = 6,600 um²) holds about 3,640 flops, for the two operand stage entries (2 x 1,547 bits) and the write-back stage (546 bits). At the ``SDFHx1`` footprint of 0.365 um² these take about 1,330 um², 20% of the strip, before the source selects.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The top's 250 ps and a partition's 300 ps add up to 550 ps of insertion, 45 ps inside the 595 ps limit. Skews of the two levels add in the worst case, so the 100 ps cap is shared in proportion to the insertion budgets: 100 x 250 / 550 = 45 ps for the top, over the partition clock pins and its own sinks, and 100 x 300 / 550 = 55 ps inside a partition. The macro clock pins' 40 ps lead is a planned offset, measured against its own target.

Supply drop
~~~~~~~~~~~

The drop at a cell is the top grid's drop from the bumps to its partition's supply pins plus the partition's own drop from those pins to the rail. The 3% limit per rail is therefore shared as 2.4% for the top and 0.6% for each partition. A partition's own drop is estimated near 0.2%, a third of its share.

The slices' macros draw 4 x 4 = 16 mW in each slice and 64 mW in all. Over a macro's footprint that is 4 mW / 1,404.5 um² = 2.85 W/mm², and over the macro row of the four slices (4 x 130 um x 84 um = 43,680 um²) 1.47 W/mm², before any standard cell. A top grid of this kind with bumps 50 um apart is estimated to drop about 2.7% at 1.6 W/mm². Scaled to 1.47 W/mm² that is about 2.5%, above the top's share, which is why a bump of each rail stands over every slice's macro row. A model of the placed top with each partition's power at its sign-off figure put the drop from the bumps at 3.5% on VDD and 4.2% on VSS with 1.6 um M8 and M9 straps every 21.6 um, because the current reaches the bumps along M8 and M9. With M8 at 2.0 um every 10.8 um it gave 1.5% to 1.9% with M9 at 8.0 um every 21.6 um (run ir-2158), which breaks M9's width rule, and 1.92% on VDD and 2.14% on VSS with M9 at 2.0 um every 6.0 um (run ir-0911), the grid that the top takes. Each level's drop is analysed at its first routed database and recorded in runs/.

Scan chain capacity
~~~~~~~~~~~~~~~~~~~

Storage sets most of a slice's flops. Each collector holds 3 x 2 x 128 = 768 bits, and each of the 8 write buffer slots, the landing register and its hold copy holds 136 (128 bits of data, 4 lanes, size and part).

=========== ================ ========================= ======= ================
Collectors  Collector flops  Write buffer and landing  Total   Chain capacity
=========== ================ ========================= ======= ================
4           3,072            1,360                     4,432   6,000
6           4,608            1,360                     5,968   6,000
=========== ================ ========================= ======= ================

At 6 collectors the slice's chains are nearly full before the command and dispatch registers are counted. Control's largest stores are the rename table (256 x 6 = 1,536 flops) and the release counters (32 x 10 = 320), inside its 5,000. The top's stages hold about 3,640 flops in 6,000.

ECO instance budget
~~~~~~~~~~~~~~~~~~~

The ECO may add, resize or move at most 4% of a level's instances, about 840 in a slice, 760 in control and 360 in the top at the planned sizes. The limit is taken from the instance count of each routed database.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 12 26 30 22 10

   * - Level
     - Configuration
     - Limits
     - Design
     - Modes
   * - top
     - ``signoff/drf_top.toml``
     - ``signoff/drf_top.limits.toml``
     - ``design.json``
     - ``func``, ``shift``
   * - lane slice
     - ``signoff/drf_slice.toml``
     - ``signoff/drf_slice.limits.toml``
     - ``designs/drf_slice.json``
     - ``func``, ``shift``
   * - control
     - ``signoff/drf_ctrl.toml``
     - ``signoff/drf_ctrl.limits.toml``
     - ``designs/drf_ctrl.json``
     - ``func``, ``shift``

The limits files hold the targets of this specification. The top's configuration takes the slice and control as hardened macros with their abstracts. The top's workload run prints ``FIGURE throughput_pct`` (percent of one three-source warp instruction every two cycles), which becomes ``bench_throughput_pct`` and must be at least 80. The latency run alone prints ``FIGURE first_operand_cycles``, the longest issue-to-first-operand latency of conflict-free instructions, which becomes ``bench_first_operand_cycles`` and must not exceed 7. The workload run does not print it because the command takes a figure from the workload run first.

The project's own scripts measure what the command does not.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Check
     - Target
     - Measured on
   * - utilization
     - 52% in the slices, 54% in control
     - each partition's placed database, before the tree
   * - channels, pin sides, macro orientation, routing layers
     - as under Floorplan, channels at most 10 um
     - each level's placed database
   * - scan chains
     - at most 1,000 flops, one clock domain
     - each level's database after stitching
   * - insertion delay and skew
     - 595 ps and 100 ps through the hierarchy, split as under Clock tree
     - routed databases
   * - flat timing across the hierarchy
     - setup and hold met in both modes
     - routed databases
   * - SLVT share
     - at most 35% of cells
     - each level
   * - idle standard-cell power, clocks on and no issue
     - at most 15% of full load
     - the block, the top with its partitions, with the workload's activity; each level's share is reported as information, since the requirements state the target as the parked SM's budget
   * - hold buffers
     - under 10% of cell area
     - each level
   * - scan shift simulation
     - a pattern passes through every chain with the chain's polarity
     - each level's scan netlist
   * - four-state reset simulation
     - no control output unknown after reset
     - the top, in Icarus
   * - ECO instance share
     - at most 4%
     - each level's ECO database

CI holds each level's placed design and the flow's settings to the floorplan and scan targets above.

Two Murphi models check, at the smallest size at which requests collide, the allocation, release and reuse of physical batches and the per-row order of reads, writes and read-merge-writes. They run with ``make model``, outside CI. Their results, the decisions their writer had to take and what each model leaves out are added here once they have run.

ECO
---

The next stepping tightens hold uncertainty to 10 ps and the maximum transition to 90 ps, and both revisions ship. The ECO is a script on each level's routed database. It freezes the macros, pins, power grid and clock-tree topology, adds, resizes or moves at most 4% of the level's instances, and is proved equivalent to the base netlist. Setup still closes and every other target holds. The partitions' revisions take three rounds and the top's four, each later round repairing on the extraction of the one before. In the top's last round a partition input that another partition drives takes a hold buffer at the top when the partitions' views give it under 12 ps of hold slack: on such a wire the two views' errors add, and flat timing read control's ``fill_slot`` inputs of slice 1 up to 10.9 ps worse than the views did in run rev-1819's revision.

The base RTL and scripts stay as they are, so that make rebuilds the base database, and any RTL or test change for the ECO is a patch in eco/ that make applies to a copy. Each level's ECO has its own sign-off configuration with the same limits, a ``[frozen]`` table and the tighter targets. The base flow keeps the ECO possible, and the first routed database of each level is measured against the ECO targets.
