module drf_ctrl_oldest #(
  parameter int COUNT = 4
) (
  input  logic [COUNT-1:0]            request,
  input  logic [COUNT-1:0][COUNT-1:0] older,
  output logic [COUNT-1:0]            grant
);

  // older[i][j] is set when requester i is older than requester j
  logic [COUNT-1:0] blocked;

  always_comb begin
    for (int j = 0; j < COUNT; j++) begin
      blocked[j] = 1'b0;
      for (int i = 0; i < COUNT; i++) begin
        if (i != j) begin
          blocked[j] = blocked[j] | (request[i] & older[i][j]);
        end
      end
    end
  end

  assign grant = request & ~blocked;

endmodule
