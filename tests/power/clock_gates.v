// Latch-based clock gates of the kit for Verilator. Their Liberty view states them as a statetable,
// from which no model is generated, and the kit's own models take their inputs through timing-check
// nets that Verilator leaves undriven.
module sg13g2_lgcp_1 (GCLK, CLK, GATE);
  output GCLK;
  input  CLK, GATE;

  reg enable;

  always_latch
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE, CLK, SCE;

  reg enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
