module drf_ctrl_rename
  import drf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // issue lookup, all three sources of one warp
  input  logic [3:0]                    issue_warp,
  input  logic [23:0]                   issue_reg,
  output logic [2:0]                    issue_mapped,
  output logic [2:0][4:0]               issue_batch,

  // write-back lookup
  input  logic [3:0]                    write_warp,
  input  logic [3:0]                    write_logical,
  output logic                          write_mapped,
  output logic [4:0]                    write_batch,

  // whole row of one warp for the release unit
  input  logic [3:0]                    row_warp,
  output logic [15:0]                   row_valid,
  output logic [15:0][4:0]              row_batch,

  // any valid entry, per warp
  output logic [NUM_WARPS-1:0]          warp_mapped,

  // allocator, a whole row at once
  input  logic                          alloc_write,
  input  logic [3:0]                    alloc_warp,
  input  logic [15:0]                   alloc_valid,
  input  logic [15:0][4:0]              alloc_batch,

  // release unit, clears entries of one warp
  input  logic                          clear_write,
  input  logic [3:0]                    clear_warp,
  input  logic [15:0]                   clear_mask
);

  logic [NUM_WARPS-1:0][15:0]      entry_valid;
  logic [NUM_WARPS-1:0][15:0][4:0] entry_batch;

  // table rows: the valid bits change on allocation and release, the
  // batch numbers only on allocation
  for (genvar w = 0; w < NUM_WARPS; w++) begin : g_row
    logic             alloc_row;
    logic             clear_row;
    logic             clk_valid;
    logic             clk_batch;
    logic [15:0]      valid_q;
    logic [15:0][4:0] batch_q;

    assign alloc_row = alloc_write && alloc_warp == 4'(w);
    assign clear_row = clear_write && clear_warp == 4'(w);

    drf_clock_gate u_gate_valid (
      .clk         (clk),
      .enable      (rst | alloc_row | clear_row),
      .test_enable (scan_en),
      .gated_clk   (clk_valid)
    );

    drf_clock_gate u_gate_batch (
      .clk         (clk),
      .enable      (rst | alloc_row),
      .test_enable (scan_en),
      .gated_clk   (clk_batch)
    );

    always_ff @(posedge clk_valid) begin
      if (rst) begin
        valid_q <= '0;
      end else if (alloc_row) begin
        valid_q <= alloc_valid;
      end else begin
        valid_q <= valid_q & ~clear_mask;
      end
    end

    always_ff @(posedge clk_batch) begin
      batch_q <= alloc_batch;
    end

    assign entry_valid[w] = valid_q;
    assign entry_batch[w] = batch_q;
    assign warp_mapped[w] = |valid_q;
  end

  // lookups are one-hot AND-OR selects: first the warp row, then the entry
  logic [NUM_WARPS-1:0] issue_warp_select;
  logic [NUM_WARPS-1:0] write_warp_select;
  logic [NUM_WARPS-1:0] row_warp_select;
  logic [15:0]          write_logical_select;

  for (genvar w = 0; w < NUM_WARPS; w++) begin : g_warp_select
    assign issue_warp_select[w] = issue_warp == 4'(w);
    assign write_warp_select[w] = write_warp == 4'(w);
    assign row_warp_select[w] = row_warp == 4'(w);
  end

  for (genvar l = 0; l < 16; l++) begin : g_logical_select
    assign write_logical_select[l] = write_logical == 4'(l);
  end

  logic [15:0]      issue_row_valid;
  logic [15:0][4:0] issue_row_batch;
  logic [15:0]      write_row_valid;
  logic [15:0][4:0] write_row_batch;

  always_comb begin
    issue_row_valid = '0;
    issue_row_batch = '0;
    write_row_valid = '0;
    write_row_batch = '0;
    row_valid = '0;
    row_batch = '0;
    for (int w = 0; w < NUM_WARPS; w++) begin
      issue_row_valid = issue_row_valid | ({16{issue_warp_select[w]}} & entry_valid[w]);
      issue_row_batch = issue_row_batch | ({80{issue_warp_select[w]}} & entry_batch[w]);
      write_row_valid = write_row_valid | ({16{write_warp_select[w]}} & entry_valid[w]);
      write_row_batch = write_row_batch | ({80{write_warp_select[w]}} & entry_batch[w]);
      row_valid = row_valid | ({16{row_warp_select[w]}} & entry_valid[w]);
      row_batch = row_batch | ({80{row_warp_select[w]}} & entry_batch[w]);
    end
  end

  for (genvar x = 0; x < 3; x++) begin : g_issue
    logic [15:0] logical_select;

    for (genvar l = 0; l < 16; l++) begin : g_logical
      assign logical_select[l] = issue_reg[8*x+4 +: 4] == 4'(l);
    end

    always_comb begin
      issue_mapped[x] = |(logical_select & issue_row_valid);
      issue_batch[x] = '0;
      for (int l = 0; l < 16; l++) begin
        issue_batch[x] = issue_batch[x] | ({5{logical_select[l]}} & issue_row_batch[l]);
      end
    end
  end

  always_comb begin
    write_mapped = |(write_logical_select & write_row_valid);
    write_batch = '0;
    for (int l = 0; l < 16; l++) begin
      write_batch = write_batch | ({5{write_logical_select[l]}} & write_row_batch[l]);
    end
  end

endmodule
