// ==============================================================
// icg_model.v: latch and AND models of the ASAP7 clock gates
// ==============================================================

// The Liberty files give no function for GCLK, so the check harnesses
// take these models in place of the kit cells. Every drive strength
// shares one latch and AND.

module icg_latch_and (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  icg_latch_and gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  icg_latch_and gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx3_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  icg_latch_and gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  icg_latch_and gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  icg_latch_and gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx8DC_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  icg_latch_and gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
