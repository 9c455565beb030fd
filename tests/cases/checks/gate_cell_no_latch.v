`timescale 1ns/10ps
// A clock gate model without its latch: the enables act at once, also while the clock is high.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;

  assign GCLK = CLK & (GATE | SCE);

endmodule
