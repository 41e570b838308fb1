module drf_ctrl_regs
  import drf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          reg_req,
  input  logic                          reg_write,
  input  logic [7:0]                    reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic                          reg_ack,
  output logic [31:0]                   reg_rdata,

  // status
  input  logic [5:0]                    free_count,
  input  logic                          request_pending,
  input  logic [NUM_COLLECTORS-1:0]     collector_busy,

  // error events, one bit per error
  input  logic [5:0]                    error_event,
  output logic                          active
);

  logic clk_state;

  drf_clock_gate u_gate_state (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_state)
  );

  logic [5:0]  error;
  logic [31:0] scratch;
  logic [5:0]  error_clear;
  logic [31:0] read_value;

  // an event in the same cycle as a write of 1 keeps the bit set
  assign error_clear = (reg_req && reg_write && reg_addr == REG_ERROR) ? reg_wdata[5:0] : 6'd0;

  always_ff @(posedge clk_state) begin
    if (rst) begin
      error <= '0;
      scratch <= '0;
    end else begin
      error <= (error & ~error_clear) | error_event;
      if (reg_req && reg_write && reg_addr == REG_SCRATCH) begin
        scratch <= reg_wdata;
      end
    end
  end

  always_comb begin
    read_value = '0;
    case (reg_addr)
      REG_STATUS: begin
        read_value[5:0] = free_count;
        read_value[8] = request_pending;
        read_value[16 +: NUM_COLLECTORS] = collector_busy;
      end
      REG_ERROR: begin
        read_value[5:0] = error;
      end
      REG_CONFIG: begin
        read_value[2:0] = 3'(NUM_COLLECTORS);
        read_value[11:8] = 4'(WQ_DEPTH);
      end
      REG_SCRATCH: begin
        read_value = scratch;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  always_ff @(posedge clk_state) begin
    if (rst) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= reg_req;
      if (reg_req) begin
        reg_rdata <= reg_write ? 32'd0 : read_value;
      end
    end
  end

  assign active = reg_ack;

endmodule
