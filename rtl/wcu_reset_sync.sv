// Reset synchronizer, active-low input to active-high synchronous reset
module wcu_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic meta;

  // Both edges of the reset pass through the two flops. The scan flops of
  // the kit have no asynchronous clear, so the assertion is synchronized too.
  always_ff @(posedge clk) begin
    meta <= ~reset_n;
    reset <= meta;
  end

endmodule
