// Self-checking top-level testbench of wcu.

module wcu_tb #(
  parameter int BANKS = 8
);
  import wcu_ref::*;

  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CONTROL = 8'h04;
  localparam bit [7:0] REG_THRESHOLD = 8'h08;
  localparam bit [7:0] REG_INJECT = 8'h0C;
  localparam bit [7:0] REG_STATUS = 8'h10;
  localparam bit [7:0] REG_RING_COUNT = 8'h14;
  localparam bit [7:0] REG_CORRECTED = 8'h18;
  localparam bit [7:0] REG_UNCORRECTABLE = 8'h1C;
  localparam bit [7:0] REG_GRANTS = 8'h20;
  localparam bit [7:0] REG_COMMITS = 8'h24;
  localparam bit [7:0] REG_FULLS = 8'h28;
  localparam bit [7:0] REG_DESCRIPTORS = 8'h2C;

  localparam bit [31:0] ID_VALUE = 32'h5743_5501;
  localparam int SWEEP_CYCLES = 256;
  localparam int FREEZE_EDGES = 6;
  localparam int TABLE_ENTRIES = BANKS * 512;

  // Clocks and resets
  real period_ns = 1.25;
  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic pwr_fail = 1'b0;
  longint cycle = 0;
  longint reg_cycle = 0;

  // Port signals
  logic [1:0] rd_valid = '0;
  logic [31:0] rd_lpn [2];
  wire [1:0] rd_ready;
  wire [1:0] rsp_valid;
  wire [1:0] rsp_hit;
  wire [1:0] rsp_error;
  wire [19:0] rsp_slot [2];

  logic cm_req_valid = 1'b0;
  wire cm_req_ready;
  logic [31:0] cm_req_lpn = '0;
  logic [19:0] cm_req_slot = '0;
  wire cm_rsp_valid;
  wire [1:0] cm_rsp_status;
  wire [19:0] cm_rsp_old_slot;

  wire fd_valid;
  logic fd_ready = 1'b0;
  wire [1:0] fd_kind;
  wire [31:0] fd_lpn;
  wire [19:0] fd_slot;

  logic fd_done_valid = 1'b0;
  wire fd_done_ready;
  logic [31:0] fd_done_lpn = '0;
  logic [19:0] fd_done_slot = '0;

  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  wire [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  logic [7:0] s_axil_araddr = '0;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;

  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  initial begin
    rd_lpn[0] = '0;
    rd_lpn[1] = '0;
  end

  wcu dut (
    .clk(clk),
    .clk_reg(clk_reg),
    .rst_n(rst_n),
    .rst_reg_n(rst_reg_n),
    .pwr_fail(pwr_fail),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rd0_req_valid(rd_valid[0]),
    .rd0_req_ready(rd_ready[0]),
    .rd0_req_lpn(rd_lpn[0]),
    .rd0_rsp_valid(rsp_valid[0]),
    .rd0_rsp_hit(rsp_hit[0]),
    .rd0_rsp_error(rsp_error[0]),
    .rd0_rsp_slot(rsp_slot[0]),
    .rd1_req_valid(rd_valid[1]),
    .rd1_req_ready(rd_ready[1]),
    .rd1_req_lpn(rd_lpn[1]),
    .rd1_rsp_valid(rsp_valid[1]),
    .rd1_rsp_hit(rsp_hit[1]),
    .rd1_rsp_error(rsp_error[1]),
    .rd1_rsp_slot(rsp_slot[1]),
    .cm_req_valid(cm_req_valid),
    .cm_req_ready(cm_req_ready),
    .cm_req_lpn(cm_req_lpn),
    .cm_req_slot(cm_req_slot),
    .cm_rsp_valid(cm_rsp_valid),
    .cm_rsp_status(cm_rsp_status),
    .cm_rsp_old_slot(cm_rsp_old_slot),
    .fd_valid(fd_valid),
    .fd_ready(fd_ready),
    .fd_kind(fd_kind),
    .fd_lpn(fd_lpn),
    .fd_slot(fd_slot),
    .fd_done_valid(fd_done_valid),
    .fd_done_ready(fd_done_ready),
    .fd_done_lpn(fd_done_lpn),
    .fd_done_slot(fd_done_slot),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp)
  );

  wcu_model model;
  string test_name = "workload";

  // Bench state
  typedef struct {
    bit [31:0] lpn;
    bit [19:0] slot;
    longint at;
  } request_t;

  typedef struct {
    bit [31:0] lpn;
    bit [19:0] slot;
    longint accepted;
    bit contended;
  } pending_t;

  typedef struct {
    bit [31:0] lpn;
    bit [19:0] slot;
    bit [19:0] request_slot;
    bit [1:0] status;
    bit hit;
    bit error;
    longint accepted;
    longint answered;
  } result_t;

  typedef struct {
    bit [1:0] kind;
    bit [31:0] lpn;
    bit [19:0] slot;
    longint at;
  } descriptor_t;

  request_t read_queue [2][$];
  int read_rate [2] = '{0, 0};
  bit read_taken [2] = '{0, 0};
  pending_t read_wait [2][$];
  result_t read_log [2][$];

  request_t commit_queue [$];
  int commit_rate = 0;
  bit commit_taken = 0;
  pending_t commit_wait [$];
  result_t commit_log [$];
  bit [19:0] next_slot = 20'd1;

  int fd_ready_percent = 100;
  bit auto_done = 1;
  int done_delay_min = 2;
  int done_delay_max = 8;
  request_t done_queue [$];
  bit done_taken = 0;
  request_t done_log [$];
  descriptor_t descriptor_log [$];

  // Page pools for random traffic
  bit [31:0] pool [$];
  int read_bank = -1;
  bit [31:0] focus [$];
  bit injected = 0;

  // Counts since the last core reset, compared with the counters
  longint count_reads = 0;
  longint count_commits_accepted = 0;
  longint count_commit_responses = 0;
  longint count_fulls = 0;
  longint count_descriptors = 0;
  longint count_done = 0;

  // Reset and freeze windows, in edges of each clock
  longint core_quiet_from = 4;
  longint core_quiet_to = 8 + SWEEP_CYCLES;
  longint core_clear_at = 4;
  longint reg_quiet_from = 4;
  longint reg_quiet_to = 5;
  longint axi_core_quiet_from = 4;
  longint axi_core_quiet_to = 5;
  longint freeze_from = NEVER;
  bit stall_seen = 0;
  descriptor_t stall_value;
  longint last_descriptor_cycle = 0;
  longint last_answer_cycle = 0;
  bit dump_closed = 0;
  bit withdrawn = 0;

  bit failed = 0;
  bit commit_contended = 0;
  bit trace = 0;
  bit [31:0] trace_page = 0;
  bit trace_page_set = 0;

  function automatic void fail(string text);
    if (!failed) $display("BENCH FAIL %s (test %s, cycle %0d)", text, test_name, cycle);
    failed = 1;
    $finish;
  endfunction

  function automatic void check_model();
    if (model.failed) fail(model.message);
  endfunction

  // Clocks: clk_reg rises with every other rising edge of clk
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      clk_reg = ~clk_reg;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Random page choice
  function automatic bit [31:0] pick_page();
    if (focus.size() > 0 && $urandom_range(0, 1)) return focus[$urandom_range(0, focus.size() - 1)];
    if (read_bank >= 0) return model.lpn_at(read_bank + ($urandom_range(0, 255) << model.bank_bits));
    if (pool.size() == 0) return $urandom();
    return pool[$urandom_range(0, pool.size() - 1)];
  endfunction

  // Unique slots spread over all 20 bits (an odd multiplier permutes them)
  function automatic bit [19:0] new_slot();
    bit [19:0] slot;
    do begin
      slot = 20'(next_slot * 20'h9E3B5);
      next_slot++;
    end while (slot == 0);
    return slot;
  endfunction

  // Drivers, on the falling edge of clk
  always @(negedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!(rd_valid[p] && !read_taken[p])) begin
        read_taken[p] = 0;
        rd_valid[p] = 1'b0;
        if (read_queue[p].size() > 0) begin
          if (read_queue[p][0].at <= cycle + 1) begin
            rd_lpn[p] = read_queue[p][0].lpn;
            rd_valid[p] = 1'b1;
            void'(read_queue[p].pop_front());
          end
        end else if (read_rate[p] > 0 && $urandom_range(0, 99) < read_rate[p]) begin
          rd_lpn[p] = pick_page();
          rd_valid[p] = 1'b1;
        end
      end
    end

    // After a dump the front end withdraws what the frozen ports never took
    if (withdrawn) begin
      cm_req_valid = 1'b0;
      fd_done_valid = 1'b0;
      commit_queue.delete();
      done_queue.delete();
    end

    if (!(cm_req_valid && !commit_taken)) begin
      commit_taken = 0;
      cm_req_valid = 1'b0;
      if (commit_queue.size() > 0) begin
        if (commit_queue[0].at <= cycle + 1) begin
          cm_req_lpn = commit_queue[0].lpn;
          cm_req_slot = commit_queue[0].slot;
          cm_req_valid = 1'b1;
          void'(commit_queue.pop_front());
        end
      end else if (commit_rate > 0 && $urandom_range(0, 99) < commit_rate) begin
        cm_req_lpn = pick_page();
        cm_req_slot = new_slot();
        cm_req_valid = 1'b1;
      end
    end

    if (!(fd_done_valid && !done_taken)) begin
      done_taken = 0;
      fd_done_valid = 1'b0;
      if (done_queue.size() > 0 && done_queue[0].at <= cycle + 1) begin
        fd_done_lpn = done_queue[0].lpn;
        fd_done_slot = done_queue[0].slot;
        fd_done_valid = 1'b1;
        void'(done_queue.pop_front());
      end
    end

    fd_ready = ($urandom_range(0, 99) < fd_ready_percent);
  end

  function automatic void clear_core_side();
    model.reset();
    for (int p = 0; p < 2; p++) read_wait[p].delete();
    commit_wait.delete();
    done_queue.delete();
    count_reads = 0;
    count_commits_accepted = 0;
    count_commit_responses = 0;
    count_fulls = 0;
    count_descriptors = 0;
    count_done = 0;
    injected = 0;
    freeze_from = NEVER;
    stall_seen = 0;
    dump_closed = 0;
    withdrawn = 0;
  endfunction

  // Core-domain monitor, on the rising edge of clk
  always @(posedge clk) begin
    cycle++;

    if (cycle == core_clear_at) clear_core_side();

    // Nothing moves while the core is in reset or sweeping
    if (cycle >= core_quiet_from && cycle <= core_quiet_to) begin
      if (rd_ready != 0 || cm_req_ready || fd_done_ready)
        fail($sformatf("core port ready during reset or sweep (rd %b cm %b done %b)", rd_ready, cm_req_ready,
                       fd_done_ready));
      if (rsp_valid != 0 || cm_rsp_valid || fd_valid)
        fail($sformatf("core valid during reset or sweep (rd %b cm %b fd %b)", rsp_valid, cm_rsp_valid, fd_valid));
      if (cycle > core_quiet_from) begin
        if (rsp_hit != 0 || rsp_error != 0 || rsp_slot[0] != 0 || rsp_slot[1] != 0 || cm_rsp_status != 0 ||
            cm_rsp_old_slot != 0 || fd_kind != 0 || fd_lpn != 0 || fd_slot != 0)
          fail("output data not zero after core reset");
      end
    end else if (cycle > core_clear_at) begin
      monitor_core();
    end
  end

  task automatic monitor_core();
    // Commit responses
    if (cm_rsp_valid) begin
      pending_t request;
      result_t result;
      if (commit_wait.size() == 0) fail("commit response with no commit outstanding");
      request = commit_wait.pop_front();
      if (cm_rsp_status != CM_REPLACED && cm_rsp_old_slot != 0)
        fail($sformatf("%s response with old slot %h", status_name(cm_rsp_status), cm_rsp_old_slot));
      if (model.strict && !request.contended && cycle - request.accepted > 8)
        fail($sformatf("commit answered %0d cycles after acceptance with no contention", cycle - request.accepted));
      if (trace_page_set && request.lpn == trace_page)
        $display("%0d commit %h slot %h accepted %0d: %s old %h", cycle, request.lpn, request.slot, request.accepted,
                 status_name(cm_rsp_status), cm_rsp_old_slot);
      model.commit_response(request.lpn, request.slot, request.accepted, cycle, cm_rsp_status, cm_rsp_old_slot);
      check_model();
      result.lpn = request.lpn;
      result.slot = cm_rsp_old_slot;
      result.request_slot = request.slot;
      result.status = cm_rsp_status;
      result.accepted = request.accepted;
      result.answered = cycle;
      commit_log.push_back(result);
      last_answer_cycle = cycle;
      count_commit_responses++;
      if (cm_rsp_status == CM_FULL) count_fulls++;
    end

    // Descriptors
    if (stall_seen) begin
      if (!fd_valid || fd_kind != stall_value.kind || fd_lpn != stall_value.lpn || fd_slot != stall_value.slot)
        fail("descriptor changed or withdrawn while fd_ready was low");
    end
    stall_seen = fd_valid && !fd_ready;
    stall_value.kind = fd_kind;
    stall_value.lpn = fd_lpn;
    stall_value.slot = fd_slot;
    if (dump_closed && fd_valid) fail("descriptor offered after DUMP_END");
    if (fd_valid && fd_ready) begin
      descriptor_t record;
      record.kind = fd_kind;
      record.lpn = fd_lpn;
      record.slot = fd_slot;
      record.at = cycle;
      descriptor_log.push_back(record);
      count_descriptors++;
      last_descriptor_cycle = cycle;
      if ((trace_page_set && fd_lpn == trace_page) || trace) $display("%0d descriptor %s %h %h", cycle, kind_name(fd_kind), fd_lpn, fd_slot);
      model.descriptor(fd_kind, fd_lpn, fd_slot, cycle);
      check_model();
      if (fd_kind == FD_DUMP_END) dump_closed = 1;
      if (fd_kind == FD_FLUSH && auto_done) begin
        request_t done;
        done.lpn = fd_lpn;
        done.slot = fd_slot;
        done.at = cycle + $urandom_range(done_delay_min, done_delay_max);
        done_queue.push_back(done);
      end
    end

    // Completions
    if (fd_done_valid && fd_done_ready) begin
      request_t done;
      done_taken = 1;
      count_done++;
      done.lpn = fd_done_lpn;
      done.slot = fd_done_slot;
      done.at = cycle;
      done_log.push_back(done);
      last_descriptor_cycle = cycle;
      if (trace_page_set && fd_done_lpn == trace_page) $display("%0d completion %h %h", cycle, fd_done_lpn, fd_done_slot);
      model.free_accept(fd_done_lpn, fd_done_slot, cycle);
      check_model();
    end

    // Read responses
    for (int p = 0; p < 2; p++) begin
      if (rsp_valid[p]) begin
        pending_t request;
        result_t result;
        if (read_wait[p].size() == 0) fail($sformatf("read response on port %0d with no read outstanding", p));
        request = read_wait[p].pop_front();
        if (model.strict && !request.contended && cycle - request.accepted > 8)
          fail($sformatf("read on port %0d answered %0d cycles after acceptance with no contention", p,
                         cycle - request.accepted));
        if (trace_page_set && request.lpn == trace_page)
          $display("%0d read %h on port %0d accepted %0d: hit %0d slot %h", cycle, request.lpn, p, request.accepted,
                   rsp_hit[p], rsp_slot[p]);
        model.read_response(request.lpn, request.accepted, cycle, rsp_hit[p], rsp_error[p], rsp_slot[p]);
        if (model.failed) fail($sformatf("port %0d: %s", p, model.message));
        result.lpn = request.lpn;
        result.slot = rsp_slot[p];
        result.hit = rsp_hit[p];
        result.error = rsp_error[p];
        result.accepted = request.accepted;
        result.answered = cycle;
        read_log[p].push_back(result);
      end
    end

    // Requests accepted at this edge, and bank contention among them
    begin
      int banks_taken[int];
      if (rd_valid[0] && rd_ready[0]) banks_taken[model.bank_of(model.location(rd_lpn[0]))]++;
      if (rd_valid[1] && rd_ready[1]) banks_taken[model.bank_of(model.location(rd_lpn[1]))]++;
      if (cm_req_valid && cm_req_ready) banks_taken[model.bank_of(model.location(cm_req_lpn))]++;
      for (int p = 0; p < 2; p++) begin
        if (rd_valid[p] && rd_ready[p]) begin
          pending_t request;
          read_taken[p] = 1;
          request.lpn = rd_lpn[p];
          request.accepted = cycle;
          request.contended = banks_taken[model.bank_of(model.location(rd_lpn[p]))] > 1;
          read_wait[p].push_back(request);
          count_reads++;
        end
      end
      if (cm_req_valid && cm_req_ready) commit_contended = banks_taken[model.bank_of(model.location(cm_req_lpn))] > 1;
    end
    if (cm_req_valid && cm_req_ready) begin
      pending_t request;
      request.contended = commit_contended;
      if (trace) $display("%0d commit accepted %h slot %h", cycle, cm_req_lpn, cm_req_slot);
      if (cycle >= freeze_from) fail("commit accepted after the freeze");
      commit_taken = 1;
      request.lpn = cm_req_lpn;
      request.slot = cm_req_slot;
      request.accepted = cycle;
      commit_wait.push_back(request);
      count_commits_accepted++;
    end
    if (cycle >= freeze_from && (cm_req_ready || fd_done_ready)) fail("commit or completion port ready after the freeze");

    // Every request is answered
    for (int p = 0; p < 2; p++) begin
      if (read_wait[p].size() > 0 && cycle - read_wait[p][0].accepted > 400)
        fail($sformatf("read on port %0d unanswered for 400 cycles", p));
    end
    if (commit_wait.size() > 0 && cycle - commit_wait[0].accepted > 400) fail("commit unanswered for 400 cycles");
  endtask

  // Register-domain monitor and AXI master
  bit ar_seen = 0;
  bit r_seen = 0;
  bit aw_seen = 0;
  bit w_seen = 0;
  bit b_seen = 0;
  bit [31:0] r_data = '0;
  bit [1:0] r_resp = '0;
  bit [1:0] b_resp = '0;
  longint r_cycle = 0;
  int axi_reads_open = 0;
  int axi_writes_open = 0;
  int axi_ready_percent = 100;
  bit axi_busy = 0;
  longint reg_fall_cycle = 0;
  bit r_held = 0;
  bit b_held = 0;
  bit [31:0] r_data_held = '0;
  bit [1:0] r_resp_held = '0;
  bit [1:0] b_resp_held = '0;

  // The power-up reset has acted from the fourth edge on
  always @(posedge clk_reg) begin
    bit in_reset;
    reg_cycle++;
    in_reset = reg_cycle < 4 || (reg_cycle >= reg_quiet_from && reg_cycle <= reg_quiet_to);
    if (reg_cycle == reg_quiet_from) begin
      axi_reads_open = 0;
      axi_writes_open = 0;
      r_held = 0;
      b_held = 0;
    end
    if (reg_cycle >= 4 && in_reset) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
        fail("AXI ready or valid during the register reset");
    end else if (reg_cycle >= axi_core_quiet_from && reg_cycle <= axi_core_quiet_to &&
                 (s_axil_awready || s_axil_wready || s_axil_arready)) begin
      fail("AXI request ready while the core is in reset");
    end

    // Responses stay put until taken, unless the register reset has fallen
    if (!in_reset && !(reg_cycle > reg_fall_cycle && reg_cycle < reg_quiet_from)) begin
      if (r_held && (!s_axil_rvalid || s_axil_rdata != r_data_held || s_axil_rresp != r_resp_held))
        fail($sformatf("AXI read response changed before it was taken (%h/%0d to %h/%0d valid %0d)", r_data_held,
                       r_resp_held, s_axil_rdata, s_axil_rresp, s_axil_rvalid));
      if (b_held && (!s_axil_bvalid || s_axil_bresp != b_resp_held)) fail("AXI write response changed before it was taken");
      r_held = s_axil_rvalid && !s_axil_rready;
      r_data_held = s_axil_rdata;
      r_resp_held = s_axil_rresp;
      b_held = s_axil_bvalid && !s_axil_bready;
      b_resp_held = s_axil_bresp;
    end

    if (!in_reset) begin
      if (s_axil_arvalid && s_axil_arready) begin
        ar_seen = 1;
        axi_reads_open++;
      end
      if (s_axil_awvalid && s_axil_awready) aw_seen = 1;
      if (s_axil_wvalid && s_axil_wready) w_seen = 1;
      if (s_axil_awvalid && s_axil_awready) axi_writes_open++;
      if (s_axil_rvalid && axi_reads_open == 0) fail("AXI read data with no read outstanding");
      if (s_axil_bvalid && axi_writes_open == 0) fail("AXI write response with no write outstanding");
      if (s_axil_rvalid && s_axil_rready) begin
        r_seen = 1;
        r_data = s_axil_rdata;
        r_resp = s_axil_rresp;
        r_cycle = cycle;
        axi_reads_open--;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        b_seen = 1;
        b_resp = s_axil_bresp;
        axi_writes_open--;
      end
    end
  end

  // Step to the falling clk edge just after a rising edge of clk_reg
  task automatic reg_step();
    @(negedge clk);
    while (clk_reg != 1'b1) @(negedge clk);
  endtask

  task automatic axi_read(input bit [7:0] address, output bit [31:0] data, output bit [1:0] resp,
                          output bit done);
    int guard = 0;
    while (axi_busy) reg_step();
    axi_busy = 1;
    done = 0;
    data = 0;
    resp = 0;
    reg_step();
    if (!rst_reg_n) begin
      axi_busy = 0;
      return;
    end
    ar_seen = 0;
    r_seen = 0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = ($urandom_range(0, 99) < axi_ready_percent);
    while (!r_seen) begin
      reg_step();
      if (ar_seen) s_axil_arvalid = 1'b0;
      s_axil_rready = ($urandom_range(0, 99) < axi_ready_percent);
      if (!rst_reg_n) begin
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        axi_busy = 0;
        return;
      end
      guard++;
      if (guard > 4000) fail($sformatf("AXI read of %h never answered", address));
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    data = r_data;
    resp = r_resp;
    done = 1;
    axi_busy = 0;
  endtask

  // Order 0 sends address and data together, 1 the address first and 2 the data first, with the second
  // part lag clk_reg cycles later
  task automatic axi_write(input bit [7:0] address, input bit [31:0] data, output bit [1:0] resp,
                           output bit done, input int order = 0, input bit [3:0] strobe = 4'hF, input int lag = 0);
    int guard = 0;
    int waited = 0;
    if (address[7:2] == REG_INJECT[7:2] && data[1:0] != 0 && data[1:0] != 3) injected = 1;
    while (axi_busy) reg_step();
    axi_busy = 1;
    done = 0;
    resp = 0;
    reg_step();
    if (!rst_reg_n) begin
      axi_busy = 0;
      return;
    end
    aw_seen = 0;
    w_seen = 0;
    b_seen = 0;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = (order != 2);
    s_axil_wvalid = (order != 1);
    s_axil_bready = ($urandom_range(0, 99) < axi_ready_percent);
    while (!b_seen) begin
      reg_step();
      if (aw_seen) s_axil_awvalid = 1'b0;
      if (w_seen) s_axil_wvalid = 1'b0;
      if (aw_seen || w_seen) waited++;
      if (order == 1 && aw_seen && !w_seen && waited > lag) s_axil_wvalid = 1'b1;
      if (order == 2 && w_seen && !aw_seen && waited > lag) s_axil_awvalid = 1'b1;
      s_axil_bready = ($urandom_range(0, 99) < axi_ready_percent);
      if (!rst_reg_n) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        axi_busy = 0;
        return;
      end
      guard++;
      if (guard > 4000) fail($sformatf("AXI write of %h never answered", address));
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    resp = b_resp;
    done = 1;
    if (address[7:2] == REG_INJECT[7:2] && data[1:0] != 0 && data[1:0] != 3 && resp == 0) injected = 1;
    axi_busy = 0;
  endtask

  task automatic read_register(input bit [7:0] address, output bit [31:0] data);
    bit [1:0] resp;
    bit done;
    axi_read(address, data, resp, done);
    if (!done) fail($sformatf("AXI read of %h aborted", address));
    if (resp != 2'b00) fail($sformatf("AXI read of %h answered %0d", address, resp));
  endtask

  task automatic write_register(input bit [7:0] address, input bit [31:0] data);
    bit [1:0] resp;
    bit done;
    axi_write(address, data, resp, done);
    if (!done) fail($sformatf("AXI write of %h aborted", address));
    if (resp != 2'b00) fail($sformatf("AXI write of %h answered %0d", address, resp));
  endtask

  task automatic expect_register(input bit [7:0] address, input bit [31:0] mask, input bit [31:0] value,
                                 input string what);
    bit [31:0] data;
    read_register(address, data);
    if ((data & mask) != value) fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data,
                                               value, mask));
  endtask

  // Waiting
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ready();
    int guard = 0;
    @(negedge clk);
    while (!(rd_ready == 2'b11 && cm_req_ready && fd_done_ready)) begin
      @(negedge clk);
      guard++;
      if (guard > SWEEP_CYCLES + 64) fail("ports not ready after the reset sweep");
    end
  endtask

  function automatic bit core_idle();
    return read_queue[0].size() == 0 && read_queue[1].size() == 0 && commit_queue.size() == 0 &&
           read_wait[0].size() == 0 && read_wait[1].size() == 0 && commit_wait.size() == 0 && done_queue.size() == 0 &&
           rd_valid == 0 && !cm_req_valid && !fd_done_valid;
  endfunction

  // Stop random traffic and wait until nothing has moved for a while
  task automatic quiesce(int idle_cycles = 150);
    int guard = 0;
    longint start = cycle;
    read_rate = '{0, 0};
    commit_rate = 0;
    fd_ready_percent = 100;
    forever begin
      @(negedge clk);
      guard++;
      if (guard > 30000) fail("block never went idle");
      if (core_idle() && !fd_valid && cycle - start > idle_cycles && cycle - last_descriptor_cycle > idle_cycles &&
          cycle - last_answer_cycle > 16)
        break;
    end
    model.settle(cycle);
  endtask

  // Directed requests, waiting for their answers
  task automatic commit(input bit [31:0] lpn, input bit [19:0] slot, output bit [1:0] status,
                        output bit [19:0] old_slot, input longint at = 0);
    request_t request;
    int count_before = commit_log.size();
    int guard = 0;
    request.lpn = lpn;
    request.slot = slot;
    request.at = at;
    commit_queue.push_back(request);
    while (commit_log.size() == count_before) begin
      @(negedge clk);
      guard++;
      if (guard > 20000) fail($sformatf("directed commit of %h never answered", lpn));
    end
    status = commit_log[count_before].status;
    old_slot = commit_log[count_before].slot;
  endtask

  task automatic expect_commit(input bit [31:0] lpn, input bit [19:0] slot, input bit [1:0] want_status,
                               input bit [19:0] want_old = 0);
    bit [1:0] status;
    bit [19:0] old_slot;
    commit(lpn, slot, status, old_slot);
    if (status != want_status || old_slot != want_old)
      fail($sformatf("commit %h slot %h: got %s old %h, expected %s old %h", lpn, slot, status_name(status), old_slot,
                     status_name(want_status), want_old));
  endtask

  task automatic read_page(input int port, input bit [31:0] lpn, output result_t result, input longint at = 0);
    request_t request;
    int count_before = read_log[port].size();
    int guard = 0;
    request.lpn = lpn;
    request.slot = 0;
    request.at = at;
    read_queue[port].push_back(request);
    while (read_log[port].size() == count_before) begin
      @(negedge clk);
      guard++;
      if (guard > 20000) fail($sformatf("directed read of %h never answered", lpn));
    end
    result = read_log[port][count_before];
  endtask

  task automatic expect_read(input int port, input bit [31:0] lpn, input bit want_hit, input bit [19:0] want_slot,
                             input bit want_error = 0);
    result_t result;
    read_page(port, lpn, result);
    if (result.hit != want_hit || result.error != want_error || (want_hit && result.slot != want_slot))
      fail($sformatf("read %h on port %0d: got hit %0d error %0d slot %h, expected hit %0d error %0d slot %h", lpn, port,
                     result.hit, result.error, result.slot, want_hit, want_error, want_slot));
  endtask

  function automatic int descriptors_of(bit [1:0] kind, int from);
    int count = 0;
    for (int i = from; i < descriptor_log.size(); i++) if (descriptor_log[i].kind == kind) count++;
    return count;
  endfunction

  function automatic int flush_count(bit [31:0] lpn, bit [19:0] slot, int from);
    int count = 0;
    for (int i = from; i < descriptor_log.size(); i++) begin
      if (descriptor_log[i].kind == FD_FLUSH && descriptor_log[i].lpn == lpn && descriptor_log[i].slot == slot)
        count++;
    end
    return count;
  endfunction

  function automatic bit flushed(bit [31:0] lpn, bit [19:0] slot, int from);
    return flush_count(lpn, slot, from) != 0;
  endfunction

  task automatic wait_flush(input bit [31:0] lpn, input bit [19:0] slot, input int from, input int limit = 2000);
    int guard = 0;
    while (!flushed(lpn, slot, from)) begin
      @(negedge clk);
      guard++;
      if (guard > limit) fail($sformatf("no FLUSH for lpn %h slot %h", lpn, slot));
    end
  endtask

  // Counters against the bench's own counts, only while idle
  task automatic check_counters(input string what);
    bit [31:0] value;
    read_register(REG_COMMITS, value);
    if (value != 32'(count_commit_responses))
      fail($sformatf("%s: COMMITS reads %0d, %0d responses seen", what, value, count_commit_responses));
    read_register(REG_FULLS, value);
    if (value != 32'(count_fulls)) fail($sformatf("%s: FULLS reads %0d, %0d seen", what, value, count_fulls));
    read_register(REG_DESCRIPTORS, value);
    if (value != 32'(count_descriptors))
      fail($sformatf("%s: DESCRIPTORS reads %0d, %0d accepted", what, value, count_descriptors));
    if (!injected) begin
      read_register(REG_CORRECTED, value);
      if (value != 0) fail($sformatf("%s: CORRECTED reads %0d with no error injected", what, value));
      read_register(REG_UNCORRECTABLE, value);
      if (value != 0) fail($sformatf("%s: UNCORRECTABLE reads %0d with no error injected", what, value));
      read_register(REG_STATUS, value);
      if (value[5:3] != 0) fail($sformatf("%s: sticky error bits %b with no error injected", what, value[5:3]));
    end
    read_register(REG_GRANTS, value);
    if (value < 32'(count_reads + count_commits_accepted + count_done))
      fail($sformatf("%s: GRANTS reads %0d, below the %0d requests accepted", what, value,
                     count_reads + count_commits_accepted + count_done));
  endtask

  // Resets
  task automatic core_reset(input int length, input bit with_register = 0, input int register_length = 4,
                            input bit keep_power_fail = 0);
    @(negedge clk);
    rst_n = 1'b0;
    core_quiet_from = cycle + 4;
    core_quiet_to = NEVER;
    core_clear_at = cycle + 4;
    axi_core_quiet_from = reg_cycle + 4;
    axi_core_quiet_to = NEVER;
    if (with_register) begin
      rst_reg_n = 1'b0;
      reg_fall_cycle = reg_cycle;
      reg_quiet_from = reg_cycle + 4;
      reg_quiet_to = NEVER;
    end
    for (int i = 1; i <= length || (with_register && i <= 2 * register_length); i++) begin
      @(negedge clk);
      if (i == length) begin
        if (!keep_power_fail) pwr_fail = 1'b0;
        rst_n = 1'b1;
        core_quiet_to = cycle + SWEEP_CYCLES;
        axi_core_quiet_to = reg_cycle + 1;
      end
      if (with_register && i == 2 * register_length) begin
        rst_reg_n = 1'b1;
        reg_quiet_to = reg_cycle + 1;
      end
    end
  endtask

  // rst_reg_n low for a number of clk_reg periods, starting at a chosen clk phase
  task automatic register_reset(input int length, input int phase = 0);
    reg_step();
    if (phase != 0) @(negedge clk);
    rst_reg_n = 1'b0;
    reg_fall_cycle = reg_cycle;
    reg_quiet_from = reg_cycle + 4;
    reg_quiet_to = NEVER;
    repeat (2 * length) @(negedge clk);
    rst_reg_n = 1'b1;
    reg_quiet_to = reg_cycle + 1;
  endtask

  // Power fail and the dump; reads keep running throughout
  task automatic raise_power_fail();
    @(negedge clk);
    pwr_fail = 1'b1;
    model.power_fail();
    freeze_from = cycle + FREEZE_EDGES;
  endtask

  task automatic finish_dump(input int limit);
    int guard = 0;
    while (!dump_closed) begin
      @(negedge clk);
      guard++;
      if (guard > limit) fail($sformatf("no DUMP_END %0d cycles after the power fail", limit));
    end
    commit_rate = 0;
    withdrawn = 1;
    cycles(20);
    expect_register(REG_STATUS, 32'h7, 32'h7, "status after the dump");
  endtask

  task automatic power_fail_dump(input int pulse = 0, input int limit = 30000, input int hold = 0);
    expect_register(REG_STATUS, 32'h7, 32'h1, "status before the power fail");
    if (hold > 0) fd_ready_percent = 0;
    raise_power_fail();
    if (pulse > 0) begin
      repeat (pulse) @(negedge clk);
      pwr_fail = 1'b0;
    end

    // Frozen, and not done while the back end holds DUMP_END
    if (hold > 0) begin
      cycles(hold);
      expect_register(REG_STATUS, 32'h7, 32'h3, "status while the back end holds the dump");
      fd_ready_percent = 100;
    end
    finish_dump(limit);
  endtask

  // Read back every page the model knows, on both ports
  task automatic read_back();
    bit [31:0] pages [$];
    int guard = 0;
    request_t request;
    model.pages(pages);
    foreach (pages[i]) begin
      request.lpn = pages[i];
      request.at = 0;
      read_queue[i % 2].push_back(request);
    end
    while (!core_idle()) begin
      @(negedge clk);
      guard++;
      if (guard > 20000) fail("read-back never finished");
    end
  endtask

  function automatic void fill_pool(int size);
    pool.delete();
    for (int i = 0; i < size; i++) pool.push_back($urandom());
  endfunction

  function automatic bit [31:0] fresh_page();
    return $urandom();
  endfunction

  // Tests
  task automatic configure(input bit enable, input int threshold);
    write_register(REG_CONTROL, {31'd0, enable});
    write_register(REG_THRESHOLD, 32'(threshold));
  endtask

  task automatic commit_pages(input bit [31:0] pages [$]);
    request_t request;
    int guard = 0;
    foreach (pages[i]) begin
      request.lpn = pages[i];
      request.slot = new_slot();
      request.at = 0;
      commit_queue.push_back(request);
    end
    while (!core_idle()) begin
      @(negedge clk);
      guard++;
      if (guard > 20000) fail("queued commits never finished");
    end
  endtask

  // A commit and a read of one page, accepted a set number of cycles apart
  task automatic commit_then_read(input int port, input bit [31:0] lpn, input int gap);
    request_t request;
    longint start = cycle + 4;
    int guard = 0;
    request.lpn = lpn;
    request.slot = new_slot();
    request.at = start;
    commit_queue.push_back(request);
    request.at = start + gap;
    read_queue[port].push_back(request);
    while (!core_idle()) begin
      @(negedge clk);
      guard++;
      if (guard > 2000) fail("directed pair never finished");
    end
    if (commit_log[$].accepted != start || read_log[port][$].accepted != start + gap)
      fail($sformatf("directed pair accepted at %0d and %0d, planned %0d and %0d", commit_log[$].accepted,
                     read_log[port][$].accepted, start, start + gap));
  endtask

  // Two commits accepted a set number of cycles apart
  task automatic commit_pair(input bit [31:0] first, input bit [31:0] second, input int gap);
    request_t request;
    longint start = cycle + 4;
    int guard = 0;
    request.lpn = first;
    request.slot = new_slot();
    request.at = start;
    commit_queue.push_back(request);
    request.lpn = second;
    request.slot = new_slot();
    request.at = start + gap;
    commit_queue.push_back(request);
    while (!core_idle()) begin
      @(negedge clk);
      guard++;
      if (guard > 2000) fail("directed commit pair never finished");
    end
  endtask

  task automatic test_workload();
    bit [31:0] grants_start;
    bit [31:0] grants_end;
    longint cycle_start;
    longint cycle_end;
    realtime time_start;
    int hits = 0;
    int reads = 0;
    int commits_start;
    int inserted = 0;
    int replaced = 0;
    int full = 0;

    // A pool of 2,500 pages gives about half the reads a hit
    fill_pool(2500);
    configure(1, 2048);
    fd_ready_percent = 90;
    read_rate = '{100, 100};
    commit_rate = 100;
    cycles(3000);

    // Measured window, between the answers of two GRANTS reads
    commits_start = commit_log.size();
    read_register(REG_GRANTS, grants_start);
    cycle_start = r_cycle;
    time_start = $realtime;
    cycles(5000);
    read_register(REG_GRANTS, grants_end);
    cycle_end = r_cycle;

    for (int p = 0; p < 2; p++) begin
      foreach (read_log[p][i]) begin
        if (read_log[p][i].answered < cycle_start) continue;
        reads++;
        if (read_log[p][i].hit) hits++;
      end
    end
    for (int i = commits_start; i < commit_log.size(); i++) begin
      case (commit_log[i].status)
        CM_INSERTED: inserted++;
        CM_REPLACED: replaced++;
        CM_FULL: full++;
        default: ;
      endcase
    end
    $display("workload window %0d cycles: %0d reads, %0.1f%% hit; commits %0d inserted, %0d replaced, %0d full",
             cycle_end - cycle_start, reads, 100.0 * hits / (reads > 0 ? reads : 1), inserted, replaced, full);
    $display("FIGURE bank_requests_per_cycle %0.3f", real'(grants_end - grants_start) / real'(cycle_end - cycle_start));
    $display("FIGURE workload_start_ns %0.1f", time_start);
    $display("FIGURE workload_end_ns %0.1f", $realtime);

    quiesce();
    check_counters("after the workload");
    read_rate = '{50, 50};
    power_fail_dump();
    quiesce();
  endtask

  task automatic test_order();
    bit [31:0] page;
    bit [31:0] other;
    bit [31:0] third;
    bit [31:0] pages [$];
    bit [19:0] slot;
    bit [19:0] slot_next;
    bit [19:0] slot_other;
    bit [31:0] value;
    bit [31:0] grants_start;
    int loc;
    int mark;

    configure(0, 13'h1FFF);
    quiesce();
    model.strict = 1;

    // Read after commit of one page, both ports, from 2 cycles before to 8 after
    for (int port = 0; port < 2; port++) begin
      for (int gap = -2; gap <= 8; gap++) begin
        page = fresh_page();
        expect_commit(page, new_slot(), CM_INSERTED);
        commit_then_read(port, page, gap);
        cycles(4);
      end
    end

    // Two commits to one bucket, 1 to 6 cycles apart
    for (int gap = 1; gap <= 6; gap++) begin
      loc = $urandom_range(0, TABLE_ENTRIES / 2 - 1);
      page = model.lpn_at(loc);
      other = model.lpn_at(loc);
      commit_pair(page, page, gap);
      commit_pair(other, page, gap);
      expect_read(0, page, 1, commit_log[$].request_slot);
      expect_read(1, other, 1, commit_log[$ - 1].request_slot);
    end
    quiesce();

    // A third page to a full bucket right behind the second
    model.strict = 0;
    for (int gap = 1; gap <= 4; gap++) begin
      loc = $urandom_range(0, TABLE_ENTRIES / 2 - 1);
      page = model.lpn_at(loc);
      other = model.lpn_at(loc);
      third = model.lpn_at(loc);
      expect_commit(page, new_slot(), CM_INSERTED);
      commit_pair(other, third, gap);
      quiesce();
    end

    // Updates to rows one bit apart, and to one row, in a bank kept busy by reads of those rows, so that
    // the reads are served from the write buffer
    read_rate = '{100, 100};
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        int row = $urandom_range(0, 255);
        int count_before = commit_log.size();
        request_t request;
        page = model.lpn_at(bank + (row << model.bank_bits));
        other = model.lpn_at(bank + ((row ^ (1 << bit_index)) << model.bank_bits));
        third = model.lpn_at(bank + (row << model.bank_bits));
        read_bank = bank;
        focus = '{page, other, third};
        for (int i = 0; i < 4; i++) begin
          request.lpn = (i == 1) ? other : (i == 2) ? third : page;
          request.slot = new_slot();
          request.at = cycle + 2 + i;
          commit_queue.push_back(request);
        end
        while (commit_log.size() < count_before + 4) @(negedge clk);
        cycles(16);
      end
    end
    read_rate = '{0, 0};
    read_bank = -1;
    focus.delete();
    quiesce();

    // Seven commits to bank 0 in consecutive cycles, then reads of bank 0 in every cycle, so that the
    // write buffer fills and only forced drains empty it
    begin
      bit [31:0] bank_pages [$];
      int count_before = commit_log.size();
      int first_row = $urandom_range(0, 255);
      request_t request;
      for (int i = 0; i < 7; i++) begin
        bank_pages.push_back(model.lpn_at(((first_row + 37 * i) % 256) << model.bank_bits));
        request.lpn = bank_pages[i];
        request.slot = new_slot();
        request.at = cycle + 4 + i;
        commit_queue.push_back(request);
      end
      read_bank = 0;
      focus = bank_pages;
      read_rate = '{100, 100};
      while (commit_log.size() < count_before + 7) @(negedge clk);
      cycles(200);

      // The same pages again, cycling through four to seven of them. A commit that takes the last credit
      // forces a drain in the next cycle, whose SRAM write lands one edge after the commit's SRAM read, and
      // sooner or later that drain carries the commit's own row.
      count_before = commit_log.size();
      for (int period = 4; period <= 7; period++) begin
        for (int i = 0; i < 3 * period; i++) begin
          request.lpn = bank_pages[i % period];
          request.slot = new_slot();
          request.at = 0;
          commit_queue.push_back(request);
        end
      end
      while (commit_queue.size() > 0 || commit_wait.size() > 0 || cm_req_valid) @(negedge clk);
      cycles(100);
      read_rate = '{0, 0};
      read_bank = -1;
      focus.delete();
      quiesce();
      foreach (bank_pages[i]) begin
        bit [19:0] newest = 0;
        for (int k = count_before; k < commit_log.size(); k++) begin
          if (commit_log[k].lpn == bank_pages[i]) newest = commit_log[k].request_slot;
        end
        expect_read(i % 2, bank_pages[i], 1, newest);
      end
    end

    // Commit and retire on one bucket
    configure(1, 1);
    for (int gap = 0; gap <= 8; gap++) begin
      page = fresh_page();
      commit_pair(page, page, gap);
      cycles(gap);
    end
    quiesce();

    // The probe of one page and a commit of another page into the same bucket, at every distance. The
    // commit writes the whole bucket, so it has to carry the probe's FLUSHING way along even when the probe
    // was granted just one to four cycles before it. Otherwise the completion finds the way VALID and a
    // programmed page stays in the table.
    for (int gap = 0; gap <= 20; gap++) begin
      loc = $urandom_range(0, TABLE_ENTRIES / 2 - 1);
      page = model.lpn_at(loc);
      other = model.lpn_at(loc);
      commit_pair(page, other, gap);
      quiesce();
      model.strict = 1;
      expect_read(gap % 2, page, 0, 0);
      model.strict = 0;
    end

    // FLUSHING pages read hit until their completion
    auto_done = 0;
    page = fresh_page();
    slot = new_slot();
    mark = descriptor_log.size();
    expect_commit(page, slot, CM_INSERTED);
    wait_flush(page, slot, mark);
    configure(0, 13'h1FFF);
    quiesce();
    model.strict = 1;
    expect_read(0, page, 1, slot);
    expect_read(1, page, 1, slot);
    begin
      request_t done;
      done.lpn = page;
      done.slot = slot ^ 20'h00F0F;
      done.at = 0;
      done_queue.push_back(done);
      quiesce();
      expect_read(0, page, 1, slot);
      done.slot = slot;
      done_queue.push_back(done);
      quiesce();
      expect_read(0, page, 0, 0);
      expect_read(1, page, 0, 0);
    end

    // Reads of a FLUSHING page in every cycle on one port while its completion arrives. The completion wins
    // the bank once and pushes the read behind it back by a cycle, which shows as one more cycle of latency.
    // That read is granted in the cycle after the completion's write and must miss, as must every later
    // one (the fourth needs the oldest window record), while the read just before it must still hit.
    for (int port = 0; port < 2; port++) begin
      int first;
      int late = -1;
      longint start;
      request_t request;
      request_t done;
      model.strict = 0;
      page = fresh_page();
      slot = new_slot();
      mark = descriptor_log.size();
      expect_commit(page, slot, CM_INSERTED);
      configure(1, 1);
      wait_flush(page, slot, mark);
      configure(0, 13'h1FFF);
      quiesce();
      first = read_log[port].size();
      start = cycle + 4;
      request.lpn = page;
      request.slot = 0;
      for (int i = 0; i < 16; i++) begin
        request.at = start + i;
        read_queue[port].push_back(request);
      end
      done.lpn = page;
      done.slot = slot;
      done.at = start + 4;
      done_queue.push_back(done);
      while (read_log[port].size() < first + 16) @(negedge clk);
      for (int i = first; i < first + 16; i++) begin
        if (late < 0 && read_log[port][i].answered - read_log[port][i].accepted >
                        read_log[port][first].answered - read_log[port][first].accepted)
          late = i;
      end
      if (late <= first) fail($sformatf("completion on port %0d's bank delayed no read", port));
      if (!read_log[port][late - 1].hit || read_log[port][late - 1].slot != slot)
        fail("read granted before the completion missed the page");
      for (int i = late; i < first + 16; i++) begin
        if (read_log[port][i].hit)
          fail($sformatf("read granted %0d cycles after the completion still hits", i - late + 1));
      end
      quiesce();
      model.strict = 1;
    end

    // A FLUSHING page in way 1 is replaced in its own way. With way 0 FLUSHING too the bucket is not FULL,
    // and with way 0 empty the page gets no second copy there.
    model.strict = 0;
    loc = $urandom_range(0, TABLE_ENTRIES / 2 - 1);
    other = model.lpn_at(loc);
    page = model.lpn_at(loc);
    slot = new_slot();
    slot_other = new_slot();
    mark = descriptor_log.size();
    expect_commit(other, slot_other, CM_INSERTED);
    expect_commit(page, slot, CM_INSERTED);
    configure(1, 1);
    wait_flush(page, slot, mark);
    configure(0, 13'h1FFF);
    quiesce();
    if (!flushed(other, slot_other, mark)) fail("way 0 not flushed ahead of way 1");
    model.strict = 1;
    slot_next = new_slot();
    expect_commit(page, slot_next, CM_REPLACED, slot);
    begin
      request_t done;
      done.lpn = other;
      done.slot = slot_other;
      done.at = 0;
      done_queue.push_back(done);
      quiesce();
      expect_read(0, other, 0, 0);
      model.strict = 0;
      mark = descriptor_log.size();
      configure(1, 1);
      wait_flush(page, slot_next, mark);
      configure(0, 13'h1FFF);
      quiesce();
      model.strict = 1;
      slot = slot_next;
      slot_next = new_slot();
      expect_commit(page, slot_next, CM_REPLACED, slot);
      expect_read(1, page, 1, slot_next);
      done.lpn = page;
      done.slot = slot;
      done_queue.push_back(done);
      quiesce();
      expect_read(0, page, 1, slot_next);
    end

    // Commit replacing a FLUSHING page, then its stale completion
    model.strict = 0;
    page = fresh_page();
    slot = new_slot();
    mark = descriptor_log.size();
    expect_commit(page, slot, CM_INSERTED);
    configure(1, 1);
    wait_flush(page, slot, mark);
    configure(0, 13'h1FFF);
    quiesce();
    model.strict = 1;
    slot_next = new_slot();
    expect_commit(page, slot_next, CM_REPLACED, slot);
    begin
      request_t done;
      done.lpn = page;
      done.slot = slot;
      done.at = 0;
      done_queue.push_back(done);
      quiesce();
    end
    expect_read(1, page, 1, slot_next);
    model.strict = 0;
    mark = descriptor_log.size();
    auto_done = 1;
    configure(1, 1);
    wait_flush(page, slot_next, mark);
    quiesce();
    model.strict = 1;
    expect_read(0, page, 0, 0);

    // A completion held back behind reads of its bank, and the page committed again with the slot just
    // completed, in the same cycle or one or two cycles later. Commits wait for a completion that was
    // accepted before them, so the later ones find the page gone and insert it. A probe flushes it again,
    // and the page must then read with that slot until the second completion.
    auto_done = 0;
    for (int gap = 0; gap <= 2; gap++) begin
      int bank = $urandom_range(0, BANKS - 1);
      int count_before;
      longint start;
      request_t request;
      request_t done;
      model.strict = 0;
      page = model.lpn_at(bank + ($urandom_range(0, 255) << model.bank_bits));
      slot = new_slot();
      mark = descriptor_log.size();
      expect_commit(page, slot, CM_INSERTED);
      wait_flush(page, slot, mark);
      read_bank = bank;
      focus = '{page};
      read_rate = '{100, 100};
      cycles(20);
      count_before = commit_log.size();
      mark = descriptor_log.size();
      start = cycle + 4;
      done.lpn = page;
      done.slot = slot;
      done.at = start;
      done_queue.push_back(done);
      request.lpn = page;
      request.slot = slot;
      request.at = start + gap;
      commit_queue.push_back(request);
      while (commit_log.size() == count_before) @(negedge clk);
      if (done_log[$].at != start || commit_log[$].accepted != start + gap)
        fail($sformatf("completion and commit accepted at %0d and %0d, planned %0d and %0d", done_log[$].at,
                       commit_log[$].accepted, start, start + gap));
      if (gap > 0 && commit_log[$].status != CM_INSERTED)
        fail($sformatf("commit %0d cycles after the completion of its slot gave %s", gap,
                       status_name(commit_log[$].status)));
      wait_flush(page, slot, mark);
      cycles(150);
      read_rate = '{0, 0};
      read_bank = -1;
      focus.delete();
      quiesce();
      model.strict = 1;
      expect_read(0, page, 1, slot);
      expect_read(1, page, 1, slot);
      done.at = 0;
      done_queue.push_back(done);
      quiesce();
      expect_read(0, page, 0, 0);
    end
    auto_done = 1;

    // Retire threshold: three entries wait, the fourth starts one probe
    configure(1, 4);
    quiesce();
    expect_register(REG_RING_COUNT, 32'h1FFF, 0, "ring empty before the threshold case");
    mark = descriptor_log.size();
    pages.delete();
    for (int i = 0; i < 3; i++) pages.push_back(fresh_page());
    commit_pages(pages);
    cycles(100);
    if (descriptor_log.size() != mark) fail("retire ran below its threshold");
    expect_register(REG_RING_COUNT, 32'h1FFF, 3, "three entries below the threshold");
    expect_commit(fresh_page(), new_slot(), CM_INSERTED);
    quiesce();
    if (descriptors_of(FD_FLUSH, mark) != 1 || !flushed(pages[0], commit_log[$ - 3].request_slot, mark))
      fail($sformatf("threshold 4 with four entries gave %0d descriptors", descriptor_log.size() - mark));
    expect_register(REG_RING_COUNT, 32'h1FFF, 3, "ring count after one probe");
    configure(1, 0);
    quiesce();
    expect_register(REG_RING_COUNT, 32'h1FFF, 0, "ring drained at threshold 0");
    if (descriptors_of(FD_FLUSH, mark) != 4) fail("threshold 0 left live entries");
    mark = descriptor_log.size();
    cycles(200);
    if (descriptor_log.size() != mark) fail("descriptor from an empty ring at threshold 0");
    expect_register(REG_RING_COUNT, 32'h1FFF, 0, "empty ring at threshold 0");

    // Grants counted exactly with the retire idle
    configure(0, 13'h1FFF);
    quiesce();
    read_register(REG_GRANTS, grants_start);
    pages.delete();
    for (int i = 0; i < 5; i++) pages.push_back(fresh_page());
    commit_pages(pages);
    foreach (pages[i]) expect_read(i % 2, pages[i], 1, commit_log[commit_log.size() - 5 + i].request_slot);
    for (int i = 0; i < 5; i++) expect_read(i % 2, fresh_page(), 0, 0);
    quiesce();
    read_register(REG_GRANTS, value);
    if (value - grants_start != 15) fail($sformatf("15 requests gave %0d grants", value - grants_start));

    // Slot reused by one page at one location: flushed once
    model.strict = 0;
    page = fresh_page();
    slot = new_slot();
    expect_commit(page, slot, CM_INSERTED);
    expect_commit(page, slot, CM_REPLACED, slot);
    mark = descriptor_log.size();
    configure(1, 1);
    wait_flush(page, slot, mark);
    quiesce();
    if (flush_count(page, slot, mark) != 1) fail("reused slot flushed more than once");
    expect_register(REG_RING_COUNT, 32'h1FFF, 0, "ring after the reused slot");

    // ... and dumped twice
    configure(0, 13'h1FFF);
    page = fresh_page();
    slot = new_slot();
    expect_commit(page, slot, CM_INSERTED);
    expect_commit(page, slot, CM_REPLACED, slot);
    check_counters("after the ordering cases");

    // Reads during the dump
    model.pages(pool);
    read_rate = '{70, 70};
    power_fail_dump();
    if (descriptor_log[$ - 1].kind != FD_DUMP || descriptor_log[$ - 2].kind != FD_DUMP ||
        descriptor_log[$ - 1].lpn != page || descriptor_log[$ - 2].lpn != page)
      fail("page with a reused slot not dumped twice at the end of the walk");
    quiesce();
  endtask

  task automatic test_ecc();
    bit [31:0] page;
    bit [31:0] other;
    bit [31:0] third;
    bit [19:0] slot;
    bit [19:0] slot_other;
    bit [19:0] slot_next;
    bit [31:0] corrected;
    bit [31:0] uncorrectable;
    bit [31:0] value;
    int loc;
    int mark;

    configure(0, 13'h1FFF);
    quiesce();
    model.strict = 1;
    expect_register(REG_STATUS, 32'h3F, 32'h01, "status before errors");

    // Single-bit error in a bucket write
    loc = $urandom_range(0, TABLE_ENTRIES / 2 - 1);
    page = model.lpn_at(loc);
    other = model.lpn_at(loc);
    read_register(REG_CORRECTED, corrected);
    write_register(REG_INJECT, 32'h01);
    expect_register(REG_INJECT, 32'h13, 32'h01, "inject armed for one bucket bit");
    model.bucket_inject(1);
    slot = new_slot();
    expect_commit(page, slot, CM_INSERTED);
    expect_register(REG_INJECT, 32'h03, 0, "inject taken by the bucket write");
    expect_read(0, page, 1, slot);
    expect_register(REG_CORRECTED, 32'hFFFF_FFFF, corrected + 1, "one corrected read");
    expect_read(1, page, 1, slot);
    expect_register(REG_CORRECTED, 32'hFFFF_FFFF, corrected + 2, "two corrected reads");
    slot_other = new_slot();
    expect_commit(other, slot_other, CM_INSERTED);
    expect_register(REG_CORRECTED, 32'hFFFF_FFFF, corrected + 3, "corrected by the commit");
    expect_read(0, page, 1, slot);
    expect_read(1, other, 1, slot_other);
    expect_register(REG_CORRECTED, 32'hFFFF_FFFF, corrected + 3, "bucket rewritten clean");

    // Disarm
    write_register(REG_INJECT, 32'h03);
    expect_register(REG_INJECT, 32'h03, 0, "inject disarmed by 3");
    write_register(REG_INJECT, 32'h12);
    write_register(REG_INJECT, 32'h00);
    expect_register(REG_INJECT, 32'h13, 0, "inject disarmed by 0");

    // Single-bit error taken by a retire update, armed while no commit is in flight. The probe stores the
    // FLUSHING way with the error, a read corrects it, and the completion corrects it once more before it
    // writes the way empty and clean. The ring is emptied first so that the page's probe is the first one.
    configure(1, 0);
    quiesce();
    configure(0, 13'h1FFF);
    page = fresh_page();
    slot = new_slot();
    expect_commit(page, slot, CM_INSERTED);
    read_register(REG_CORRECTED, corrected);
    write_register(REG_INJECT, 32'h01);
    auto_done = 0;
    mark = descriptor_log.size();
    configure(1, 1);
    wait_flush(page, slot, mark);
    configure(0, 13'h1FFF);
    quiesce();
    expect_register(REG_INJECT, 32'h03, 0, "inject taken by the retire update");
    expect_register(REG_CORRECTED, 32'hFFFF_FFFF, corrected, "probe read a clean bucket");
    expect_read(0, page, 1, slot);
    expect_register(REG_CORRECTED, 32'hFFFF_FFFF, corrected + 1, "FLUSHING way corrected on a read");
    begin
      request_t done;
      done.lpn = page;
      done.slot = slot;
      done.at = 0;
      done_queue.push_back(done);
      quiesce();
    end
    expect_read(1, page, 0, 0);
    expect_register(REG_CORRECTED, 32'hFFFF_FFFF, corrected + 2, "corrected by the completion, then clean");
    auto_done = 1;

    // Double-bit error in way 0, then a REPLACED into way 1
    loc = $urandom_range(0, TABLE_ENTRIES / 2 - 1);
    page = model.lpn_at(loc);
    other = model.lpn_at(loc);
    third = model.lpn_at(loc);
    slot = new_slot();
    slot_other = new_slot();
    expect_commit(page, slot, CM_INSERTED);
    expect_commit(other, slot_other, CM_INSERTED);
    read_register(REG_UNCORRECTABLE, uncorrectable);
    write_register(REG_INJECT, 32'h02);
    model.bucket_inject(2);
    slot_next = new_slot();
    expect_commit(other, slot_next, CM_REPLACED, slot_other);
    expect_read(0, page, 0, 0, 1);
    expect_read(1, other, 1, slot_next);
    slot_other = slot_next;
    slot_next = new_slot();
    expect_commit(other, slot_next, CM_REPLACED, slot_other);
    expect_read(0, page, 0, 0, 1);
    expect_read(1, page, 0, 0, 1);
    expect_read(0, other, 1, slot_next);
    expect_commit(page, new_slot(), CM_ERROR);
    expect_commit(third, new_slot(), CM_ERROR);
    read_register(REG_UNCORRECTABLE, value);
    if (value == uncorrectable) fail("uncorrectable errors not counted");

    // Double-bit error in the way that the commit fills
    loc = $urandom_range(0, TABLE_ENTRIES / 2 - 1);
    third = model.lpn_at(loc);
    write_register(REG_INJECT, 32'h02);
    model.bucket_inject(2);
    expect_commit(third, new_slot(), CM_INSERTED);
    expect_read(1, third, 0, 0, 1);

    // Retire over the uncorrectable way
    model.strict = 0;
    mark = descriptor_log.size();
    configure(1, 0);
    quiesce();
    if (descriptors_of(FD_ERROR, mark) < 1) fail("no ERROR descriptor for an uncorrectable way");
    expect_register(REG_STATUS, 32'h08, 32'h08, "sticky bucket error");

    // Single-bit error in a ring write
    configure(0, 13'h1FFF);
    quiesce();
    read_register(REG_CORRECTED, corrected);
    write_register(REG_INJECT, 32'h11);
    expect_register(REG_INJECT, 32'h13, 32'h11, "inject armed for one ring bit");
    model.ring_inject(1);
    page = fresh_page();
    slot = new_slot();
    expect_commit(page, slot, CM_INSERTED);
    expect_register(REG_INJECT, 32'h03, 0, "inject taken by the ring write");
    mark = descriptor_log.size();
    configure(1, 0);
    wait_flush(page, slot, mark);
    quiesce();
    expect_register(REG_CORRECTED, 32'hFFFF_FFFF, corrected + 1, "corrected ring word");

    // Double-bit error in a ring write
    // The word is decoded and counted once, when it reaches the head
    configure(0, 13'h1FFF);
    read_register(REG_UNCORRECTABLE, uncorrectable);
    write_register(REG_INJECT, 32'h12);
    model.ring_inject(2);
    page = fresh_page();
    slot = new_slot();
    expect_commit(page, slot, CM_INSERTED);
    other = fresh_page();
    expect_commit(other, new_slot(), CM_INSERTED);
    mark = descriptor_log.size();
    configure(1, 0);
    quiesce();
    if (descriptors_of(FD_ERROR, mark) != 1) fail("no ERROR descriptor for an uncorrectable ring word");
    expect_register(REG_STATUS, 32'h30, 32'h30, "sticky ring error and sweep flag");
    read_register(REG_UNCORRECTABLE, value);
    if (value != uncorrectable + 1) fail($sformatf("uncorrectable ring word counted %0d times", value - uncorrectable));
    model.strict = 1;
    expect_read(0, page, 1, slot);

    // A few more pages, then the dump sweeps every bucket
    model.strict = 0;
    configure(0, 13'h1FFF);
    for (int i = 0; i < 6; i++) expect_commit(fresh_page(), new_slot(), CM_INSERTED);
    model.pages(pool);
    read_rate = '{30, 30};
    power_fail_dump();
    quiesce();

    // Sticky bits clear on write of one
    write_register(REG_STATUS, 32'h38);
    expect_register(REG_STATUS, 32'h38, 0, "sticky bits after clearing");
    check_counters("after the error cases");
  endtask

  // Ring word errors are counted when the word leaves the head, not when the read-ahead decodes it
  task automatic test_ring_error_head();
    bit [31:0] value;
    int mark;

    // Uncorrectable word three entries behind the head
    write_register(REG_CONTROL, 32'd0);
    for (int i = 0; i < 3; i++) expect_commit(fresh_page(), new_slot(), CM_INSERTED);
    expect_register(REG_RING_COUNT, 32'h1FFF, 3, "three ring entries");
    write_register(REG_INJECT, 32'h12);
    model.ring_inject(2);
    expect_commit(fresh_page(), new_slot(), CM_INSERTED);
    cycles(60);
    expect_register(REG_STATUS, 32'h3F, 32'h01, "bad ring word not yet at a probe");
    expect_register(REG_UNCORRECTABLE, 32'hFFFF_FFFF, 0, "bad ring word not yet at a probe");
    write_register(REG_STATUS, 32'h10);
    mark = descriptor_log.size();
    write_register(REG_THRESHOLD, 32'd0);
    write_register(REG_CONTROL, 32'd1);
    quiesce();
    if (descriptors_of(FD_FLUSH, mark) != 3) fail("three FLUSH descriptors expected ahead of the bad ring word");
    if (descriptors_of(FD_ERROR, mark) != 1) fail("one ERROR descriptor expected for the bad ring word");
    expect_register(REG_STATUS, 32'h3F, 32'h31, "bad ring word taken by a probe");
    expect_register(REG_UNCORRECTABLE, 32'hFFFF_FFFF, 1, "bad ring word taken by a probe");
    expect_register(REG_RING_COUNT, 32'h1FFF, 0, "ring empty after the probes");
    write_register(REG_STATUS, 32'h30);

    // Corrected word waits in the read-ahead
    configure(0, 13'h1FFF);
    expect_commit(fresh_page(), new_slot(), CM_INSERTED);
    write_register(REG_INJECT, 32'h11);
    model.ring_inject(1);
    expect_commit(fresh_page(), new_slot(), CM_INSERTED);
    expect_commit(fresh_page(), new_slot(), CM_INSERTED);
    cycles(60);
    expect_register(REG_CORRECTED, 32'hFFFF_FFFF, 0, "corrected ring word not yet at a probe");
    configure(1, 0);
    quiesce();
    expect_register(REG_CORRECTED, 32'hFFFF_FFFF, 1, "corrected ring word taken by a probe");
    expect_register(REG_STATUS, 32'h3F, 32'h01, "corrected ring word sets no status bit");

    // Two bad words in the read-ahead, STATUS[4] cleared between their probes
    configure(0, 13'h1FFF);
    for (int i = 0; i < 2; i++) begin
      write_register(REG_INJECT, 32'h12);
      model.ring_inject(2);
      expect_commit(fresh_page(), new_slot(), CM_INSERTED);
    end
    cycles(60);
    expect_register(REG_UNCORRECTABLE, 32'hFFFF_FFFF, 1, "two bad ring words waiting");
    configure(1, 2);
    quiesce();
    expect_register(REG_RING_COUNT, 32'h1FFF, 1, "probe stopped below the threshold");
    expect_register(REG_STATUS, 32'h3F, 32'h31, "first bad ring word taken");
    expect_register(REG_UNCORRECTABLE, 32'hFFFF_FFFF, 2, "first bad ring word taken");
    write_register(REG_STATUS, 32'h30);
    expect_register(REG_STATUS, 32'h3F, 32'h01, "status cleared between the bad words");
    configure(1, 0);
    quiesce();
    expect_register(REG_STATUS, 32'h3F, 32'h31, "second bad ring word taken");
    expect_register(REG_UNCORRECTABLE, 32'hFFFF_FFFF, 3, "second bad ring word taken");
    write_register(REG_STATUS, 32'h30);
  endtask

  task automatic test_ring_full();
    bit [31:0] pages [$];
    bit [31:0] page;
    bit [31:0] other;
    bit [31:0] third;
    bit [31:0] value;
    int loc;
    int mark;
    int low_run;
    longint accepted;

    configure(0, 13'h1FFF);
    for (int i = 0; i < 96; i++) pages.push_back(fresh_page());
    commit_pages(pages);

    // Descriptor FIFO full, then the ring
    fd_ready_percent = 0;
    configure(1, 1);
    cycles(300);
    pool.delete();
    for (int i = 0; i < 8; i++) pool.push_back(pages[i]);
    commit_rate = 100;
    read_rate = '{50, 50};
    low_run = 0;
    for (int guard = 0; low_run < 300; guard++) begin
      @(negedge clk);
      low_run = cm_req_ready ? 0 : low_run + 1;
      if (guard > 12000) fail("commit port still ready with the ring full");
    end
    accepted = count_commits_accepted;
    cycles(400);
    if (count_commits_accepted != accepted) fail("commit accepted with the ring full");
    read_register(REG_RING_COUNT, value);
    $display("ring full: %0d entries counted, %0d commits accepted", value, count_commits_accepted);
    if (value > 4096) fail($sformatf("ring count %0d above capacity", value));
    if (value < 4096 - 128) fail($sformatf("commit port closed with only %0d ring entries", value));

    // Drain
    fd_ready_percent = 100;
    cycles(2000);
    quiesce();
    check_counters("after the ring drained");
    read_back();

    // FULL starts the retire with the retire disabled
    core_reset(8);
    wait_ready();
    configure(0, 13'h1FFF);
    pages.delete();
    for (int i = 0; i < 6; i++) pages.push_back(fresh_page());
    commit_pages(pages);
    loc = $urandom_range(0, TABLE_ENTRIES / 2 - 1);
    page = model.lpn_at(loc);
    other = model.lpn_at(loc);
    third = model.lpn_at(loc);
    expect_commit(page, new_slot(), CM_INSERTED);
    expect_commit(other, new_slot(), CM_INSERTED);
    mark = descriptor_log.size();
    expect_commit(third, new_slot(), CM_FULL);
    quiesce();
    if (descriptors_of(FD_FLUSH, mark) != 8) fail($sformatf("FULL flushed %0d of 8 entries", descriptors_of(FD_FLUSH, mark)));
    expect_commit(third, new_slot(), CM_INSERTED);
    mark = descriptor_log.size();
    page = fresh_page();
    expect_commit(page, new_slot(), CM_INSERTED);
    cycles(300);
    if (descriptor_log.size() != mark) fail("retire kept running after the FULL-started pass");
    expect_register(REG_RING_COUNT, 32'h1FFF, 2, "ring after the FULL-started pass");

    // The same with the retire enabled under a high threshold
    configure(1, 13'h1FFF);
    other = model.lpn_at(loc);
    expect_commit(other, new_slot(), CM_INSERTED);
    mark = descriptor_log.size();
    expect_commit(model.lpn_at(loc), new_slot(), CM_FULL);
    quiesce();
    if (descriptors_of(FD_FLUSH, mark) != 3) fail($sformatf("FULL flushed %0d of 3 entries", descriptors_of(FD_FLUSH, mark)));
    expect_commit(model.lpn_at(loc), new_slot(), CM_INSERTED);

    // FULL right behind the commit that filled the bucket, with the retire disabled. Way 0 is FLUSHING and
    // its completion held, so only the FULL run can free the bucket, and the entry it needs is that of the
    // commit just before, which may still be on its way into the ring.
    auto_done = 0;
    for (int gap = 1; gap <= 4; gap++) begin
      bit [19:0] slot_page = new_slot();
      bit [19:0] slot_other;
      request_t done;
      configure(1, 1);
      loc = $urandom_range(0, TABLE_ENTRIES / 2 - 1);
      page = model.lpn_at(loc);
      other = model.lpn_at(loc);
      third = model.lpn_at(loc);
      mark = descriptor_log.size();
      expect_commit(page, slot_page, CM_INSERTED);
      wait_flush(page, slot_page, mark);
      configure(0, 13'h1FFF);
      quiesce();
      mark = descriptor_log.size();
      commit_pair(other, third, gap);
      if (commit_log[$ - 1].status != CM_INSERTED || commit_log[$].status != CM_FULL)
        fail($sformatf("commits %0d cycles apart into a bucket with one free way gave %s and %s", gap,
                       status_name(commit_log[$ - 1].status), status_name(commit_log[$].status)));
      slot_other = commit_log[$ - 1].request_slot;
      wait_flush(other, slot_other, mark);
      done.lpn = other;
      done.slot = slot_other;
      done.at = 0;
      done_queue.push_back(done);
      quiesce();
      expect_commit(third, new_slot(), CM_INSERTED);
      done.lpn = page;
      done.slot = slot_page;
      done_queue.push_back(done);
      quiesce();
    end
    auto_done = 1;
    check_counters("after the FULL cases");
    model.pages(pool);
    read_rate = '{40, 40};
    power_fail_dump();
    quiesce();
  endtask

  task automatic traffic(input int pool_size, input int read_percent, input int commit_percent,
                         input int ready_percent);
    if (pool_size > 0) fill_pool(pool_size);
    read_rate = '{read_percent, read_percent};
    commit_rate = commit_percent;
    fd_ready_percent = ready_percent;
  endtask

  task automatic test_power_fail();
    bit [31:0] pages [$];

    // Commits to one bank still waiting for credits behind reads of that bank on both ports when power
    // fails. The freeze must wait for them, and the drain must take the bank from the reads.
    configure(0, 13'h1FFF);
    begin
      int bank = $urandom_range(0, BANKS - 1);
      longint accepted_before = count_commits_accepted;
      request_t request;
      for (int i = 0; i < 24; i++) begin
        pages.push_back(model.lpn_at(bank + ($urandom_range(0, 255) << model.bank_bits)));
        request.lpn = pages[i];
        request.slot = new_slot();
        request.at = 0;
        commit_queue.push_back(request);
      end
      read_bank = bank;
      focus = pages;
      read_rate = '{100, 100};
      while (count_commits_accepted < accepted_before + 12) @(negedge clk);
      raise_power_fail();
      if (commit_wait.size() < 2) fail("no commit waiting for its bank at the power fail");
      finish_dump(5000);
      read_bank = -1;
      focus.delete();
      quiesce();
      core_reset(8);
      wait_ready();
    end

    // Commits accepted up to the freeze edge, which decide and append to the ring while the sequencer
    // drains. A burst in every cycle ends at edge 4, and a lone commit at edges 1 to 4 has nothing else in
    // flight, so only the freeze itself can wait for it.
    for (int lead = 1; lead <= 4; lead++) begin
      for (int burst = 0; burst < 2; burst++) begin
        request_t request;
        longint edge_one = cycle + 12;
        longint last_edge = burst ? edge_one + 3 : edge_one - 1 + lead;
        pages.delete();
        for (int i = 0; i < (burst ? 16 : 1); i++) begin
          pages.push_back(fresh_page());
          request.lpn = pages[i];
          request.slot = new_slot();
          request.at = burst ? edge_one - 9 + lead + i : last_edge;
          commit_queue.push_back(request);
        end
        pool = pages;
        read_rate = '{50, 50};
        while (cycle < edge_one - 2) @(negedge clk);
        raise_power_fail();
        finish_dump(5000);

        // Reads of the same banks may cost the burst a cycle or two
        if (commit_log[$].accepted > last_edge || commit_log[$].accepted < last_edge - (burst ? 2 : 0))
          fail($sformatf("last commit before the freeze accepted at edge %0d, planned %0d",
                         commit_log[$].accepted - edge_one + 1, last_edge - edge_one + 1));
        quiesce();
        core_reset(8);
        wait_ready();
      end
    end
    pages.delete();

    // A short dump held back by the back end
    configure(0, 13'h1FFF);
    for (int i = 0; i < 5; i++) pages.push_back(fresh_page());
    commit_pages(pages);
    quiesce();
    power_fail_dump(0, 30000, 300);
    quiesce();
    core_reset(8);
    wait_ready();

    // Idle, with a pulse of exactly three cycles
    configure(1, 64);
    traffic(512, 50, 100, 100);
    cycles(1500);
    quiesce();
    read_rate = '{50, 50};
    power_fail_dump(3);
    quiesce();
    pwr_fail = 1'b1;
    cycles(50);
    pwr_fail = 1'b0;
    if (descriptor_log[$].kind != FD_DUMP_END) fail("second power fail started another dump");
    core_reset(8);
    wait_ready();
    expect_register(REG_STATUS, 32'h07, 32'h01, "status after the core reset");

    // Mid-traffic, with a register reset during the dump
    traffic(768, 100, 100, 80);
    cycles(1200);
    fork
      begin
        cycles(40);
        register_reset(4, 1);
      end
    join_none
    power_fail_dump();
    quiesce();

    // A core reset in the middle of the walk ends the dump without DUMP_END
    core_reset(8);
    wait_ready();
    configure(0, 13'h1FFF);
    traffic(100, 100, 100, 100);
    cycles(800);
    quiesce();
    raise_power_fail();
    cycles(60);
    if (dump_closed) fail("dump of a full table over within 60 cycles");
    core_reset(8);
    wait_ready();
    traffic(0, 50, 50, 100);
    cycles(300);
    quiesce();

    // Still high through a core reset: the dump follows the sweep with DUMP_END alone
    pwr_fail = 1'b1;
    core_reset(8, 0, 4, 1);
    model.power_fail();
    freeze_from = cycle;
    begin
      int guard = 0;
      int mark = descriptor_log.size();
      while (!dump_closed) begin
        @(negedge clk);
        guard++;
        if (guard > 2000) fail("no DUMP_END after a core reset with pwr_fail high");
      end
      if (descriptor_log.size() != mark + 1) fail("dump after a core reset gave more than DUMP_END");
    end
    pwr_fail = 1'b0;
    withdrawn = 1;
    core_reset(8);
    wait_ready();

    // FLUSH descriptors queued behind fd_ready
    configure(1, 8);
    traffic(400, 60, 100, 100);
    cycles(600);
    fd_ready_percent = 0;
    cycles(200);
    fork
      begin
        cycles(150);
        fd_ready_percent = 100;
      end
    join_none
    power_fail_dump();
    quiesce();
    core_reset(8);
    check_counters("after the power fail cases");
  endtask

  task automatic test_power_fail_ring_error();
    bit [31:0] pages [$];
    bit [31:0] page;
    bit [31:0] other;
    int loc;

    // The walk meets an uncorrectable ring word and an uncorrectable way
    configure(0, 13'h1FFF);
    for (int i = 0; i < 20; i++) pages.push_back(fresh_page());
    commit_pages(pages);
    write_register(REG_INJECT, 32'h12);
    model.ring_inject(2);
    expect_commit(fresh_page(), new_slot(), CM_INSERTED);
    loc = $urandom_range(0, TABLE_ENTRIES / 2 - 1);
    page = model.lpn_at(loc);
    other = model.lpn_at(loc);
    expect_commit(page, new_slot(), CM_INSERTED);
    write_register(REG_INJECT, 32'h02);
    model.bucket_inject(2);
    expect_commit(other, new_slot(), CM_INSERTED);
    pages.delete();
    for (int i = 0; i < 20; i++) pages.push_back(fresh_page());
    commit_pages(pages);
    model.pages(pool);
    read_rate = '{50, 50};
    power_fail_dump();
    quiesce();
    expect_register(REG_STATUS, 32'h30, 32'h30, "sticky bits after the dump");
    core_reset(8);

    // The retire meets it first, then a power fail in mid-traffic
    configure(1, 16);
    traffic(600, 80, 100, 90);
    cycles(800);
    quiesce();
    write_register(REG_INJECT, 32'h12);
    model.ring_inject(2);
    expect_commit(fresh_page(), new_slot(), CM_INSERTED);
    traffic(0, 80, 100, 90);
    cycles(800);
    power_fail_dump();
    quiesce();
    if (descriptors_of(FD_ERROR, 0) < 1) fail("uncorrectable ring word gave no ERROR descriptor");
    core_reset(8);
  endtask

  task automatic test_resets();
    bit [31:0] old_pages [$];
    bit [31:0] value;
    bit [1:0] resp;
    bit done;

    // Core reset alone in mid-traffic, at its minimum length and at both clk phases
    configure(0, 32'h123);
    for (int phase = 0; phase < 2; phase++) begin
      traffic(1024, 100, 100, 90);
      cycles(700);
      model.pages(old_pages);
      reg_step();
      if (phase != 0) @(negedge clk);
      core_reset(8);
      wait_ready();
      cycles(2);
      if (count_reads == 0 || count_commits_accepted == 0) fail("no access in the first cycles after the core reset");
      expect_register(REG_CONTROL, 32'h1, 0, "control kept over a core reset");
      expect_register(REG_THRESHOLD, 32'h1FFF, 32'h123, "threshold kept over a core reset");
      cycles(200);
      quiesce();
      check_counters("after a core reset");
      foreach (old_pages[i]) begin
        request_t request;
        request.lpn = old_pages[i];
        request.at = 0;
        read_queue[i % 2].push_back(request);
      end
      quiesce();
    end

    // Register reset alone in mid-traffic, at both phases
    for (int phase = 0; phase < 2; phase++) begin
      configure(0, 32'h77);
      traffic(1024, 100, 100, 90);
      cycles(300);
      register_reset(4, phase);
      axi_read(REG_ID, value, resp, done);
      if (!done || resp != 0 || value != ID_VALUE) fail("first access after the register reset");
      expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h1, "control default after the register reset");
      expect_register(REG_THRESHOLD, 32'hFFFF_FFFF, 32'h400, "threshold default after the register reset");
      cycles(300);
      quiesce();
      check_counters("after a register reset");
    end

    // Both together, then each longer, then overlapping
    traffic(1024, 100, 100, 90);
    cycles(500);
    core_reset(8, 1, 4);
    wait_ready();
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h1, "control default after both resets");
    cycles(300);
    quiesce();
    check_counters("after both resets");

    traffic(1024, 100, 100, 90);
    cycles(300);
    core_reset(21, 1, 3);
    wait_ready();
    cycles(300);
    fork
      core_reset(13);
      begin
        cycles(3);
        register_reset(9, 1);
      end
    join
    wait_ready();
    cycles(300);
    quiesce();
    check_counters("after overlapping resets");

    // Final consistency through a dump
    model.pages(pool);
    read_rate = '{60, 60};
    power_fail_dump();
    quiesce();
  endtask

  task automatic test_axi();
    bit [31:0] value;
    bit [31:0] previous_grants;
    bit [1:0] resp;
    bit done;
    bit [7:0] unmapped [4] = '{8'h30, 8'h3C, 8'h80, 8'hFC};
    bit [31:0] before_value;
    bit [1:0] written_resp;
    int slverr_seen = 0;

    // Register map after power-up
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL default");
    expect_register(REG_THRESHOLD, 32'hFFFF_FFFF, 32'h400, "THRESHOLD default");
    expect_register(REG_INJECT, 32'hFFFF_FFFF, 0, "INJECT default");
    expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h1, "STATUS after the sweep");
    expect_register(REG_RING_COUNT, 32'hFFFF_FFFF, 0, "RING_COUNT default");
    for (bit [7:0] address = REG_CORRECTED; address <= REG_DESCRIPTORS; address += 4)
      expect_register(address, 32'hFFFF_FFFF, 0, "counter after reset");
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hDEAD_BEEF, resp, done, i % 3);
      if (!done || resp != 0) fail("write to an unmapped address");
      expect_register(unmapped[i], 32'hFFFF_FFFF, 0, "unmapped address");
    end

    // Writable fields, read-only registers, all three write orders, with back-pressure
    axi_ready_percent = 40;
    for (int order = 0; order < 3; order++) begin
      axi_write(REG_THRESHOLD, 32'hFFFF_FFFF, resp, done, order);
      expect_register(REG_THRESHOLD, 32'hFFFF_FFFF, 32'h1FFF, "THRESHOLD field");
      axi_write(REG_CONTROL, 32'hFFFF_FFFE, resp, done, order);
      expect_register(REG_CONTROL, 32'hFFFF_FFFF, 0, "CONTROL field");
      axi_write(REG_THRESHOLD, 32'h0000_0A5A + order, resp, done, order);
      expect_register(REG_THRESHOLD, 32'hFFFF_FFFF, 32'h0A5A + order, "THRESHOLD written");
    end
    axi_write(REG_CONTROL, 32'h1, resp, done);
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL written");

    // Byte strobes and the ignored address bits
    axi_write(REG_THRESHOLD, 32'h0000_1234, resp, done, 0, 4'b0001);
    expect_register(REG_THRESHOLD, 32'hFFFF_FFFF, 32'h0A34, "THRESHOLD low byte only");
    axi_write(REG_THRESHOLD, 32'h0000_1F00, resp, done, 1, 4'b0010);
    expect_register(REG_THRESHOLD, 32'hFFFF_FFFF, 32'h1F34, "THRESHOLD high byte only");
    axi_write(REG_THRESHOLD, 32'h0000_0000, resp, done, 2, 4'b1100);
    expect_register(REG_THRESHOLD, 32'hFFFF_FFFF, 32'h1F34, "THRESHOLD with upper strobes");
    axi_write(REG_CONTROL, 32'h0, resp, done, 0, 4'b1110);
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL without its strobe");
    axi_write(REG_THRESHOLD + 8'h3, 32'h0000_0400, resp, done);
    expect_register(REG_THRESHOLD + 8'h2, 32'hFFFF_FFFF, 32'h0400, "THRESHOLD through address bits [1:0]");
    expect_register(REG_ID + 8'h1, 32'hFFFF_FFFF, ID_VALUE, "ID through address bit 0");
    axi_write(REG_ID, 32'h0, resp, done);
    axi_write(REG_RING_COUNT, 32'hFFFF, resp, done);
    axi_write(REG_GRANTS, 32'hFFFF, resp, done);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    expect_register(REG_RING_COUNT, 32'hFFFF_FFFF, 0, "RING_COUNT after a write");
    expect_register(REG_GRANTS, 32'hFFFF_FFFF, 0, "GRANTS after a write");
    axi_write(REG_STATUS, 32'h3F, resp, done);
    expect_register(REG_STATUS, 32'h3F, 32'h1, "STATUS after writing ones");
    axi_write(REG_INJECT, 32'h11, resp, done);
    expect_register(REG_INJECT, 32'hFFFF_FFFF, 32'h11, "INJECT armed");
    axi_write(REG_INJECT, 32'h0, resp, done);
    expect_register(REG_INJECT, 32'hFFFF_FFFF, 32'h0, "INJECT disarmed");
    axi_ready_percent = 100;

    // Counters read while traffic runs
    configure(1, 32);
    traffic(512, 80, 100, 90);
    previous_grants = 0;
    for (int i = 0; i < 40; i++) begin
      read_register(REG_GRANTS, value);
      if (value < previous_grants) fail("GRANTS went backwards");
      previous_grants = value;
    end
    quiesce();
    check_counters("after traffic with register reads");

    // Core reset at each cycle around a register access, from before its address to its response
    for (int phase = 0; phase < 2; phase++) begin
      for (int lead = 0; lead < 10; lead++) begin
        int access = (lead + phase) % 3;
        bit [31:0] written = 32'h0100 + 32'(phase * 16 + lead);
        traffic(0, 50, 50, 90);
        read_register(REG_THRESHOLD, before_value);
        fork
          begin
            reg_step();
            cycles(lead);
            if (access == 0) axi_read(REG_GRANTS, value, resp, done);
            else if (access == 1) axi_write(REG_THRESHOLD, written, resp, done, 1 + lead % 2, 4'hF, lead % 4);
            else axi_write(REG_INJECT, 32'h11, resp, done);
            if (!done || (resp != 0 && resp != 2)) fail($sformatf("access across a core reset answered %0d", resp));
            if (access == 0 && resp == 2 && value != 0) fail("read answered SLVERR returned data");
            if (resp == 2) slverr_seen++;
            written_resp = resp;
          end
          begin
            reg_step();
            if (phase != 0) @(negedge clk);
            cycles(3);
            core_reset(8);
          end
        join
        wait_ready();

        // A single ring bit is harmless to the checks if the write lands after the reset
        read_register(REG_INJECT, value);
        if (access == 2 && written_resp == 2 && value != 0) fail("INJECT write answered SLVERR took effect");
        if (value[1:0] > 1 || (access != 2 && value != 0))
          fail($sformatf("INJECT reads %h after a core reset (phase %0d lead %0d)", value, phase, lead));
        write_register(REG_INJECT, 0);
        if (access == 1) begin
          read_register(REG_THRESHOLD, value);
          if (written_resp == 0 && value != written) fail("write answered OKAY had no effect");
          if (written_resp == 2 && value != before_value) fail("write answered SLVERR changed the register");
        end
        quiesce(20);
        check_counters("after a core reset around a register access");
      end
    end
    quiesce();

    if (slverr_seen == 0) fail("no access across a core reset was answered SLVERR");
    $display("%0d accesses across a core reset answered SLVERR", slverr_seen);

    // An access held off while the core stays in reset
    fork
      core_reset(60);
      begin
        longint start;
        cycles(12);
        start = cycle;
        axi_read(REG_ID, value, resp, done);
        if (!done || resp != 0 || value != ID_VALUE) fail("ID read while the core is in reset");
        if (r_cycle < start + 45) fail("register access accepted while the core was in reset");
      end
    join
    wait_ready();

    // Register reset at each cycle of an access
    for (int phase = 0; phase < 2; phase++) begin
      for (int offset = 0; offset < 8; offset++) begin
        traffic(0, 50, 50, 90);
        fork
          axi_read(REG_COMMITS, value, resp, done);
          begin
            reg_step();
            if (phase != 0) @(negedge clk);
            cycles(offset);
            register_reset(4, phase);
          end
        join
        fork
          axi_write(REG_INJECT, 32'h11, resp, done);
          begin
            reg_step();
            if (phase != 0) @(negedge clk);
            cycles(offset);
            register_reset(4, phase);
          end
        join
        axi_read(REG_ID, value, resp, done);
        if (!done || resp != 0 || value != ID_VALUE) fail("first access after a register reset");
        read_register(REG_INJECT, value);
        if (value[1:0] > 1) fail($sformatf("INJECT reads %h after an interrupted write", value));
        write_register(REG_INJECT, 0);
        expect_register(REG_THRESHOLD, 32'hFFFF_FFFF, 32'h400, "THRESHOLD default");
      end
    end
    quiesce();
    check_counters("after the register resets");
    model.pages(pool);
    read_rate = '{60, 60};
    power_fail_dump();
    quiesce();
  endtask

  // Random phases inject only single-bit errors, which the block corrects
  task automatic test_random();
    int phases = 10;
    for (int phase = 0; phase < phases; phase++) begin
      int action = $urandom_range(0, 9);
      configure($urandom_range(0, 3) != 0, $urandom_range(0, 3) == 0 ? $urandom_range(0, 8) : $urandom_range(0, 3000));
      traffic($urandom_range(64, 3000), $urandom_range(20, 100), $urandom_range(20, 100), $urandom_range(10, 100));
      done_delay_min = $urandom_range(1, 4);
      done_delay_max = done_delay_min + $urandom_range(0, 40);
      axi_ready_percent = $urandom_range(30, 100);
      cycles($urandom_range(300, 900));
      case (action)
        0, 1: begin
          quiesce();
          check_counters("random phase");
          read_back();
        end
        2: begin
          core_reset($urandom_range(8, 16));
          wait_ready();
        end
        3: register_reset($urandom_range(4, 8), $urandom_range(0, 1));
        4: write_register(REG_INJECT, $urandom_range(0, 1) ? 32'h11 : 32'h01);
        5: begin
          fd_ready_percent = 0;
          cycles($urandom_range(100, 600));
        end
        default: ;
      endcase
    end
    traffic(0, 70, 100, 70);
    cycles(300);
    power_fail_dump();
    quiesce();
  endtask

  initial begin
    int seed = 1;
    longint limit_cycles = 200000;
    model = new(BANKS);
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    trace_page_set = $value$plusargs("trace_page=%h", trace_page);
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    else void'($urandom(1));

    // The model's hash against the examples of the interface description
    begin
      bit [31:0] examples [5] = '{32'h0000_0007, 32'h0000_0008, 32'h0000_0800, 32'h1234_5678, 32'hC000_0000};
      int bank8 [5] = '{7, 0, 1, 2, 0};
      int row8 [5] = '{0, 1, 0, 23, 96};
      int bank4 [5] = '{3, 0, 2, 2, 3};
      int row4 [5] = '{1, 2, 0, 147, 0};
      foreach (examples[i]) begin
        int loc;
        loc = model.location(examples[i]);
        if (BANKS == 8 && (model.bank_of(loc) != bank8[i] || model.row_of(loc) != row8[i])) fail("model hash");
        if (BANKS == 4 && (model.bank_of(loc) != bank4[i] || model.row_of(loc) != row4[i])) fail("model hash");
      end
    end

    // Both resets at their minimum length from power-up
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    #(8.0 * period_ns);
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    wait_ready();

    fork
      begin
        repeat (limit_cycles) @(negedge clk);
        fail("watchdog");
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "order": test_order();
      "ecc": test_ecc();
      "ring_error_head": test_ring_error_head();
      "ring_full": test_ring_full();
      "power_fail": test_power_fail();
      "power_fail_ring_error": test_power_fail_ring_error();
      "resets": test_resets();
      "axi": test_axi();
      "random": test_random();
      default: fail({"unknown test ", test_name});
    endcase

    check_model();
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
