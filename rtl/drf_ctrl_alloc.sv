module drf_ctrl_alloc
  import drf_pkg::*;
(
  input  logic                          clk,
  input  logic                          clk_free,
  input  logic                          rst,
  input  logic                          rst_port,
  input  logic                          scan_en,

  // request and grant
  input  logic                          alc_req_valid,
  input  logic [3:0]                    alc_req_warp,
  input  logic [4:0]                    alc_req_batches,
  input  logic [5:0]                    alc_req_threads,
  output logic                          alc_req_credit,
  output logic                          alc_gnt_push,
  output logic [3:0]                    alc_gnt_warp,
  output logic                          alc_gnt_error,
  input  logic                          alc_gnt_taken,
  output logic [5:0]                    alc_free_count,

  // rename table
  input  logic [NUM_WARPS-1:0]          warp_mapped,
  output logic                          alloc_write,
  output logic [3:0]                    alloc_warp,
  output logic [15:0]                   alloc_valid,
  output logic [15:0][4:0]              alloc_batch,

  // release counters
  output logic                          count_write,
  output logic [4:0]                    count_batch,
  output logic [9:0]                    count_value,

  // freed batches wait here until no read or write names them
  input  logic [NUM_BATCHES-1:0]        free_set,
  input  logic [NUM_BATCHES-1:0]        named_batches,

  input  logic                          release_engaged,
  input  logic [NUM_WARPS-1:0]          release_queued,
  output logic                          alloc_taking,
  output logic                          request_pending,
  output logic                          alloc_refused,
  output logic                          active
);

  logic clk_state;

  drf_clock_gate u_gate_state (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_state)
  );

  typedef enum logic [2:0] {
    ALLOC_IDLE,
    ALLOC_CHECK,
    ALLOC_WAIT,
    ALLOC_TAKE,
    ALLOC_COMMIT,
    ALLOC_HOLD
  } alloc_t;

  alloc_t     state;
  logic [3:0] request_warp;
  logic [4:0] request_batches;
  logic [5:0] request_threads;
  logic [3:0] index;

  // free list
  logic [NUM_BATCHES-1:0] free_list;
  logic [NUM_BATCHES-1:0] pending_free;
  logic [NUM_BATCHES-1:0] join_free;
  logic [NUM_BATCHES-1:0] lowest_free;
  logic [4:0]             lowest_index;
  logic [NUM_BATCHES-1:0] take;
  logic [5:0]             free_total;

  always_comb begin
    lowest_free = '0;
    lowest_index = '0;
    for (int p = NUM_BATCHES - 1; p >= 0; p--) begin
      if (free_list[p]) begin
        lowest_free = '0;
        lowest_free[p] = 1'b1;
        lowest_index = 5'(p);
      end
    end
  end

  assign alloc_taking = state == ALLOC_TAKE || state == ALLOC_COMMIT;
  assign take = state == ALLOC_TAKE ? lowest_free : '0;
  assign join_free = pending_free & ~named_batches;

  always_ff @(posedge clk_state) begin
    if (rst) begin
      free_list <= '1;
      pending_free <= '0;
    end else begin
      free_list <= (free_list & ~take) | join_free;
      pending_free <= (pending_free | free_set) & ~join_free;
    end
  end

  drf_ctrl_popcount u_count_free (
    .bits  (free_list),
    .count (free_total)
  );

  always_ff @(posedge clk_free) begin
    if (rst_port) begin
      alc_free_count <= '0;
    end else begin
      alc_free_count <= free_total;
    end
  end

  // request checks
  logic refuse;
  logic last;

  assign refuse = request_batches == 5'd0 || request_batches > 5'd16 || request_threads == 6'd0 || request_threads > 6'd32 || warp_mapped[request_warp];
  assign last = {1'b0, index} == request_batches - 5'd1;

  always_ff @(posedge clk_state) begin
    if (rst) begin
      state <= ALLOC_IDLE;
      index <= '0;
      alc_gnt_push <= 1'b0;
      alc_gnt_warp <= '0;
      alc_gnt_error <= 1'b0;
    end else begin
      alc_gnt_push <= 1'b0;
      case (state)
        ALLOC_IDLE: begin
          if (alc_req_valid) begin
            state <= ALLOC_CHECK;
          end
        end
        ALLOC_CHECK: begin
          index <= '0;
          // releases and exits of the warp accepted up to the request's edge are applied first
          if (release_queued[request_warp]) begin
            state <= ALLOC_CHECK;
          end else if (refuse) begin
            state <= ALLOC_HOLD;
            alc_gnt_push <= 1'b1;
            alc_gnt_warp <= request_warp;
            alc_gnt_error <= 1'b1;
          end else begin
            state <= ALLOC_WAIT;
          end
        end
        ALLOC_WAIT: begin
          if ({1'b0, request_batches} <= alc_free_count && !release_engaged) begin
            state <= ALLOC_TAKE;
          end
        end
        ALLOC_TAKE: begin
          index <= index + 4'd1;
          if (last) begin
            state <= ALLOC_COMMIT;
          end
        end
        ALLOC_COMMIT: begin
          state <= ALLOC_HOLD;
          alc_gnt_push <= 1'b1;
          alc_gnt_warp <= request_warp;
          alc_gnt_error <= 1'b0;
        end
        default: begin
          if (alc_gnt_taken) begin
            state <= ALLOC_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_state) begin
    if (state == ALLOC_IDLE && alc_req_valid) begin
      request_warp <= alc_req_warp;
      request_batches <= alc_req_batches;
      request_threads <= alc_req_threads;
    end
  end

  // one batch a cycle, lowest free first, into a staged row that enters the
  // rename table in one step
  logic [15:0][4:0] staged_batch;

  always_ff @(posedge clk_state) begin
    for (int l = 0; l < 16; l++) begin
      if (state == ALLOC_TAKE && index == 4'(l)) begin
        staged_batch[l] <= lowest_index;
      end
    end
  end

  assign alloc_write = state == ALLOC_COMMIT;
  assign alloc_warp = request_warp;
  assign alloc_valid = 16'((17'd1 << request_batches) - 17'd1);
  assign alloc_batch = staged_batch;
  assign count_write = state == ALLOC_TAKE;
  assign count_batch = lowest_index;
  assign count_value = {request_threads, 4'b0000};

  assign alloc_refused = state == ALLOC_CHECK && !release_queued[request_warp] && refuse;
  assign request_pending = state != ALLOC_IDLE;

  // credit. The top masks its ready in the cycle after an acceptance, so the
  // credit only has to fall once the request has arrived.
  always_ff @(posedge clk_free) begin
    if (rst_port) begin
      alc_req_credit <= 1'b0;
    end else begin
      alc_req_credit <= (state == ALLOC_IDLE && !alc_req_valid) || (state == ALLOC_HOLD && alc_gnt_taken);
    end
  end

  assign active = (state != ALLOC_IDLE) | alc_gnt_push | (|pending_free) | (alc_free_count != free_total);

endmodule
