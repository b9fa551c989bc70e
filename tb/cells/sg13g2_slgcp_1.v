// Behavioural model of the kit's latch-based clock gate, for simulation only
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable;

  always @* begin
    if (!CLK)
      enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
