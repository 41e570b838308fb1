module drf_top_register_port (
  // core side
  input  logic        clk,
  input  logic        rst,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,

  // register port side
  input  logic        csr_clk,
  input  logic        csr_rst_n,
  input  logic        csr_req,
  output logic        csr_ack,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,

  input  logic        scan_en,
  input  logic        scan_mode
);

  logic        csr_clk_root;
  logic        csr_clk_free;
  logic        csr_rst_sync_n;
  logic        csr_rst;
  logic        request;
  logic        acknowledge;
  logic        answer_sync;
  logic        acknowledge_rise;

  logic        request_sync;
  logic        issue;
  logic        busy;
  logic        dropped;
  logic        answer;
  logic        answered;
  logic [31:0] answer_data;

  // register port clock and reset
  drf_clock_gate u_gate_csr (
    .clk         (csr_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (csr_clk_root)
  );

  drf_clock_gate u_gate_csr_free (
    .clk         (csr_clk_root),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (csr_clk_free)
  );

  drf_reset_sync u_csr_reset_sync (
    .clk        (csr_clk_free),
    .rst_n      (csr_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (csr_rst_sync_n)
  );

  assign csr_rst = ~csr_rst_sync_n;

  // request and acknowledge on csr_clk
  drf_sync u_answer_sync (
    .clk (csr_clk_free),
    .d   (answered),
    .q   (answer_sync)
  );

  // a new request is passed on only once the answer to the previous one has fallen
  assign acknowledge_rise = csr_req & request & answer_sync & ~acknowledge;

  always_ff @(posedge csr_clk_free) begin
    if (csr_rst) begin
      request <= 1'b0;
      acknowledge <= 1'b0;
      csr_rdata <= '0;
    end else begin
      request <= csr_req & (request | ~answer_sync);
      acknowledge <= csr_req & request & answer_sync;
      if (acknowledge_rise) begin
        csr_rdata <= answer_data;
      end
    end
  end

  assign csr_ack = acknowledge & csr_rst_sync_n;

  // access on clk
  drf_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign issue = request_sync & ~busy & ~answered & ~rst;
  assign answer = busy & reg_ack & request_sync & ~dropped;

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_req <= 1'b0;
      busy <= 1'b0;
      dropped <= 1'b0;
    end else begin
      reg_req <= issue;
      busy <= issue | (busy & ~reg_ack);
      dropped <= ~issue & (dropped | (busy & ~request_sync));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else if (issue) begin
      reg_write <= csr_write;
      reg_addr <= csr_addr;
      reg_wdata <= csr_wdata;
    end
  end

  // the answer survives a core reset and is only withdrawn when the request falls
  always_ff @(posedge clk) begin
    answered <= request_sync & (answered | answer);
  end

  // held from the answer until the next access, so the csr side can sample it
  always_ff @(posedge clk) begin
    if (answer) begin
      answer_data <= reg_write ? 32'd0 : reg_rdata;
    end
  end

endmodule
