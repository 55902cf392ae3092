// Behavioural model of the strong integrated clock gate that the clock tree copies per leaf. As ICGx1, its enable latch is open while the clock is low.
module ICGx8DC_ASAP7_75t_L (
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
