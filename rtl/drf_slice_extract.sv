module drf_slice_extract
  import drf_pkg::*;
(
  input  logic [127:0] row,
  input  logic [1:0]   size,
  input  logic [1:0]   part,
  input  logic         sign_extend,
  output logic [127:0] value
);

  for (genvar lane = 0; lane < LANES_PER_SLICE; lane++) begin : g_lane
    logic [31:0] word;
    logic [15:0] half_word;
    logic [7:0]  byte_word;

    assign word = row[32*lane +: 32];
    assign half_word = part[0] ? word[31:16] : word[15:0];
    assign byte_word = word[8*part +: 8];

    always_comb begin
      case (size)
        SIZE_HALF: value[32*lane +: 32] = {{16{sign_extend & half_word[15]}}, half_word};
        SIZE_BYTE: value[32*lane +: 32] = {{24{sign_extend & byte_word[7]}}, byte_word};
        default:   value[32*lane +: 32] = word;
      endcase
    end
  end

endmodule
