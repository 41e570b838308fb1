module drf_top
  import drf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // issue
  input  logic                   iss_valid,
  output logic                   iss_ready,
  input  logic [3:0]             iss_warp,
  input  logic [5:0]             iss_tag,
  input  logic                   iss_a_used,
  input  logic                   iss_a_scalar,
  input  logic [7:0]             iss_a_reg,
  input  logic [1:0]             iss_a_size,
  input  logic [1:0]             iss_a_part,
  input  logic                   iss_a_signed,
  input  logic                   iss_b_used,
  input  logic                   iss_b_scalar,
  input  logic [7:0]             iss_b_reg,
  input  logic [1:0]             iss_b_size,
  input  logic [1:0]             iss_b_part,
  input  logic                   iss_b_signed,
  input  logic                   iss_c_used,
  input  logic                   iss_c_scalar,
  input  logic [7:0]             iss_c_reg,
  input  logic [1:0]             iss_c_size,
  input  logic [1:0]             iss_c_part,
  input  logic                   iss_c_signed,

  // release
  input  logic                   rel_valid,
  output logic                   rel_ready,
  input  logic [3:0]             rel_warp,
  input  logic [31:0]            rel_threads,
  input  logic [2:0]             rel_segment,
  input  logic [31:0]            rel_regs,
  input  logic                   rel_exit,

  // allocation
  input  logic                   alc_req_valid,
  output logic                   alc_req_ready,
  input  logic [3:0]             alc_req_warp,
  input  logic [4:0]             alc_req_batches,
  input  logic [5:0]             alc_req_threads,
  output logic                   alc_gnt_valid,
  input  logic                   alc_gnt_ready,
  output logic [3:0]             alc_gnt_warp,
  output logic                   alc_gnt_error,
  output logic [5:0]             alc_free_count,

  // operands
  output logic                   opd_valid,
  input  logic                   opd_ready,
  output logic [3:0]             opd_warp,
  output logic [5:0]             opd_tag,
  output logic                   opd_half,
  output logic [511:0]           opd_a,
  output logic [511:0]           opd_b,
  output logic [511:0]           opd_c,

  // write-back
  input  logic                   wb_valid,
  output logic                   wb_ready,
  input  logic [3:0]             wb_warp,
  input  logic                   wb_scalar,
  input  logic [7:0]             wb_reg,
  input  logic                   wb_half,
  input  logic [1:0]             wb_size,
  input  logic [1:0]             wb_part,
  input  logic [15:0]            wb_lanes,
  input  logic [511:0]           wb_data,

  // register port
  input  logic                   csr_clk,
  input  logic                   csr_rst_n,
  input  logic                   csr_req,
  output logic                   csr_ack,
  input  logic                   csr_write,
  input  logic [7:0]             csr_addr,
  input  logic [31:0]            csr_wdata,
  output logic [31:0]            csr_rdata,

  // scan
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
