// Behavioural model of the integrated clock gate, whose enable latch is open while the clock is low.
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input CLK,
  input ENA,
  input SE
);
  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;
endmodule
