// Simulation model of the kit's clock gate for the project's own runs
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched <= GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
