// Clock gate cell, function only

module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg enable_q;

  // Let the enable through while the clock is low
  always_latch begin
    if (!CLK)
      enable_q = GATE | SCE;
  end

  assign GCLK = CLK & enable_q;

endmodule
