module drf_ctrl_collect
  import drf_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    clk_free,
  input  logic                                    rst,
  input  logic                                    rst_port,
  input  logic                                    scan_en,

  // issue arrival with its rename lookup
  input  logic                                    iss_valid,
  input  logic [3:0]                              iss_warp,
  input  logic [5:0]                              iss_tag,
  input  logic [2:0]                              iss_used,
  input  logic [2:0]                              iss_scalar,
  input  logic [23:0]                             iss_reg,
  input  logic [5:0]                              iss_size,
  input  logic [5:0]                              iss_part,
  input  logic [2:0]                              iss_signed,
  input  logic [2:0]                              iss_mapped,
  input  logic [2:0][4:0]                         iss_batch,
  output logic                                    iss_credit,
  output logic                                    read_unmapped,

  // scalar reads taken by the store in the arrival cycle, unless held back
  output logic [2:0]                              arrival_claim,
  input  logic [2:0]                              arrival_pick,
  input  logic                                    arrival_blocked,

  // write queue, for reads that must follow an older write
  input  logic [WQ_DEPTH-1:0]                     entry_pending,
  input  logic [WQ_DEPTH-1:0]                     entry_done,
  input  logic [WQ_DEPTH-1:0]                     entry_scalar,
  input  logic [WQ_DEPTH-1:0]                     entry_half,
  input  logic [WQ_DEPTH-1:0][3:0]                entry_warp,
  input  logic [WQ_DEPTH-1:0][7:0]                entry_reg,

  // write-back arrival, and the write-back of the previous edge under check,
  // older than the issue of that edge
  input  logic [3:0]                              wb_warp,
  input  logic                                    wb_scalar,
  input  logic [7:0]                              wb_reg,
  input  logic                                    check_valid,
  input  logic [WQ_DEPTH-1:0]                     check_entry,

  // grants and release of a collector
  input  logic [NUM_COLLECTORS-1:0][2:0][1:0]     read_grant,
  input  logic                                    opd_stage_ready,
  input  logic [NUM_COLLECTORS-1:0]               collector_leaving,
  input  logic [NUM_COLLECTORS-1:0]               collector_draining,

  // collector records
  output logic [NUM_COLLECTORS-1:0]               collector_busy,
  output logic [NUM_COLLECTORS-1:0]               collector_alloc,
  output logic [NUM_COLLECTORS-1:0]               collector_new,
  output logic [NUM_COLLECTORS-1:0][3:0]          collector_warp,
  output logic [NUM_COLLECTORS-1:0][5:0]          collector_tag,
  output logic [NUM_COLLECTORS-1:0][2:0][1:0]     source_sel,
  output logic [NUM_COLLECTORS-1:0][2:0]          source_scalar,
  output logic [NUM_COLLECTORS-1:0][2:0][4:0]     source_batch,
  output logic [NUM_COLLECTORS-1:0][2:0][7:0]     source_reg,
  output logic [NUM_COLLECTORS-1:0][2:0][1:0]     source_size,
  output logic [NUM_COLLECTORS-1:0][2:0][1:0]     source_part,
  output logic [NUM_COLLECTORS-1:0][2:0]          source_signed,

  // read state
  output logic [NUM_COLLECTORS-1:0][2:0][1:0]     read_pending,
  output logic [NUM_COLLECTORS-1:0][2:0][1:0]     read_request,
  output logic [NUM_COLLECTORS-1:0][1:0]          half_ready,
  output logic [NUM_COLLECTORS-1:0]               reads_done,
  output logic [WQ_DEPTH-1:0]                     entry_needed,
  output logic [NUM_BATCHES-1:0]                  named_batches,
  output logic                                    active
);

  logic clk_state;

  drf_clock_gate u_gate_state (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_state)
  );

  // collector choice, lowest free index
  logic [NUM_COLLECTORS-1:0] free_first;

  always_comb begin
    free_first = '0;
    for (int c = NUM_COLLECTORS - 1; c >= 0; c--) begin
      if (!collector_busy[c]) begin
        free_first = '0;
        free_first[c] = 1'b1;
      end
    end
  end

  assign collector_alloc = iss_valid ? free_first : '0;

  // source decode on arrival
  logic [2:0]      need_read;
  logic [2:0][1:0] arrival_sel;

  for (genvar x = 0; x < 3; x++) begin : g_arrival
    assign need_read[x] = iss_used[x] & (iss_scalar[x] | iss_mapped[x]);
    assign arrival_sel[x] = !iss_used[x] ? SEL_ZERO : iss_scalar[x] ? SEL_SCALAR : iss_mapped[x] ? SEL_VECTOR : SEL_ZERO;
  end

  assign read_unmapped = iss_valid & (|(iss_used & ~iss_scalar & ~iss_mapped));

  // reads that arrive behind a queued write of the same register. A
  // write-back of the same edge is older as well, but its wait only takes
  // effect in the next cycle (read_incoming below).
  logic [2:0][WQ_DEPTH-1:0] arrival_queued;

  for (genvar x = 0; x < 3; x++) begin : g_arrival_wait
    for (genvar q = 0; q < WQ_DEPTH; q++) begin : g_entry
      logic stored_match;
      assign stored_match = (entry_scalar[q] == iss_scalar[x]) && entry_warp[q] == iss_warp && (iss_scalar[x] ? entry_reg[q][3:0] == iss_reg[8*x +: 4] : entry_reg[q] == iss_reg[8*x +: 8]);
      assign arrival_queued[x][q] = entry_pending[q] & stored_match;
    end
  end

  // a scalar source may be read on arrival when no write of its register is
  // queued. The store also holds the read back when a scalar write-back of
  // the same warp arrives on the same edge.
  for (genvar x = 0; x < 3; x++) begin : g_arrival_claim
    assign arrival_claim[x] = iss_used[x] & iss_scalar[x] & ~(|arrival_queued[x]);
  end

  // records, loaded on allocation
  for (genvar c = 0; c < NUM_COLLECTORS; c++) begin : g_record
    logic                clk_record;
    logic [3:0]          warp_q;
    logic [5:0]          tag_q;
    logic [2:0][1:0]     sel_q;
    logic [2:0]          scalar_q;
    logic [2:0][4:0]     batch_q;
    logic [2:0][7:0]     reg_q;
    logic [2:0][1:0]     size_q;
    logic [2:0][1:0]     part_q;
    logic [2:0]          signed_q;

    drf_clock_gate u_gate_record (
      .clk         (clk),
      .enable      (rst | collector_alloc[c]),
      .test_enable (scan_en),
      .gated_clk   (clk_record)
    );

    always_ff @(posedge clk_record) begin
      warp_q <= iss_warp;
      tag_q <= iss_tag;
      sel_q <= arrival_sel;
      scalar_q <= iss_scalar;
      batch_q <= iss_batch;
      reg_q <= iss_reg;
      size_q <= iss_size;
      part_q <= iss_part;
      signed_q <= iss_signed;
    end

    assign collector_warp[c] = warp_q;
    assign collector_tag[c] = tag_q;
    assign source_sel[c] = sel_q;
    assign source_scalar[c] = scalar_q;
    assign source_batch[c] = batch_q;
    assign source_reg[c] = reg_q;
    assign source_size[c] = size_q;
    assign source_part[c] = part_q;
    assign source_signed[c] = signed_q;
  end

  // read state: pending until granted, then granted for one cycle, then
  // done. A scalar read counts as done on its grant edge because the
  // dispatch can take its value straight from the store's extract.
  logic [NUM_COLLECTORS-1:0][2:0][1:0]          read_granted;
  logic [NUM_COLLECTORS-1:0][2:0][1:0]          read_done;
  logic [NUM_COLLECTORS-1:0][2:0][WQ_DEPTH-1:0] read_wait;
  logic [NUM_COLLECTORS-1:0][2:0][WQ_DEPTH-1:0] read_incoming;
  logic [NUM_COLLECTORS-1:0][2:0][WQ_DEPTH-1:0] read_wait_now;
  logic [NUM_COLLECTORS-1:0]                    busy_next;

  // the collector taken on the previous edge waits for the write-back of
  // that edge when it names the same register. The two are compared on
  // arrival, so that the check cycle starts from a flop.
  logic [2:0] incoming_match;
  logic [2:0] incoming_match_q;

  for (genvar x = 0; x < 3; x++) begin : g_incoming_match
    assign incoming_match[x] = (iss_scalar[x] == wb_scalar) && iss_warp == wb_warp && (wb_scalar ? iss_reg[8*x +: 4] == wb_reg[3:0] : iss_reg[8*x +: 8] == wb_reg);
  end

  always_ff @(posedge clk_state) begin
    incoming_match_q <= incoming_match;
  end

  for (genvar c = 0; c < NUM_COLLECTORS; c++) begin : g_incoming
    for (genvar x = 0; x < 3; x++) begin : g_source
      assign read_incoming[c][x] = (collector_new[c] & check_valid & incoming_match_q[x]) ? check_entry : '0;
      assign read_wait_now[c][x] = read_wait[c][x] | read_incoming[c][x];
    end
  end

  assign busy_next = (opd_stage_ready ? collector_busy & ~collector_leaving : collector_busy) | collector_alloc;

  // next read state of the low half, worked out for both outcomes of the
  // late scalar write-back hold, and the write waits ahead of the late grants
  logic [NUM_COLLECTORS-1:0][2:0][1:0]          pending_low_next;
  logic [NUM_COLLECTORS-1:0][2:0][1:0]          granted_low_next;
  logic [NUM_COLLECTORS-1:0][2:0][1:0]          done_low_next;
  logic [NUM_COLLECTORS-1:0][2:0][WQ_DEPTH-1:0] wait_kept;

  for (genvar c = 0; c < NUM_COLLECTORS; c++) begin : g_low
    for (genvar x = 0; x < 3; x++) begin : g_source
      for (genvar blocked = 0; blocked < 2; blocked++) begin : g_blocked
        logic granted;
        assign granted = blocked == 0 && arrival_pick[x];
        assign pending_low_next[c][x][blocked] = collector_alloc[c] ? need_read[x] & ~granted : read_pending[c][x][0] & ~read_grant[c][x][0];
        assign granted_low_next[c][x][blocked] = collector_alloc[c] ? granted : read_grant[c][x][0];
        assign done_low_next[c][x][blocked] = collector_alloc[c] ? ~need_read[x] | granted : read_done[c][x][0] | read_granted[c][x][0] | (source_scalar[c][x] & read_grant[c][x][0]);
      end
      assign wait_kept[c][x] = collector_alloc[c] ? arrival_queued[x] : read_wait_now[c][x];
    end
  end

  always_ff @(posedge clk_state) begin
    if (rst) begin
      collector_busy <= '0;
      collector_new <= '0;
      read_pending <= '0;
      read_granted <= '0;
      read_done <= '0;
      read_wait <= '0;
    end else begin
      collector_busy <= busy_next;
      collector_new <= collector_alloc;
      for (int c = 0; c < NUM_COLLECTORS; c++) begin
        for (int x = 0; x < 3; x++) begin
          read_pending[c][x][0] <= pending_low_next[c][x][arrival_blocked];
          read_granted[c][x][0] <= granted_low_next[c][x][arrival_blocked];
          read_done[c][x][0] <= done_low_next[c][x][arrival_blocked];
          if (collector_alloc[c]) begin
            read_pending[c][x][1] <= need_read[x] & ~iss_scalar[x];
            read_granted[c][x][1] <= 1'b0;
            read_done[c][x][1] <= ~need_read[x] | iss_scalar[x];
          end else begin
            read_pending[c][x][1] <= read_pending[c][x][1] & ~read_grant[c][x][1];
            read_granted[c][x][1] <= read_grant[c][x][1];
            read_done[c][x][1] <= read_done[c][x][1] | read_granted[c][x][1] | (source_scalar[c][x] & read_grant[c][x][1]);
          end
          read_wait[c][x] <= wait_kept[c][x] & ~entry_done;
        end
      end
    end
  end

  // a read may go once no older write of its row is queued
  logic [NUM_COLLECTORS-1:0][2:0][1:0][WQ_DEPTH-1:0] read_blocker;

  for (genvar c = 0; c < NUM_COLLECTORS; c++) begin : g_request
    for (genvar x = 0; x < 3; x++) begin : g_source
      for (genvar h = 0; h < 2; h++) begin : g_half
        logic [WQ_DEPTH-1:0] half_match;
        assign half_match = entry_scalar | (h == 1 ? entry_half : ~entry_half);
        assign read_blocker[c][x][h] = read_pending[c][x][h] ? read_wait_now[c][x] & half_match : '0;
        assign read_request[c][x][h] = read_pending[c][x][h] & ~(|read_blocker[c][x][h]) & ~collector_draining[c];
      end
    end
  end

  // writes that hold up a queued read
  always_comb begin
    entry_needed = '0;
    for (int c = 0; c < NUM_COLLECTORS; c++) begin
      for (int x = 0; x < 3; x++) begin
        entry_needed = entry_needed | read_blocker[c][x][0] | read_blocker[c][x][1];
      end
    end
  end

  // a half may dispatch once every vector read of it was granted two edges
  // ago and every scalar read one edge ago. A scalar source counts for both
  // halves through its single read.
  for (genvar c = 0; c < NUM_COLLECTORS; c++) begin : g_ready
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [2:0] source_ready;
      for (genvar x = 0; x < 3; x++) begin : g_source
        assign source_ready[x] = read_done[c][x][h] & read_done[c][x][0];
      end
      assign half_ready[c][h] = &source_ready;
    end
    assign reads_done[c] = ~(|read_pending[c]) & ~(|read_granted[c]);
  end

  // batches still named by a read
  always_comb begin
    named_batches = '0;
    for (int c = 0; c < NUM_COLLECTORS; c++) begin
      for (int x = 0; x < 3; x++) begin
        if (!source_scalar[c][x] && (|(read_pending[c][x] | read_granted[c][x]))) begin
          named_batches[source_batch[c][x]] = 1'b1;
        end
      end
    end
  end

  // credit, room for the issue already in flight and the next one
  // both outcomes of the late opd_stage_ready are counted ahead
  logic [NUM_COLLECTORS-1:0] busy_held;
  logic [NUM_COLLECTORS-1:0] busy_left;
  logic [3:0]                free_held;
  logic [3:0]                free_left;

  assign busy_held = collector_busy | collector_alloc;
  assign busy_left = (collector_busy & ~collector_leaving) | collector_alloc;

  always_comb begin
    free_held = '0;
    free_left = '0;
    for (int c = 0; c < NUM_COLLECTORS; c++) begin
      free_held = free_held + {3'b000, ~busy_held[c]};
      free_left = free_left + {3'b000, ~busy_left[c]};
    end
  end

  always_ff @(posedge clk_free) begin
    if (rst_port) begin
      iss_credit <= 1'b0;
    end else if (opd_stage_ready) begin
      iss_credit <= free_left >= (4'd1 + {3'b000, iss_credit});
    end else begin
      iss_credit <= free_held >= (4'd1 + {3'b000, iss_credit});
    end
  end

  assign active = (|collector_busy) | ~iss_credit;

endmodule
