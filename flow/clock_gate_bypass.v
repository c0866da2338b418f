// Techmap rule for synthesis: an ICG whose enable became constant high is replaced by a wire
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  parameter _TECHMAP_CONSTMSK_ENA_ = 0;
  parameter _TECHMAP_CONSTVAL_ENA_ = 0;

  // Every other gate is kept as it is
  wire _TECHMAP_FAIL_ = !(_TECHMAP_CONSTMSK_ENA_ && _TECHMAP_CONSTVAL_ENA_);

  assign GCLK = CLK;

endmodule
