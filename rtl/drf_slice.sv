module drf_slice
  import drf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  // bank commands from control
  input  logic [NUM_BANKS-1:0]              cmd_valid,
  input  logic [NUM_BANKS-1:0]              cmd_write,
  input  logic [NUM_BANKS-1:0]              cmd_merge,
  input  logic [NUM_BANKS*8-1:0]            cmd_row,
  input  logic [NUM_BANKS*SLOT_W-1:0]       cmd_slot,
  input  logic [NUM_BANKS*COL_W-1:0]        cmd_col,
  input  logic [NUM_BANKS*2-1:0]            cmd_operand,
  input  logic [NUM_BANKS-1:0]              cmd_half,
  input  logic [NUM_BANKS*2-1:0]            cmd_size,
  input  logic [NUM_BANKS*2-1:0]            cmd_part,
  input  logic [NUM_BANKS-1:0]              cmd_signed,

  // write buffer fill and dispatch select from control
  input  logic                              fill_valid,
  input  logic [SLOT_W-1:0]                 fill_slot,
  input  logic                              disp_valid,
  input  logic [COL_W-1:0]                  disp_col,
  input  logic                              disp_half,

  // write-back stage, this slice's four lanes
  input  logic                              wb_valid,
  input  logic [127:0]                      wb_data,
  input  logic [3:0]                        wb_lanes,
  input  logic [1:0]                        wb_size,
  input  logic [1:0]                        wb_part,

  // operand stage
  input  logic                              opd_stage_ready,
  output logic [127:0]                      opd_a,
  output logic [127:0]                      opd_b,
  output logic [127:0]                      opd_c,

  // scan
  input  logic                              scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0]      scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]      scan_out
);

endmodule
