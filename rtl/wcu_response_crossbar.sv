// Bank read data to the four lookup paths
module wcu_response_crossbar #(
  parameter  int BANKS     = 8,
  localparam int BANK_BITS = $clog2(BANKS)
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic [BANKS-1:0][127:0]       bank_data,
  input  logic [3:0]                    path_valid,
  input  logic [3:0][BANK_BITS-1:0]     path_bank,
  output logic [3:0][127:0]             path_data
);

  for (genvar p = 0; p < 4; p++) begin : g_path
    logic         path_clk;
    logic [127:0] selected;
    logic [127:0] data;

    always_comb begin
      selected = '0;
      for (int b = 0; b < BANKS; b++) begin
        selected = selected | ((path_bank[p] == BANK_BITS'(b)) ? bank_data[b] : 128'd0);
      end
    end

    wcu_clock_gate u_gate (
      .clk       (clk),
      .enable    (path_valid[p]),
      .scan_en   (scan_en),
      .gated_clk (path_clk)
    );

    always_ff @(posedge path_clk) begin
      data <= selected;
    end

    assign path_data[p] = data;
  end

endmodule
