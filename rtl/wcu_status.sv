// Core-domain counters, sticky error bits and the error injection arm.
// Events are registered first and added as counts, since several can arrive
// in one cycle. Strobes from the register clock are high for two core cycles,
// so we act on their rising edge only.
module wcu_status (
  input  logic        clk,
  input  logic        reset,

  input  logic [3:0]  bucket_corrected,
  input  logic [3:0]  bucket_uncorrectable,
  input  logic        ring_corrected,
  input  logic        ring_uncorrectable,
  input  logic [2:0]  grant_count,
  input  logic        commit_event,
  input  logic        full_event,
  input  logic        descriptor_event,
  input  logic        sweep_flag_set,

  input  logic        core_ready,
  input  logic        frozen,
  input  logic        dump_done,

  input  logic        inject_strobe,
  input  logic [1:0]  inject_request_bits,
  input  logic        inject_request_target,
  input  logic        clear_strobe,
  input  logic [2:0]  clear_mask,

  input  logic        bucket_inject_taken,
  input  logic        ring_inject_taken,
  output logic        bucket_inject_arm,
  output logic        ring_inject_arm,
  output logic [1:0]  inject_bits,
  output logic        inject_target,

  output logic        sweep_flag,
  output logic [5:0]  status_bits,
  output logic [31:0] corrected_total,
  output logic [31:0] uncorrectable_total,
  output logic [31:0] grant_total,
  output logic [31:0] commit_total,
  output logic [31:0] full_total,
  output logic [31:0] descriptor_total
);

  // Event registers
  logic [4:0] corrected_step;
  logic [4:0] uncorrectable_step;
  logic [2:0] grant_step;
  logic       commit_step;
  logic       full_step;
  logic       descriptor_step;
  logic       bucket_error_step;
  logic       ring_error_step;
  logic       sweep_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      corrected_step <= '0;
      uncorrectable_step <= '0;
      grant_step <= '0;
      commit_step <= 1'b0;
      full_step <= 1'b0;
      descriptor_step <= 1'b0;
      bucket_error_step <= 1'b0;
      ring_error_step <= 1'b0;
      sweep_step <= 1'b0;
    end else begin
      corrected_step <= 5'(bucket_corrected) + 5'(ring_corrected);
      uncorrectable_step <= 5'(bucket_uncorrectable) + 5'(ring_uncorrectable);
      grant_step <= grant_count;
      commit_step <= commit_event;
      full_step <= full_event;
      descriptor_step <= descriptor_event;
      bucket_error_step <= bucket_uncorrectable != 4'd0;
      ring_error_step <= ring_uncorrectable;
      sweep_step <= sweep_flag_set;
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (reset) begin
      corrected_total <= '0;
      uncorrectable_total <= '0;
      grant_total <= '0;
      commit_total <= '0;
      full_total <= '0;
      descriptor_total <= '0;
    end else begin
      corrected_total <= corrected_total + 32'(corrected_step);
      uncorrectable_total <= uncorrectable_total + 32'(uncorrectable_step);
      grant_total <= grant_total + 32'(grant_step);
      commit_total <= commit_total + 32'(commit_step);
      full_total <= full_total + 32'(full_step);
      descriptor_total <= descriptor_total + 32'(descriptor_step);
    end
  end

  // Strobe edges
  logic inject_strobe_seen;
  logic clear_strobe_seen;
  logic inject_write;
  logic clear_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      inject_strobe_seen <= 1'b0;
      clear_strobe_seen <= 1'b0;
    end else begin
      inject_strobe_seen <= inject_strobe;
      clear_strobe_seen <= clear_strobe;
    end
  end

  assign inject_write = inject_strobe & ~inject_strobe_seen;
  assign clear_write = clear_strobe & ~clear_strobe_seen;

  // Sticky bits: bucket, ring, sweep
  // An event in the cycle of a clear wins, so it is never lost.
  logic [2:0] sticky;
  logic [2:0] sticky_set;

  assign sticky_set = {sweep_step, ring_error_step, bucket_error_step};

  always_ff @(posedge clk) begin
    if (reset) begin
      sticky <= '0;
    end else if (clear_write) begin
      sticky <= (sticky & ~clear_mask) | sticky_set;
    end else begin
      sticky <= sticky | sticky_set;
    end
  end

  assign sweep_flag = sticky[2];
  assign status_bits = {sticky, dump_done, frozen, core_ready};

  // Injection arm
  // A write with one or two bits arms, any other count disarms. A new write
  // wins over a write path taking the old arm in the same cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      inject_bits <= '0;
      inject_target <= 1'b0;
    end else if (inject_write) begin
      inject_bits <= (inject_request_bits == 2'd1 || inject_request_bits == 2'd2) ? inject_request_bits : 2'd0;
      inject_target <= inject_request_target;
    end else if (bucket_inject_taken | ring_inject_taken) begin
      inject_bits <= '0;
    end
  end

  assign bucket_inject_arm = (inject_bits != 2'd0) & ~inject_target;
  assign ring_inject_arm = (inject_bits != 2'd0) & inject_target;

endmodule
