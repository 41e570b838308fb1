module drf_ctrl_dispatch
  import drf_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst,
  input  logic                                             scan_en,

  input  logic                                             opd_stage_ready,

  // collectors
  input  logic [3:0]                                       iss_warp,
  input  logic [NUM_COLLECTORS-1:0]                        collector_busy,
  input  logic [NUM_COLLECTORS-1:0]                        collector_alloc,
  input  logic [NUM_COLLECTORS-1:0][3:0]                   collector_warp,
  input  logic [NUM_COLLECTORS-1:0][5:0]                   collector_tag,
  input  logic [NUM_COLLECTORS-1:0][2:0][1:0]              source_sel,
  input  logic [NUM_COLLECTORS-1:0][2:0][31:0]             scalar_value,
  input  logic [NUM_COLLECTORS-1:0][2:0]                   scalar_landing,
  input  logic [31:0]                                      scalar_extracted,
  input  logic [NUM_COLLECTORS-1:0][1:0]                   half_ready,
  input  logic [NUM_COLLECTORS-1:0]                        second_pending,
  input  logic [NUM_COLLECTORS-1:0][NUM_COLLECTORS-1:0]    older,
  output logic [NUM_COLLECTORS-1:0]                        collector_leaving,
  output logic [NUM_COLLECTORS-1:0]                        collector_draining,

  // dispatch select to the slices
  output logic                                             disp_valid,
  output logic [COL_W-1:0]                                 disp_col,
  output logic                                             disp_half,

  // operand stage command
  output logic                                             opd_valid,
  output logic [3:0]                                       opd_warp,
  output logic [5:0]                                       opd_tag,
  output logic                                             opd_half,
  output logic [5:0]                                       opd_sel,
  output logic [95:0]                                      opd_scalar,
  output logic                                             active
);

  logic clk_state;

  drf_clock_gate u_gate_state (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_state)
  );

  // a half is marked sent once it entered the dispatch stage. ahead[c][d] is
  // set while an older instruction of the same warp in collector d still has
  // a half to send.
  logic [NUM_COLLECTORS-1:0]                     sent_first;
  logic [NUM_COLLECTORS-1:0]                     sent_second;
  logic [NUM_COLLECTORS-1:0][NUM_COLLECTORS-1:0] ahead;
  logic [NUM_COLLECTORS-1:0]                     eligible;
  logic [NUM_COLLECTORS-1:0]                     winner;
  logic [NUM_COLLECTORS-1:0]                     send_first;
  logic [NUM_COLLECTORS-1:0]                     send_second;

  // half 0 goes only once every half 1 read is granted, so that half 1 is
  // ready for the next transfer and no other half comes between the two
  for (genvar c = 0; c < NUM_COLLECTORS; c++) begin : g_eligible
    assign eligible[c] = collector_busy[c] & ~sent_second[c] & ~(|ahead[c]) & (sent_first[c] ? half_ready[c][1] : half_ready[c][0] & ~second_pending[c]);
  end

  // half 1 of a started collector is always next. Age decides among the rest.
  logic [NUM_COLLECTORS-1:0] second;
  logic [NUM_COLLECTORS-1:0] preferred;

  for (genvar c = 0; c < NUM_COLLECTORS; c++) begin : g_class
    assign second[c] = eligible[c] & sent_first[c];
  end

  assign preferred = second != '0 ? second : eligible;

  drf_ctrl_oldest #(
    .COUNT (NUM_COLLECTORS)
  ) u_oldest (
    .request (preferred),
    .older   (older),
    .grant   (winner)
  );

  assign send_first = opd_stage_ready ? (winner & ~sent_first) : '0;
  assign send_second = opd_stage_ready ? (winner & sent_first) : '0;

  always_ff @(posedge clk_state) begin
    if (rst) begin
      sent_first <= '0;
      sent_second <= '0;
      ahead <= '0;
    end else begin
      for (int c = 0; c < NUM_COLLECTORS; c++) begin
        if (collector_alloc[c]) begin
          sent_first[c] <= 1'b0;
          sent_second[c] <= 1'b0;
          for (int d = 0; d < NUM_COLLECTORS; d++) begin
            ahead[c][d] <= collector_busy[d] & ~sent_second[d] & ~send_second[d] & (collector_warp[d] == iss_warp);
          end
        end else begin
          sent_first[c] <= sent_first[c] | send_first[c];
          sent_second[c] <= sent_second[c] | send_second[c];
          ahead[c] <= ahead[c] & ~send_second;
        end
      end
    end
  end

  // dispatch stage, held with the operand stage
  logic [NUM_COLLECTORS-1:0] disp_select;
  logic [COL_W-1:0]          winner_index;

  always_comb begin
    winner_index = '0;
    for (int c = 0; c < NUM_COLLECTORS; c++) begin
      if (winner[c]) begin
        winner_index = winner_index | COL_W'(c);
      end
    end
  end

  // stage registers hold while the operand stage stalls. Their clock is gated
  // on opd_stage_ready, because the late ready cannot fan out to every
  // register in time.
  logic clk_stage;

  drf_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (rst | opd_stage_ready),
    .test_enable (scan_en),
    .gated_clk   (clk_stage)
  );

  always_ff @(posedge clk_stage) begin
    if (rst) begin
      disp_valid <= 1'b0;
      disp_select <= '0;
      disp_col <= '0;
      disp_half <= 1'b0;
    end else begin
      disp_valid <= |winner;
      disp_select <= winner;
      disp_col <= winner_index;
      disp_half <= |(winner & sent_first);
    end
  end

  // operand stage command from the dispatched collector
  logic [3:0]                next_warp;
  logic [5:0]                next_tag;
  logic [2:0][1:0]           next_sel;
  logic [2:0][31:0]          next_scalar;
  logic [NUM_COLLECTORS-1:0] opd_select;

  always_comb begin
    next_warp = '0;
    next_tag = '0;
    next_sel = '0;
    next_scalar = '0;
    for (int c = 0; c < NUM_COLLECTORS; c++) begin
      if (disp_select[c]) begin
        next_warp = next_warp | collector_warp[c];
        next_tag = next_tag | collector_tag[c];
        next_sel = next_sel | source_sel[c];
        for (int x = 0; x < 3; x++) begin
          if (source_sel[c][x] == SEL_SCALAR) begin
            next_scalar[x] = next_scalar[x] | (scalar_landing[c][x] ? scalar_extracted : scalar_value[c][x]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk_stage) begin
    if (rst) begin
      opd_valid <= 1'b0;
      opd_select <= '0;
      opd_warp <= '0;
      opd_tag <= '0;
      opd_half <= 1'b0;
      opd_sel <= '0;
      opd_scalar <= '0;
    end else begin
      opd_valid <= disp_valid;
      opd_select <= disp_select;
      opd_warp <= next_warp;
      opd_tag <= next_tag;
      opd_half <= disp_half;
      opd_sel <= next_sel;
      opd_scalar <= next_scalar;
    end
  end

  // a collector is free once its half 1 passes from the dispatch stage into
  // the operand command, on an edge at which opd_stage_ready is high. Its data
  // is still read until the top takes that half, so a new occupant's reads
  // wait while the half stays in the operand command.
  assign collector_leaving = (disp_valid & disp_half) ? disp_select : '0;
  assign collector_draining = (opd_valid & opd_half) ? opd_select : '0;

  assign active = disp_valid | opd_valid;

endmodule
