// Washita-WCU write-cache lookup and dump-order unit
module wcu #(
  parameter int BANKS = 8
) (
  input  logic        clk,
  input  logic        clk_reg,
  input  logic        rst_n,
  input  logic        rst_reg_n,
  input  logic        pwr_fail,
  input  logic        scan_en,
  // Chains are stitched by the flow, so scan_in has no load in RTL.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0] scan_out,

  input  logic        rd0_req_valid,
  output logic        rd0_req_ready,
  input  logic [31:0] rd0_req_lpn,
  output logic        rd0_rsp_valid,
  output logic        rd0_rsp_hit,
  output logic        rd0_rsp_error,
  output logic [19:0] rd0_rsp_slot,

  input  logic        rd1_req_valid,
  output logic        rd1_req_ready,
  input  logic [31:0] rd1_req_lpn,
  output logic        rd1_rsp_valid,
  output logic        rd1_rsp_hit,
  output logic        rd1_rsp_error,
  output logic [19:0] rd1_rsp_slot,

  input  logic        cm_req_valid,
  output logic        cm_req_ready,
  input  logic [31:0] cm_req_lpn,
  input  logic [19:0] cm_req_slot,
  output logic        cm_rsp_valid,
  output logic [1:0]  cm_rsp_status,
  output logic [19:0] cm_rsp_old_slot,

  output logic        fd_valid,
  input  logic        fd_ready,
  output logic [1:0]  fd_kind,
  output logic [31:0] fd_lpn,
  output logic [19:0] fd_slot,

  input  logic        fd_done_valid,
  output logic        fd_done_ready,
  input  logic [31:0] fd_done_lpn,
  input  logic [19:0] fd_done_slot,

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
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int STAGES = 5;

  assign scan_out = '0;

  // Resets and power fail
  logic core_reset;
  logic register_reset;
  logic pwr_fail_sync;

  wcu_reset_sync u_core_reset (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_reset)
  );

  wcu_reset_sync u_register_reset (
    .clk     (clk_reg),
    .reset_n (rst_reg_n),
    .reset   (register_reset)
  );

  wcu_sync u_pwr_fail_sync (
    .clk (clk),
    .d   (pwr_fail),
    .q   (pwr_fail_sync)
  );

  // Port buffers
  logic                      sweep_done;
  logic                      commit_room;
  logic                      freeze;
  logic [3:0]                grant;
  logic [3:0]                request_valid;
  logic [3:0][31:0]          request_lpn;
  logic [3:0][BANK_BITS-1:0] request_bank;
  logic [3:0][7:0]           request_row;
  logic [3:0]                request_credit;
  logic [19:0]               commit_request_slot;
  logic                      rd0_ready;
  logic                      rd1_ready;
  logic                      cm_ready;

  wcu_port_buffer #(
    .WIDTH (32)
  ) u_rd0_buffer (
    .clk       (clk),
    .reset     (core_reset),
    .accept    (sweep_done),
    .in_valid  (rd0_req_valid),
    .in_ready  (rd0_ready),
    .in_data   (rd0_req_lpn),
    .out_valid (request_valid[0]),
    .out_ready (grant[0]),
    .out_data  (request_lpn[0])
  );

  wcu_port_buffer #(
    .WIDTH (32)
  ) u_rd1_buffer (
    .clk       (clk),
    .reset     (core_reset),
    .accept    (sweep_done),
    .in_valid  (rd1_req_valid),
    .in_ready  (rd1_ready),
    .in_data   (rd1_req_lpn),
    .out_valid (request_valid[1]),
    .out_ready (grant[1]),
    .out_data  (request_lpn[1])
  );

  wcu_port_buffer #(
    .WIDTH (52)
  ) u_cm_buffer (
    .clk       (clk),
    .reset     (core_reset),
    .accept    (sweep_done & commit_room & ~freeze),
    .in_valid  (cm_req_valid),
    .in_ready  (cm_ready),
    .in_data   ({cm_req_slot, cm_req_lpn}),
    .out_valid (request_valid[2]),
    .out_ready (grant[2]),
    .out_data  ({commit_request_slot, request_lpn[2]})
  );

  assign rd0_req_ready = rd0_ready & ~core_reset;
  assign rd1_req_ready = rd1_ready & ~core_reset;
  assign cm_req_ready = cm_ready & ~core_reset;

  // Hash of the port requests
  for (genvar path = 0; path < 3; path++) begin : g_hash
    wcu_hash #(
      .BANKS (BANKS)
    ) u_hash (
      .lpn  (request_lpn[path]),
      .bank (request_bank[path]),
      .row  (request_row[path])
    );
  end

  // Retire requester
  logic                 rt_valid;
  logic [BANK_BITS-1:0] rt_bank;
  logic [7:0]           rt_row;
  logic [1:0]           rt_op;
  logic [31:0]          rt_lpn;
  logic [19:0]          rt_slot;
  logic                 rt_way;

  assign request_valid[3] = rt_valid;
  assign request_lpn[3] = rt_lpn;
  assign request_bank[3] = rt_bank;
  assign request_row[3] = rt_row;

  // PROBE and RELEASE may write the bucket, so they take a credit
  assign request_credit = {~rt_op[1], 1'b1, 2'b00};

  // Arbiter
  logic                      drain_priority;
  logic [1:0]                write_valid;
  logic [1:0][BANK_BITS-1:0] write_bank;
  logic [1:0][7:0]           write_row;
  logic [1:0][127:0]         write_data;
  logic [1:0]                return_valid;
  logic [1:0][BANK_BITS-1:0] return_bank;
  logic [BANKS-1:0]          release_banks;
  logic [BANKS-1:0]          command_read;
  logic [BANKS-1:0]          command_drain;
  logic                      command_sweep;
  logic [BANKS-1:0][7:0]     command_row;
  logic [2:0]                grant_count;
  logic                      buffers_empty;

  wcu_arbiter #(
    .BANKS (BANKS)
  ) u_arbiter (
    .clk            (clk),
    .reset          (core_reset),
    .drain_priority (drain_priority),
    .request_valid  (request_valid),
    .request_credit (request_credit),
    .request_bank   (request_bank),
    .request_row    (request_row),
    .release_banks  (release_banks),
    .grant          (grant),
    .insert_valid   (write_valid),
    .insert_bank    (write_bank),
    .return_valid   (return_valid),
    .return_bank    (return_bank),
    .command_read   (command_read),
    .command_drain  (command_drain),
    .command_sweep  (command_sweep),
    .command_row    (command_row),
    .sweep_done     (sweep_done),
    .grant_count    (grant_count),
    .credits_idle   (buffers_empty)
  );

  // Path pipeline from grant to the decision stage
  logic [STAGES:1][3:0]                stage_valid;
  logic [STAGES:1][3:0][BANK_BITS-1:0] stage_bank;
  logic [STAGES:1][3:0][7:0]           stage_row;
  logic [STAGES:1][3:0][31:0]          stage_lpn;
  logic [STAGES:1][19:0]               stage_commit_slot;
  logic [STAGES:1][19:0]               stage_retire_slot;
  logic [STAGES:1][1:0]                stage_retire_op;
  logic [STAGES:1]                     stage_retire_way;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid[1] <= grant;
      for (int index = 2; index <= STAGES; index++) begin
        stage_valid[index] <= stage_valid[index-1];
      end
    end
  end

  logic [STAGES:1] commit_in_flight;
  logic [STAGES:1] retire_in_flight;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    logic [3:0] stage_clk;

    assign commit_in_flight[stage] = stage_valid[stage][2];
    assign retire_in_flight[stage] = stage_valid[stage][3];

    for (genvar path = 0; path < 4; path++) begin : g_path
      logic [BANK_BITS-1:0] bank;
      logic [7:0]           row;
      logic [31:0]          lpn;

      if (stage == 1) begin : g_first
        wcu_clock_gate u_gate (
          .clk       (clk),
          .enable    (request_valid[path]),
          .scan_en   (scan_en),
          .gated_clk (stage_clk[path])
        );

        always_ff @(posedge stage_clk[path]) begin
          bank <= request_bank[path];
          row <= request_row[path];
          lpn <= request_lpn[path];
        end
      end else begin : g_next
        wcu_clock_gate u_gate (
          .clk       (clk),
          .enable    (stage_valid[stage-1][path]),
          .scan_en   (scan_en),
          .gated_clk (stage_clk[path])
        );

        always_ff @(posedge stage_clk[path]) begin
          bank <= stage_bank[stage-1][path];
          row <= stage_row[stage-1][path];
          lpn <= stage_lpn[stage-1][path];
        end
      end

      assign stage_bank[stage][path] = bank;
      assign stage_row[stage][path] = row;
      assign stage_lpn[stage][path] = lpn;
    end

    logic [19:0] commit_slot;
    logic [19:0] retire_slot;
    logic [1:0]  retire_op;
    logic        retire_way;

    if (stage == 1) begin : g_first
      always_ff @(posedge stage_clk[2]) begin
        commit_slot <= commit_request_slot;
      end

      always_ff @(posedge stage_clk[3]) begin
        retire_slot <= rt_slot;
        retire_op <= rt_op;
        retire_way <= rt_way;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[2]) begin
        commit_slot <= stage_commit_slot[stage-1];
      end

      always_ff @(posedge stage_clk[3]) begin
        retire_slot <= stage_retire_slot[stage-1];
        retire_op <= stage_retire_op[stage-1];
        retire_way <= stage_retire_way[stage-1];
      end
    end

    assign stage_commit_slot[stage] = commit_slot;
    assign stage_retire_slot[stage] = retire_slot;
    assign stage_retire_op[stage] = retire_op;
    assign stage_retire_way[stage] = retire_way;
  end

  // Banks
  logic [BANKS-1:0][127:0] bank_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    wcu_bank #(
      .BANKS (BANKS),
      .INDEX (b)
    ) u_bank (
      .clk           (clk),
      .reset         (core_reset),
      .scan_en       (scan_en),
      .command_read  (command_read[b]),
      .command_drain (command_drain[b]),
      .command_sweep (command_sweep),
      .command_row   (command_row[b]),
      .insert_valid  (write_valid),
      .insert_bank   (write_bank),
      .insert_row    (write_row),
      .insert_data   (write_data),
      .read_data     (bank_data[b])
    );
  end

  // Response crossbar and correction
  logic [3:0][127:0]      path_data;
  logic [3:0][1:0][55:0]  path_entry;
  logic [3:0][1:0]        path_uncorrectable;
  logic [3:0][1:0]        corrected_event;
  logic [3:0][1:0]        uncorrectable_event;

  wcu_response_crossbar #(
    .BANKS (BANKS)
  ) u_crossbar (
    .clk        (clk),
    .scan_en    (scan_en),
    .bank_data  (bank_data),
    .path_valid (stage_valid[3]),
    .path_bank  (stage_bank[3]),
    .path_data  (path_data)
  );

  for (genvar path = 0; path < 4; path++) begin : g_path
    wcu_bucket_correct u_correct (
      .clk                 (clk),
      .reset               (core_reset),
      .scan_en             (scan_en),
      .valid               (stage_valid[4][path]),
      .bucket              (path_data[path]),
      .entry               (path_entry[path]),
      .uncorrectable       (path_uncorrectable[path]),
      .corrected_event     (corrected_event[path]),
      .uncorrectable_event (uncorrectable_event[path])
    );
  end

  // Decision, responses and bucket updates
  logic                 bucket_inject_arm;
  logic [1:0]           bucket_inject_bits;
  logic                 bucket_inject_taken;
  logic [1:0]           read_valid;
  logic [1:0]           read_hit;
  logic [1:0]           read_error;
  logic [1:0][19:0]     read_slot;
  logic                 commit_valid;
  logic                 append_valid;
  logic [19:0]          append_slot;
  logic [BANK_BITS-1:0] append_bank;
  logic [7:0]           append_row;
  logic                 append_way;
  logic                 cancel_reservation;
  logic                 full_seen;
  logic                 result_valid;
  logic [1:0]           result_op;
  logic [1:0]           result_kind;
  logic [31:0]          result_lpn;
  logic [19:0]          result_slot;
  logic                 window_idle;
  logic                 commit_busy;

  wcu_commit #(
    .BANKS (BANKS)
  ) u_commit (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .path_valid         (stage_valid[5]),
    .path_bank          (stage_bank[5]),
    .path_row           (stage_row[5]),
    .path_lpn           (stage_lpn[5]),
    .path_entry         (path_entry),
    .path_uncorrectable (path_uncorrectable),
    .commit_slot        (stage_commit_slot[5]),
    .retire_op          (stage_retire_op[5]),
    .retire_slot        (stage_retire_slot[5]),
    .retire_way         (stage_retire_way[5]),
    .inject_arm         (bucket_inject_arm),
    .inject_bits        (bucket_inject_bits),
    .inject_taken       (bucket_inject_taken),
    .read_valid         (read_valid),
    .read_hit           (read_hit),
    .read_error         (read_error),
    .read_slot          (read_slot),
    .commit_valid       (commit_valid),
    .commit_status      (cm_rsp_status),
    .commit_old_slot    (cm_rsp_old_slot),
    .append_valid       (append_valid),
    .append_slot        (append_slot),
    .append_bank        (append_bank),
    .append_row         (append_row),
    .append_way         (append_way),
    .cancel_reservation (cancel_reservation),
    .full_seen          (full_seen),
    .result_valid       (result_valid),
    .result_op          (result_op),
    .result_kind        (result_kind),
    .result_lpn         (result_lpn),
    .result_slot        (result_slot),
    .write_valid        (write_valid),
    .write_bank         (write_bank),
    .write_row          (write_row),
    .write_data         (write_data),
    .return_valid       (return_valid),
    .return_bank        (return_bank),
    .window_idle        (window_idle),
    .busy               (commit_busy)
  );

  assign rd0_rsp_valid = read_valid[0] & ~core_reset;
  assign rd0_rsp_hit = read_hit[0];
  assign rd0_rsp_error = read_error[0];
  assign rd0_rsp_slot = read_slot[0];
  assign rd1_rsp_valid = read_valid[1] & ~core_reset;
  assign rd1_rsp_hit = read_hit[1];
  assign rd1_rsp_error = read_error[1];
  assign rd1_rsp_slot = read_slot[1];
  assign cm_rsp_valid = commit_valid & ~core_reset;

  // Ring
  logic        ring_short;
  logic        append_idle;
  logic        head_valid;
  logic [19:0] head_slot;
  logic [2:0]  head_bank;
  logic [7:0]  head_row;
  logic        head_way;
  logic        head_bad;
  logic        head_pop;
  logic [12:0] ring_count;
  logic        ring_inject_arm;
  logic [1:0]  ring_inject_bits;
  logic        ring_inject_taken;
  logic        ring_corrected;
  logic        ring_uncorrectable;

  wcu_ring #(
    .BANKS (BANKS)
  ) u_ring (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .reserve            (cm_req_valid & cm_req_ready),
    .cancel_reservation (cancel_reservation),
    .commit_room        (commit_room),
    .nearly_full        (ring_short),
    .append_valid       (append_valid),
    .append_slot        (append_slot),
    .append_bank        (3'(append_bank)),
    .append_row         (append_row),
    .append_way         (append_way),
    .append_idle        (append_idle),
    .head_valid         (head_valid),
    .head_slot          (head_slot),
    .head_bank          (head_bank),
    .head_row           (head_row),
    .head_way           (head_way),
    .head_bad           (head_bad),
    .head_pop           (head_pop),
    .count              (ring_count),
    .inject_arm         (ring_inject_arm),
    .inject_bits        (ring_inject_bits),
    .inject_taken       (ring_inject_taken),
    .corrected          (ring_corrected),
    .uncorrectable      (ring_uncorrectable)
  );

  // Retire pipeline and descriptors
  logic retire_enable;
  logic [12:0] threshold;
  logic walk;
  logic sweep;
  logic finish;
  logic walk_done;
  logic sweep_flag_done;
  logic retire_idle;
  logic end_sent;
  logic sweep_flag_set;
  logic descriptor_sent;

  wcu_retire #(
    .BANKS (BANKS)
  ) u_retire (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .ready_enable    (sweep_done),
    .retire_enable   (retire_enable),
    .threshold       (threshold),
    .ring_count      (ring_count),
    .ring_short      (ring_short),
    .head_valid      (head_valid),
    .head_slot       (head_slot),
    .head_bank       (head_bank),
    .head_row        (head_row),
    .head_way        (head_way),
    .head_bad        (head_bad),
    .head_pop        (head_pop),
    .full_seen       (full_seen),
    .freeze          (freeze),
    .walk            (walk),
    .sweep           (sweep),
    .finish          (finish),
    .walk_done       (walk_done),
    .sweep_done      (sweep_flag_done),
    .idle            (retire_idle),
    .end_sent        (end_sent),
    .fd_done_valid   (fd_done_valid),
    .fd_done_ready   (fd_done_ready),
    .fd_done_lpn     (fd_done_lpn),
    .fd_done_slot    (fd_done_slot),
    .rt_valid        (rt_valid),
    .rt_bank         (rt_bank),
    .rt_row          (rt_row),
    .rt_op           (rt_op),
    .rt_lpn          (rt_lpn),
    .rt_slot         (rt_slot),
    .rt_way          (rt_way),
    .rt_grant        (grant[3]),
    .release_banks   (release_banks),
    .res_valid       (result_valid),
    .res_op          (result_op),
    .res_kind        (result_kind),
    .res_lpn         (result_lpn),
    .res_slot        (result_slot),
    .fd_valid        (fd_valid),
    .fd_ready        (fd_ready),
    .fd_kind         (fd_kind),
    .fd_lpn          (fd_lpn),
    .fd_slot         (fd_slot),
    .sweep_flag_set  (sweep_flag_set),
    .descriptor_sent (descriptor_sent)
  );

  // Power-loss sequencer
  logic pipeline_idle;
  logic sweep_flag;
  logic frozen;
  logic dump_done;

  assign pipeline_idle = ~request_valid[2] & ~commit_busy & ~|commit_in_flight & ~|retire_in_flight;

  wcu_power_loss u_power_loss (
    .clk            (clk),
    .reset          (core_reset),
    .ready_enable   (sweep_done),
    .pwr_fail_sync  (pwr_fail_sync),
    .pipeline_idle  (pipeline_idle),
    .window_idle    (window_idle),
    .buffers_empty  (buffers_empty),
    .append_idle    (append_idle),
    .retire_idle    (retire_idle),
    .walk_done      (walk_done),
    .sweep_done     (sweep_flag_done),
    .end_sent       (end_sent),
    .sweep_flag     (sweep_flag),
    .freeze         (freeze),
    .drain_priority (drain_priority),
    .walk           (walk),
    .sweep          (sweep),
    .finish         (finish),
    .frozen         (frozen),
    .done           (dump_done)
  );

  // Counters, sticky bits and injection arm
  logic [3:0] bucket_corrected;
  logic [3:0] bucket_uncorrectable;

  logic [7:0] corrected_flags;
  logic [7:0] uncorrectable_flags;

  assign corrected_flags = corrected_event;
  assign uncorrectable_flags = uncorrectable_event;

  always_comb begin
    bucket_corrected = '0;
    bucket_uncorrectable = '0;
    for (int index = 0; index < 8; index++) begin
      bucket_corrected = bucket_corrected + 4'(corrected_flags[index]);
      bucket_uncorrectable = bucket_uncorrectable + 4'(uncorrectable_flags[index]);
    end
  end

  logic        inject_strobe;
  logic [1:0]  inject_request_bits;
  logic        inject_request_target;
  logic        clear_strobe;
  logic [2:0]  clear_mask;
  logic [1:0]  inject_bits;
  logic        inject_target;
  logic [5:0]  status_bits;
  logic [31:0] corrected_total;
  logic [31:0] uncorrectable_total;
  logic [31:0] grant_total;
  logic [31:0] commit_total;
  logic [31:0] full_total;
  logic [31:0] descriptor_total;

  assign bucket_inject_bits = inject_bits;
  assign ring_inject_bits = inject_bits;

  wcu_status u_status (
    .clk                   (clk),
    .reset                 (core_reset),
    .bucket_corrected      (bucket_corrected),
    .bucket_uncorrectable  (bucket_uncorrectable),
    .ring_corrected        (ring_corrected),
    .ring_uncorrectable    (ring_uncorrectable),
    .grant_count           (grant_count),
    .commit_event          (commit_valid),
    .full_event            (full_seen),
    .descriptor_event      (descriptor_sent),
    .sweep_flag_set        (sweep_flag_set),
    .core_ready            (sweep_done),
    .frozen                (frozen),
    .dump_done             (dump_done),
    .inject_strobe         (inject_strobe),
    .inject_request_bits   (inject_request_bits),
    .inject_request_target (inject_request_target),
    .clear_strobe          (clear_strobe),
    .clear_mask            (clear_mask),
    .bucket_inject_taken   (bucket_inject_taken),
    .ring_inject_taken     (ring_inject_taken),
    .bucket_inject_arm     (bucket_inject_arm),
    .ring_inject_arm       (ring_inject_arm),
    .inject_bits           (inject_bits),
    .inject_target         (inject_target),
    .sweep_flag            (sweep_flag),
    .status_bits           (status_bits),
    .corrected_total       (corrected_total),
    .uncorrectable_total   (uncorrectable_total),
    .grant_total           (grant_total),
    .commit_total          (commit_total),
    .full_total            (full_total),
    .descriptor_total      (descriptor_total)
  );

  // Registers on the register clock
  wcu_registers u_registers (
    .clk                   (clk_reg),
    .reset                 (register_reset),
    .core_reset            (core_reset),
    .s_axil_awvalid        (s_axil_awvalid),
    .s_axil_awready        (s_axil_awready),
    .s_axil_awaddr         (s_axil_awaddr),
    .s_axil_wvalid         (s_axil_wvalid),
    .s_axil_wready         (s_axil_wready),
    .s_axil_wdata          (s_axil_wdata),
    .s_axil_wstrb          (s_axil_wstrb),
    .s_axil_bvalid         (s_axil_bvalid),
    .s_axil_bready         (s_axil_bready),
    .s_axil_bresp          (s_axil_bresp),
    .s_axil_arvalid        (s_axil_arvalid),
    .s_axil_arready        (s_axil_arready),
    .s_axil_araddr         (s_axil_araddr),
    .s_axil_rvalid         (s_axil_rvalid),
    .s_axil_rready         (s_axil_rready),
    .s_axil_rdata          (s_axil_rdata),
    .s_axil_rresp          (s_axil_rresp),
    .retire_enable         (retire_enable),
    .threshold             (threshold),
    .inject_strobe         (inject_strobe),
    .inject_request_bits   (inject_request_bits),
    .inject_request_target (inject_request_target),
    .clear_strobe          (clear_strobe),
    .clear_mask            (clear_mask),
    .status_bits           (status_bits),
    .ring_count            (ring_count),
    .inject_bits           (inject_bits),
    .inject_target         (inject_target),
    .corrected_total       (corrected_total),
    .uncorrectable_total   (uncorrectable_total),
    .grant_total           (grant_total),
    .commit_total          (commit_total),
    .full_total            (full_total),
    .descriptor_total      (descriptor_total)
  );

endmodule
