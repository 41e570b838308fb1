module drf_ctrl_popcount (
  input  logic [31:0] bits,
  output logic [5:0]  count
);

  // balanced adder tree
  logic [15:0][1:0] level1;
  logic [7:0][2:0]  level2;
  logic [3:0][3:0]  level3;
  logic [1:0][4:0]  level4;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      level1[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      level2[i] = {1'b0, level1[2*i]} + {1'b0, level1[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      level3[i] = {1'b0, level2[2*i]} + {1'b0, level2[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      level4[i] = {1'b0, level3[2*i]} + {1'b0, level3[2*i+1]};
    end
    count = {1'b0, level4[0]} + {1'b0, level4[1]};
  end

endmodule
