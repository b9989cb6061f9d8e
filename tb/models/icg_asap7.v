`timescale 1ns/1ps

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);

  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latched;

  // enable latch, transparent while CLK is low
  always @(CLK or ENA or SE)
    if (CLK == 1'b0)
      enable_latched <= ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
