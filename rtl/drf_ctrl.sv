module drf_ctrl
  import drf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  // issue stage
  input  logic                              iss_valid,
  input  logic [3:0]                        iss_warp,
  input  logic [5:0]                        iss_tag,
  input  logic [2:0]                        iss_used,
  input  logic [2:0]                        iss_scalar,
  input  logic [23:0]                       iss_reg,
  input  logic [5:0]                        iss_size,
  input  logic [5:0]                        iss_part,
  input  logic [2:0]                        iss_signed,
  output logic                              iss_credit,

  // release stage
  input  logic                              rel_valid,
  input  logic [3:0]                        rel_warp,
  input  logic [31:0]                       rel_threads,
  input  logic [2:0]                        rel_segment,
  input  logic [31:0]                       rel_regs,
  input  logic                              rel_exit,
  output logic                              rel_credit,

  // allocation
  input  logic                              alc_req_valid,
  input  logic [3:0]                        alc_req_warp,
  input  logic [4:0]                        alc_req_batches,
  input  logic [5:0]                        alc_req_threads,
  output logic                              alc_req_credit,
  output logic                              alc_gnt_push,
  output logic [3:0]                        alc_gnt_warp,
  output logic                              alc_gnt_error,
  input  logic                              alc_gnt_taken,
  output logic [5:0]                        alc_free_count,

  // write-back stage
  input  logic                              wb_valid,
  input  logic [3:0]                        wb_warp,
  input  logic                              wb_scalar,
  input  logic [7:0]                        wb_reg,
  input  logic                              wb_half,
  input  logic [1:0]                        wb_size,
  input  logic [1:0]                        wb_part,
  input  logic [15:0]                       wb_lanes,
  input  logic [31:0]                       wb_word,
  output logic                              wb_credit,

  // bank commands to the slices
  output logic [NUM_BANKS-1:0]              cmd_valid,
  output logic [NUM_BANKS-1:0]              cmd_write,
  output logic [NUM_BANKS-1:0]              cmd_merge,
  output logic [NUM_BANKS*8-1:0]            cmd_row,
  output logic [NUM_BANKS*SLOT_W-1:0]       cmd_slot,
  output logic [NUM_BANKS*COL_W-1:0]        cmd_col,
  output logic [NUM_BANKS*2-1:0]            cmd_operand,
  output logic [NUM_BANKS-1:0]              cmd_half,
  output logic [NUM_BANKS*2-1:0]            cmd_size,
  output logic [NUM_BANKS*2-1:0]            cmd_part,
  output logic [NUM_BANKS-1:0]              cmd_signed,

  // write buffer fill and dispatch select to the slices
  output logic                              fill_valid,
  output logic [SLOT_W-1:0]                 fill_slot,
  output logic                              disp_valid,
  output logic [COL_W-1:0]                  disp_col,
  output logic                              disp_half,

  // operand stage
  input  logic                              opd_stage_ready,
  output logic                              opd_valid,
  output logic [3:0]                        opd_warp,
  output logic [5:0]                        opd_tag,
  output logic                              opd_half,
  output logic [5:0]                        opd_sel,
  output logic [95:0]                       opd_scalar,

  // register access from the register port crossing
  input  logic                              reg_req,
  input  logic                              reg_write,
  input  logic [7:0]                        reg_addr,
  input  logic [31:0]                       reg_wdata,
  output logic                              reg_ack,
  output logic [31:0]                       reg_rdata,

  // scan
  input  logic                              scan_en,
  input  logic [CTRL_SCAN_CHAINS-1:0]       scan_in,
  output logic [CTRL_SCAN_CHAINS-1:0]       scan_out
);

endmodule
