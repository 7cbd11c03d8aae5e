// Acquisition engine

module capraia_engine
  import capraia_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,

  // Sample streams from the speed bridges, index 0 = L1, 1 = L2
  input  logic [1:0]       sample_valid,
  input  logic [1:0][7:0]  sample_i,
  input  logic [1:0][7:0]  sample_q,
  input  logic [1:0]       sample_epoch,
  input  logic [1:0][15:0] sample_epoch_number,

  // Link state, synchronized into clk
  input  logic [1:0]       link_trained,
  input  logic [1:0]       link_clock_lost,
  input  logic [1:0]       link_overflow,
  input  logic [1:0]       link_slip,
  input  logic [1:0]       link_margin_low,
  input  logic [1:0]       link_capture_changed,
  input  logic [1:0][31:0] link_status,
  output logic [1:0]       band_running,
  output logic [1:0]       retrain_request,

  // Reference epoch, synchronized into clk
  input  logic             epoch_tick,
  input  logic [15:0]      epoch_number,
  output logic             epoch_align_request,
  output logic [2:0]       epoch_align_cycles,

  // Register port on clk_cfg
  output logic             cfg_clk,
  output logic             cfg_enable,
  input  logic             reg_request,
  input  logic             reg_write,
  input  logic [11:0]      reg_address,
  input  logic [31:0]      reg_write_data,
  output logic             reg_acknowledge,
  output logic [31:0]      reg_read_data,
  output logic [7:0]       reg_status,

  // External register window at word addresses 0x050 to 0x05F, on clk
  output logic             external_select,
  output logic             external_write,
  output logic [3:0]       external_address,
  output logic [31:0]      external_write_data,
  input  logic [31:0]      external_read_data,
  input  logic             external_error,
  output logic             capture_start,

  // Soft reset request to the prototype and status for the LEDs
  output logic             soft_reset,
  output logic [3:0]       status_leds,
  output logic             trigger,

  // Band state for the trace, one cycle behind the sample streams
  output logic [1:0]       trace_running,
  output logic [1:0]       trace_indexed,
  output logic [1:0][5:0]  trace_causes,
  output logic [1:0][15:0] trace_mark_right,
  output logic [1:0][15:0] trace_restart_epoch
);

  localparam int SNAP_READ_LATENCY = 6;

  // Register file outputs
  logic [27:0]       slot_mask;
  logic [5:0]        num_bins;
  logic [31:0]       doppler_first;
  logic [31:0]       doppler_step;
  logic [4:0]        pow_shift;
  logic [1:0][5:0]   sched_chan;
  logic [11:0]       sched_fwd;
  logic [11:0]       sched_inv;
  logic [27:0][31:0] freq;
  logic [27:0][31:0] bias_phase;
  logic [27:0][13:0] bias_delay;
  logic [27:0][3:0]  gain;
  logic [27:0][5:0]  bin_map;
  logic              reacq_mode;
  logic [3:0]        reacq_num_bins;
  logic [31:0]       reacq_doppler_step;
  logic              table_reset;
  logic              table_request;
  logic              table_write;
  logic [5:0]        table_address;
  logic [31:0]       table_write_data;
  logic              table_done;
  logic [31:0]       table_read_data;
  logic              table_walk;
  logic              table_busy;
  logic              capture_request;
  logic [15:0]       capture_request_epoch;
  logic [7:0]        capture_status;
  logic              abort_request;
  logic              pop_request;
  logic [1:0]        host_restart;
  logic [1:0]        host_retrain;
  logic              flags_pending;
  logic              host_read_active;
  logic              host_read_enable;
  logic [4:0]        host_read_slot;
  logic [12:0]       host_read_address;

  // Band control
  band_state_t [1:0] band_state;
  logic [1:0][15:0]  restart_epoch;
  logic [1:0][BAND_ENABLES-1:0]  gate_enable;
  logic [1:0]        band_advanced;
  logic [1:0][BAND_RESTARTS-1:0] band_restart;
  logic [1:0]        band_in_valid;
  logic [1:0][7:0]   band_in_i;
  logic [1:0][7:0]   band_in_q;
  logic [1:0][13:0][31:0] band_freq;
  logic [1:0][13:0][31:0] band_bias_phase;
  logic [1:0][13:0][13:0] band_bias_delay;
  logic [1:0][13:0][5:0]  band_bin_map;
  logic [1:0][5:0]   band_sched_chan;
  logic [1:0]        band_capture_abort;
  logic [1:0]        event_clock_lost;
  logic [1:0]        event_index_slip;
  logic [1:0]        event_overflow;
  logic [1:0]        event_margin_low;
  logic [1:0]        event_capture_changed;
  logic [1:0][15:0]  clock_loss_count;
  logic [1:0][15:0]  slip_count;

  // Band datapaths
  logic [1:0]        band_clk;
  logic [1:0][BAND_ENABLES-1:0]  band_clk_enable;
  logic [1:0]        capturing;
  logic [1:0]        capture_done;
  logic [1:0]        snap_write_enable;
  logic [1:0][3:0]   snap_write_slot;
  logic [1:0][12:0]  snap_write_address;
  logic [1:0][13:0]  snap_write_re;
  logic [1:0][13:0]  snap_write_im;
  logic [1:0][2:0]   fft_overflow;
  logic [1:0]        mixer_overflow;
  logic [1:0]        farrow_overflow;

  // Scheduler
  logic [1:0]        capture_arm;
  logic [1:0][15:0]  capture_offset;
  logic [1:0][13:0]  capture_mask;
  logic [1:0]        scheduler_abort;
  logic [27:0][3:0]  capture_gain;
  logic [1:0]        event_capture_invalid;
  logic [2:0]        scheduler_state;
  logic              scheduler_idle;
  logic [15:0]       capture_epoch;
  logic [5:0]        result_count;
  logic [4:0]        head_slot;
  logic [4:0]        head_flags;
  logic [15:0]       head_epoch;
  logic [25:0]       head_peak;
  logic [10:0]       head_phase;
  logic [5:0]        head_bin;
  logic [47:0]       head_noise;
  logic [4:0]        head_window;

  // Snapshots and correlator
  logic [27:0]       requant_overflow;
  logic [27:0][13:0] clip_count;
  logic              snap_read_enable;
  logic [4:0]        snap_read_slot;
  logic [12:0]       snap_read_address;
  logic [7:0]        snap_read_data;
  logic              correlator_start;
  logic              correlator_ready;
  logic [4:0]        correlator_slot;
  logic [5:0]        search_num_bins;
  logic [31:0]       search_doppler_first;
  logic [31:0]       search_doppler_step;
  logic [4:0]        search_pow_shift;
  logic [11:0]       search_sched_fwd;
  logic [11:0]       search_sched_inv;
  logic              search_reacq;
  logic [31:0]       search_reacq_step;
  logic [31:0]       window_word;
  logic              window_code_load;
  logic              window_first_load;
  logic              window_clear;
  logic              correlator_read_enable;
  logic [4:0]        correlator_read_slot;
  logic [12:0]       correlator_read_address;
  logic              result_valid;
  logic [4:0]        result_slot;
  logic [25:0]       result_peak;
  logic [10:0]       result_phase;
  logic [5:0]        result_bin;
  logic [47:0]       result_noise;
  logic [7:0]        result_flags;
  logic [3:0]        result_window;
  logic [5:0]        fwd_overflow;
  logic              code_overflow;
  logic [5:0]        inv_overflow;
  logic              power_overflow;
  logic              correlator_busy;

  // Register clock
  capraia_clock_divider u_cfg_divider (
    .clk_in     (clk),
    .reset_n    (reset_n),
    .clk_out    (cfg_clk),
    .clk_enable (cfg_enable)
  );

  // Bands
  for (genvar band = 0; band < BANDS; band++) begin : g_band
    capraia_band_control #(
      .BAND (band)
    ) u_control (
      .clk                   (clk),
      .reset_n               (reset_n),
      .sample_valid          (sample_valid[band]),
      .sample_i              (sample_i[band]),
      .sample_q              (sample_q[band]),
      .sample_epoch          (sample_epoch[band]),
      .sample_epoch_number   (sample_epoch_number[band]),
      .link_trained          (link_trained[band]),
      .link_clock_lost       (link_clock_lost[band]),
      .link_overflow         (link_overflow[band]),
      .link_slip             (link_slip[band]),
      .link_margin_low       (link_margin_low[band]),
      .link_capture_changed  (link_capture_changed[band]),
      .retrain_request       (retrain_request[band]),
      .host_restart          (host_restart[band]),
      .host_retrain          (host_retrain[band]),
      .shadow_freq           (freq[14 * band +: 14]),
      .shadow_bias_phase     (bias_phase[14 * band +: 14]),
      .shadow_bias_delay     (bias_delay[14 * band +: 14]),
      .shadow_bin_map        (bin_map[14 * band +: 14]),
      .shadow_sched_chan     (sched_chan[band]),
      .scheduler_abort       (scheduler_abort[band]),
      .gate_enable           (gate_enable[band]),
      .band_restart          (band_restart[band]),
      .band_in_valid         (band_in_valid[band]),
      .band_in_i             (band_in_i[band]),
      .band_in_q             (band_in_q[band]),
      .band_freq             (band_freq[band]),
      .band_bias_phase       (band_bias_phase[band]),
      .band_bias_delay       (band_bias_delay[band]),
      .band_bin_map          (band_bin_map[band]),
      .band_sched_chan       (band_sched_chan[band]),
      .band_capture_abort    (band_capture_abort[band]),
      .state                 (band_state[band]),
      .restart_epoch         (restart_epoch[band]),
      .event_clock_lost      (event_clock_lost[band]),
      .event_index_slip      (event_index_slip[band]),
      .event_overflow        (event_overflow[band]),
      .event_margin_low      (event_margin_low[band]),
      .event_capture_changed (event_capture_changed[band]),
      .clock_loss_count      (clock_loss_count[band]),
      .slip_count            (slip_count[band]),
      .trace_running         (trace_running[band]),
      .trace_indexed         (trace_indexed[band]),
      .trace_causes          (trace_causes[band]),
      .trace_mark_right      (trace_mark_right[band])
    );

    capraia_clock_gate #(
      .COPIES (BAND_ENABLES)
    ) u_gate (
      .clk_in      (clk),
      .enable      (gate_enable[band]),
      .test_enable (test_enable),
      .clk_out     (band_clk[band]),
      .clk_enable  (band_clk_enable[band])
    );

    capraia_band #(
      .BAND (band)
    ) u_band (
      .clk                (band_clk[band]),
      .reset_n            (reset_n),
      .clk_enable         (band_clk_enable[band]),
      .restart            (band_restart[band]),
      .in_valid           (band_in_valid[band]),
      .in_i               (band_in_i[band]),
      .in_q               (band_in_q[band]),
      .sched_chan         (band_sched_chan[band]),
      .bin_map            (band_bin_map[band]),
      .freq               (band_freq[band]),
      .bias_phase         (band_bias_phase[band]),
      .bias_delay         (band_bias_delay[band]),
      .capture_arm        (capture_arm[band]),
      .capture_offset     (capture_offset[band]),
      .capture_mask       (capture_mask[band]),
      .capture_abort      (band_capture_abort[band]),
      .capturing          (capturing[band]),
      .capture_done       (capture_done[band]),
      .snap_write_enable  (snap_write_enable[band]),
      .snap_write_slot    (snap_write_slot[band]),
      .snap_write_address (snap_write_address[band]),
      .snap_write_re      (snap_write_re[band]),
      .snap_write_im      (snap_write_im[band]),
      .fft_overflow       (fft_overflow[band]),
      .mixer_overflow     (mixer_overflow[band]),
      .farrow_overflow    (farrow_overflow[band])
    );
  end

  // Band outputs hold their value while the gate is closed, so take them only
  // in the cycle after an edge that the gate let through
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      band_advanced <= '0;
    else
      band_advanced <= {gate_enable[1][BAND_ENABLE_CAPTURE], gate_enable[0][BAND_ENABLE_CAPTURE]} |
                       {BANDS{test_enable}};
  end

  // Snapshot memories
  capraia_snapshot_array #(
    .READ_LATENCY (SNAP_READ_LATENCY)
  ) u_snapshots (
    .clk              (clk),
    .reset_n          (reset_n),
    .write_enable     (snap_write_enable & band_advanced),
    .write_slot       (snap_write_slot),
    .write_address    (snap_write_address),
    .write_re         (snap_write_re),
    .write_im         (snap_write_im),
    .gain             (capture_gain),
    .requant_overflow (requant_overflow),
    .clip_count       (clip_count),
    .read_enable      (snap_read_enable),
    .read_slot        (snap_read_slot),
    .read_address     (snap_read_address),
    .read_data        (snap_read_data)
  );

  // Host reads run only while the scheduler is idle, so the port is never contended
  assign snap_read_enable  = host_read_active ? host_read_enable  : correlator_read_enable;
  assign snap_read_slot    = host_read_active ? host_read_slot    : correlator_read_slot;
  assign snap_read_address = host_read_active ? host_read_address : correlator_read_address;

  // Correlator
  capraia_correlator #(
    .SNAP_READ_LATENCY (SNAP_READ_LATENCY)
  ) u_correlator (
    .clk               (clk),
    .reset_n           (reset_n),
    .start             (correlator_start),
    .ready             (correlator_ready),
    .start_slot        (correlator_slot),
    .num_bins          (search_num_bins),
    .doppler_first     (search_doppler_first),
    .doppler_step      (search_doppler_step),
    .pow_shift         (search_pow_shift),
    .sched_fwd         (search_sched_fwd),
    .sched_inv         (search_sched_inv),
    .reacq             (search_reacq),
    .reacq_step        (search_reacq_step),
    .window_word       (window_word),
    .window_code_load  (window_code_load),
    .window_first_load (window_first_load),
    .window_clear      (window_clear),
    .snap_read_enable  (correlator_read_enable),
    .snap_read_slot    (correlator_read_slot),
    .snap_read_address (correlator_read_address),
    .snap_read_data    (snap_read_data),
    .result_valid      (result_valid),
    .result_slot       (result_slot),
    .result_peak       (result_peak),
    .result_phase      (result_phase),
    .result_bin        (result_bin),
    .result_noise      (result_noise),
    .result_flags      (result_flags),
    .result_window     (result_window),
    .fwd_overflow      (fwd_overflow),
    .code_overflow     (code_overflow),
    .inv_overflow      (inv_overflow),
    .power_overflow    (power_overflow),
    .busy              (correlator_busy)
  );

  // Scheduler and result queue
  logic [1:0] running;

  always_comb begin
    for (int band = 0; band < BANDS; band++)
      running[band] = band_state[band] == BAND_RUNNING;
  end

  capraia_scheduler u_scheduler (
    .clk                   (clk),
    .reset_n               (reset_n),
    .epoch_tick            (epoch_tick),
    .epoch_number          (epoch_number),
    .band_running          (running),
    .restart_epoch         (restart_epoch),
    .capture_request       (capture_request),
    .capture_request_epoch (capture_request_epoch),
    .capture_status        (capture_status),
    .abort_request         (abort_request),
    .pop_request           (pop_request),
    .slot_mask             (slot_mask),
    .num_bins              (num_bins),
    .doppler_first         (doppler_first),
    .doppler_step          (doppler_step),
    .pow_shift             (pow_shift),
    .sched_fwd             (sched_fwd),
    .sched_inv             (sched_inv),
    .gain                  (gain),
    .reacq_mode            (reacq_mode),
    .reacq_num_bins        (reacq_num_bins),
    .reacq_doppler_step    (reacq_doppler_step),
    .table_reset           (table_reset),
    .table_request         (table_request),
    .table_write           (table_write),
    .table_address         (table_address),
    .table_write_data      (table_write_data),
    .table_done            (table_done),
    .table_read_data       (table_read_data),
    .table_walk            (table_walk),
    .table_busy            (table_busy),
    .capture_arm           (capture_arm),
    .capture_offset        (capture_offset),
    .capture_mask          (capture_mask),
    .capture_abort         (scheduler_abort),
    .capture_done          (capture_done & band_advanced),
    .requant_overflow      (requant_overflow),
    .capture_gain          (capture_gain),
    .event_capture_invalid (event_capture_invalid),
    .snapshot_write        (|(snap_write_enable & band_advanced)),
    .capture_start         (capture_start),
    .correlator_start      (correlator_start),
    .correlator_ready      (correlator_ready),
    .correlator_slot       (correlator_slot),
    .search_num_bins       (search_num_bins),
    .search_doppler_first  (search_doppler_first),
    .search_doppler_step   (search_doppler_step),
    .search_pow_shift      (search_pow_shift),
    .search_sched_fwd      (search_sched_fwd),
    .search_sched_inv      (search_sched_inv),
    .search_reacq          (search_reacq),
    .search_reacq_step     (search_reacq_step),
    .window_word           (window_word),
    .window_code_load      (window_code_load),
    .window_first_load     (window_first_load),
    .window_clear          (window_clear),
    .result_valid          (result_valid),
    .result_slot           (result_slot),
    .result_peak           (result_peak),
    .result_phase          (result_phase),
    .result_bin            (result_bin),
    .result_noise          (result_noise),
    .result_window         (result_window),
    .result_flags          (result_flags),
    .correlator_busy       (correlator_busy),
    .state_code            (scheduler_state),
    .idle                  (scheduler_idle),
    .capture_epoch         (capture_epoch),
    .result_count          (result_count),
    .head_slot             (head_slot),
    .head_flags            (head_flags),
    .head_epoch            (head_epoch),
    .head_peak             (head_peak),
    .head_phase            (head_phase),
    .head_bin              (head_bin),
    .head_noise            (head_noise),
    .head_window           (head_window)
  );

  // Flag events
  logic [1:0][5:0] band_events;
  logic [25:0]     overflow_events;

  always_comb begin
    for (int band = 0; band < BANDS; band++)
      band_events[band] = {event_capture_invalid[band], event_capture_changed[band], event_margin_low[band],
                           event_overflow[band], event_index_slip[band], event_clock_lost[band]};
  end

  assign overflow_events = {power_overflow, inv_overflow, code_overflow, fwd_overflow,
                            farrow_overflow[1] & band_advanced[1], mixer_overflow[1] & band_advanced[1],
                            farrow_overflow[0] & band_advanced[0], mixer_overflow[0] & band_advanced[0],
                            fft_overflow[1] & {3{band_advanced[1]}}, 1'b0,
                            fft_overflow[0] & {3{band_advanced[0]}}, 1'b0};

  // Register file
  capraia_registers #(
    .SNAP_READ_LATENCY (SNAP_READ_LATENCY)
  ) u_registers (
    .clk                   (clk),
    .cfg_clk               (cfg_clk),
    .cfg_enable            (cfg_enable),
    .reset_n               (reset_n),
    .reg_request           (reg_request),
    .reg_write             (reg_write),
    .reg_address           (reg_address),
    .reg_write_data        (reg_write_data),
    .reg_acknowledge       (reg_acknowledge),
    .reg_read_data         (reg_read_data),
    .reg_status            (reg_status),
    .epoch_number          (epoch_number),
    .band_state            (band_state),
    .restart_epoch         (restart_epoch),
    .link_trained          (link_trained),
    .link_clock_lost       (link_clock_lost),
    .link_status           (link_status),
    .clock_loss_count      (clock_loss_count),
    .slip_count            (slip_count),
    .scheduler_state       (scheduler_state),
    .scheduler_idle        (scheduler_idle),
    .capture_epoch         (capture_epoch),
    .result_count          (result_count),
    .head_slot             (head_slot),
    .head_flags            (head_flags),
    .head_epoch            (head_epoch),
    .head_peak             (head_peak),
    .head_phase            (head_phase),
    .head_bin              (head_bin),
    .head_noise            (head_noise),
    .head_window           (head_window),
    .table_walk            (table_walk),
    .table_busy            (table_busy),
    .clip_count            (clip_count),
    .band_events           (band_events),
    .overflow_events       (overflow_events),
    .requant_events        (requant_overflow),
    .flags_pending         (flags_pending),
    .slot_mask             (slot_mask),
    .num_bins              (num_bins),
    .doppler_first         (doppler_first),
    .doppler_step          (doppler_step),
    .pow_shift             (pow_shift),
    .sched_chan            (sched_chan),
    .sched_fwd             (sched_fwd),
    .sched_inv             (sched_inv),
    .freq                  (freq),
    .bias_phase            (bias_phase),
    .bias_delay            (bias_delay),
    .gain                  (gain),
    .bin_map               (bin_map),
    .reacq_mode            (reacq_mode),
    .reacq_num_bins        (reacq_num_bins),
    .reacq_doppler_step    (reacq_doppler_step),
    .table_reset           (table_reset),
    .capture_request       (capture_request),
    .capture_request_epoch (capture_request_epoch),
    .capture_status        (capture_status),
    .abort_request         (abort_request),
    .pop_request           (pop_request),
    .restart_request       (host_restart),
    .retrain_request       (host_retrain),
    .epoch_align_request   (epoch_align_request),
    .epoch_align_cycles    (epoch_align_cycles),
    .soft_reset            (soft_reset),
    .snap_read_active      (host_read_active),
    .snap_read_enable      (host_read_enable),
    .snap_read_slot        (host_read_slot),
    .snap_read_address     (host_read_address),
    .snap_read_data        (snap_read_data),
    .external_select       (external_select),
    .external_write        (external_write),
    .external_address      (external_address),
    .external_write_data   (external_write_data),
    .external_read_data    (external_read_data),
    .external_error        (external_error),
    .table_request         (table_request),
    .table_write           (table_write),
    .table_address         (table_address),
    .table_write_data      (table_write_data),
    .table_done            (table_done),
    .table_read_data       (table_read_data)
  );

  // Bridges keep writing while a band is armed, because the restart needs the
  // epoch mark. The level is registered because it crosses into clk_fe.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      band_running <= '0;
    else
      for (int band = 0; band < BANDS; band++)
        band_running[band] <= band_state[band] != BAND_HELD;
  end

  // Trace trigger on the first cycle of any overflow or clock loss. Requantizer
  // clipping is left out, because the gain rule keeps it in every capture.
  logic trigger_source;
  logic trigger_source_previous;

  assign trigger_source = overflow_events != '0 || event_overflow != '0 || event_clock_lost != '0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      trigger_source_previous <= 1'b0;
      trigger                 <= 1'b0;
    end else begin
      trigger_source_previous <= trigger_source;
      trigger                 <= trigger_source && !trigger_source_previous;
    end
  end

  assign status_leds = {flags_pending, |(capturing & band_advanced), running};

  assign trace_restart_epoch = restart_epoch;

endmodule
