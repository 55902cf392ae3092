// Bank arbiter with write-buffer credits and the power-on sweep.
// Every cycle each bank grants at most one of the four requesters, round robin
// from its own pointer, or gives its write buffer a drain slot when no request
// is granted to it. Commit and writing retire requests need a credit of the
// bank. A bank whose buffer holds entries with no credit left, or any bank with
// entries during the power-loss drain, drains instead of granting. Commits are
// also held off a bank while a flush completion for it waits to be granted.
module wcu_arbiter #(
  parameter  int BANKS          = 8,
  parameter  int BUFFER_ENTRIES = 6,
  localparam int BANK_BITS      = $clog2(BANKS)
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         drain_priority,

  input  logic [3:0]                   request_valid,
  input  logic [3:0]                   request_credit,
  input  logic [3:0][BANK_BITS-1:0]    request_bank,
  input  logic [3:0][7:0]              request_row,
  input  logic [BANKS-1:0]             release_banks,
  output logic [3:0]                   grant,

  input  logic [1:0]                   insert_valid,
  input  logic [1:0][BANK_BITS-1:0]    insert_bank,
  input  logic [1:0]                   return_valid,
  input  logic [1:0][BANK_BITS-1:0]    return_bank,

  output logic [BANKS-1:0]             command_read,
  output logic [BANKS-1:0]             command_drain,
  output logic                         command_sweep,
  output logic [BANKS-1:0][7:0]        command_row,

  output logic                         sweep_done,
  output logic [2:0]                   grant_count,
  output logic                         credits_idle
);

  localparam int COUNT_BITS = $clog2(BUFFER_ENTRIES + 1);

  logic                  sweeping;
  logic [7:0]            sweep_row;
  logic [BANKS-1:0][3:0] bank_grant;
  logic [BANKS-1:0]      drain;
  logic [BANKS-1:0]      idle;
  logic [BANKS-1:0][7:0] granted_row;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [1:0]            pointer;
    logic [COUNT_BITS-1:0] credits_used;
    logic [COUNT_BITS-1:0] pending;
    logic                  drain_written;
    logic                  credit_free;
    logic                  has_pending;
    logic                  hold;
    logic [3:0]            blocked;
    logic [3:0]            eligible;
    logic [3:0]            winner;
    logic                  credit_taken;
    logic                  credit_returned;
    logic                  inserted;

    // Round-robin choice
    assign credit_free = credits_used != COUNT_BITS'(BUFFER_ENTRIES);
    assign has_pending = pending != '0;
    assign hold = ~sweep_done | (has_pending & (~credit_free | drain_priority));

    // Commit hold behind a waiting completion
    // The front end may commit a page again with the slot that it has just
    // seen completed. If that commit decided first and a later probe flushed
    // the page again, the old completion would match the new FLUSHING copy and
    // empty the way while the data are still only in DRAM. So no commit is
    // granted to the completion's bank until the completion itself is granted.
    // A bucket lies in exactly one bank, so the other banks need no hold.
    assign blocked = {1'b0, release_banks[b], 2'b00};

    for (genvar r = 0; r < 4; r++) begin : g_requester
      assign eligible[r] = request_valid[r] & (request_bank[r] == BANK_BITS'(b)) & (~request_credit[r] | credit_free) & ~hold & ~blocked[r];
    end

    always_comb begin
      winner = '0;
      for (int offset = 3; offset >= 0; offset--) begin
        logic [1:0] candidate;
        candidate = pointer + 2'(offset);
        if (eligible[candidate]) begin
          winner = 4'b0001 << candidate;
        end
      end
    end

    assign bank_grant[b] = winner;
    assign drain[b] = has_pending & ~|winner;
    assign granted_row[b] = ({8{winner[0]}} & request_row[0]) | ({8{winner[1]}} & request_row[1]) | ({8{winner[2]}} & request_row[2]) | ({8{winner[3]}} & request_row[3]);

    always_ff @(posedge clk) begin
      if (reset) begin
        pointer <= 2'd0;
      end else if (winner[0]) begin
        pointer <= 2'd1;
      end else if (winner[1]) begin
        pointer <= 2'd2;
      end else if (winner[2]) begin
        pointer <= 2'd3;
      end else if (winner[3]) begin
        pointer <= 2'd0;
      end
    end

    // Credits and pending buffer entries
    // A credit comes back at the edge at which the SRAM writes the drained
    // entry, two edges after the drain command, or when the decision reports
    // that it writes nothing.
    assign credit_taken = |(winner & request_credit);
    assign credit_returned = (return_valid[0] & (return_bank[0] == BANK_BITS'(b))) | (return_valid[1] & (return_bank[1] == BANK_BITS'(b)));
    assign inserted = (insert_valid[0] & (insert_bank[0] == BANK_BITS'(b))) | (insert_valid[1] & (insert_bank[1] == BANK_BITS'(b)));

    always_ff @(posedge clk) begin
      if (reset) begin
        credits_used <= '0;
        pending <= '0;
        drain_written <= 1'b0;
      end else begin
        credits_used <= credits_used + COUNT_BITS'(credit_taken) - COUNT_BITS'(credit_returned) - COUNT_BITS'(drain_written);
        pending <= pending + COUNT_BITS'(inserted) - COUNT_BITS'(drain[b]);
        drain_written <= command_drain[b];
      end
    end

    assign idle[b] = credits_used == '0;
  end

  always_comb begin
    grant = '0;
    for (int index = 0; index < BANKS; index++) begin
      grant = grant | bank_grant[index];
    end
  end

  // Power-on sweep of every row
  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping <= 1'b1;
      sweep_row <= 8'd0;
      sweep_done <= 1'b0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'd255) begin
        sweeping <= 1'b0;
        sweep_done <= 1'b1;
      end
    end
  end

  // Bank commands
  always_ff @(posedge clk) begin
    if (reset) begin
      command_read <= '0;
      command_drain <= '0;
      command_sweep <= 1'b0;
    end else begin
      for (int index = 0; index < BANKS; index++) begin
        command_read[index] <= |bank_grant[index];
      end
      command_drain <= drain;
      command_sweep <= sweeping;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < BANKS; index++) begin
      command_row[index] <= sweeping ? sweep_row : granted_row[index];
    end
  end

  // Grant count for the counters
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_count <= 3'd0;
    end else begin
      grant_count <= 3'(grant[0]) + 3'(grant[1]) + 3'(grant[2]) + 3'(grant[3]);
    end
  end

  assign credits_idle = &idle;

endmodule
