// Bucket location of a page number
module wcu_hash #(
  parameter  int BANKS     = 8,
  localparam int BANK_BITS = $clog2(BANKS)
) (
  input  logic [31:0]          lpn,
  output logic [BANK_BITS-1:0] bank,
  output logic [7:0]           row
);

  localparam int WIDTH = BANK_BITS + 8;
  localparam int CHUNKS = (32 + WIDTH - 1) / WIDTH;

  logic [WIDTH-1:0] location;

  // XOR fold in WIDTH-bit chunks, last chunk zero-extended
  always_comb begin
    location = '0;
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      location = location ^ WIDTH'(lpn >> (chunk * WIDTH));
    end
  end

  assign bank = location[BANK_BITS-1:0];
  assign row = location[WIDTH-1:BANK_BITS];

endmodule
