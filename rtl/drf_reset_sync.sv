module drf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic synced_n;

  // asserts and releases on the clock, so every output that the reset holds
  // low changes only after a clock edge
  drf_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (synced_n)
  );

  // the tester drives the reset directly while scan is on
  assign rst_sync_n = scan_mode ? rst_n : synced_n;

endmodule
