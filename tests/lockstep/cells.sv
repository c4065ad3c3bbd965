module sky130_fd_sc_hd__a22o_4 (
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2,
  output wire X
);
  assign X = (A1 && A2) || (B1 && B2);
endmodule

module sky130_fd_sc_hd__mux2_2 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);
  assign X = S ? A1 : A0;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);
  logic enable;

  always_latch begin
    if (!CLK)
      enable = GATE || SCE;
  end

  assign GCLK = CLK && enable;
endmodule
