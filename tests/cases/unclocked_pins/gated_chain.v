module gated_chain (input clk, input scan_en, input scan_in, input d, input en, output scan_out);
  wire q0, q1, q2, gclk;
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(q0));
  ICGx1_ASAP7_75t_R g0 (.CLK(clk), .ENA(en), .SE(scan_en), .GCLK(gclk));
  SDFHx1_ASAP7_75t_R f1 (.CLK(gclk), .D(d), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(d), .SE(scan_en), .SI(q1), .QN(q2));
  assign scan_out = q2;
endmodule
