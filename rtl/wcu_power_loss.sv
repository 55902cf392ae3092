// Power-loss sequencer.
// A power failure freezes commits and completions, waits for the work already
// accepted, drains the window, the bank write buffers and the ring append
// register, then walks the ring and, after a bad ring word, sweeps every bucket
// before DUMP_END. It stays done until a core reset, which also ends a dump in
// progress without DUMP_END.
module wcu_power_loss (
  input  logic clk,
  input  logic reset,

  input  logic pwr_fail_sync,
  input  logic ready_enable,
  input  logic pipeline_idle,
  input  logic window_idle,
  input  logic buffers_empty,
  input  logic append_idle,
  input  logic retire_idle,
  input  logic walk_done,
  input  logic sweep_done,
  input  logic end_sent,
  input  logic sweep_flag,

  output logic freeze,
  output logic drain_priority,
  output logic walk,
  output logic sweep,
  output logic finish,
  output logic frozen,
  output logic done
);

  typedef enum logic [2:0] {
    RUN,
    FREEZE,
    DRAIN,
    WALK,
    SWEEP,
    FINISH,
    DONE
  } state_t;

  state_t state;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= RUN;
    end else begin
      case (state)
        RUN: begin
          if (pwr_fail_sync) begin
            state <= FREEZE;
          end
        end
        FREEZE: begin
          if (ready_enable & pipeline_idle & retire_idle) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (pipeline_idle & window_idle & buffers_empty & append_idle) begin
            state <= WALK;
          end
        end
        WALK: begin
          if (walk_done & sweep_flag) begin
            state <= SWEEP;
          end else if (walk_done) begin
            state <= FINISH;
          end
        end
        SWEEP: begin
          if (sweep_done) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (end_sent) begin
            state <= DONE;
          end
        end
        default: begin
          state <= DONE;
        end
      endcase
    end
  end

  assign freeze = state != RUN;
  assign frozen = freeze;
  assign drain_priority = state == DRAIN;
  assign walk = state == WALK;
  assign sweep = state == SWEEP;
  assign finish = state == FINISH;
  assign done = state == DONE;

endmodule
