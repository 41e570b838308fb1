`ifndef CSR_STEPS
`define CSR_STEPS 0
`endif

module register_port_clocks #(
  parameter int CLK_EDGES = 5,
  parameter int CSR_STEPS = 0
) (
  input  logic step_clk,
  input  logic csr_clk,
  output logic clk = 1'b0
);

  logic       csr_clk_last = 1'b0;
  logic [3:0] clk_edges = 4'(CLK_EDGES);
  logic [3:0] csr_steps = 4'(CSR_STEPS);
  logic       csr_rise;

  assign csr_rise = csr_clk & ~csr_clk_last;

  // at least CLK_EDGES rises of clk and CSR_STEPS steps in every csr_clk period; a clk rise on the
  // step of a csr_clk rise counts in the period that this rise closes
  always_comb begin
    if (csr_rise) begin
      assume (clk_edges + 4'(clk) >= 4'(CLK_EDGES));
      assume (csr_steps + 4'd1 >= 4'(CSR_STEPS));
    end
  end

  // the sby script makes these flops advance on every solver step, so clk rises on every second step
  // and step_clk itself is never driven
  always_ff @(posedge step_clk) begin
    clk <= ~clk;
    csr_clk_last <= csr_clk;
    if (csr_rise) begin
      clk_edges <= '0;
      csr_steps <= '0;
    end else begin
      if (clk && clk_edges < 4'(CLK_EDGES)) begin
        clk_edges <= clk_edges + 4'd1;
      end
      if (csr_steps < 4'(CSR_STEPS)) begin
        csr_steps <= csr_steps + 4'd1;
      end
    end
  end

endmodule

module register_path #(parameter bit MUTANT = 1'b0) (
  input  logic        clk,
  input  logic        rst,
  input  logic        csr_clk,
  input  logic        csr_rst_n,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  input  logic [5:0]  free_count,
  input  logic        request_pending,
  input  logic [3:0]  collector_busy,
  input  logic [5:0]  error_event,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata
);

  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        rst_state;

  // control registers the reset once more for its state
  always_ff @(posedge clk) begin
    rst_state <= rst;
  end

  if (MUTANT) begin : g_port
    drf_top_register_port_mutant u_port (
      .clk       (clk),
      .rst       (rst),
      .reg_req   (reg_req),
      .reg_write (reg_write),
      .reg_addr  (reg_addr),
      .reg_wdata (reg_wdata),
      .reg_ack   (reg_ack),
      .reg_rdata (reg_rdata),
      .csr_clk   (csr_clk),
      .csr_rst_n (csr_rst_n),
      .csr_req   (csr_req),
      .csr_ack   (csr_ack),
      .csr_write (csr_write),
      .csr_addr  (csr_addr),
      .csr_wdata (csr_wdata),
      .csr_rdata (csr_rdata),
      .scan_en   (1'b0),
      .scan_mode (1'b0)
    );
  end else begin : g_port
    drf_top_register_port u_port (
      .clk       (clk),
      .rst       (rst),
      .reg_req   (reg_req),
      .reg_write (reg_write),
      .reg_addr  (reg_addr),
      .reg_wdata (reg_wdata),
      .reg_ack   (reg_ack),
      .reg_rdata (reg_rdata),
      .csr_clk   (csr_clk),
      .csr_rst_n (csr_rst_n),
      .csr_req   (csr_req),
      .csr_ack   (csr_ack),
      .csr_write (csr_write),
      .csr_addr  (csr_addr),
      .csr_wdata (csr_wdata),
      .csr_rdata (csr_rdata),
      .scan_en   (1'b0),
      .scan_mode (1'b0)
    );
  end

  // control's partition gate passes every edge on which reg_req or reg_ack is high, so the
  // register unit sees the same answers on an ungated clock
  drf_ctrl_regs u_regs (
    .clk             (clk),
    .rst             (rst_state),
    .scan_en         (1'b0),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .free_count      (free_count),
    .request_pending (request_pending),
    .collector_busy  (collector_busy),
    .error_event     (error_event),
    .active          ()
  );

endmodule

module register_port_miter (
  input  logic        step_clk,
  input  logic        csr_clk,
  input  logic        rst,
  input  logic        csr_rst_n,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  input  logic [5:0]  free_count,
  input  logic        request_pending,
  input  logic [3:0]  collector_busy,
  input  logic [5:0]  error_event
);

  typedef struct packed {
    logic        csr_ack;
    logic [31:0] csr_rdata;
    logic        reg_req;
    logic        reg_write;
    logic [7:0]  reg_addr;
    logic [31:0] reg_wdata;
  } outputs_t;

  logic     clk;
  outputs_t original;
  outputs_t mutant;

  register_port_clocks #(.CLK_EDGES(`CLK_EDGES), .CSR_STEPS(`CSR_STEPS)) u_clocks (
    .step_clk (step_clk),
    .csr_clk  (csr_clk),
    .clk      (clk)
  );

  register_path #(.MUTANT(1'b0)) u_original (
    .clk             (clk),
    .rst             (rst),
    .csr_clk         (csr_clk),
    .csr_rst_n       (csr_rst_n),
    .csr_req         (csr_req),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .free_count      (free_count),
    .request_pending (request_pending),
    .collector_busy  (collector_busy),
    .error_event     (error_event),
    .csr_ack         (original.csr_ack),
    .csr_rdata       (original.csr_rdata),
    .reg_req         (original.reg_req),
    .reg_write       (original.reg_write),
    .reg_addr        (original.reg_addr),
    .reg_wdata       (original.reg_wdata)
  );

  register_path #(.MUTANT(1'b1)) u_mutant (
    .clk             (clk),
    .rst             (rst),
    .csr_clk         (csr_clk),
    .csr_rst_n       (csr_rst_n),
    .csr_req         (csr_req),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .free_count      (free_count),
    .request_pending (request_pending),
    .collector_busy  (collector_busy),
    .error_event     (error_event),
    .csr_ack         (mutant.csr_ack),
    .csr_rdata       (mutant.csr_rdata),
    .reg_req         (mutant.reg_req),
    .reg_write       (mutant.reg_write),
    .reg_addr        (mutant.reg_addr),
    .reg_wdata       (mutant.reg_wdata)
  );

  // the top's outputs in every cycle. the core side joins them only with the relation, so that the
  // bad input's trace runs on to a difference at the top
  always_comb begin
    assert (original.csr_ack == mutant.csr_ack);
    assert (original.csr_rdata == mutant.csr_rdata);
  end

`ifdef STATE_RELATION
  always_comb begin
    assert (original == mutant);
  end

  // the flag is the only register in which the copies may differ, and the mutant's stays clear
  always_comb begin
    assert (u_mutant.g_port.u_port.dropped == 1'b0);
    assert (u_original.g_port.u_port.request == u_mutant.g_port.u_port.request);
    assert (u_original.g_port.u_port.acknowledge == u_mutant.g_port.u_port.acknowledge);
    assert (u_original.g_port.u_port.busy == u_mutant.g_port.u_port.busy);
    assert (u_original.g_port.u_port.answered == u_mutant.g_port.u_port.answered);
    assert (u_original.g_port.u_port.answer_data == u_mutant.g_port.u_port.answer_data);
    assert (u_original.g_port.u_port.u_request_sync.stage1 == u_mutant.g_port.u_port.u_request_sync.stage1);
    assert (u_original.g_port.u_port.u_request_sync.stage2 == u_mutant.g_port.u_port.u_request_sync.stage2);
    assert (u_original.g_port.u_port.u_answer_sync.stage1 == u_mutant.g_port.u_port.u_answer_sync.stage1);
    assert (u_original.g_port.u_port.u_answer_sync.stage2 == u_mutant.g_port.u_port.u_answer_sync.stage2);
    assert (u_original.g_port.u_port.u_csr_reset_sync.u_sync.stage1 == u_mutant.g_port.u_port.u_csr_reset_sync.u_sync.stage1);
    assert (u_original.g_port.u_port.u_csr_reset_sync.u_sync.stage2 == u_mutant.g_port.u_port.u_csr_reset_sync.u_sync.stage2);
    assert (u_original.rst_state == u_mutant.rst_state);
    assert (u_original.reg_ack == u_mutant.reg_ack);
    assert (u_original.reg_rdata == u_mutant.reg_rdata);
    assert (u_original.u_regs.error == u_mutant.u_regs.error);
    assert (u_original.u_regs.scratch == u_mutant.u_regs.scratch);
  end
`endif

`ifdef COVERS
  // an answer, the flag set on an access in flight, and the flag meeting control's answer
  always_comb begin
    cover (u_original.g_port.u_port.acknowledge_rise);
    cover (u_original.g_port.u_port.dropped && u_original.g_port.u_port.busy);
    cover (u_original.g_port.u_port.dropped && u_original.g_port.u_port.busy && u_original.reg_ack);
  end
`endif

endmodule
