// Behavioural clock gate for this simulation, named as the kit cell that the RTL instantiates.
// The simulator has no model of the kit's cells, so this one stands in.
module ICGx2_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
