module drf_ctrl_release
  import drf_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    clk_free,
  input  logic                                    rst,
  input  logic                                    rst_port,
  input  logic                                    scan_en,

  // release arrival
  input  logic                                    rel_valid,
  input  logic [3:0]                              rel_warp,
  input  logic [31:0]                             rel_threads,
  input  logic [2:0]                              rel_segment,
  input  logic [31:0]                             rel_regs,
  input  logic                                    rel_exit,
  output logic                                    rel_credit,

  // older issues of the warp, including one accepted on the same edge
  input  logic [3:0]                              iss_warp,
  input  logic [NUM_COLLECTORS-1:0]               collector_alloc,
  input  logic [NUM_COLLECTORS-1:0]               collector_busy,
  input  logic [NUM_COLLECTORS-1:0][3:0]          collector_warp,
  input  logic [NUM_COLLECTORS-1:0]               reads_done,

  // rename row of the warp at the head
  output logic [3:0]                              row_warp,
  input  logic [15:0]                             row_valid,
  input  logic [15:0][4:0]                        row_batch,
  output logic                                    clear_write,
  output logic [3:0]                              clear_warp,
  output logic [15:0]                             clear_mask,

  // counters set by the allocator
  input  logic                                    count_write,
  input  logic [4:0]                              count_batch,
  input  logic [9:0]                              count_value,

  // batches freed, to the pending set
  output logic [NUM_BATCHES-1:0]                  free_set,

  // the allocator and the release unit never change the table together
  input  logic                                    alloc_taking,
  output logic                                    release_engaged,
  output logic [NUM_WARPS-1:0]                    release_queued,

  output logic                                    release_unmapped,
  output logic                                    release_saturated,
  output logic                                    active
);

  logic clk_state;

  drf_clock_gate u_gate_state (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_state)
  );

  // arrival: counts instead of masks
  logic [3:0][3:0]           arrival_threads;
  logic [4:0]                arrival_low;
  logic [4:0]                arrival_high;
  logic [NUM_COLLECTORS-1:0] arrival_wait;

  logic [5:0] low_count;
  logic [5:0] high_count;

  // the thread count is kept in quarters and added in the look step
  for (genvar part = 0; part < 4; part++) begin : g_count_threads
    logic [3:0][1:0] pair_count;
    logic [1:0][2:0] nibble_count;

    for (genvar i = 0; i < 4; i++) begin : g_pair
      assign pair_count[i] = {1'b0, rel_threads[8*part+2*i]} + {1'b0, rel_threads[8*part+2*i+1]};
    end

    for (genvar i = 0; i < 2; i++) begin : g_nibble
      assign nibble_count[i] = {1'b0, pair_count[2*i]} + {1'b0, pair_count[2*i+1]};
    end

    assign arrival_threads[part] = {1'b0, nibble_count[0]} + {1'b0, nibble_count[1]};
  end

  drf_ctrl_popcount u_count_low (
    .bits  ({16'd0, rel_regs[15:0]}),
    .count (low_count)
  );

  drf_ctrl_popcount u_count_high (
    .bits  ({16'd0, rel_regs[31:16]}),
    .count (high_count)
  );

  assign arrival_low = low_count[4:0];
  assign arrival_high = high_count[4:0];

  for (genvar c = 0; c < NUM_COLLECTORS; c++) begin : g_arrival_wait
    assign arrival_wait[c] = (collector_busy[c] & ~reads_done[c] & (collector_warp[c] == rel_warp)) | (collector_alloc[c] & (iss_warp == rel_warp));
  end

  // two-entry queue, head in entry 0
  logic [1:0]                          queue_valid;
  logic [1:0][3:0]                     queue_warp;
  logic [1:0][2:0]                     queue_segment;
  logic [1:0]                          queue_exit;
  logic [1:0][3:0][3:0]                queue_threads;
  logic [1:0][4:0]                     queue_low;
  logic [1:0][4:0]                     queue_high;
  logic [1:0][NUM_COLLECTORS-1:0]      queue_wait;
  logic                                pop;
  logic [1:0]                          kept_valid;
  logic [1:0][NUM_COLLECTORS-1:0]      kept_wait;
  logic [1:0]                          push_slot;

  assign kept_wait[0] = queue_wait[0] & ~reads_done;
  assign kept_wait[1] = queue_wait[1] & ~reads_done;
  assign kept_valid = pop ? {1'b0, queue_valid[1]} : queue_valid;
  assign push_slot[0] = rel_valid & ~kept_valid[0];
  assign push_slot[1] = rel_valid & kept_valid[0];

  always_ff @(posedge clk_state) begin
    if (rst) begin
      queue_valid <= '0;
      queue_wait <= '0;
    end else begin
      queue_valid <= kept_valid | push_slot;
      if (push_slot[0]) begin
        queue_wait[0] <= arrival_wait;
      end else if (pop) begin
        queue_wait[0] <= kept_wait[1];
      end else begin
        queue_wait[0] <= kept_wait[0];
      end
      if (push_slot[1]) begin
        queue_wait[1] <= arrival_wait;
      end else begin
        queue_wait[1] <= kept_wait[1];
      end
    end
  end

  always_ff @(posedge clk_state) begin
    if (push_slot[0]) begin
      queue_warp[0] <= rel_warp;
      queue_segment[0] <= rel_segment;
      queue_exit[0] <= rel_exit;
      queue_threads[0] <= arrival_threads;
      queue_low[0] <= arrival_low;
      queue_high[0] <= arrival_high;
    end else if (pop) begin
      queue_warp[0] <= queue_warp[1];
      queue_segment[0] <= queue_segment[1];
      queue_exit[0] <= queue_exit[1];
      queue_threads[0] <= queue_threads[1];
      queue_low[0] <= queue_low[1];
      queue_high[0] <= queue_high[1];
    end
    if (push_slot[1]) begin
      queue_warp[1] <= rel_warp;
      queue_segment[1] <= rel_segment;
      queue_exit[1] <= rel_exit;
      queue_threads[1] <= arrival_threads;
      queue_low[1] <= arrival_low;
      queue_high[1] <= arrival_high;
    end
  end

  // warps with a queued release or exit
  always_comb begin
    release_queued = '0;
    for (int e = 0; e < 2; e++) begin
      if (queue_valid[e]) begin
        release_queued[queue_warp[e]] = 1'b1;
      end
    end
  end

  // credit
  logic [1:0] free_slots;

  assign free_slots = 2'd2 - {1'b0, kept_valid[0] | push_slot[0]} - {1'b0, kept_valid[1] | push_slot[1]};

  always_ff @(posedge clk_free) begin
    if (rst_port) begin
      rel_credit <= 1'b0;
    end else begin
      rel_credit <= free_slots >= (2'd1 + {1'b0, rel_credit});
    end
  end

  // steps: look up the row, select the two batches and their counters, apply
  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_LOOK,
    STEP_SELECT,
    STEP_APPLY
  } step_t;

  step_t step;
  logic  start;

  assign start = step == STEP_IDLE && queue_valid[0] && queue_wait[0] == '0 && !alloc_taking;
  assign release_engaged = step != STEP_IDLE || start;
  assign pop = step == STEP_APPLY;
  assign row_warp = queue_warp[0];

  always_ff @(posedge clk_state) begin
    if (rst) begin
      step <= STEP_IDLE;
    end else begin
      case (step)
        STEP_IDLE:   step <= start ? STEP_LOOK : STEP_IDLE;
        STEP_LOOK:   step <= STEP_SELECT;
        STEP_SELECT: step <= STEP_APPLY;
        default:     step <= STEP_IDLE;
      endcase
    end
  end

  // look: the warp row and the two decreases
  logic [15:0]      look_valid;
  logic [15:0][4:0] look_batch;
  logic [9:0]       look_decrease_low;
  logic [9:0]       look_decrease_high;
  logic [5:0]       look_threads;

  assign look_threads = (6'(queue_threads[0][0]) + 6'(queue_threads[0][1])) + (6'(queue_threads[0][2]) + 6'(queue_threads[0][3]));

  always_ff @(posedge clk_state) begin
    if (step == STEP_LOOK) begin
      look_valid <= row_valid;
      look_batch <= row_batch;
      look_decrease_low <= 10'(look_threads * queue_low[0]);
      look_decrease_high <= 10'(look_threads * queue_high[0]);
    end
  end

  // select
  logic [3:0]                  logical_low;
  logic [3:0]                  logical_high;
  logic [NUM_BATCHES-1:0][9:0] counter;
  logic [NUM_BATCHES-1:0]      exit_batches;
  logic                        select_valid_low;
  logic                        select_valid_high;
  logic [4:0]                  select_batch_low;
  logic [4:0]                  select_batch_high;
  logic [9:0]                  select_count_low;
  logic [9:0]                  select_count_high;
  logic [NUM_BATCHES-1:0]      select_exit_batches;

  assign logical_low = {queue_segment[0], 1'b0};
  assign logical_high = {queue_segment[0], 1'b1};

  always_comb begin
    exit_batches = '0;
    for (int l = 0; l < 16; l++) begin
      if (look_valid[l]) begin
        exit_batches[look_batch[l]] = 1'b1;
      end
    end
  end

  logic [15:0]            low_select;
  logic [15:0]            high_select;
  logic                   entry_valid_low;
  logic                   entry_valid_high;
  logic [4:0]             entry_batch_low;
  logic [4:0]             entry_batch_high;
  logic [NUM_BATCHES-1:0] batch_select_low;
  logic [NUM_BATCHES-1:0] batch_select_high;
  logic [9:0]             count_low;
  logic [9:0]             count_high;

  for (genvar l = 0; l < 16; l++) begin : g_logical_select
    assign low_select[l] = logical_low == 4'(l);
    assign high_select[l] = logical_high == 4'(l);
  end

  always_comb begin
    entry_valid_low = |(low_select & look_valid);
    entry_valid_high = |(high_select & look_valid);
    entry_batch_low = '0;
    entry_batch_high = '0;
    for (int l = 0; l < 16; l++) begin
      entry_batch_low = entry_batch_low | ({5{low_select[l]}} & look_batch[l]);
      entry_batch_high = entry_batch_high | ({5{high_select[l]}} & look_batch[l]);
    end
  end

  for (genvar p = 0; p < NUM_BATCHES; p++) begin : g_batch_select
    assign batch_select_low[p] = entry_batch_low == 5'(p);
    assign batch_select_high[p] = entry_batch_high == 5'(p);
  end

  always_comb begin
    count_low = '0;
    count_high = '0;
    for (int p = 0; p < NUM_BATCHES; p++) begin
      count_low = count_low | ({10{batch_select_low[p]}} & counter[p]);
      count_high = count_high | ({10{batch_select_high[p]}} & counter[p]);
    end
  end

  always_ff @(posedge clk_state) begin
    if (step == STEP_SELECT) begin
      select_valid_low <= entry_valid_low;
      select_valid_high <= entry_valid_high;
      select_batch_low <= entry_batch_low;
      select_batch_high <= entry_batch_high;
      select_count_low <= count_low;
      select_count_high <= count_high;
      select_exit_batches <= exit_batches;
    end
  end

  // apply
  logic       named_low;
  logic       named_high;
  logic       unmapped;
  logic       apply_release;
  logic       zero_low;
  logic       zero_high;
  logic       free_low;
  logic       free_high;
  logic       write_low;
  logic       write_high;
  logic [9:0] remain_low;
  logic [9:0] remain_high;

  assign named_low = queue_low[0] != 5'd0;
  assign named_high = queue_high[0] != 5'd0;
  assign unmapped = (named_low & ~select_valid_low) | (named_high & ~select_valid_high);
  assign apply_release = pop & ~queue_exit[0] & ~unmapped;
  assign zero_low = look_decrease_low >= select_count_low;
  assign zero_high = look_decrease_high >= select_count_high;
  assign free_low = apply_release & named_low & zero_low;
  assign free_high = apply_release & named_high & zero_high;
  assign write_low = apply_release & named_low & ~zero_low;
  assign write_high = apply_release & named_high & ~zero_high;
  assign remain_low = select_count_low - look_decrease_low;
  assign remain_high = select_count_high - look_decrease_high;

  assign release_unmapped = pop & ~queue_exit[0] & unmapped;
  assign release_saturated = (free_low & (look_decrease_low != select_count_low)) | (free_high & (look_decrease_high != select_count_high));

  assign clear_write = pop;
  assign clear_warp = queue_warp[0];

  always_comb begin
    clear_mask = '0;
    free_set = '0;
    if (pop && queue_exit[0]) begin
      clear_mask = look_valid;
      free_set = select_exit_batches;
    end else begin
      if (free_low) begin
        clear_mask[logical_low] = 1'b1;
        free_set[select_batch_low] = 1'b1;
      end
      if (free_high) begin
        clear_mask[logical_high] = 1'b1;
        free_set[select_batch_high] = 1'b1;
      end
    end
  end

  // release counters
  always_ff @(posedge clk_state) begin
    for (int p = 0; p < NUM_BATCHES; p++) begin
      if (rst) begin
        counter[p] <= '0;
      end else if (count_write && count_batch == 5'(p)) begin
        counter[p] <= count_value;
      end else if (write_low && select_batch_low == 5'(p)) begin
        counter[p] <= remain_low;
      end else if (write_high && select_batch_high == 5'(p)) begin
        counter[p] <= remain_high;
      end
    end
  end

  assign active = (|queue_valid) | (step != STEP_IDLE) | ~rel_credit;

endmodule
