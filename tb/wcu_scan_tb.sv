// Scan shift through all chains of the wcu netlist, lengths from the chain trace
`timescale 1ns/1ps

module wcu_scan_tb;

  localparam int CHAINS = 20;
  localparam int CHAIN_LIMIT = 800;
  localparam int HEAD_BITS = 64;
  localparam int PATTERN_LIMIT = CHAIN_LIMIT + HEAD_BITS;
  localparam int REPORT_LIMIT = 5;

  `include "scan_chains.svh"

  // Shift clocks, both 10 ns
  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  always #5 clk = ~clk;
  always #5 clk_reg = ~clk_reg;

  // Resets inactive, scan_en high, other inputs idle
  logic        rst_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        pwr_fail = 1'b0;
  logic        scan_en = 1'b1;
  logic [19:0] scan_in = '0;
  logic        rd0_req_valid = 1'b0;
  logic [31:0] rd0_req_lpn = '0;
  logic        rd1_req_valid = 1'b0;
  logic [31:0] rd1_req_lpn = '0;
  logic        cm_req_valid = 1'b0;
  logic [31:0] cm_req_lpn = '0;
  logic [19:0] cm_req_slot = '0;
  logic        fd_ready = 1'b0;
  logic        fd_done_valid = 1'b0;
  logic [31:0] fd_done_lpn = '0;
  logic [19:0] fd_done_slot = '0;
  logic        s_axil_awvalid = 1'b0;
  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_wvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_bready = 1'b0;
  logic        s_axil_arvalid = 1'b0;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_rready = 1'b0;

  // Outputs
  wire [19:0] scan_out;
  wire        rd0_req_ready;
  wire        rd0_rsp_valid;
  wire        rd0_rsp_hit;
  wire        rd0_rsp_error;
  wire [19:0] rd0_rsp_slot;
  wire        rd1_req_ready;
  wire        rd1_rsp_valid;
  wire        rd1_rsp_hit;
  wire        rd1_rsp_error;
  wire [19:0] rd1_rsp_slot;
  wire        cm_req_ready;
  wire        cm_rsp_valid;
  wire [1:0]  cm_rsp_status;
  wire [19:0] cm_rsp_old_slot;
  wire        fd_valid;
  wire [1:0]  fd_kind;
  wire [31:0] fd_lpn;
  wire [19:0] fd_slot;
  wire        fd_done_ready;
  wire        s_axil_awready;
  wire        s_axil_wready;
  wire        s_axil_bvalid;
  wire [1:0]  s_axil_bresp;
  wire        s_axil_arready;
  wire        s_axil_rvalid;
  wire [31:0] s_axil_rdata;
  wire [1:0]  s_axil_rresp;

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

  // Patterns
  // Every chain gets a walking one, then alternating bits, then bits from its
  // own LFSR seed, so a chain that is one flop short or long, or crossed with
  // another, cannot match.
  logic pattern [CHAINS][PATTERN_LIMIT];
  int pattern_bits;
  int longest;

  task automatic make_patterns();
    logic [15:0] lfsr;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length(chain) > longest) longest = chain_length(chain);
    end
    if (longest > CHAIN_LIMIT) begin
      $display("SCAN FAIL a chain holds %0d flops, over %0d", longest, CHAIN_LIMIT);
      $finish;
    end
    pattern_bits = longest + HEAD_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ (16'(chain) << 4);
      for (int position = 0; position < pattern_bits; position++) begin
        if (position < 32) begin
          pattern[chain][position] = (position == 8);
        end else if (position < HEAD_BITS) begin
          pattern[chain][position] = position[0];
        end else begin
          pattern[chain][position] = lfsr[0];
          lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
        end
      end
    end
  endtask

  // Shift and compare
  int checked [CHAINS];
  int wrong [CHAINS];

  initial begin
    int failures;
    int position;
    logic expected;

    make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      wrong[chain] = 0;
    end

    // The clock-gate latches start unknown and settle on the first low phase,
    // so a few cycles run before the pattern.
    repeat (4) @(negedge clk);

    // scan_in changes on the falling edge. After n rising edges the last flop
    // of a chain of length L holds pattern bit n - L, inverted once per flop.
    for (int cycle = 0; cycle < longest + pattern_bits; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < pattern_bits ? pattern[chain][cycle] : 1'b0;
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = cycle + 1 - chain_length(chain);
        if (chain_length(chain) > 0 && position >= 0 && position < pattern_bits) begin
          expected = pattern[chain][position] ^ (chain_inverting(chain) != 0);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] < REPORT_LIMIT) begin
              $display("SCAN chain %0d: bit %0d at cycle %0d is %b, expected %b",
                       chain, position, cycle, scan_out[chain], expected);
            end
            wrong[chain]++;
          end
        end
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length(chain) == 0 || checked[chain] != pattern_bits || wrong[chain] != 0) begin
        $display("SCAN chain %0d (%s, %0d flops): FAIL, %0d of %0d bits wrong",
                 chain, chain_clock_name(chain), chain_length(chain), wrong[chain], checked[chain]);
        failures++;
      end else begin
        $display("SCAN chain %0d (%s, %0d flops): pass, %0d bits",
                 chain, chain_clock_name(chain), chain_length(chain), checked[chain]);
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, longest + pattern_bits);
    end else begin
      $display("SCAN FAIL %0d chains", failures);
    end
    $finish;
  end

endmodule
