// Clock gate with test enable, for simulation with cells read from Liberty.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  SCE,
  input  CLK
);

  reg enable_latched;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
