// AXI4-Lite register block on the register clock.
// Address and data of a write are held until both have arrived and the write
// response is free, and a read answers one cycle after its address. Core-domain
// values are read over the timed path from the core clock. While the core is
// in reset no address or data is accepted, and an access that sees the core
// reset before its answer gets SLVERR and has no effect.
module wcu_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset,

  // Byte offsets within a word, and data bits and lanes that no register
  // holds, are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [7:0]  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  output logic        retire_enable,
  output logic [12:0] threshold,
  output logic        inject_strobe,
  output logic [1:0]  inject_request_bits,
  output logic        inject_request_target,
  output logic        clear_strobe,
  output logic [2:0]  clear_mask,

  input  logic [5:0]  status_bits,
  input  logic [12:0] ring_count,
  input  logic [1:0]  inject_bits,
  input  logic        inject_target,
  input  logic [31:0] corrected_total,
  input  logic [31:0] uncorrectable_total,
  input  logic [31:0] grant_total,
  input  logic [31:0] commit_total,
  input  logic [31:0] full_total,
  input  logic [31:0] descriptor_total
);

  localparam logic [31:0] ID_VALUE = 32'h57435501;

  localparam logic [5:0] ADDR_ID            = 6'h00;
  localparam logic [5:0] ADDR_CONTROL       = 6'h01;
  localparam logic [5:0] ADDR_THRESHOLD     = 6'h02;
  localparam logic [5:0] ADDR_INJECT        = 6'h03;
  localparam logic [5:0] ADDR_STATUS        = 6'h04;
  localparam logic [5:0] ADDR_RING_COUNT    = 6'h05;
  localparam logic [5:0] ADDR_CORRECTED     = 6'h06;
  localparam logic [5:0] ADDR_UNCORRECTABLE = 6'h07;
  localparam logic [5:0] ADDR_GRANTS        = 6'h08;
  localparam logic [5:0] ADDR_COMMITS       = 6'h09;
  localparam logic [5:0] ADDR_FULLS         = 6'h0a;
  localparam logic [5:0] ADDR_DESCRIPTORS   = 6'h0b;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // Core reset seen on this clock
  logic core_reset_seen;

  always_ff @(posedge clk) begin
    core_reset_seen <= core_reset;
  end

  // Write channels
  logic        aw_full;
  logic        w_full;
  logic [5:0]  write_address;
  logic [12:0] write_data;
  logic [1:0]  write_strobe;
  logic        write_error;
  logic        write_now;
  logic        write_fails;
  logic        write_takes;
  logic        response_valid;

  assign s_axil_awready = ~aw_full & ~response_valid & ~core_reset_seen & ~reset;
  assign s_axil_wready = ~w_full & ~response_valid & ~core_reset_seen & ~reset;
  assign s_axil_bvalid = response_valid & ~reset;
  assign write_now = aw_full & w_full;
  assign write_fails = core_reset_seen | write_error;
  assign write_takes = write_now & ~write_fails;

  always_ff @(posedge clk) begin
    if (reset) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      write_error <= 1'b0;
      response_valid <= 1'b0;
      s_axil_bresp <= OKAY;
    end else begin
      if (write_now) begin
        aw_full <= 1'b0;
        w_full <= 1'b0;
        write_error <= 1'b0;
        response_valid <= 1'b1;
        s_axil_bresp <= write_fails ? SLVERR : OKAY;
      end else begin
        if (s_axil_awvalid & s_axil_awready) begin
          aw_full <= 1'b1;
        end
        if (s_axil_wvalid & s_axil_wready) begin
          w_full <= 1'b1;
        end
        if (core_reset_seen & (aw_full | w_full)) begin
          write_error <= 1'b1;
        end
        if (s_axil_bvalid & s_axil_bready) begin
          response_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axil_awvalid & s_axil_awready) begin
      write_address <= s_axil_awaddr[7:2];
    end
    if (s_axil_wvalid & s_axil_wready) begin
      write_data <= s_axil_wdata[12:0];
      write_strobe <= s_axil_wstrb[1:0];
    end
  end

  // Control registers and strobes
  always_ff @(posedge clk) begin
    if (reset) begin
      retire_enable <= 1'b1;
      threshold <= 13'h0400;
      inject_strobe <= 1'b0;
      inject_request_bits <= '0;
      inject_request_target <= 1'b0;
      clear_strobe <= 1'b0;
      clear_mask <= '0;
    end else begin
      inject_strobe <= 1'b0;
      clear_strobe <= 1'b0;
      if (write_takes & write_strobe[0]) begin
        case (write_address)
          ADDR_CONTROL: begin
            retire_enable <= write_data[0];
          end
          ADDR_THRESHOLD: begin
            threshold[7:0] <= write_data[7:0];
          end
          ADDR_INJECT: begin
            inject_request_bits <= write_data[1:0];
            inject_request_target <= write_data[4];
            inject_strobe <= 1'b1;
          end
          ADDR_STATUS: begin
            clear_mask <= write_data[5:3];
            clear_strobe <= 1'b1;
          end
          default: begin
          end
        endcase
      end
      if (write_takes & write_strobe[1] & (write_address == ADDR_THRESHOLD)) begin
        threshold[12:8] <= write_data[12:8];
      end
    end
  end

  // Read channel
  logic        ar_full;
  logic [5:0]  read_address;
  logic [31:0] read_value;
  logic        data_valid;

  assign s_axil_arready = ~ar_full & ~data_valid & ~core_reset_seen & ~reset;
  assign s_axil_rvalid = data_valid & ~reset;

  always_comb begin
    case (read_address)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_CONTROL:       read_value = {31'd0, retire_enable};
      ADDR_THRESHOLD:     read_value = {19'd0, threshold};
      ADDR_INJECT:        read_value = {27'd0, inject_target, 2'd0, inject_bits};
      ADDR_STATUS:        read_value = {26'd0, status_bits};
      ADDR_RING_COUNT:    read_value = {19'd0, ring_count};
      ADDR_CORRECTED:     read_value = corrected_total;
      ADDR_UNCORRECTABLE: read_value = uncorrectable_total;
      ADDR_GRANTS:        read_value = grant_total;
      ADDR_COMMITS:       read_value = commit_total;
      ADDR_FULLS:         read_value = full_total;
      ADDR_DESCRIPTORS:   read_value = descriptor_total;
      default:            read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ar_full <= 1'b0;
      data_valid <= 1'b0;
      s_axil_rdata <= '0;
      s_axil_rresp <= OKAY;
    end else begin
      if (s_axil_arvalid & s_axil_arready) begin
        ar_full <= 1'b1;
      end
      if (ar_full) begin
        ar_full <= 1'b0;
        data_valid <= 1'b1;
        s_axil_rdata <= core_reset_seen ? 32'd0 : read_value;
        s_axil_rresp <= core_reset_seen ? SLVERR : OKAY;
      end else if (s_axil_rvalid & s_axil_rready) begin
        data_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axil_arvalid & s_axil_arready) begin
      read_address <= s_axil_araddr[7:2];
    end
  end

endmodule
