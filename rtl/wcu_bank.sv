// Hash bank with its SRAM request register, write buffer and read forwarding.
// Updates wait in a six-entry buffer of whole encoded buckets until the arbiter
// gives the bank a drain slot, and each one stays there until the SRAM writes
// it. A read takes the newest buffered copy of its row instead of the SRAM
// word. We choose that copy a cycle early, on the buffer as it will be at the
// SRAM edge, so only a select sits between the SRAM output and the crossbar.
module wcu_bank #(
  parameter  int BANKS          = 8,
  parameter  int INDEX          = 0,
  parameter  int BUFFER_ENTRIES = 6,
  localparam int BANK_BITS      = $clog2(BANKS)
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  input  logic                      command_read,
  input  logic                      command_drain,
  input  logic                      command_sweep,
  input  logic [7:0]                command_row,

  input  logic [1:0]                insert_valid,
  input  logic [1:0][BANK_BITS-1:0] insert_bank,
  input  logic [1:0][7:0]           insert_row,
  input  logic [1:0][127:0]         insert_data,

  output logic [127:0]              read_data
);

  localparam int POINTER_BITS = $clog2(BUFFER_ENTRIES);

  logic [BUFFER_ENTRIES-1:0]        entry_valid;
  logic [BUFFER_ENTRIES-1:0]        entry_latest;
  logic [BUFFER_ENTRIES-1:0][7:0]   entry_row;
  logic [BUFFER_ENTRIES-1:0][127:0] entry_data;
  logic [BUFFER_ENTRIES-1:0]        entry_clk;
  logic [POINTER_BITS-1:0]          tail;
  logic [POINTER_BITS-1:0]          drain_pointer;

  logic                             request_read;
  logic                             request_write;
  logic [7:0]                       request_row;
  logic [BUFFER_ENTRIES-1:0]        write_select;
  logic [BUFFER_ENTRIES-1:0]        forward_select;

  logic [1:0]                       insert_here;
  logic                             insert;
  logic [7:0]                       new_row;
  logic [127:0]                     new_data;
  logic [BUFFER_ENTRIES-1:0]        insert_position;
  logic [BUFFER_ENTRIES-1:0]        superseded;
  logic [BUFFER_ENTRIES-1:0]        forward_match;
  logic [127:0]                     write_data;
  logic [127:0]                     forward_data;
  logic [127:0]                     sram_data;

  // Insert from either write bus
  // The two buses never carry the same bank in one cycle.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      insert_here[k] = insert_valid[k] & (insert_bank[k] == BANK_BITS'(INDEX));
    end
    insert = |insert_here;
    new_row = insert_here[1] ? insert_row[1] : insert_row[0];
    new_data = insert_here[1] ? insert_data[1] : insert_data[0];
    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
      insert_position[i] = insert & (tail == POINTER_BITS'(i));
      superseded[i] = insert & entry_valid[i] & (entry_row[i] == new_row);
    end
  end

  // Buffer entries
  for (genvar position = 0; position < BUFFER_ENTRIES; position++) begin : g_entry
    logic [7:0]   row;
    logic [127:0] data;

    wcu_clock_gate u_gate (
      .clk       (clk),
      .enable    (insert_position[position]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[position])
    );

    always_ff @(posedge entry_clk[position]) begin
      row <= new_row;
      data <= new_data;
    end

    assign entry_row[position] = row;
    assign entry_data[position] = data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_latest <= '0;
      tail <= '0;
    end else begin
      for (int i = 0; i < BUFFER_ENTRIES; i++) begin
        if (insert_position[i]) begin
          entry_valid[i] <= 1'b1;
          entry_latest[i] <= 1'b1;
        end else begin
          if (request_write && write_select[i]) begin
            entry_valid[i] <= 1'b0;
          end
          if (superseded[i]) begin
            entry_latest[i] <= 1'b0;
          end
        end
      end
      if (insert) begin
        tail <= (tail == POINTER_BITS'(BUFFER_ENTRIES - 1)) ? '0 : tail + 1'b1;
      end
    end
  end

  // Request register on the SRAM pins
  always_ff @(posedge clk) begin
    if (reset) begin
      request_read <= 1'b0;
      request_write <= 1'b0;
      write_select <= '0;
      drain_pointer <= '0;
    end else begin
      request_read <= command_read;
      request_write <= command_drain | command_sweep;
      for (int i = 0; i < BUFFER_ENTRIES; i++) begin
        write_select[i] <= command_drain & (drain_pointer == POINTER_BITS'(i));
      end
      if (command_drain) begin
        drain_pointer <= (drain_pointer == POINTER_BITS'(BUFFER_ENTRIES - 1)) ? '0 : drain_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    request_row <= command_drain ? entry_row[drain_pointer] : command_row;
  end

  // Forwarding choice for the SRAM edge
  // No entry leaves the buffer at that edge because the SRAM reads then, but
  // an insert may arrive, so the compare runs on the entries as they will be.
  always_comb begin
    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
      logic       live;
      logic [7:0] row;
      live = insert_position[i] | (entry_valid[i] & entry_latest[i] & ~superseded[i]);
      row = insert_position[i] ? new_row : entry_row[i];
      forward_match[i] = live & (row == request_row);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      forward_select <= '0;
    end else begin
      forward_select <= request_read ? forward_match : '0;
    end
  end

  // Write and forward data selects
  always_comb begin
    write_data = '0;
    forward_data = '0;
    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
      write_data = write_data | (write_select[i] ? entry_data[i] : 128'd0);
      forward_data = forward_data | (forward_select[i] ? entry_data[i] : 128'd0);
    end
  end

  wcu_sram_bank u_sram (
    .clk        (clk),
    .enable     (request_read | request_write),
    .write      (request_write),
    .address    (request_row),
    .write_data (write_data),
    .read_data  (sram_data)
  );

  assign read_data = (|forward_select) ? forward_data : sram_data;

endmodule
