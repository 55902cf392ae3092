// SEC-DED (64,56) decode and correction of both entries of a bucket.
// The check bits are a Hsiao code in which data bit i has the i-th byte of
// weight three, in increasing order, as its column, and check bit j the column
// with only bit j set. An odd syndrome of weight one or three is corrected, and
// any other nonzero syndrome marks the entry uncorrectable.
module wcu_bucket_correct (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 valid,
  input  logic [127:0]         bucket,
  output logic [1:0][55:0]     entry,
  output logic [1:0]           uncorrectable,
  output logic [1:0]           corrected_event,
  output logic [1:0]           uncorrectable_event
);

  function automatic logic [447:0] build_columns();
    logic [447:0] columns;
    int           index;
    columns = '0;
    index = 0;
    for (int value = 0; value < 256; value++) begin
      int ones;
      ones = 0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        ones += (value >> bit_index) & 1;
      end
      if (ones == 3) begin
        columns[index*8 +: 8] = 8'(value);
        index++;
      end
    end
    return columns;
  endfunction

  localparam logic [447:0] COLUMNS = build_columns();

  logic [1:0][55:0] corrected;
  logic [1:0]       bad;
  logic [1:0]       fixed;
  logic             gated_clk;

  // Syndrome and correction per way
  for (genvar way = 0; way < 2; way++) begin : g_way
    logic [63:0] word;
    logic [7:0]  syndrome;
    logic [55:0] data;
    logic        data_error;
    logic        check_error;

    assign word = bucket[way*64 +: 64];

    always_comb begin
      syndrome = word[63:56];
      for (int i = 0; i < 56; i++) begin
        syndrome = syndrome ^ (word[i] ? COLUMNS[i*8 +: 8] : 8'd0);
      end
      data_error = 1'b0;
      for (int i = 0; i < 56; i++) begin
        data[i] = word[i] ^ (syndrome == COLUMNS[i*8 +: 8]);
        data_error = data_error | (syndrome == COLUMNS[i*8 +: 8]);
      end
      check_error = (syndrome != 8'd0) & ((syndrome & (syndrome - 8'd1)) == 8'd0);
    end

    assign corrected[way] = data;
    assign fixed[way] = data_error | check_error;
    assign bad[way] = (syndrome != 8'd0) & ~fixed[way];
  end

  // Corrected entries
  wcu_clock_gate u_gate (
    .clk       (clk),
    .enable    (valid),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    entry <= corrected;
    uncorrectable <= bad;
  end

  // Events for the counters
  always_ff @(posedge clk) begin
    if (reset) begin
      corrected_event <= '0;
      uncorrectable_event <= '0;
    end else begin
      corrected_event <= valid ? fixed : 2'b00;
      uncorrectable_event <= valid ? bad : 2'b00;
    end
  end

endmodule
