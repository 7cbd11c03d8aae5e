// Band controller

module capraia_band_control
  import capraia_pkg::*;
#(
  parameter int BAND = 0
) (
  input  logic                   clk,
  input  logic                   reset_n,

  // Sample stream from the speed bridge
  input  logic                   sample_valid,
  input  logic [7:0]             sample_i,
  input  logic [7:0]             sample_q,
  input  logic                   sample_epoch,
  input  logic [15:0]            sample_epoch_number,

  // Link state
  input  logic                   link_trained,
  input  logic                   link_clock_lost,
  input  logic                   link_overflow,
  input  logic                   link_slip,
  input  logic                   link_margin_low,
  input  logic                   link_capture_changed,
  output logic                   retrain_request,

  // Host requests, one-cycle pulses
  input  logic                   host_restart,
  input  logic                   host_retrain,

  // Shadowed settings from the register file
  input  logic [13:0][31:0]      shadow_freq,
  input  logic [13:0][31:0]      shadow_bias_phase,
  input  logic [13:0][13:0]      shadow_bias_delay,
  input  logic [13:0][5:0]       shadow_bin_map,
  input  logic [5:0]             shadow_sched_chan,

  // Scheduler abort of this band's capture
  input  logic                   scheduler_abort,

  // Band datapath
  output logic [BAND_ENABLES-1:0]  gate_enable,
  output logic [BAND_RESTARTS-1:0] band_restart,
  output logic                   band_in_valid,
  output logic [7:0]             band_in_i,
  output logic [7:0]             band_in_q,
  output logic [13:0][31:0]      band_freq,
  output logic [13:0][31:0]      band_bias_phase,
  output logic [13:0][13:0]      band_bias_delay,
  output logic [13:0][5:0]       band_bin_map,
  output logic [5:0]             band_sched_chan,
  output logic                   band_capture_abort,

  // State for the scheduler and the register file
  output band_state_t            state,
  output logic [15:0]            restart_epoch,
  output logic                   event_clock_lost,
  output logic                   event_index_slip,
  output logic                   event_overflow,
  output logic                   event_margin_low,
  output logic                   event_capture_changed,
  output logic [15:0]            clock_loss_count,
  output logic [15:0]            slip_count,

  // Band state for the trace, one cycle behind the bridge sample
  output logic                   trace_running,
  output logic                   trace_indexed,
  output logic [5:0]             trace_causes,
  output logic [15:0]            trace_mark_right
);

  localparam int SAMPLES_PER_EPOCH = (BAND == BAND_L1) ? SAMPLES_PER_EPOCH_L1 : SAMPLES_PER_EPOCH_L2;

  logic        clock_lost_previous;
  logic        trained_seen_low;
  logic [15:0] index_epochs;
  logic [15:0] index_samples;
  logic        stage1_valid;
  logic [7:0]  stage1_i;
  logic [7:0]  stage1_q;

  band_state_t state_next;
  logic        clock_lost_rise;
  logic        index_mismatch;
  logic        hold_event;
  logic        restart_now;
  logic        leave_running;
  logic        retrain_now;

  // Detect events
  assign clock_lost_rise = link_clock_lost && !clock_lost_previous;

  assign index_mismatch = state == BAND_RUNNING && sample_valid && sample_epoch &&
                          (index_samples != '0 || index_epochs != sample_epoch_number - restart_epoch);

  assign hold_event = clock_lost_rise || link_overflow || link_slip || index_mismatch;

  assign retrain_now = hold_event || host_retrain;

  // An index mismatch needs a running band, so the restart leaves it out and
  // stays clear of the epoch number comparison
  assign restart_now = state == BAND_ARMED && !(clock_lost_rise || link_overflow || link_slip || host_retrain) &&
                       link_trained && !link_clock_lost && sample_valid && sample_epoch && !sample_epoch_number[0];

  // Next state
  always_comb begin
    state_next = state;
    unique case (state)
      BAND_HELD:
        if (!retrain_now && trained_seen_low && link_trained && !link_clock_lost)
          state_next = BAND_ARMED;
      BAND_ARMED:
        if (retrain_now || !link_trained || link_clock_lost)
          state_next = BAND_HELD;
        else if (restart_now)
          state_next = BAND_RUNNING;
      BAND_RUNNING:
        if (retrain_now || !link_trained || link_clock_lost)
          state_next = BAND_HELD;
        else if (host_restart)
          state_next = BAND_ARMED;
      default:
        state_next = BAND_HELD;
    endcase
  end

  assign leave_running = state == BAND_RUNNING && state_next != BAND_RUNNING;

  // Band state
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state               <= BAND_HELD;
      clock_lost_previous <= 1'b0;
      trained_seen_low    <= 1'b1;
      retrain_request     <= 1'b0;
      restart_epoch       <= '0;
    end else begin
      state               <= state_next;
      clock_lost_previous <= link_clock_lost;
      retrain_request     <= retrain_now;
      if (restart_now)
        restart_epoch <= sample_epoch_number;

      // Require the receiver to drop trained after every retrain request so a
      // stale trained level never arms the band before training has started
      if (retrain_now)
        trained_seen_low <= 1'b0;
      else if (!link_trained)
        trained_seen_low <= 1'b1;
    end
  end

  // Keep the gate open for one cycle after leaving running so the band sees the abort.
  // The enable and the restart are built as equal copies, each kept by
  // synthesis, because one net would reach over 2,000 flip-flops of the band.
  for (genvar k = 0; k < BAND_ENABLES; k++) begin : g_gate_copy
    (* keep *) always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n)
        gate_enable[k] <= 1'b0;
      else
        gate_enable[k] <= state_next == BAND_RUNNING || leave_running;
    end
  end

  for (genvar k = 0; k < BAND_RESTARTS; k++) begin : g_restart_copy
    (* keep *) always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n)
        band_restart[k] <= 1'b0;
      else
        band_restart[k] <= restart_now;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      band_capture_abort <= 1'b0;
    else
      band_capture_abort <= leave_running || (scheduler_abort && state == BAND_RUNNING);
  end

  // Count the sample index since the restart as whole epochs and samples
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      index_epochs  <= '0;
      index_samples <= '0;
    end else if (restart_now) begin
      index_epochs  <= '0;
      index_samples <= 16'd1;
    end else if (state == BAND_RUNNING && sample_valid) begin
      if (index_samples == 16'(SAMPLES_PER_EPOCH - 1)) begin
        index_samples <= '0;
        index_epochs  <= index_epochs + 16'd1;
      end else begin
        index_samples <= index_samples + 16'd1;
      end
    end
  end

  // Delay samples two cycles so the restart reaches the band one cycle ahead of index zero
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1_valid  <= 1'b0;
      band_in_valid <= 1'b0;
    end else begin
      stage1_valid  <= sample_valid && (restart_now || (state == BAND_RUNNING && state_next == BAND_RUNNING));
      band_in_valid <= stage1_valid && state == BAND_RUNNING && state_next == BAND_RUNNING;
    end
  end

  always_ff @(posedge clk) begin
    stage1_i  <= sample_i;
    stage1_q  <= sample_q;
    band_in_i <= stage1_i;
    band_in_q <= stage1_q;
  end

  // Follow the shadowed slot settings while armed. The slot processors read
  // them only at the restart, which comes from the armed state, so they see
  // the values of the restart cycle. The 1,092 enables then come from
  // registers and not from the restart decision: five equal copies of
  // state == BAND_ARMED, each kept by synthesis and each enabling one group
  // (frequency and phase of slots 0-6 and 7-13, and the delays).
  localparam int FOLLOW_COPIES = 5;
  logic [FOLLOW_COPIES-1:0] follow;

  for (genvar k = 0; k < FOLLOW_COPIES; k++) begin : g_follow_copy
    (* keep *) always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n)
        follow[k] <= 1'b0;
      else
        follow[k] <= state_next == BAND_ARMED;
    end
  end

  for (genvar slot = 0; slot < 14; slot++) begin : g_follow
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        band_freq[slot]       <= '0;
        band_bias_phase[slot] <= '0;
      end else begin
        if (follow[slot < 7 ? 0 : 1])
          band_freq[slot] <= shadow_freq[slot];
        if (follow[slot < 7 ? 2 : 3])
          band_bias_phase[slot] <= shadow_bias_phase[slot];
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      band_bias_delay <= '0;
    else if (follow[4])
      band_bias_delay <= shadow_bias_delay;
  end

  // Load the schedule and bin map at the restart
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      band_bin_map    <= capraia_tables_pkg::BIN_MAP_DEFAULT;
      band_sched_chan <= (BAND == BAND_L1) ? capraia_tables_pkg::SCHED_CHAN_L1_DEFAULT
                                           : capraia_tables_pkg::SCHED_CHAN_L2_DEFAULT;
    end else if (restart_now) begin
      band_bin_map    <= shadow_bin_map;
      band_sched_chan <= shadow_sched_chan;
    end
  end

  // Trace the band state. Causes 0 to 2 are the event registers below.
  logic       link_down;
  logic [2:0] control_causes;

  assign link_down = state != BAND_HELD && state_next == BAND_HELD &&
                     !(clock_lost_rise || index_mismatch || link_slip || link_overflow || host_retrain);

  assign trace_running = state == BAND_RUNNING;
  assign trace_indexed = stage1_valid;
  assign trace_causes = {control_causes, event_overflow, event_index_slip, event_clock_lost};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      control_causes   <= '0;
      trace_mark_right <= '0;
    end else begin
      control_causes <= {link_down, host_restart && state == BAND_RUNNING, host_retrain};
      if (restart_now || (sample_valid && sample_epoch && state == BAND_RUNNING && state_next == BAND_RUNNING))
        trace_mark_right <= sample_epoch_number;
    end
  end

`ifndef SYNTHESIS
  // Check that every exit from running shows at least one cause
  logic left_running;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      left_running <= 1'b0;
    end else begin
      left_running <= leave_running;
      if (left_running && trace_causes == '0)
        $error("capraia_band_control: band %0d left running without a trace cause", BAND);
    end
  end
`endif

  // Report events and count losses and slips
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      event_clock_lost      <= 1'b0;
      event_index_slip      <= 1'b0;
      event_overflow        <= 1'b0;
      event_margin_low      <= 1'b0;
      event_capture_changed <= 1'b0;
      clock_loss_count      <= '0;
      slip_count            <= '0;
    end else begin
      event_clock_lost      <= clock_lost_rise;
      event_index_slip      <= index_mismatch || link_slip;
      event_overflow        <= link_overflow;
      event_margin_low      <= link_margin_low;
      event_capture_changed <= link_capture_changed;
      if (clock_lost_rise)
        clock_loss_count <= clock_loss_count + 16'd1;
      if (index_mismatch || link_slip)
        slip_count <= slip_count + 16'd1;
    end
  end

endmodule
