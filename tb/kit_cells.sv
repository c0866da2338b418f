// Functions of the kit cells that the RTL instantiates, for RTL simulation in Verilator

module INVx2_ASAP7_75t_L (
  input  logic A,
  output logic Y
);
  assign Y = !A;
endmodule

module AO22x2_ASAP7_75t_L (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);
  assign Y = (A1 && A2) || (B1 && B2);
endmodule

// The enable latch is open while CLK is low, so GCLK never glitches within a high phase
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA || SE;
  end

  assign GCLK = CLK && enable_latched;
endmodule
