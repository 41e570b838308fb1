module drf_ctrl_age
  import drf_pkg::*;
#(
  parameter int COUNT = NUM_COLLECTORS + WQ_DEPTH
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  input  logic [NUM_COLLECTORS-1:0]       collector_alloc,
  input  logic [NUM_COLLECTORS-1:0]       collector_new,
  input  logic [WQ_DEPTH-1:0]             entry_insert,

  output logic [COUNT-1:0][COUNT-1:0]     older
);

  // collectors take indices 0 to NUM_COLLECTORS-1, write queue entries follow.
  // A write queue entry takes its place one edge after its arrival, when it
  // leaves the check, so that the late write-back inputs do not reach the
  // matrix. It does not request before then.
  logic [COUNT-1:0] alloc;
  logic [COUNT-1:0] is_entry;
  logic [COUNT-1:0] same_edge;
  logic             any_alloc;
  logic             clk_age;

  assign alloc = {entry_insert, collector_alloc};
  assign is_entry = {{WQ_DEPTH{1'b1}}, {NUM_COLLECTORS{1'b0}}};
  assign same_edge = {{WQ_DEPTH{1'b0}}, collector_new};
  assign any_alloc = |alloc;

  drf_clock_gate u_gate_age (
    .clk         (clk),
    .enable      (rst | any_alloc),
    .test_enable (scan_en),
    .gated_clk   (clk_age)
  );

  // a new agent is younger than every agent already in flight. A write-back
  // is older than the issue of its own edge, which has entered one edge
  // before it, and than the issue of the next edge, which enters with it.
  always_ff @(posedge clk_age) begin
    for (int i = 0; i < COUNT; i++) begin
      for (int j = 0; j < COUNT; j++) begin
        if (rst || i == j) begin
          older[i][j] <= 1'b0;
        end else if (alloc[i] && alloc[j]) begin
          older[i][j] <= is_entry[i] & ~is_entry[j];
        end else if (alloc[j]) begin
          older[i][j] <= ~(is_entry[j] & same_edge[i]);
        end else if (alloc[i]) begin
          older[i][j] <= is_entry[i] & same_edge[j];
        end
      end
    end
  end

endmodule
