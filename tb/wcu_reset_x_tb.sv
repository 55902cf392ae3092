// Four-state reset check of wcu in Icarus, from an all-X start
`timescale 1ns/1ps

module wcu_reset_x_tb;

  localparam real PERIOD_NS = 1.25;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REGISTER_RESET_CYCLES = 4;
  localparam int CHECK_FROM_EDGE = 4;
  localparam int READY_LIMIT = 400;
  localparam int RESPONSE_LIMIT = 32;
  localparam int CHECK_CYCLES = 320;
  localparam int WATCHDOG_CYCLES = 1200;
  localparam int REPORT_LIMIT = 20;

  localparam logic [31:0] PAGE = 32'h1234_5678;
  localparam logic [19:0] SLOT = 20'h5_A5A5;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [31:0] STATUS_READY = 32'h0000_0001;

  // Clocks and resets
  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b1;
  logic rst_reg_n = 1'b1;
  int pre_cycles = 0;

  // Inputs, all known and idle
  logic        pwr_fail = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic        rd0_req_valid = 1'b0;
  logic [31:0] rd0_req_lpn = '0;
  logic        rd1_req_valid = 1'b0;
  logic [31:0] rd1_req_lpn = '0;
  logic        cm_req_valid = 1'b0;
  logic [31:0] cm_req_lpn = '0;
  logic [19:0] cm_req_slot = '0;
  logic        fd_ready = 1'b1;
  logic        fd_done_valid = 1'b0;
  logic [31:0] fd_done_lpn = '0;
  logic [19:0] fd_done_slot = '0;
  logic        s_axil_awvalid = 1'b0;
  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_wvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_bready = 1'b1;
  logic        s_axil_arvalid = 1'b0;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_rready = 1'b1;

  // Outputs
  logic [19:0] scan_out;
  logic        rd0_req_ready;
  logic        rd0_rsp_valid;
  logic        rd0_rsp_hit;
  logic        rd0_rsp_error;
  logic [19:0] rd0_rsp_slot;
  logic        rd1_req_ready;
  logic        rd1_rsp_valid;
  logic        rd1_rsp_hit;
  logic        rd1_rsp_error;
  logic [19:0] rd1_rsp_slot;
  logic        cm_req_ready;
  logic        cm_rsp_valid;
  logic [1:0]  cm_rsp_status;
  logic [19:0] cm_rsp_old_slot;
  logic        fd_valid;
  logic [1:0]  fd_kind;
  logic [31:0] fd_lpn;
  logic [19:0] fd_slot;
  logic        fd_done_ready;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic        s_axil_bvalid;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arready;
  logic        s_axil_rvalid;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;

  wcu dut (
    .clk             (clk),
    .clk_reg         (clk_reg),
    .rst_n           (rst_n),
    .rst_reg_n       (rst_reg_n),
    .pwr_fail        (pwr_fail),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .rd0_req_valid   (rd0_req_valid),
    .rd0_req_ready   (rd0_req_ready),
    .rd0_req_lpn     (rd0_req_lpn),
    .rd0_rsp_valid   (rd0_rsp_valid),
    .rd0_rsp_hit     (rd0_rsp_hit),
    .rd0_rsp_error   (rd0_rsp_error),
    .rd0_rsp_slot    (rd0_rsp_slot),
    .rd1_req_valid   (rd1_req_valid),
    .rd1_req_ready   (rd1_req_ready),
    .rd1_req_lpn     (rd1_req_lpn),
    .rd1_rsp_valid   (rd1_rsp_valid),
    .rd1_rsp_hit     (rd1_rsp_hit),
    .rd1_rsp_error   (rd1_rsp_error),
    .rd1_rsp_slot    (rd1_rsp_slot),
    .cm_req_valid    (cm_req_valid),
    .cm_req_ready    (cm_req_ready),
    .cm_req_lpn      (cm_req_lpn),
    .cm_req_slot     (cm_req_slot),
    .cm_rsp_valid    (cm_rsp_valid),
    .cm_rsp_status   (cm_rsp_status),
    .cm_rsp_old_slot (cm_rsp_old_slot),
    .fd_valid        (fd_valid),
    .fd_ready        (fd_ready),
    .fd_kind         (fd_kind),
    .fd_lpn          (fd_lpn),
    .fd_slot         (fd_slot),
    .fd_done_valid   (fd_done_valid),
    .fd_done_ready   (fd_done_ready),
    .fd_done_lpn     (fd_done_lpn),
    .fd_done_slot    (fd_done_slot),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp)
  );

  // clk_reg rises with every other rising edge of clk
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      clk_reg = ~clk_reg;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // Failure bookkeeping
  int errors = 0;
  int edge_count = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("RESET_X ERROR clk edge %0d (%0t): %s", edge_count, $realtime, message);
    end
  endtask

  task automatic check_known(input string name, input logic [31:0] value);
    if ($isunknown(value)) begin
      fail($sformatf("%s is %0h", name, value));
    end
  endtask

  // Control outputs every clk cycle once the reset has acted, data outputs
  // from its release, since they read 0 until the first response
  logic checking = 1'b0;
  logic data_checking = 1'b0;
  int checked_cycles = 0;
  int rd0_responses = 0;
  int rd1_responses = 0;
  int cm_responses = 0;
  int descriptors = 0;
  int write_responses = 0;
  int read_responses = 0;

  always @(posedge clk) begin
    edge_count++;
  end

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      check_known("rd0_req_ready", rd0_req_ready);
      check_known("rd1_req_ready", rd1_req_ready);
      check_known("cm_req_ready", cm_req_ready);
      check_known("fd_done_ready", fd_done_ready);
      check_known("rd0_rsp_valid", rd0_rsp_valid);
      check_known("rd1_rsp_valid", rd1_rsp_valid);
      check_known("cm_rsp_valid", cm_rsp_valid);
      check_known("fd_valid", fd_valid);
      check_known("s_axil_awready", s_axil_awready);
      check_known("s_axil_wready", s_axil_wready);
      check_known("s_axil_arready", s_axil_arready);
      check_known("s_axil_bvalid", s_axil_bvalid);
      check_known("s_axil_rvalid", s_axil_rvalid);

      if (data_checking) begin
        check_known("rd0_rsp_hit", rd0_rsp_hit);
        check_known("rd0_rsp_error", rd0_rsp_error);
        check_known("rd0_rsp_slot", rd0_rsp_slot);
        check_known("rd1_rsp_hit", rd1_rsp_hit);
        check_known("rd1_rsp_error", rd1_rsp_error);
        check_known("rd1_rsp_slot", rd1_rsp_slot);
        check_known("cm_rsp_status", cm_rsp_status);
        check_known("cm_rsp_old_slot", cm_rsp_old_slot);
        check_known("fd_kind", fd_kind);
        check_known("fd_lpn", fd_lpn);
        check_known("fd_slot", fd_slot);
        check_known("s_axil_bresp", s_axil_bresp);
        check_known("s_axil_rdata", s_axil_rdata);
        check_known("s_axil_rresp", s_axil_rresp);
      end

      if (rd0_rsp_valid === 1'b1) rd0_responses++;
      if (rd1_rsp_valid === 1'b1) rd1_responses++;
      if (cm_rsp_valid === 1'b1) cm_responses++;
      if (fd_valid === 1'b1) descriptors++;
    end
  end

  // SRAMs idle while the core reset is applied
  // The SRAM pins are not visible at the ports, so the enables are read
  // inside the block. Each is checked from the edge at which the reset has
  // acted until the reset is released.
  logic [9:0] sram_enable;
  for (genvar b = 0; b < 8; b++) begin : g_bank_enable
    assign sram_enable[b] = dut.g_bank[b].u_bank.u_sram.enable;
  end
  assign sram_enable[8] = dut.u_ring.u_sram_even.enable;
  assign sram_enable[9] = dut.u_ring.u_sram_odd.enable;
  int sram_checked_cycles = 0;

  always @(negedge clk) begin
    if (checking && rst_n === 1'b0) begin
      sram_checked_cycles++;
      for (int m = 0; m < 10; m++) begin
        if (sram_enable[m] !== 1'b0) begin
          fail($sformatf("SRAM %0d enable is %b during the core reset", m, sram_enable[m]));
        end
      end
    end
  end

  // AXI valids last until their handshake, so count them on clk_reg
  always @(posedge clk_reg) begin
    if (checking) begin
      if (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1) write_responses++;
      if (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1) read_responses++;
    end
  end

  // Bounded waits, sampled at a falling edge
  typedef enum int {
    CM_REQ_READY,
    CM_RSP_VALID,
    RD0_REQ_READY,
    RD0_RSP_VALID,
    S_AXIL_ARREADY,
    S_AXIL_RVALID
  } handshake_t;

  function automatic logic handshake(input handshake_t which);
    case (which)
      CM_REQ_READY:   return cm_req_ready;
      CM_RSP_VALID:   return cm_rsp_valid;
      RD0_REQ_READY:  return rd0_req_ready;
      RD0_RSP_VALID:  return rd0_rsp_valid;
      S_AXIL_ARREADY: return s_axil_arready;
      S_AXIL_RVALID:  return s_axil_rvalid;
      default:        return 1'bx;
    endcase
  endfunction

  task automatic wait_high(input handshake_t which, input int limit);
    int cycles;
    cycles = 0;
    while (handshake(which) !== 1'b1) begin
      if (cycles == limit) begin
        $fatal(1, "RESET_X FAIL: %s not high within %0d cycles", which.name(), limit);
      end
      if (which == S_AXIL_ARREADY || which == S_AXIL_RVALID) @(negedge clk_reg);
      else @(negedge clk);
      cycles++;
    end
  endtask

  // Commit, read and STATUS read after the sweep
  task automatic commit_page;
    @(negedge clk);
    cm_req_valid = 1'b1;
    cm_req_lpn = PAGE;
    cm_req_slot = SLOT;
    wait_high(CM_REQ_READY, READY_LIMIT);
    @(negedge clk);
    cm_req_valid = 1'b0;
    cm_req_lpn = '0;
    cm_req_slot = '0;

    wait_high(CM_RSP_VALID, RESPONSE_LIMIT);
    check_known("cm_rsp_status", cm_rsp_status);
    check_known("cm_rsp_old_slot", cm_rsp_old_slot);
    if (cm_rsp_status !== 2'd0 || cm_rsp_old_slot !== 20'd0) begin
      fail($sformatf("commit answered status %b old slot %h, expected INSERTED and 0", cm_rsp_status, cm_rsp_old_slot));
    end
  endtask

  task automatic read_page;
    @(negedge clk);
    rd0_req_valid = 1'b1;
    rd0_req_lpn = PAGE;
    wait_high(RD0_REQ_READY, READY_LIMIT);
    @(negedge clk);
    rd0_req_valid = 1'b0;
    rd0_req_lpn = '0;

    wait_high(RD0_RSP_VALID, RESPONSE_LIMIT);
    check_known("rd0_rsp_hit", rd0_rsp_hit);
    check_known("rd0_rsp_error", rd0_rsp_error);
    check_known("rd0_rsp_slot", rd0_rsp_slot);
    if (rd0_rsp_hit !== 1'b1 || rd0_rsp_error !== 1'b0 || rd0_rsp_slot !== SLOT) begin
      fail($sformatf("read answered hit %b error %b slot %h, expected a hit on slot %h", rd0_rsp_hit, rd0_rsp_error, rd0_rsp_slot, SLOT));
    end
  endtask

  // AXI inputs change at the falling edge of clk_reg, away from its rising edge
  task automatic read_status;
    @(negedge clk_reg);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = REG_STATUS;
    wait_high(S_AXIL_ARREADY, RESPONSE_LIMIT);
    @(negedge clk_reg);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;

    wait_high(S_AXIL_RVALID, RESPONSE_LIMIT);
    check_known("s_axil_rdata", s_axil_rdata);
    check_known("s_axil_rresp", s_axil_rresp);
    if (s_axil_rdata !== STATUS_READY || s_axil_rresp !== 2'd0) begin
      fail($sformatf("STATUS read %h resp %b, expected %h OKAY", s_axil_rdata, s_axil_rresp, STATUS_READY));
    end
    @(negedge clk_reg);
  endtask

  // Watchdog
  initial begin
    #(WATCHDOG_CYCLES * PERIOD_NS);
    $fatal(1, "RESET_X FAIL: watchdog after %0d clk cycles", WATCHDOG_CYCLES);
  end

  // Sequence
  int release_edge;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("pre_cycles=%d", pre_cycles));

    // Cycles with every flop at X and the resets high, none by default
    repeat (pre_cycles) @(negedge clk);

    // Both resets at their minimum lengths, released together. The register
    // reset can take four clk edges to act when clk_reg has just risen.
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      begin
        repeat (CHECK_FROM_EDGE) @(posedge clk);
        checking = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (2 * REGISTER_RESET_CYCLES) @(negedge clk);
        rst_reg_n = 1'b1;
      end
    join
    release_edge = edge_count;
    data_checking = 1'b1;

    // Sweep, then one transfer on each kind of port
    wait_high(CM_REQ_READY, READY_LIMIT);
    $display("RESET_X core ready %0d clk edges after the release", edge_count - release_edge);
    commit_page();
    read_page();
    read_status();

    while (edge_count - release_edge < CHECK_CYCLES) @(negedge clk);
    @(negedge clk);

    if (rd0_responses != 1 || cm_responses != 1 || read_responses != 1) begin
      fail($sformatf("responses rd0 %0d commit %0d AXI read %0d, expected one each", rd0_responses, cm_responses, read_responses));
    end
    if (rd1_responses != 0 || descriptors != 0 || write_responses != 0) begin
      fail($sformatf("unrequested outputs: rd1 %0d descriptors %0d AXI writes %0d", rd1_responses, descriptors, write_responses));
    end

    if (sram_checked_cycles == 0) begin
      fail("no cycle of the core reset was checked for idle SRAMs");
    end

    if (errors != 0) begin
      $fatal(1, "RESET_X FAIL: %0d errors in %0d checked cycles", errors, checked_cycles);
    end
    $display("RESET_X PASS: outputs known for %0d clk cycles from edge %0d of the reset, SRAMs idle for %0d cycles of the reset, commit, read and STATUS read answered",
             checked_cycles, CHECK_FROM_EDGE, sram_checked_cycles);
    $finish;
  end

endmodule
