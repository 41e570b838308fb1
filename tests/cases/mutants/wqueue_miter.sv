module wqueue_miter
  import drf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                rst_port,

  input  logic                                wb_valid,
  input  logic [3:0]                          wb_warp,
  input  logic                                wb_scalar,
  input  logic [7:0]                          wb_reg,
  input  logic                                wb_half,
  input  logic [1:0]                          wb_size,
  input  logic [15:0]                         wb_lanes,
  input  logic [31:0]                         wb_word,
  input  logic                                check_mapped,
  input  logic [4:0]                          check_batch,
  input  logic [NUM_COLLECTORS-1:0]           collector_new,
  input  logic [NUM_COLLECTORS-1:0][3:0]      collector_warp,
  input  logic [NUM_COLLECTORS-1:0][2:0]      source_scalar,
  input  logic [NUM_COLLECTORS-1:0][2:0][7:0] source_reg,
  input  logic [NUM_COLLECTORS-1:0][2:0][1:0] read_pending,
  input  logic [NUM_COLLECTORS-1:0][2:0][1:0] read_grant,
  input  logic [WQ_DEPTH-1:0]                 entry_grant
);

  // outputs of one copy, in port order
  typedef struct packed {
    logic                           check_valid;
    logic [WQ_DEPTH-1:0]            check_entry;
    logic [3:0]                     check_warp;
    logic [3:0]                     check_logical;
    logic                           wb_credit;
    logic                           fill_valid;
    logic [SLOT_W-1:0]              fill_slot;
    logic                           write_unmapped;
    logic                           scalar_size;
    logic [WQ_DEPTH-1:0]            entry_insert;
    logic [WQ_DEPTH-1:0]            entry_pending;
    logic [WQ_DEPTH-1:0]            entry_done;
    logic [WQ_DEPTH-1:0]            entry_request;
    logic [WQ_DEPTH-1:0]            entry_merge_read;
    logic [WQ_DEPTH-1:0]            entry_scalar;
    logic [WQ_DEPTH-1:0]            entry_half;
    logic [WQ_DEPTH-1:0][3:0]       entry_warp;
    logic [WQ_DEPTH-1:0][7:0]       entry_reg;
    logic [WQ_DEPTH-1:0][4:0]       entry_batch;
    logic [WQ_DEPTH-1:0][31:0]      entry_word;
    logic                           write_urgent;
    logic [NUM_BATCHES-1:0]         named_batches;
    logic                           active;
  } outputs_t;

  // entries whose counter carries the mutation
  localparam logic [WQ_DEPTH-1:0] MUTATED = WQ_DEPTH'(1);

  outputs_t original;
  outputs_t mutant;

  // both copies on one clock: control drives clk and clk_free from clk through always-enabled gates
  drf_ctrl_wqueue u_original (
    .clk              (clk),
    .clk_free         (clk),
    .rst              (rst),
    .rst_port         (rst_port),
    .scan_en          (1'b0),
    .wb_valid         (wb_valid),
    .wb_warp          (wb_warp),
    .wb_scalar        (wb_scalar),
    .wb_reg           (wb_reg),
    .wb_half          (wb_half),
    .wb_size          (wb_size),
    .wb_lanes         (wb_lanes),
    .wb_word          (wb_word),
    .check_valid      (original.check_valid),
    .check_entry      (original.check_entry),
    .check_warp       (original.check_warp),
    .check_logical    (original.check_logical),
    .check_mapped     (check_mapped),
    .check_batch      (check_batch),
    .wb_credit        (original.wb_credit),
    .fill_valid       (original.fill_valid),
    .fill_slot        (original.fill_slot),
    .write_unmapped   (original.write_unmapped),
    .scalar_size      (original.scalar_size),
    .collector_new    (collector_new),
    .collector_warp   (collector_warp),
    .source_scalar    (source_scalar),
    .source_reg       (source_reg),
    .read_pending     (read_pending),
    .read_grant       (read_grant),
    .entry_grant      (entry_grant),
    .entry_insert     (original.entry_insert),
    .entry_pending    (original.entry_pending),
    .entry_done       (original.entry_done),
    .entry_request    (original.entry_request),
    .entry_merge_read (original.entry_merge_read),
    .entry_scalar     (original.entry_scalar),
    .entry_half       (original.entry_half),
    .entry_warp       (original.entry_warp),
    .entry_reg        (original.entry_reg),
    .entry_batch      (original.entry_batch),
    .entry_word       (original.entry_word),
    .write_urgent     (original.write_urgent),
    .named_batches    (original.named_batches),
    .active           (original.active)
  );

  drf_ctrl_wqueue_mutant #(.MUTATED(MUTATED)) u_mutant (
    .clk              (clk),
    .clk_free         (clk),
    .rst              (rst),
    .rst_port         (rst_port),
    .scan_en          (1'b0),
    .wb_valid         (wb_valid),
    .wb_warp          (wb_warp),
    .wb_scalar        (wb_scalar),
    .wb_reg           (wb_reg),
    .wb_half          (wb_half),
    .wb_size          (wb_size),
    .wb_lanes         (wb_lanes),
    .wb_word          (wb_word),
    .check_valid      (mutant.check_valid),
    .check_entry      (mutant.check_entry),
    .check_warp       (mutant.check_warp),
    .check_logical    (mutant.check_logical),
    .check_mapped     (check_mapped),
    .check_batch      (check_batch),
    .wb_credit        (mutant.wb_credit),
    .fill_valid       (mutant.fill_valid),
    .fill_slot        (mutant.fill_slot),
    .write_unmapped   (mutant.write_unmapped),
    .scalar_size      (mutant.scalar_size),
    .collector_new    (collector_new),
    .collector_warp   (collector_warp),
    .source_scalar    (source_scalar),
    .source_reg       (source_reg),
    .read_pending     (read_pending),
    .read_grant       (read_grant),
    .entry_grant      (entry_grant),
    .entry_insert     (mutant.entry_insert),
    .entry_pending    (mutant.entry_pending),
    .entry_done       (mutant.entry_done),
    .entry_request    (mutant.entry_request),
    .entry_merge_read (mutant.entry_merge_read),
    .entry_scalar     (mutant.entry_scalar),
    .entry_half       (mutant.entry_half),
    .entry_warp       (mutant.entry_warp),
    .entry_reg        (mutant.entry_reg),
    .entry_batch      (mutant.entry_batch),
    .entry_word       (mutant.entry_word),
    .write_urgent     (mutant.write_urgent),
    .named_batches    (mutant.named_batches),
    .active           (mutant.active)
  );

  // every output in every cycle, valid or not
  always_comb begin
    assert (original == mutant);
  end

`ifdef STATE_RELATION
  // the induction step starts from any pair of states, so it is given the relation that holds
  // between the copies: every register equal, but a mutated counter shows 3 where the original shows 1
  function automatic logic [1:0] mapped(input logic [1:0] count, input logic mutated);
    return (mutated && count == 2'd1) ? 2'd3 : count;
  endfunction

  always_comb begin
    assert (u_original.entry_busy == u_mutant.entry_busy);
    assert (u_original.first_pending == u_mutant.first_pending);
    assert (u_original.second_pending == u_mutant.second_pending);
    assert (u_original.drain == u_mutant.drain);
    assert (u_original.wait_read == u_mutant.wait_read);
    assert (u_original.wait_entry == u_mutant.wait_entry);
    assert (u_original.batch_q == u_mutant.batch_q);
    assert (u_original.entry_merge == u_mutant.entry_merge);
    assert (u_original.check_scalar == u_mutant.check_scalar);
    assert (u_original.check_reg == u_mutant.check_reg);
    assert (u_original.check_half == u_mutant.check_half);
    assert (u_original.check_size == u_mutant.check_size);
    assert (u_original.check_lanes == u_mutant.check_lanes);
    for (int q = 0; q < WQ_DEPTH; q++) begin
      assert (u_original.delay[q] != 2'd3);
      assert (u_mutant.delay[q] == mapped(u_original.delay[q], MUTATED[q]));
    end
  end

  for (genvar q = 0; q < WQ_DEPTH; q++) begin : g_record
    always_comb begin
      assert (u_original.g_record[q].half_q == u_mutant.g_record[q].half_q);
    end
  end
`endif

`ifdef COVERS
  // the mutated counter at 3, and entry 0's merged write requested after it
  always_comb begin
    cover (u_mutant.delay[0] == 2'd3 && u_mutant.second_pending[0]);
    cover (u_original.second_pending[0] && original.entry_request[0] && u_original.delay[0] == 2'd0);
  end
`endif

endmodule
