module drf_ctrl_wqueue
  import drf_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    clk_free,
  input  logic                                    rst,
  input  logic                                    rst_port,
  input  logic                                    scan_en,

  // write-back arrival
  input  logic                                    wb_valid,
  input  logic [3:0]                              wb_warp,
  input  logic                                    wb_scalar,
  input  logic [7:0]                              wb_reg,
  input  logic                                    wb_half,
  input  logic [1:0]                              wb_size,
  input  logic [15:0]                             wb_lanes,
  input  logic [31:0]                             wb_word,

  // entry under check in the cycle after arrival, with its rename lookup
  output logic                                    check_valid,
  output logic [WQ_DEPTH-1:0]                     check_entry,
  output logic [3:0]                              check_warp,
  output logic [3:0]                              check_logical,
  input  logic                                    check_mapped,
  input  logic [4:0]                              check_batch,

  output logic                                    wb_credit,
  output logic                                    fill_valid,
  output logic [SLOT_W-1:0]                       fill_slot,
  output logic                                    write_unmapped,
  output logic                                    scalar_size,

  // collector reads, for writes that must follow an older read
  input  logic [NUM_COLLECTORS-1:0]               collector_new,
  input  logic [NUM_COLLECTORS-1:0][3:0]          collector_warp,
  input  logic [NUM_COLLECTORS-1:0][2:0]          source_scalar,
  input  logic [NUM_COLLECTORS-1:0][2:0][7:0]     source_reg,
  input  logic [NUM_COLLECTORS-1:0][2:0][1:0]     read_pending,
  input  logic [NUM_COLLECTORS-1:0][2:0][1:0]     read_grant,

  // grant of the entry's current access
  input  logic [WQ_DEPTH-1:0]                     entry_grant,

  // entries
  output logic [WQ_DEPTH-1:0]                     entry_insert,
  output logic [WQ_DEPTH-1:0]                     entry_pending,
  output logic [WQ_DEPTH-1:0]                     entry_done,
  output logic [WQ_DEPTH-1:0]                     entry_request,
  output logic [WQ_DEPTH-1:0]                     entry_merge_read,
  output logic [WQ_DEPTH-1:0]                     entry_scalar,
  output logic [WQ_DEPTH-1:0]                     entry_half,
  output logic [WQ_DEPTH-1:0][3:0]                entry_warp,
  output logic [WQ_DEPTH-1:0][7:0]                entry_reg,
  output logic [WQ_DEPTH-1:0][4:0]                entry_batch,
  output logic [WQ_DEPTH-1:0][31:0]               entry_word,
  output logic                                    write_urgent,
  output logic [NUM_BATCHES-1:0]                  named_batches,
  output logic                                    active
);

  logic clk_state;

  // the queue hangs on the free root and sees every edge, since the write-back valid arrives too
  // late for any gate's enable
  drf_clock_gate u_gate_state (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_state)
  );

  // arrival: every write-back takes the lowest free entry, whose record
  // follows the write-back inputs while it is free. Nothing else is decoded
  // in this cycle, because the write-back inputs arrive late. The scalar size
  // check, the merge decode, the rename lookup and the row waits all follow
  // in the check cycle.
  logic [WQ_DEPTH-1:0] entry_busy;
  logic [WQ_DEPTH-1:0] entry_alloc;
  logic [WQ_DEPTH-1:0] free_first;
  logic [SLOT_W-1:0]   free_index;

  always_comb begin
    free_first = '0;
    free_index = '0;
    for (int q = WQ_DEPTH - 1; q >= 0; q--) begin
      if (!entry_busy[q]) begin
        free_first = '0;
        free_first[q] = 1'b1;
        free_index = SLOT_W'(q);
      end
    end
  end

  assign entry_alloc = wb_valid ? free_first : '0;

  always_ff @(posedge clk_state) begin
    if (rst) begin
      fill_valid <= 1'b0;
      fill_slot <= '0;
      check_valid <= 1'b0;
      check_entry <= '0;
    end else begin
      fill_valid <= wb_valid & ~wb_scalar;
      fill_slot <= free_index;
      check_valid <= wb_valid;
      check_entry <= free_first;
    end
  end

  logic        check_scalar;
  logic [7:0]  check_reg;
  logic        check_half;
  logic [1:0]  check_size;
  logic [15:0] check_lanes;

  always_ff @(posedge clk_state) begin
    check_scalar <= wb_scalar;
    check_warp <= wb_warp;
    check_reg <= wb_reg;
    check_half <= wb_half;
    check_size <= wb_size;
    check_lanes <= wb_lanes;
  end

  assign check_logical = check_reg[7:4];

  // check: a scalar write that is not a word, or a vector write to an
  // unmapped batch, leaves its entry again
  logic                word_size;
  logic                check_merge;
  logic                check_pass;
  logic [WQ_DEPTH-1:0] checked;
  logic [WQ_DEPTH-1:0] activate;
  logic [WQ_DEPTH-1:0] drop;

  assign word_size = check_size == SIZE_WORD || check_size == 2'd3;
  assign check_merge = ~check_scalar & ~(word_size & (&check_lanes));
  assign check_pass = check_scalar ? word_size : check_mapped;
  assign checked = check_valid ? check_entry : '0;
  assign activate = check_pass ? checked : '0;
  assign drop = check_pass ? '0 : checked;
  assign write_unmapped = check_valid & ~check_scalar & ~check_mapped;
  assign scalar_size = check_valid & check_scalar & ~word_size;
  assign entry_insert = checked;

  logic [WQ_DEPTH-1:0][4:0] batch_q;
  logic [WQ_DEPTH-1:0]      entry_merge;

  always_ff @(posedge clk_state) begin
    for (int q = 0; q < WQ_DEPTH; q++) begin
      if (activate[q]) begin
        batch_q[q] <= check_batch;
        entry_merge[q] <= check_merge;
      end
    end
  end

  assign entry_batch = batch_q;

  // older reads of the same row, where a scalar read counts as half 0. The
  // collector taken on the arrival edge is younger and waits for this entry.
  logic                           read_half;
  logic [NUM_COLLECTORS-1:0][2:0] check_match;
  logic [NUM_COLLECTORS-1:0][2:0] arrival_wait_read;

  assign read_half = check_scalar ? 1'b0 : check_half;

  for (genvar c = 0; c < NUM_COLLECTORS; c++) begin : g_arrival_read
    for (genvar x = 0; x < 3; x++) begin : g_source
      assign check_match[c][x] = (source_scalar[c][x] == check_scalar) && collector_warp[c] == check_warp && (check_scalar ? source_reg[c][x][3:0] == check_reg[3:0] : source_reg[c][x] == check_reg);
      assign arrival_wait_read[c][x] = check_match[c][x] & ~collector_new[c] & read_pending[c][x][read_half];
    end
  end

  // older writes of the same row
  logic [WQ_DEPTH-1:0] arrival_wait_entry;

  for (genvar q = 0; q < WQ_DEPTH; q++) begin : g_arrival_entry
    logic match;
    assign match = (entry_scalar[q] == check_scalar) && entry_warp[q] == check_warp && (check_scalar ? entry_reg[q][3:0] == check_reg[3:0] : entry_reg[q] == check_reg && entry_half[q] == check_half);
    assign arrival_wait_entry[q] = match & entry_pending[q] & ~check_entry[q];
  end

  // entry records, loaded from the write-back inputs on every edge while the
  // entry is the next free one
  for (genvar q = 0; q < WQ_DEPTH; q++) begin : g_record
    logic        clk_record;
    logic        scalar_q;
    logic        half_q;
    logic [3:0]  warp_q;
    logic [7:0]  reg_q;
    logic [31:0] word_q;

    drf_clock_gate u_gate_record (
      .clk         (clk),
      .enable      (rst | free_first[q]),
      .test_enable (scan_en),
      .gated_clk   (clk_record)
    );

    always_ff @(posedge clk_record) begin
      scalar_q <= wb_scalar;
      half_q <= wb_half;
      warp_q <= wb_warp;
      reg_q <= wb_reg;
      word_q <= wb_word;
    end

    assign entry_scalar[q] = scalar_q;
    assign entry_half[q] = half_q & ~scalar_q;
    assign entry_warp[q] = warp_q;
    assign entry_reg[q] = reg_q;
    assign entry_word[q] = word_q;
  end

  // phases: first access (merge read or plain write), merge write, drain
  logic [WQ_DEPTH-1:0]                           first_pending;
  logic [WQ_DEPTH-1:0]                           second_pending;
  logic [WQ_DEPTH-1:0]                           drain;
  logic [WQ_DEPTH-1:0][1:0]                      delay;
  logic [WQ_DEPTH-1:0][NUM_COLLECTORS-1:0][2:0]  wait_read;
  logic [WQ_DEPTH-1:0][WQ_DEPTH-1:0]             wait_entry;
  logic [WQ_DEPTH-1:0]                           merge_granted;
  logic [WQ_DEPTH-1:0]                           busy_next;

  assign entry_merge_read = first_pending & entry_merge;
  assign merge_granted = entry_grant & entry_merge_read;
  assign entry_done = (entry_grant & ~entry_merge_read) | drop;
  assign entry_pending = first_pending | second_pending | checked;
  assign busy_next = (entry_busy & ~drain & ~drop) | entry_alloc;

  // waits ahead of the late grants, which clear them last
  logic [WQ_DEPTH-1:0][NUM_COLLECTORS-1:0][2:0]  wait_read_kept;
  logic [WQ_DEPTH-1:0][NUM_COLLECTORS-1:0][2:0]  wait_read_granted;
  logic [WQ_DEPTH-1:0][WQ_DEPTH-1:0]             wait_entry_kept;

  for (genvar q = 0; q < WQ_DEPTH; q++) begin : g_wait
    logic wait_half;
    assign wait_half = checked[q] ? read_half : entry_half[q];
    assign wait_read_kept[q] = checked[q] ? arrival_wait_read : wait_read[q];
    assign wait_entry_kept[q] = checked[q] ? arrival_wait_entry : wait_entry[q];
    for (genvar c = 0; c < NUM_COLLECTORS; c++) begin : g_collector
      for (genvar x = 0; x < 3; x++) begin : g_source
        assign wait_read_granted[q][c][x] = read_grant[c][x][wait_half];
      end
    end
  end

  always_ff @(posedge clk_state) begin
    if (rst) begin
      entry_busy <= '0;
      first_pending <= '0;
      second_pending <= '0;
      drain <= '0;
      delay <= '0;
      wait_read <= '0;
      wait_entry <= '0;
    end else begin
      entry_busy <= busy_next;
      for (int q = 0; q < WQ_DEPTH; q++) begin
        first_pending[q] <= (first_pending[q] & ~entry_grant[q]) | activate[q];
        second_pending[q] <= (second_pending[q] & ~entry_grant[q]) | merge_granted[q];
        drain[q] <= entry_grant[q] & ~entry_merge_read[q];
        // the merged row lands in the slot three edges after the read grant
        if (merge_granted[q]) begin
          delay[q] <= 2'd2;
        end else if (delay[q] != 2'd0) begin
          delay[q] <= delay[q] - 2'd1;
        end
        wait_read[q] <= wait_read_kept[q] & ~wait_read_granted[q];
        wait_entry[q] <= wait_entry_kept[q] & ~entry_done;
      end
    end
  end

  // a write may go once every older access of its row has gone. The second
  // phase of a merge holds the row and only waits for the merged data.
  for (genvar q = 0; q < WQ_DEPTH; q++) begin : g_request
    assign entry_request[q] = (first_pending[q] & ~(|wait_read[q]) & ~(|wait_entry[q])) | (second_pending[q] & delay[q] == 2'd0);
  end

  // batches still named by a queued write
  always_comb begin
    named_batches = '0;
    for (int q = 0; q < WQ_DEPTH; q++) begin
      if (entry_busy[q] && !entry_scalar[q] && !(check_valid && check_entry[q])) begin
        named_batches[entry_batch[q]] = 1'b1;
      end
    end
  end

  // credit
  // both outcomes of an arrival and of the check are counted ahead, so that
  // the late wb_valid and rename lookup only select between them
  logic [WQ_DEPTH-1:0] kept_pass;
  logic [WQ_DEPTH-1:0] kept_drop;
  logic [1:0][4:0]     free_count;
  logic [1:0]          room_idle_for;
  logic [1:0]          room_taken_for;
  logic                room_idle;
  logic                room_taken;

  assign kept_pass = entry_busy & ~drain;
  assign kept_drop = kept_pass & ~checked;

  always_comb begin
    free_count = '0;
    for (int q = 0; q < WQ_DEPTH; q++) begin
      free_count[1] = free_count[1] + {4'b0000, ~kept_pass[q]};
      free_count[0] = free_count[0] + {4'b0000, ~kept_drop[q]};
    end
  end

  for (genvar pass = 0; pass < 2; pass++) begin : g_room
    assign room_idle_for[pass] = free_count[pass] >= (5'd1 + {4'b0000, wb_credit});
    assign room_taken_for[pass] = (&entry_busy) ? room_idle_for[pass] : free_count[pass] >= (5'd2 + {4'b0000, wb_credit});
  end

  assign room_idle = room_idle_for[check_pass];
  assign room_taken = room_taken_for[check_pass];

  always_ff @(posedge clk_free) begin
    if (rst_port) begin
      wb_credit <= 1'b0;
    end else begin
      wb_credit <= wb_valid ? room_taken : room_idle;
    end
  end

  // writes give way to reads until the queue is full
  assign write_urgent = &entry_busy;

  assign active = (|entry_busy) | fill_valid | ~wb_credit;

endmodule
