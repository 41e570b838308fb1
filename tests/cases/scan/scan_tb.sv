// scan_in takes one pattern word on each falling clock edge, just after scan_out is recorded
module scan_tb;
  parameter int CHAINS = 36;

  logic clk = 1'b0;
  logic csr_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] word;
  string pattern_name;
  string dump_name;
  int patterns;
  int dump;

  drf_top dut (
    .clk(clk),
    .csr_clk(csr_clk),
    .rst_n(1'b1),
    .csr_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift mode: both clocks at 10 ns, in phase
  always #5 clk = ~clk;
  always #5 csr_clk = ~csr_clk;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_name) || !$value$plusargs("dump=%s", dump_name)) begin
      $fatal(1, "scan_tb needs +patterns=FILE and +dump=FILE");
    end
    patterns = $fopen(pattern_name, "r");
    dump = $fopen(dump_name, "w");
    if (patterns == 0 || dump == 0) begin
      $fatal(1, "cannot open %s or %s", pattern_name, dump_name);
    end
    while ($fscanf(patterns, "%h", word) == 1) begin
      @(negedge clk);
      $fwrite(dump, "%h\n", scan_out);
      scan_in = word;
    end
    $fclose(dump);
    $finish;
  end
endmodule
