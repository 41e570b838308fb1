Mirach-RF specification
=======================

Mirach-RF is the dynamically allocated vector register file of one processing block. What the ports and registers show is specified in the interface document; this document gives the design behind it.

Pipeline
--------

Edges are counted from the edge at which the top accepts an issue. Without bank conflicts the first operands leave on edge 6.

====== ======== ==========================================================================================
Edge   Level    Stage
====== ======== ==========================================================================================
0      top      issue stage captures the instruction
1      control  rename lookup, bank and row of each source, collector allocated, reads queued
2      control  bank arbiter result in the bank command registers (``cmd_*``), scalar read address
3      slice    slice command registers (all four slices receive the same commands)
4      slice    macro latches the row; control registers the dispatch select (``disp_*``)
5      slice    collector captures half 0 through bank select and extract; slice dispatch register loads
5      control  operand stage command (``opd_*`` of control) registered, scalar sources extracted
6      top      operand stage captures half 0, ``opd_valid`` rises
====== ======== ==========================================================================================

A read granted on edge g lands in its collector on edge g + 3. Control therefore registers a dispatch select for half h on edge t only when every used vector source of half h was granted on edge t - 2 or earlier and every scalar source's read address was registered on edge t - 2 or earlier. The dispatch select reaches the slices' dispatch registers on edge t + 1, and the top captures the selected collector's data on edge t + 2.

A write-back accepted on edge 0 reaches control and the slices' landing registers on edge 1. Control assigns it a write queue entry on edge 1 and sends ``fill_valid`` and ``fill_slot``, so the slices move it from the landing register into that write buffer slot on edge 2. The earliest grant is on edge 2 and the bank writes on edge 4.

A read-merge-write is granted twice. The read phase (``cmd_merge`` set) lands the row in the entry's write buffer slot on edge g + 3, merged with the new data by lane, size and part. The write phase writes the slot back. The row is locked from the read grant until the write grant.

Partition interfaces
--------------------

Every signal between levels is launched by a flop, and only the slices' operand outputs pass logic (the collector select) before the pin. The partitions take ``rst``, a synchronous active-high reset from the top's reset distribution.

Top to control
~~~~~~~~~~~~~~

The top's issue, release, allocation and write-back stages register each accepted port transfer and present it to control for exactly one cycle, with a valid. The issue stage packs the three sources into vectors: source a in the low bits (``iss_reg[7:0]``, ``iss_size[1:0]``, bit 0 of ``iss_used``), b next and c in the high bits. The write-back stage passes lane 0's word as ``wb_word``.

=========================== ======================================================================
Signal                      Meaning
=========================== ======================================================================
``iss_credit``              registered; the top's ``iss_ready`` is this, forced low in reset
``rel_credit``              registered; ``rel_ready``
``alc_req_credit``          registered; ``alc_req_ready``
``wb_credit``               registered; ``wb_ready``
``alc_gnt_push``            one-cycle pulse that loads the top's grant register
``alc_gnt_taken``           one-cycle pulse from the top, registered, after the launcher took the grant
``alc_free_count``          registered free batch count, forced to 0 in reset at the port
``reg_req``                 one-cycle pulse with ``reg_write``, ``reg_addr``, ``reg_wdata``
``reg_ack``                 registered one-cycle pulse with ``reg_rdata``, one or more cycles after ``reg_req``
=========================== ======================================================================

A credit is high only when control has room for every transfer that may still be on its way: the one that the top may accept on the next edge and any already in the top's stage. ``alc_req_credit`` is high only while the allocator is idle and no grant is outstanding.

Control to the slices
~~~~~~~~~~~~~~~~~~~~~

The bank command registers hold, for each bank b, one access. All four slices receive the same commands.

=========================== ======================================================================
Signal (bank b's field)     Meaning
=========================== ======================================================================
``cmd_valid[b]``            bank b performs an access on the slice's next edge but one
``cmd_write[b]``            write the write buffer slot ``cmd_slot`` to the row
``cmd_merge[b]``            read the row into write buffer slot ``cmd_slot`` and merge it
``cmd_row[8b+7:8b]``        row {P, r[3:2], half}
``cmd_slot``                write buffer slot, ``SLOT_W`` bits a bank
``cmd_col``                 collector of a plain read, ``COL_W`` bits a bank
``cmd_operand``             0 for a, 1 for b, 2 for c
``cmd_half``                collector half that the read fills
``cmd_size``, ``cmd_part``  extract of a plain read, two bits each a bank
``cmd_signed``              sign extension of a plain read
``fill_valid``, ``fill_slot`` move the landing register into this write buffer slot on the next edge
``disp_valid``              a dispatch select is offered
``disp_col``, ``disp_half`` the collector and half that the slices put on their operand outputs
=========================== ======================================================================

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

The top captures the offer on every edge at which ``opd_stage_ready`` was high and ``opd_valid`` is high. The operand stage has two entries, and ``opd_stage_ready`` is high when at most one is occupied after the edge. A collector is free again on the edge at which its half 1 passes into the operand stage.

Slices to the top
~~~~~~~~~~~~~~~~~

``opd_a``, ``opd_b`` and ``opd_c`` (128 bits each) are the selected collector half of the slice's four lanes, driven from the slice's dispatch register through the collector select.

Resets
~~~~~~

``rst_n`` enters a reset synchronizer in the top (two flops, asynchronous assertion). Its output forces the port readies, valids and ``alc_free_count`` to 0 at once. Two further registers form the distribution, and their output is ``rst`` of every partition and of the top's own logic. Every clock gate's functional enable is ORed with its domain's reset, so every flop sees clock edges during reset.
