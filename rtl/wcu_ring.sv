// Dump-order ring of 4096 entries held in two SRAMs.
// Appends pass through a one-word register that adds the SEC-DED (39,32) check
// bits and always wins the macro, and a commit reserves its entry when it is
// accepted, so an append is never refused. Entry i sits in macro i[0] at row
// i[11:1], so steady appends leave every other cycle of each macro to the
// read-ahead, which fetches, corrects and queues entries from the head.
module wcu_ring #(
  parameter  int BANKS     = 8,
  localparam int BANK_BITS = $clog2(BANKS)
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        reserve,
  input  logic        cancel_reservation,
  output logic        commit_room,
  output logic        nearly_full,

  input  logic        append_valid,
  input  logic [19:0] append_slot,
  input  logic [2:0]  append_bank,
  input  logic [7:0]  append_row,
  input  logic        append_way,
  output logic        append_idle,

  output logic        head_valid,
  output logic [19:0] head_slot,
  output logic [2:0]  head_bank,
  output logic [7:0]  head_row,
  output logic        head_way,
  output logic        head_bad,
  input  logic        head_pop,
  output logic [12:0] count,

  input  logic        inject_arm,
  input  logic [1:0]  inject_bits,
  output logic        inject_taken,
  output logic        corrected,
  output logic        uncorrectable
);

  localparam int ENTRIES     = 4096;
  localparam int ROOM_MARGIN = 16;
  localparam int SHORT_LIMIT = 64;
  localparam int AHEAD_DEPTH = 8;

  localparam logic [2:0] BANK_MASK = 3'((1 << BANK_BITS) - 1);

  // Hsiao (39,32) parity rows, one weight-3 column per data bit
  function automatic logic [31:0] check_row(input int j);
    case (j)
      0:       return 32'h00001fff;
      1:       return 32'h007fe007;
      2:       return 32'h1f81e078;
      3:       return 32'h638e2389;
      4:       return 32'hacb24c92;
      5:       return 32'hd5549524;
      default: return 32'hfa691a40;
    endcase
  endfunction

  // Occupancy and reservations
  logic [12:0] reserved;
  logic [12:0] occupied;

  assign occupied = count + reserved;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      reserved <= '0;
      commit_room <= 1'b0;
      nearly_full <= 1'b0;
    end else begin
      count <= count + 13'(append_valid) - 13'(head_pop);
      reserved <= reserved + 13'(reserve) - 13'(cancel_reservation) - 13'(append_valid);
      commit_room <= (occupied <= 13'(ENTRIES - ROOM_MARGIN));
      nearly_full <= (occupied > 13'(ENTRIES - SHORT_LIMIT));
    end
  end

  // Encode into the append register
  logic [31:0] append_data;
  logic [6:0]  append_check;
  logic [1:0]  flip;
  logic [11:0] tail;
  logic        write_valid;
  logic [11:0] write_entry;
  logic [38:0] write_word;
  logic        append_clk;

  assign append_data = {append_way, append_row, append_bank, append_slot};

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      append_check[j] = ^(append_data & check_row(j));
    end
  end

  assign inject_taken = append_valid & inject_arm;
  assign flip = {inject_taken & (inject_bits == 2'd2), inject_taken};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      tail <= '0;
    end else begin
      write_valid <= append_valid;
      if (append_valid) begin
        tail <= tail + 12'd1;
      end
    end
  end

  wcu_clock_gate u_append_gate (
    .clk       (clk),
    .enable    (append_valid),
    .scan_en   (scan_en),
    .gated_clk (append_clk)
  );

  always_ff @(posedge append_clk) begin
    write_entry <= tail;
    write_word <= {append_check, append_data} ^ {37'd0, flip};
  end

  // Macro pin registers
  // Every macro input comes straight from a flop to keep the SRAM hold check
  // to placement. The write data register is shared, since at most one macro
  // writes in a cycle.
  logic [1:0]  macro_enable;
  logic [1:0]  macro_write;
  logic [10:0] macro_address [2];
  logic [38:0] macro_data;
  logic [38:0] macro_read [2];
  logic        data_clk;

  logic [11:0] fetch;
  logic [12:0] unfetched;
  logic [3:0]  ahead_used;
  logic        read_issue;

  assign read_issue = (unfetched != 13'd0) & (ahead_used < 4'(AHEAD_DEPTH)) & ~(write_valid & (write_entry[0] == fetch[0]));

  always_ff @(posedge clk) begin
    if (reset) begin
      macro_enable <= '0;
      macro_write <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        macro_enable[m] <= (write_valid & (write_entry[0] == 1'(m))) | (read_issue & (fetch[0] == 1'(m)));
        macro_write[m] <= write_valid & (write_entry[0] == 1'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      macro_address[m] <= (write_valid & (write_entry[0] == 1'(m))) ? write_entry[11:1] : fetch[11:1];
    end
  end

  wcu_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (write_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    macro_data <= write_word;
  end

  // Even entries
  wcu_sram_ring u_sram_even (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (macro_data),
    .read_data  (macro_read[0])
  );

  // Odd entries
  wcu_sram_ring u_sram_odd (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (macro_data),
    .read_data  (macro_read[1])
  );

  // Fetch pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch <= '0;
      unfetched <= '0;
      ahead_used <= '0;
    end else begin
      if (read_issue) begin
        fetch <= fetch + 12'd1;
      end
      unfetched <= unfetched + 13'(write_valid) - 13'(read_issue);
      ahead_used <= ahead_used + 4'(read_issue) - 4'(head_pop);
    end
  end

  // Read return
  // rd_out is captured only in the cycle after the macro took a read, because
  // the macro model drives X while it is not selected.
  logic        read_pending;
  logic        read_macro;
  logic        return_valid;
  logic        return_macro;
  logic        raw_valid;
  logic [38:0] raw_word;
  logic        raw_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      return_valid <= 1'b0;
      raw_valid <= 1'b0;
    end else begin
      read_pending <= read_issue;
      return_valid <= read_pending;
      raw_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= fetch[0];
    return_macro <= read_macro;
  end

  wcu_clock_gate u_raw_gate (
    .clk       (clk),
    .enable    (return_valid),
    .scan_en   (scan_en),
    .gated_clk (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_word <= macro_read[return_macro];
  end

  // Decode and correct
  logic [6:0]  syndrome;
  logic [31:0] row_mask;
  logic [6:0]  column;
  logic [31:0] bit_error;
  logic [31:0] fixed;
  logic        check_error;
  logic        single_error;
  logic        double_error;

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      syndrome[j] = ^(raw_word[31:0] & check_row(j)) ^ raw_word[32+j];
    end
    for (int i = 0; i < 32; i++) begin
      for (int j = 0; j < 7; j++) begin
        row_mask = check_row(j);
        column[j] = row_mask[i];
      end
      bit_error[i] = syndrome == column;
    end
  end

  assign fixed = raw_word[31:0] ^ bit_error;
  assign check_error = (syndrome & (syndrome - 7'd1)) == 7'd0;
  assign single_error = (syndrome != 7'd0) & ((bit_error != 32'd0) | check_error);
  assign double_error = (syndrome != 7'd0) & ~single_error;

  // Read-ahead queue
  logic [33:0] ahead_entry [AHEAD_DEPTH];
  logic [2:0]  ahead_write;
  logic [2:0]  ahead_read;
  logic [3:0]  ahead_count;
  logic [33:0] ahead_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      ahead_write <= '0;
      ahead_read <= '0;
      ahead_count <= '0;
    end else begin
      if (raw_valid) begin
        ahead_write <= ahead_write + 3'd1;
      end
      if (head_pop) begin
        ahead_read <= ahead_read + 3'd1;
      end
      ahead_count <= ahead_count + 4'(raw_valid) - 4'(head_pop);
    end
  end

  for (genvar i = 0; i < AHEAD_DEPTH; i++) begin : g_ahead
    logic        entry_clk;
    logic [33:0] stored;

    wcu_clock_gate u_gate (
      .clk       (clk),
      .enable    (raw_valid & (ahead_write == 3'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {single_error, double_error, fixed};
    end

    assign ahead_entry[i] = stored;
  end

  assign ahead_head = ahead_entry[ahead_read];
  assign head_valid = ahead_count != 4'd0;
  assign head_bad = ahead_head[32];
  assign head_way = ahead_head[31];
  assign head_row = ahead_head[30:23];
  assign head_bank = ahead_head[22:20] & BANK_MASK;
  assign head_slot = ahead_head[19:0];

  // Error events
  // A word is counted when the probe or the dump walk pops it, not when the
  // read-ahead decodes it, so STATUS[4] and the counters follow the head.
  always_ff @(posedge clk) begin
    if (reset) begin
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      corrected <= head_pop & ahead_head[33];
      uncorrectable <= head_pop & ahead_head[32];
    end
  end

  assign append_idle = ~append_valid & ~write_valid & (macro_write == 2'b00);

endmodule
