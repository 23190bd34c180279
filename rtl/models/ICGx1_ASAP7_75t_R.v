// Simulation model of the kit clock gate (enable latched while CLK is low)

module ICGx1_ASAP7_75t_R (
  GCLK,
  CLK,
  ENA,
  SE
);
  output GCLK;
  input  CLK;
  input  ENA;
  input  SE;

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
