// Behavioural ASAP7 cells used by the RTL, for local Verilator builds only

module AND2x2_ASAP7_75t_R (
  output wire Y,
  input  wire A,
  input  wire B
);
  assign Y = A & B;
endmodule

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);
  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;
endmodule
