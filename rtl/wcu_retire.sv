// Retire requester, flush completions and the descriptor FIFO.
// Ring entries leave the head as bucket probes (PROBE while running, DUMP_PROBE
// in the power-loss walk), flush completions become RELEASE requests and the
// power-loss sweep probes every bucket way. They share requester 3 through a
// two-entry request queue. Results come back in grant order and become FLUSH,
// DUMP or ERROR descriptors, and we take a probe only while the FIFO has room
// for every descriptor that the requests not yet answered may still produce.
// The banks of completions not yet granted go to the arbiter, which holds
// commits off those banks.
module wcu_retire #(
  parameter  int BANKS     = 8,
  localparam int BANK_BITS = $clog2(BANKS)
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 ready_enable,

  input  logic                 retire_enable,
  input  logic [12:0]          threshold,
  input  logic                 full_seen,

  input  logic [12:0]          ring_count,
  input  logic                 ring_short,
  input  logic                 head_valid,
  input  logic [19:0]          head_slot,
  // The upper bank bits are zero when BANKS is below 8.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]           head_bank,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]           head_row,
  input  logic                 head_way,
  input  logic                 head_bad,
  output logic                 head_pop,

  input  logic                 freeze,
  input  logic                 walk,
  input  logic                 sweep,
  input  logic                 finish,
  output logic                 walk_done,
  output logic                 sweep_done,
  output logic                 idle,
  output logic                 end_sent,

  input  logic                 fd_done_valid,
  output logic                 fd_done_ready,
  input  logic [31:0]          fd_done_lpn,
  input  logic [19:0]          fd_done_slot,

  output logic                 rt_valid,
  output logic [BANK_BITS-1:0] rt_bank,
  output logic [7:0]           rt_row,
  output logic [1:0]           rt_op,
  output logic [31:0]          rt_lpn,
  output logic [19:0]          rt_slot,
  output logic                 rt_way,
  input  logic                 rt_grant,
  output logic [BANKS-1:0]     release_banks,

  input  logic                 res_valid,
  input  logic [1:0]           res_op,
  input  logic [1:0]           res_kind,
  input  logic [31:0]          res_lpn,
  input  logic [19:0]          res_slot,

  output logic                 fd_valid,
  input  logic                 fd_ready,
  output logic [1:0]           fd_kind,
  output logic [31:0]          fd_lpn,
  output logic [19:0]          fd_slot,

  output logic                 sweep_flag_set,
  output logic                 descriptor_sent
);

  localparam logic [1:0] OP_PROBE      = 2'd0;
  localparam logic [1:0] OP_RELEASE    = 2'd1;
  localparam logic [1:0] OP_DUMP_PROBE = 2'd2;
  localparam logic [1:0] OP_SWEEP      = 2'd3;

  localparam logic [1:0] KIND_FLUSH    = 2'd0;
  localparam logic [1:0] KIND_DUMP     = 2'd1;
  localparam logic [1:0] KIND_DUMP_END = 2'd2;
  localparam logic [1:0] KIND_ERROR    = 2'd3;

  localparam int FIFO_DEPTH = 16;
  localparam int SWEEP_BITS = BANK_BITS + 9;

  typedef struct packed {
    logic [1:0]           op;
    logic [BANK_BITS-1:0] bank;
    logic [7:0]           row;
    logic [31:0]          lpn;
    logic [19:0]          slot;
    logic                 way;
  } request_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [31:0] lpn;
    logic [19:0] slot;
  } descriptor_t;

  // Completion buffer
  logic [31:0]          done_lpn_entry [2];
  logic [19:0]          done_slot_entry [2];
  logic [BANK_BITS-1:0] done_bank_entry [2];
  logic [7:0]           done_row_entry [2];
  logic                 done_write;
  logic                 done_read;
  logic [1:0]           done_count;
  logic [1:0]           done_next;
  logic                 done_open;
  logic                 done_push;
  logic                 take_release;
  logic [31:0]          done_lpn;
  logic [19:0]          done_slot;
  logic [BANK_BITS-1:0] done_bank;
  logic [7:0]           done_row;

  assign fd_done_ready = done_open & ~reset;
  assign done_push = fd_done_valid & fd_done_ready;
  assign done_next = done_count + 2'(done_push) - 2'(take_release);

  always_ff @(posedge clk) begin
    if (reset) begin
      done_write <= 1'b0;
      done_read <= 1'b0;
      done_count <= '0;
      done_open <= 1'b0;
    end else begin
      if (done_push) begin
        done_write <= ~done_write;
      end
      if (take_release) begin
        done_read <= ~done_read;
      end
      done_count <= done_next;
      done_open <= ready_enable & ~freeze & (done_next != 2'd2);
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_done
    logic        entry_clk;
    logic [31:0] stored_lpn;
    logic [19:0] stored_slot;

    wcu_clock_gate u_gate (
      .clk       (clk),
      .enable    (done_push & (done_write == 1'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_lpn <= fd_done_lpn;
      stored_slot <= fd_done_slot;
    end

    wcu_hash #(
      .BANKS (BANKS)
    ) u_hash (
      .lpn  (stored_lpn),
      .bank (done_bank_entry[i]),
      .row  (done_row_entry[i])
    );

    assign done_lpn_entry[i] = stored_lpn;
    assign done_slot_entry[i] = stored_slot;
  end

  assign done_lpn = done_lpn_entry[done_read];
  assign done_slot = done_slot_entry[done_read];
  assign done_bank = done_bank_entry[done_read];
  assign done_row = done_row_entry[done_read];

  // Descriptor credit
  logic [4:0] pending;
  logic [4:0] fifo_used;
  logic       room;
  logic       quiet;
  logic       out_valid;
  logic       next_valid;

  assign room = (6'(fifo_used) + 6'(pending)) < 6'(FIFO_DEPTH);
  assign quiet = ~out_valid & ~next_valid & (pending == 5'd0);

  // Probe run after a FULL
  logic [12:0] run_left;

  always_ff @(posedge clk) begin
    if (reset) begin
      run_left <= '0;
    end else if (full_seen) begin
      run_left <= ring_count - 13'(head_pop);
    end else if (head_pop & (run_left != 13'd0)) begin
      run_left <= run_left - 13'd1;
    end
  end

  // Source choice
  logic probe_run;
  logic ring_turn;
  logic ring_request;
  logic take_probe;
  logic take_bad;
  logic take_sweep;
  logic take_end;
  logic sweep_issued;
  logic end_pushed;

  assign probe_run = ~freeze & ((retire_enable & (ring_count >= threshold)) | ring_short | (run_left != 13'd0));
  assign ring_turn = head_valid & (probe_run | walk);
  assign ring_request = ring_turn & ~head_bad & room;

  // Completions go ahead of probes. A completion queued behind a later probe
  // of the same page could otherwise free the new FLUSHING copy when the
  // front end has reused the slot.
  assign take_release = ~next_valid & (done_count != 2'd0);
  assign take_probe = ~next_valid & ring_request & ~take_release;
  assign take_sweep = ~next_valid & sweep & ~sweep_issued & room;

  // A bad ring word waits until every earlier request is answered, so its
  // ERROR descriptor keeps ring order.
  assign take_bad = ring_turn & head_bad & quiet & room;
  assign take_end = finish & ~end_pushed & quiet & room;

  assign head_pop = take_probe | take_bad;
  assign sweep_flag_set = take_bad;

  // Sweep over every bank, row and way
  logic [SWEEP_BITS-1:0] sweep_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_index <= '0;
      sweep_issued <= 1'b0;
    end else if (take_sweep) begin
      sweep_index <= sweep_index + SWEEP_BITS'(1);
      if (sweep_index == '1) begin
        sweep_issued <= 1'b1;
      end
    end
  end

  // New request
  request_t new_request;
  logic     new_valid;
  logic     new_produces;

  assign new_valid = take_probe | take_release | take_sweep;
  assign new_produces = take_probe | take_sweep;

  always_comb begin
    if (take_release) begin
      new_request.op = OP_RELEASE;
      new_request.bank = done_bank;
      new_request.row = done_row;
      new_request.lpn = done_lpn;
      new_request.slot = done_slot;
      new_request.way = 1'b0;
    end else if (take_sweep) begin
      new_request.op = OP_SWEEP;
      new_request.bank = sweep_index[SWEEP_BITS-1:9];
      new_request.row = sweep_index[8:1];
      new_request.lpn = '0;
      new_request.slot = '0;
      new_request.way = sweep_index[0];
    end else begin
      new_request.op = walk ? OP_DUMP_PROBE : OP_PROBE;
      new_request.bank = head_bank[BANK_BITS-1:0];
      new_request.row = head_row;
      new_request.lpn = '0;
      new_request.slot = head_slot;
      new_request.way = head_way;
    end
  end

  // Request queue
  // The queue takes a new request only while its second entry is empty, so
  // the ring pop does not wait for the grant that arrives late in the cycle.
  request_t out_request;
  request_t next_request;
  logic     out_free;
  logic     next_clk;

  assign out_free = ~out_valid | rt_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= next_valid | new_valid;
      next_valid <= 1'b0;
    end else begin
      next_valid <= next_valid | new_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_request <= next_valid ? next_request : new_request;
    end
  end

  wcu_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (new_valid),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_request <= new_request;
  end

  // Banks with a completion not yet granted
  // Both buffer entries are hashed, so a completion queued behind another one
  // also holds its bank.
  logic [1:0]       done_held;
  logic [BANKS-1:0] release_waiting;

  assign done_held[0] = done_count[1] | ((done_count != 2'd0) & ~done_read);
  assign done_held[1] = done_count[1] | ((done_count != 2'd0) & done_read);

  always_comb begin
    release_waiting = '0;
    for (int i = 0; i < 2; i++) begin
      if (done_held[i]) begin
        release_waiting[done_bank_entry[i]] = 1'b1;
      end
    end
    if (out_valid && out_request.op == OP_RELEASE) begin
      release_waiting[out_request.bank] = 1'b1;
    end
    if (next_valid && next_request.op == OP_RELEASE) begin
      release_waiting[next_request.bank] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      release_banks <= '0;
    end else begin
      release_banks <= release_waiting;
    end
  end

  assign rt_valid = out_valid;
  assign rt_op = out_request.op;
  assign rt_bank = out_request.bank;
  assign rt_row = out_request.row;
  assign rt_lpn = out_request.lpn;
  assign rt_slot = out_request.slot;
  assign rt_way = out_request.way;

  // Requests not yet answered
  logic answered;

  assign answered = res_valid & (res_op != OP_RELEASE);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else begin
      pending <= pending + 5'(new_produces) - 5'(answered);
    end
  end

  // Descriptor to queue
  logic        push;
  descriptor_t push_descriptor;

  assign push = (answered & (res_kind != 2'd0)) | take_bad | take_end;

  always_comb begin
    if (take_end) begin
      push_descriptor.kind = KIND_DUMP_END;
      push_descriptor.lpn = '0;
      push_descriptor.slot = '0;
    end else if (take_bad) begin
      push_descriptor.kind = KIND_ERROR;
      push_descriptor.lpn = '0;
      push_descriptor.slot = '0;
    end else if (res_kind[1]) begin
      push_descriptor.kind = KIND_ERROR;
      push_descriptor.lpn = '0;
      push_descriptor.slot = res_slot;
    end else begin
      push_descriptor.kind = (res_op == OP_PROBE) ? KIND_FLUSH : KIND_DUMP;
      push_descriptor.lpn = res_lpn;
      push_descriptor.slot = res_slot;
    end
  end

  // Descriptor FIFO and output register
  // Every descriptor passes through the FIFO, so that the FIFO write does not
  // depend on fd_ready, which arrives late in the cycle.
  descriptor_t fifo_entry [FIFO_DEPTH];
  logic [3:0]  fifo_write;
  logic [3:0]  fifo_read;
  logic [4:0]  fifo_count;
  logic        fd_out_valid;
  logic        fd_pop;
  logic        from_fifo;
  logic        out_clk;

  assign fd_valid = fd_out_valid & ~reset;
  assign fd_pop = fd_valid & fd_ready;
  assign from_fifo = (~fd_out_valid | fd_pop) & (fifo_count != 5'd0);
  assign fifo_used = fifo_count + 5'(fd_out_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      fd_out_valid <= 1'b0;
    end else begin
      if (push) begin
        fifo_write <= fifo_write + 4'd1;
      end
      if (from_fifo) begin
        fifo_read <= fifo_read + 4'd1;
      end
      fifo_count <= fifo_count + 5'(push) - 5'(from_fifo);
      if (from_fifo) begin
        fd_out_valid <= 1'b1;
      end else if (fd_pop) begin
        fd_out_valid <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic        entry_clk;
    descriptor_t stored;

    wcu_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (fifo_write == 4'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_descriptor;
    end

    assign fifo_entry[i] = stored;
  end

  wcu_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (reset | from_fifo),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (reset) begin
      {fd_kind, fd_lpn, fd_slot} <= '0;
    end else begin
      {fd_kind, fd_lpn, fd_slot} <= fifo_entry[fifo_read];
    end
  end

  assign descriptor_sent = fd_pop;

  // Power-loss progress
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_done <= 1'b0;
      sweep_done <= 1'b0;
      idle <= 1'b0;
      end_pushed <= 1'b0;
      end_sent <= 1'b0;
    end else begin
      walk_done <= walk & (ring_count == 13'd0) & quiet;
      sweep_done <= sweep & sweep_issued & quiet;
      idle <= quiet & (done_count == 2'd0) & ~done_push;
      if (take_end) begin
        end_pushed <= 1'b1;
      end
      if (fd_pop & (fd_kind == KIND_DUMP_END)) begin
        end_sent <= 1'b1;
      end
    end
  end

endmodule
