// Decision stage of the four lookup paths and the bucket update.
// Each path takes its bucket from the newest matching record of the last four
// decision cycles, or else from the corrected SRAM copy. Reads turn it into hit,
// slot and error. Commits and retire operations decide the new bucket in the
// same cycle, so every decision is in the window for the next one, and the
// update is encoded a cycle later on its own write bus.
module wcu_commit #(
  parameter  int BANKS     = 8,
  localparam int BANK_BITS = $clog2(BANKS)
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // Paths at edge 5: 0 rd0, 1 rd1, 2 commit, 3 retire
  input  logic [3:0]                    path_valid,
  input  logic [3:0][BANK_BITS-1:0]     path_bank,
  input  logic [3:0][7:0]               path_row,
  input  logic [3:0][31:0]              path_lpn,
  input  logic [3:0][1:0][55:0]         path_entry,
  input  logic [3:0][1:0]               path_uncorrectable,
  input  logic [19:0]                   commit_slot,
  input  logic [1:0]                    retire_op,
  input  logic [19:0]                   retire_slot,
  input  logic                          retire_way,

  // Error injection into the next bucket write
  input  logic                          inject_arm,
  input  logic [1:0]                    inject_bits,
  output logic                          inject_taken,

  // Read responses
  output logic [1:0]                    read_valid,
  output logic [1:0]                    read_hit,
  output logic [1:0]                    read_error,
  output logic [1:0][19:0]              read_slot,

  // Commit response and ring
  output logic                          commit_valid,
  output logic [1:0]                    commit_status,
  output logic [19:0]                   commit_old_slot,
  output logic                          append_valid,
  output logic [19:0]                   append_slot,
  output logic [BANK_BITS-1:0]          append_bank,
  output logic [7:0]                    append_row,
  output logic                          append_way,
  output logic                          cancel_reservation,
  output logic                          full_seen,

  // Retire result
  output logic                          result_valid,
  output logic [1:0]                    result_op,
  output logic [1:0]                    result_kind,
  output logic [31:0]                   result_lpn,
  output logic [19:0]                   result_slot,

  // Write buses: 0 commit, 1 retire
  output logic [1:0]                    write_valid,
  output logic [1:0][BANK_BITS-1:0]     write_bank,
  output logic [1:0][7:0]               write_row,
  output logic [1:0][127:0]             write_data,

  // Credits of decisions that write nothing
  output logic [1:0]                    return_valid,
  output logic [1:0][BANK_BITS-1:0]     return_bank,

  output logic                          window_idle,
  output logic                          busy
);

  localparam int DEPTH = 4;

  localparam logic [1:0] INSERTED = 2'd0;
  localparam logic [1:0] REPLACED = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] ERROR = 2'd3;

  localparam logic [1:0] PROBE = 2'd0;
  localparam logic [1:0] RELEASE = 2'd1;
  localparam logic [1:0] SWEEP = 2'd3;

  localparam logic [1:0] KIND_STALE = 2'd0;
  localparam logic [1:0] KIND_LIVE = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;

  localparam logic [3:0] VALID = 4'b0001;
  localparam logic [3:0] FLUSHING = 4'b0011;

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

  function automatic logic [7:0] encode(logic [55:0] data);
    logic [7:0] check;
    check = '0;
    for (int i = 0; i < 56; i++) begin
      check = check ^ (data[i] ? COLUMNS[i*8 +: 8] : 8'd0);
    end
    return check;
  endfunction

  // Window, [stage][source] with source 0 commit and 1 retire. Stage 0 is the
  // decision register itself.
  logic [DEPTH-1:0][1:0]                 window_valid;
  logic [DEPTH-1:0][1:0][BANK_BITS-1:0]  window_bank;
  logic [DEPTH-1:0][1:0][7:0]            window_row;
  logic [DEPTH-1:0][1:0][1:0][55:0]      window_entry;
  logic [DEPTH-1:0][1:0][1:0]            window_uncorrectable;
  logic [DEPTH-1:0][1:0]                 window_clk;

  logic [3:0][1:0][55:0]                 entry;
  logic [3:0][1:0]                       uncorrectable;
  logic [3:0][1:0]                       key_equal;
  logic [2:0][1:0]                       holds;

  // Compare and select, every path
  // Retire probes match the slot of their ring entry, releases the page and
  // slot of the completion. The other paths match the page only.
  logic [3:0][19:0] key_slot;
  logic [3:0]       use_lpn;
  logic [3:0]       use_slot;

  assign key_slot = {retire_slot, 60'd0};
  assign use_lpn = {retire_op == RELEASE, 3'b111};
  assign use_slot = {retire_op != SWEEP, 3'b000};

  for (genvar path = 0; path < 4; path++) begin : g_compare
    logic [1:0][55:0] selected_entry;
    logic [1:0]       selected_uncorrectable;
    logic [1:0]       selected_key_equal;

    wcu_bucket_compare #(
      .BANKS   (BANKS),
      .RECORDS (2 * DEPTH)
    ) u_compare (
      .bank                 (path_bank[path]),
      .row                  (path_row[path]),
      .key_lpn              (path_lpn[path]),
      .key_slot             (key_slot[path]),
      .use_lpn              (use_lpn[path]),
      .use_slot             (use_slot[path]),
      .memory_entry         (path_entry[path]),
      .memory_uncorrectable (path_uncorrectable[path]),
      .record_valid         (window_valid),
      .record_bank          (window_bank),
      .record_row           (window_row),
      .record_entry         (window_entry),
      .record_uncorrectable (window_uncorrectable),
      .entry                (selected_entry),
      .uncorrectable        (selected_uncorrectable),
      .key_equal            (selected_key_equal)
    );

    assign entry[path] = selected_entry;
    assign uncorrectable[path] = selected_uncorrectable;
    assign key_equal[path] = selected_key_equal;
  end

  // Occupied ways holding the page, for reads and commits
  for (genvar path = 0; path < 3; path++) begin : g_holds
    for (genvar side = 0; side < 2; side++) begin : g_way
      assign holds[path][side] = ~uncorrectable[path][side] & entry[path][side][52] & key_equal[path][side];
    end
  end

  // Read results
  logic [1:0]       read_decided;
  logic [1:0]       read_hit_decided;
  logic [1:0]       read_error_decided;
  logic [1:0][19:0] read_slot_decided;

  for (genvar path = 0; path < 2; path++) begin : g_read
    logic        read_clk;
    logic        hit;
    logic        error;
    logic [19:0] slot;

    wcu_clock_gate u_gate (
      .clk       (clk),
      .enable    (path_valid[path]),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
      hit <= |holds[path];
      error <= ~|holds[path] & |uncorrectable[path];
      if (holds[path][0]) begin
        slot <= entry[path][0][51:32];
      end else if (holds[path][1]) begin
        slot <= entry[path][1][51:32];
      end else begin
        slot <= 20'd0;
      end
    end

    assign read_hit_decided[path] = hit;
    assign read_error_decided[path] = error;
    assign read_slot_decided[path] = slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_decided <= '0;
    end else begin
      read_decided <= path_valid[1:0];
    end
  end

  // Commit decision
  logic             commit_present;
  logic [1:0][55:0] commit_entry;
  logic [1:0]       commit_bad;
  logic [1:0]       commit_empty;
  logic             commit_replace;
  logic             commit_insert;
  logic             commit_writes;
  logic             commit_target;
  logic [1:0]       commit_status_next;
  logic [19:0]      commit_old_slot_next;
  logic [55:0]      commit_new_entry;
  logic [1:0][55:0] commit_bucket;

  assign commit_present = path_valid[2];
  assign commit_entry = entry[2];
  assign commit_bad = uncorrectable[2];
  assign commit_empty[0] = ~commit_bad[0] & ~commit_entry[0][52];
  assign commit_empty[1] = ~commit_bad[1] & ~commit_entry[1][52];
  assign commit_new_entry = {VALID, commit_slot, path_lpn[2]};

  always_comb begin
    commit_replace = |holds[2];
    commit_insert = ~commit_replace & ~|commit_bad & |commit_empty;
    commit_writes = commit_replace | commit_insert;
    commit_target = commit_replace ? ~holds[2][0] : ~commit_empty[0];
    if (commit_replace) begin
      commit_status_next = REPLACED;
    end else if (commit_insert) begin
      commit_status_next = INSERTED;
    end else if (|commit_bad) begin
      commit_status_next = ERROR;
    end else begin
      commit_status_next = FULL;
    end
    if (!commit_replace) begin
      commit_old_slot_next = 20'd0;
    end else if (commit_target) begin
      commit_old_slot_next = commit_entry[1][51:32];
    end else begin
      commit_old_slot_next = commit_entry[0][51:32];
    end
    commit_bucket[0] = (commit_writes & ~commit_target) ? commit_new_entry : commit_entry[0];
    commit_bucket[1] = (commit_writes & commit_target) ? commit_new_entry : commit_entry[1];
  end

  // Retire decision
  logic             retire_present;
  logic [1:0][55:0] retire_entry;
  logic [1:0]       retire_bad;
  logic [1:0]       retire_key;
  logic [3:0]       probed_state;
  logic             probed_bad;
  logic             probed_valid;
  logic [1:0]       release_match;
  logic             retire_writes;
  logic             retire_target;
  logic [51:0]      target_entry;
  logic [1:0]       retire_kind_next;
  logic [31:0]      retire_lpn_next;
  logic [19:0]      retire_slot_next;
  logic [55:0]      retire_new_entry;
  logic [1:0][55:0] retire_bucket;

  assign retire_present = path_valid[3];
  assign retire_entry = entry[3];
  assign retire_bad = uncorrectable[3];
  assign retire_key = key_equal[3];
  assign probed_state = retire_way ? retire_entry[1][55:52] : retire_entry[0][55:52];
  assign probed_bad = retire_way ? retire_bad[1] : retire_bad[0];
  assign probed_valid = ~probed_bad & (probed_state == VALID);
  assign release_match[0] = ~retire_bad[0] & (retire_entry[0][55:52] == FLUSHING) & retire_key[0];
  assign release_match[1] = ~retire_bad[1] & (retire_entry[1][55:52] == FLUSHING) & retire_key[1];

  always_comb begin
    retire_writes = 1'b0;
    retire_target = retire_way;
    retire_kind_next = KIND_STALE;
    case (retire_op)
      RELEASE: begin
        retire_target = ~release_match[0];
        if (|release_match) begin
          retire_kind_next = KIND_LIVE;
          retire_writes = 1'b1;
        end else if (|retire_bad) begin
          retire_kind_next = KIND_ERROR;
        end
      end
      SWEEP: begin
        if (probed_bad) begin
          retire_kind_next = KIND_ERROR;
        end else if (probed_valid) begin
          retire_kind_next = KIND_LIVE;
        end
      end
      default: begin
        if (probed_bad) begin
          retire_kind_next = KIND_ERROR;
        end else if (probed_valid && (retire_way ? retire_key[1] : retire_key[0])) begin
          retire_kind_next = KIND_LIVE;
          retire_writes = retire_op == PROBE;
        end
      end
    endcase
  end

  // A freed way is written empty, a probed live way becomes FLUSHING
  always_comb begin
    target_entry = retire_target ? retire_entry[1][51:0] : retire_entry[0][51:0];
    retire_lpn_next = (retire_kind_next == KIND_LIVE) ? target_entry[31:0] : 32'd0;
    if (retire_kind_next == KIND_LIVE) begin
      retire_slot_next = target_entry[51:32];
    end else if (retire_kind_next == KIND_ERROR) begin
      retire_slot_next = retire_slot;
    end else begin
      retire_slot_next = 20'd0;
    end
    retire_new_entry = (retire_op == RELEASE) ? 56'd0 : {FLUSHING, target_entry};
    retire_bucket[0] = (retire_writes & ~retire_target) ? retire_new_entry : retire_entry[0];
    retire_bucket[1] = (retire_writes & retire_target) ? retire_new_entry : retire_entry[1];
  end

  // Injection goes with the first write decided after the arm, the commit
  // first when both write. Only the stored copy carries the error, and the
  // window record keeps the decision as made.
  logic commit_inject;
  logic retire_inject;

  assign commit_inject = inject_arm & commit_present & commit_writes;
  assign retire_inject = inject_arm & ~commit_inject & retire_present & retire_writes;
  assign inject_taken = commit_inject | retire_inject;

  // Decision register, window stage 0
  logic             commit_decided;
  logic [1:0]       commit_status_decided;
  logic [19:0]      commit_old_slot_decided;
  logic [19:0]      commit_slot_decided;
  logic             commit_way_decided;
  logic [1:0]       commit_inject_decided;
  logic             retire_decided;
  logic [1:0]       retire_op_decided;
  logic [1:0]       retire_kind_decided;
  logic [31:0]      retire_lpn_decided;
  logic [19:0]      retire_slot_decided;
  logic [1:0]       retire_inject_decided;

  wcu_clock_gate u_commit_gate (
    .clk       (clk),
    .enable    (commit_present),
    .scan_en   (scan_en),
    .gated_clk (window_clk[0][0])
  );

  wcu_clock_gate u_retire_gate (
    .clk       (clk),
    .enable    (retire_present),
    .scan_en   (scan_en),
    .gated_clk (window_clk[0][1])
  );

  logic [BANK_BITS-1:0] commit_bank_decided;
  logic [7:0]           commit_row_decided;
  logic [1:0][55:0]     commit_bucket_decided;
  logic [1:0]           commit_uncorrectable_decided;
  logic [BANK_BITS-1:0] retire_bank_decided;
  logic [7:0]           retire_row_decided;
  logic [1:0][55:0]     retire_bucket_decided;
  logic [1:0]           retire_uncorrectable_decided;

  always_ff @(posedge window_clk[0][0]) begin
    commit_bank_decided <= path_bank[2];
    commit_row_decided <= path_row[2];
    commit_bucket_decided <= commit_bucket;
    commit_uncorrectable_decided <= uncorrectable[2];
    commit_status_decided <= commit_status_next;
    commit_old_slot_decided <= commit_old_slot_next;
    commit_slot_decided <= commit_slot;
    commit_way_decided <= commit_target;
    commit_inject_decided <= commit_inject ? inject_bits : 2'd0;
  end

  always_ff @(posedge window_clk[0][1]) begin
    retire_bank_decided <= path_bank[3];
    retire_row_decided <= path_row[3];
    retire_bucket_decided <= retire_bucket;
    retire_uncorrectable_decided <= uncorrectable[3];
    retire_op_decided <= retire_op;
    retire_kind_decided <= retire_kind_next;
    retire_lpn_decided <= retire_lpn_next;
    retire_slot_decided <= retire_slot_next;
    retire_inject_decided <= retire_inject ? inject_bits : 2'd0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_decided <= 1'b0;
      retire_decided <= 1'b0;
      window_valid[0] <= '0;
    end else begin
      commit_decided <= commit_present;
      retire_decided <= retire_present;
      window_valid[0][0] <= commit_present & commit_writes;
      window_valid[0][1] <= retire_present & retire_writes;
    end
  end

  assign window_bank[0] = {retire_bank_decided, commit_bank_decided};
  assign window_row[0] = {retire_row_decided, commit_row_decided};
  assign window_entry[0] = {retire_bucket_decided, commit_bucket_decided};
  assign window_uncorrectable[0] = {retire_uncorrectable_decided, commit_uncorrectable_decided};

  // Older window stages
  for (genvar stage = 1; stage < DEPTH; stage++) begin : g_window
    for (genvar source = 0; source < 2; source++) begin : g_source
      logic [BANK_BITS-1:0] bank;
      logic [7:0]           row;
      logic [1:0][55:0]     bucket;
      logic [1:0]           bad;

      wcu_clock_gate u_gate (
        .clk       (clk),
        .enable    (window_valid[stage-1][source]),
        .scan_en   (scan_en),
        .gated_clk (window_clk[stage][source])
      );

      always_ff @(posedge window_clk[stage][source]) begin
        bank <= window_bank[stage-1][source];
        row <= window_row[stage-1][source];
        bucket <= window_entry[stage-1][source];
        bad <= window_uncorrectable[stage-1][source];
      end

      assign window_bank[stage][source] = bank;
      assign window_row[stage][source] = row;
      assign window_entry[stage][source] = bucket;
      assign window_uncorrectable[stage][source] = bad;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        window_valid[stage] <= '0;
      end else begin
        window_valid[stage] <= window_valid[stage-1];
      end
    end
  end

  assign window_idle = ~|window_valid;

  // Credits of decisions that write nothing
  logic retire_takes_credit;

  assign retire_takes_credit = (retire_op_decided == PROBE) | (retire_op_decided == RELEASE);
  assign return_valid[0] = commit_decided & ~window_valid[0][0];
  assign return_valid[1] = retire_decided & retire_takes_credit & ~window_valid[0][1];
  assign return_bank[0] = window_bank[0][0];
  assign return_bank[1] = window_bank[0][1];

  // Encode the update for the write bus
  // An uncorrectable way keeps its data and gets inverted check bits, so it
  // decodes as a double error again. Injected errors flip bits 0 and 1 of way 0.
  logic [1:0][1:0] inject_decided;
  logic [1:0]      bus_clk;

  assign inject_decided = {retire_inject_decided, commit_inject_decided};

  for (genvar source = 0; source < 2; source++) begin : g_bus
    logic [127:0]         word;
    logic [BANK_BITS-1:0] bank;
    logic [7:0]           row;
    logic [127:0]         data;

    always_comb begin
      for (int way = 0; way < 2; way++) begin
        word[way*64 +: 64] = {encode(window_entry[0][source][way]) ^ {8{window_uncorrectable[0][source][way]}}, window_entry[0][source][way]};
      end
      word[0] = word[0] ^ (inject_decided[source] != 2'd0);
      word[1] = word[1] ^ inject_decided[source][1];
    end

    wcu_clock_gate u_gate (
      .clk       (clk),
      .enable    (window_valid[0][source]),
      .scan_en   (scan_en),
      .gated_clk (bus_clk[source])
    );

    always_ff @(posedge bus_clk[source]) begin
      bank <= window_bank[0][source];
      row <= window_row[0][source];
      data <= word;
    end

    assign write_bank[source] = bank;
    assign write_row[source] = row;
    assign write_data[source] = data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= '0;
    end else begin
      write_valid <= window_valid[0];
    end
  end

  // Responses, ring and retire result
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= '0;
      read_hit <= '0;
      read_error <= '0;
      read_slot <= '0;
      commit_valid <= 1'b0;
      commit_status <= 2'd0;
      commit_old_slot <= 20'd0;
      append_valid <= 1'b0;
      append_slot <= 20'd0;
      append_bank <= '0;
      append_row <= 8'd0;
      append_way <= 1'b0;
      cancel_reservation <= 1'b0;
      full_seen <= 1'b0;
      result_valid <= 1'b0;
      result_op <= 2'd0;
      result_kind <= 2'd0;
      result_lpn <= 32'd0;
      result_slot <= 20'd0;
    end else begin
      for (int port = 0; port < 2; port++) begin
        read_valid[port] <= read_decided[port];
        read_hit[port] <= read_decided[port] & read_hit_decided[port];
        read_error[port] <= read_decided[port] & read_error_decided[port];
        read_slot[port] <= read_decided[port] ? read_slot_decided[port] : 20'd0;
      end
      commit_valid <= commit_decided;
      commit_status <= commit_decided ? commit_status_decided : 2'd0;
      commit_old_slot <= commit_decided ? commit_old_slot_decided : 20'd0;
      append_valid <= window_valid[0][0];
      append_slot <= commit_slot_decided;
      append_bank <= window_bank[0][0];
      append_row <= window_row[0][0];
      append_way <= commit_way_decided;
      cancel_reservation <= commit_decided & ~window_valid[0][0];
      full_seen <= commit_decided & (commit_status_decided == FULL);
      result_valid <= retire_decided;
      result_op <= retire_decided ? retire_op_decided : 2'd0;
      result_kind <= retire_decided ? retire_kind_decided : 2'd0;
      result_lpn <= retire_decided ? retire_lpn_decided : 32'd0;
      result_slot <= retire_decided ? retire_slot_decided : 20'd0;
    end
  end

  assign busy = commit_decided | retire_decided | commit_valid | result_valid | |write_valid;

endmodule
