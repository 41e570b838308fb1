module drf_top_operand
  import drf_pkg::*;
(
  input  logic         clk,
  input  logic         clk_free,
  input  logic         rst,
  input  logic         scan_en,

  // offer from control and the slices
  input  logic         offer_valid,
  input  logic [3:0]   offer_warp,
  input  logic [5:0]   offer_tag,
  input  logic         offer_half,
  input  logic [5:0]   offer_sel,
  input  logic [95:0]  offer_scalar,
  input  logic [511:0] vector_a,
  input  logic [511:0] vector_b,
  input  logic [511:0] vector_c,
  output logic         stage_ready,

  // operand port
  input  logic         taken,
  output logic         out_valid,
  output logic [3:0]   out_warp,
  output logic [5:0]   out_tag,
  output logic         out_half,
  output logic [511:0] out_a,
  output logic [511:0] out_b,
  output logic [511:0] out_c
);

  logic [2:0][511:0] vector;
  logic [2:0][511:0] incoming;
  logic [2:0][511:0] out_source;

  logic              take;
  logic              load_out;
  logic              load_skid;
  logic              out_valid_next;
  logic              skid_valid_next;
  logic              out_clk;
  logic              skid_clk;

  logic              skid_valid;
  logic [3:0]        skid_warp;
  logic [5:0]        skid_tag;
  logic              skid_half;
  logic [2:0][511:0] skid_source;

  // source select
  assign vector[0] = vector_a;
  assign vector[1] = vector_b;
  assign vector[2] = vector_c;

  for (genvar source = 0; source < 3; source++) begin : g_source
    logic vector_select;
    logic scalar_select;

    assign vector_select = offer_sel[2*source +: 2] == SEL_VECTOR;
    assign scalar_select = offer_sel[2*source +: 2] == SEL_SCALAR;

    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
      assign incoming[source][32*lane +: 32] = ({32{vector_select}} & vector[source][32*lane +: 32]) | ({32{scalar_select}} & offer_scalar[32*source +: 32]);
    end
  end

  // occupancy
  assign take = stage_ready & offer_valid;
  assign load_out = skid_valid ? taken : take & (~out_valid | taken);
  assign load_skid = take & out_valid & ~taken & ~skid_valid;
  assign out_valid_next = skid_valid | (out_valid & ~taken) | take;
  assign skid_valid_next = skid_valid ? ~taken : load_skid;

  always_ff @(posedge clk_free) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      stage_ready <= 1'b1;
    end else begin
      out_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
      stage_ready <= ~(out_valid_next & skid_valid_next);
    end
  end

  // output entry
  drf_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (load_out | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      out_warp <= skid_warp;
      out_tag <= skid_tag;
      out_half <= skid_half;
      out_source <= skid_source;
    end else begin
      out_warp <= offer_warp;
      out_tag <= offer_tag;
      out_half <= offer_half;
      out_source <= incoming;
    end
  end

  assign out_a = out_source[0];
  assign out_b = out_source[1];
  assign out_c = out_source[2];

  // skid entry
  drf_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (load_skid | rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_warp <= offer_warp;
    skid_tag <= offer_tag;
    skid_half <= offer_half;
    skid_source <= incoming;
  end

endmodule
