// Yosys leaves the clock gates out of read_liberty because their latch is a statetable, so this follows
// that table: the enable latch is open while CLK is low and takes ENA or SE (latch_posedge_precontrol).
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;
endmodule
