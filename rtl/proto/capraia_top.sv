// Prototype top level

module capraia_top #(
  parameter int TRACE_ROWS = 8192,
  parameter int TRACE_CAS_LATENCY = 3
) (
  input  logic        clk_ref_pin,
  input  logic        reset_button_n,

  input  logic        fe_l1_clock,
  input  logic [3:0]  fe_l1_data,
  output logic        fe_l1_training_request,
  input  logic        fe_l2_clock,
  input  logic [3:0]  fe_l2_data,
  output logic        fe_l2_training_request,

  input  logic        usb_clkout,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  output logic [3:0]  led,
  output logic        trigger_out,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  inout  wire  [31:0] sdram_dq,
  output logic [3:0]  sdram_dqm
);

  // Clocks
  logic clk_ref;
  logic clk_engine;
  logic clk_sdram;
  logic clk_sdram_shifted;
  logic clk_usb;
  logic [1:0] clk_fe;
  logic engine_locked;
  logic sdram_locked;

  assign clk_ref = clk_ref_pin;
  assign clk_usb = usb_clkout;
  assign clk_fe = {fe_l2_clock, fe_l1_clock};

  capraia_pll_engine u_pll_engine (
    .clk_ref    (clk_ref),
    .clk_engine (clk_engine),
    .locked     (engine_locked)
  );

  capraia_pll_sdram u_pll_sdram (
    .clk_ref           (clk_ref),
    .clk_sdram         (clk_sdram),
    .clk_sdram_shifted (clk_sdram_shifted),
    .locked            (sdram_locked)
  );

  // Resets, one per domain
  logic soft_reset;
  logic [2:0] soft_hold = '0;
  logic engine_reset_n;
  logic sdram_reset_n;
  logic usb_reset_n;
  logic [1:0] fe_reset_n;

  // Stretch the engine's soft reset pulse. The counter has no reset because
  // it drives the reset of its own domain.
  always_ff @(posedge clk_engine) begin
    if (soft_reset)
      soft_hold <= 3'd7;
    else if (soft_hold != '0)
      soft_hold <= soft_hold - 3'd1;
  end

  logic engine_reset_local_n;
  logic engine_reset_global;

  capraia_reset_sync u_engine_reset (
    .clk           (clk_engine),
    .async_reset_n (reset_button_n & engine_locked & soft_hold == '0),
    .reset_n       (engine_reset_local_n)
  );

  // Carry the engine reset on a primary clock network. It reaches about
  // 9,500 flip-flops across the die, which would otherwise take a large
  // share of the general routing. The net is active high so that the
  // flip-flops' reset inputs take it without an inverter in the fabric.
  // The host bridge takes the synchronizer's own output instead, because it
  // also carries the reset into clk_usb, where it must arrive as early as the
  // reset of the register file.
  DCCA u_engine_reset_global (
    .CLKI (~engine_reset_local_n),
    .CE   (1'b1),
    .CLKO (engine_reset_global)
  );

  assign engine_reset_n = ~engine_reset_global;

  // Assert the clk_sdram reset at clock edges as well as release it there,
  // because the SDRAM pin registers take the command stage at every edge and
  // must never see it cleared between two. While PLL B is out of lock the
  // reset waits for clock edges.
  capraia_sync2 u_sdram_reset (
    .clk      (clk_sdram),
    .reset_n  (1'b1),
    .data_in  (reset_button_n & sdram_locked),
    .data_out (sdram_reset_n)
  );

  capraia_reset_sync u_usb_reset (
    .clk           (clk_usb),
    .async_reset_n (reset_button_n),
    .reset_n       (usb_reset_n)
  );

  for (genvar band = 0; band < 2; band++) begin : g_fe_reset
    capraia_reset_sync u_fe_reset (
      .clk           (clk_fe[band]),
      .async_reset_n (reset_button_n),
      .reset_n       (fe_reset_n[band])
    );
  end

  // Reference epoch
  logic        epoch_level;
  logic        epoch_early_level;
  logic        group_marker;
  logic        reference_toggle;
  logic [15:0] reference_epoch_number;
  logic        epoch_tick;
  logic [15:0] epoch_number;
  logic        epoch_align_request;
  logic [2:0]  epoch_align_cycles;

  capraia_epoch_counter u_epoch (
    .clk_ref             (clk_ref),
    .epoch_level         (epoch_level),
    .epoch_early_level   (epoch_early_level),
    .group_marker        (group_marker),
    .reference_toggle    (reference_toggle),
    .epoch_number        (reference_epoch_number),
    .clk_engine          (clk_engine),
    .engine_reset_n      (engine_reset_n),
    .align_request       (epoch_align_request),
    .align_cycles        (epoch_align_cycles),
    .epoch_tick          (epoch_tick),
    .engine_epoch_number (epoch_number)
  );

  // Receivers and speed bridges
  logic [1:0][3:0]  fe_data;
  logic [1:0]       training_request;
  logic [1:0]       band_running;
  logic [1:0]       retrain_request;
  logic [1:0]       sample_valid;
  logic [1:0][7:0]  sample_i;
  logic [1:0][7:0]  sample_q;
  logic [1:0]       sample_epoch;
  logic [1:0][15:0] sample_epoch_number;
  logic [1:0]       link_trained;
  logic [1:0]       link_clock_lost;
  logic [1:0]       link_overflow;
  logic [1:0]       link_slip;
  logic [1:0]       link_margin_low;
  logic [1:0]       link_capture_changed;
  logic [1:0][31:0] link_status;

  assign fe_data = {fe_l2_data, fe_l1_data};
  assign fe_l1_training_request = training_request[0];
  assign fe_l2_training_request = training_request[1];

  for (genvar band = 0; band < 2; band++) begin : g_band
    logic        valid;
    logic [7:0]  i_value;
    logic [7:0]  q_value;
    logic        epoch;
    logic [15:0] number;
    logic        trained;
    logic        slip;
    logic        margin_low;
    logic        capture_changed;
    logic        capture_falling;
    logic        capture_early;
    logic [7:0]  margin;
    logic [5:0]  epoch_cycle;
    logic [6:0]  tap_pair0;
    logic        retrain;

    capraia_receiver #(.BAND(band)) u_receiver (
      .clk_fe                 (clk_fe[band]),
      .reset_n                (fe_reset_n[band]),
      .data_pins              (fe_data[band]),
      .training_request       (training_request[band]),
      .epoch_level            (epoch_level),
      .epoch_early_level      (epoch_early_level),
      .group_marker           (group_marker),
      .reference_toggle       (reference_toggle),
      .reference_epoch_number (reference_epoch_number),
      .retrain                (retrain),
      .sample_valid           (valid),
      .sample_i               (i_value),
      .sample_q               (q_value),
      .sample_epoch           (epoch),
      .epoch_number           (number),
      .trained                (trained),
      .slip                   (slip),
      .margin_low             (margin_low),
      .capture_changed        (capture_changed),
      .capture_falling        (capture_falling),
      .capture_early          (capture_early),
      .margin                 (margin),
      .epoch_cycle            (epoch_cycle),
      .tap_pair0              (tap_pair0)
    );

    capraia_speed_bridge u_bridge (
      .clk_fe               (clk_fe[band]),
      .fe_reset_n           (fe_reset_n[band]),
      .sample_valid         (valid),
      .sample_i             (i_value),
      .sample_q             (q_value),
      .sample_epoch         (epoch),
      .sample_epoch_number  (number),
      .trained              (trained),
      .training_request     (training_request[band]),
      .slip                 (slip),
      .margin_low           (margin_low),
      .capture_changed      (capture_changed),
      .capture_falling      (capture_falling),
      .capture_early        (capture_early),
      .margin               (margin),
      .epoch_cycle          (epoch_cycle),
      .tap_pair0            (tap_pair0),
      .retrain              (retrain),
      .clk_engine           (clk_engine),
      .engine_reset_n       (engine_reset_n),
      .band_running         (band_running[band]),
      .retrain_request      (retrain_request[band] | soft_reset),
      .out_valid            (sample_valid[band]),
      .out_i                (sample_i[band]),
      .out_q                (sample_q[band]),
      .out_epoch            (sample_epoch[band]),
      .out_epoch_number     (sample_epoch_number[band]),
      .link_trained         (link_trained[band]),
      .link_clock_lost      (link_clock_lost[band]),
      .link_overflow        (link_overflow[band]),
      .link_slip            (link_slip[band]),
      .link_margin_low      (link_margin_low[band]),
      .link_capture_changed (link_capture_changed[band]),
      .link_status          (link_status[band])
    );
  end

  // Host bridge
  logic [7:0]  usb_data_in;
  logic        usb_rxf_n_in;
  logic        usb_txe_n_in;
  logic [7:0]  usb_data_out;
  logic        usb_drive;
  logic        usb_rd_n_out;
  logic        usb_wr_n_out;
  logic        usb_oe_n_out;
  logic        usb_siwu_n_out;
  logic        cfg_clk;
  logic        cfg_enable;
  logic        reg_request;
  logic        reg_write;
  logic [11:0] reg_address;
  logic [31:0] reg_write_data;
  logic        reg_acknowledge;
  logic [31:0] reg_read_data;
  logic [7:0]  reg_status;
  logic        dump_request_valid;
  logic        dump_request_ready;
  logic [23:0] dump_address;
  logic [24:0] dump_length;
  logic        dump_response_valid;
  logic        dump_response_accepted;
  logic        dump_link_up;
  logic        dump_busy;
  logic        dump_valid;
  logic [31:0] dump_data;
  logic        dump_take;

  capraia_usb_io u_usb_io (
    .clk_usb     (clk_usb),
    .usb_reset_n (usb_reset_n),
    .usb_data   (usb_data),
    .usb_rxf_n  (usb_rxf_n),
    .usb_txe_n  (usb_txe_n),
    .usb_rd_n   (usb_rd_n),
    .usb_wr_n   (usb_wr_n),
    .usb_oe_n   (usb_oe_n),
    .usb_siwu_n (usb_siwu_n),
    .data_in    (usb_data_in),
    .rxf_n_in   (usb_rxf_n_in),
    .txe_n_in   (usb_txe_n_in),
    .data_out   (usb_data_out),
    .drive      (usb_drive),
    .rd_n       (usb_rd_n_out),
    .wr_n       (usb_wr_n_out),
    .oe_n       (usb_oe_n_out),
    .siwu_n     (usb_siwu_n_out)
  );

  capraia_host_bridge u_host_bridge (
    .clk_usb                (clk_usb),
    .usb_reset_n            (usb_reset_n),
    .data_in                (usb_data_in),
    .rxf_n_in               (usb_rxf_n_in),
    .txe_n_in               (usb_txe_n_in),
    .data_out               (usb_data_out),
    .drive                  (usb_drive),
    .rd_strobe_n            (usb_rd_n_out),
    .wr_strobe_n            (usb_wr_n_out),
    .oe_strobe_n            (usb_oe_n_out),
    .siwu_strobe_n          (usb_siwu_n_out),
    .cfg_clk                (cfg_clk),
    .cfg_enable             (cfg_enable),
    .cfg_reset_n            (engine_reset_local_n),
    .reg_request            (reg_request),
    .reg_write              (reg_write),
    .reg_address            (reg_address),
    .reg_write_data         (reg_write_data),
    .reg_acknowledge        (reg_acknowledge),
    .reg_read_data          (reg_read_data),
    .reg_status             (reg_status),
    .dump_request_valid     (dump_request_valid),
    .dump_request_ready     (dump_request_ready),
    .dump_address           (dump_address),
    .dump_length            (dump_length),
    .dump_response_valid    (dump_response_valid),
    .dump_response_accepted (dump_response_accepted),
    .dump_link_up           (dump_link_up),
    .dump_busy              (dump_busy),
    .dump_valid             (dump_valid),
    .dump_data              (dump_data),
    .dump_take              (dump_take)
  );

  // Engine
  logic [3:0]  status_leds;
  logic        trigger;
  logic        external_select;
  logic        external_write;
  logic [3:0]  external_address;
  logic [31:0] external_write_data;
  logic [31:0] external_read_data;
  logic        external_error;
  logic        capture_start;
  logic [1:0]       trace_running;
  logic [1:0]       trace_indexed;
  logic [1:0][5:0]  trace_causes;
  logic [1:0][15:0] trace_mark_right;
  logic [1:0][15:0] trace_restart_epoch;

  capraia_engine u_engine (
    .clk                  (clk_engine),
    .reset_n              (engine_reset_n),
    .test_enable          (1'b0),
    .sample_valid         (sample_valid),
    .sample_i             (sample_i),
    .sample_q             (sample_q),
    .sample_epoch         (sample_epoch),
    .sample_epoch_number  (sample_epoch_number),
    .link_trained         (link_trained),
    .link_clock_lost      (link_clock_lost),
    .link_overflow        (link_overflow),
    .link_slip            (link_slip),
    .link_margin_low      (link_margin_low),
    .link_capture_changed (link_capture_changed),
    .link_status          (link_status),
    .band_running         (band_running),
    .retrain_request      (retrain_request),
    .epoch_tick           (epoch_tick),
    .epoch_number         (epoch_number),
    .epoch_align_request  (epoch_align_request),
    .epoch_align_cycles   (epoch_align_cycles),
    .cfg_clk              (cfg_clk),
    .cfg_enable           (cfg_enable),
    .reg_request          (reg_request),
    .reg_write            (reg_write),
    .reg_address          (reg_address),
    .reg_write_data       (reg_write_data),
    .reg_acknowledge      (reg_acknowledge),
    .reg_read_data        (reg_read_data),
    .reg_status           (reg_status),
    .external_select      (external_select),
    .external_write       (external_write),
    .external_address     (external_address),
    .external_write_data  (external_write_data),
    .external_read_data   (external_read_data),
    .external_error       (external_error),
    .capture_start        (capture_start),
    .soft_reset           (soft_reset),
    .status_leds          (status_leds),
    .trigger              (trigger),
    .trace_running        (trace_running),
    .trace_indexed        (trace_indexed),
    .trace_causes         (trace_causes),
    .trace_mark_right     (trace_mark_right),
    .trace_restart_epoch  (trace_restart_epoch)
  );

  // Board outputs
  always_ff @(posedge clk_engine or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      led <= '0;
      trigger_out <= 1'b0;
    end else begin
      led <= status_leds;
      trigger_out <= trigger;
    end
  end

  // Raw-sample trace
  capraia_trace #(
    .ROWS        (TRACE_ROWS),
    .CAS_LATENCY (TRACE_CAS_LATENCY)
  ) u_trace (
    .clk_engine             (clk_engine),
    .engine_reset_n         (engine_reset_n),
    .sample_valid           (sample_valid),
    .sample_i               (sample_i),
    .sample_q               (sample_q),
    .sample_epoch           (sample_epoch),
    .sample_epoch_number    (sample_epoch_number),
    .band_running           (trace_running),
    .band_indexed           (trace_indexed),
    .band_causes            (trace_causes),
    .band_mark_right        (trace_mark_right),
    .band_restart_epoch     (trace_restart_epoch),
    .capture_start          (capture_start),
    .clock_lost             (link_clock_lost),
    .overflow_event         (trigger),
    .register_select        (external_select),
    .register_write         (external_write),
    .register_address       (external_address),
    .register_write_data    (external_write_data),
    .register_read_data     (external_read_data),
    .register_error         (external_error),
    .clk_sdram              (clk_sdram),
    .sdram_reset_n          (sdram_reset_n),
    .sdram_cke              (sdram_cke),
    .sdram_cs_n             (sdram_cs_n),
    .sdram_ras_n            (sdram_ras_n),
    .sdram_cas_n            (sdram_cas_n),
    .sdram_we_n             (sdram_we_n),
    .sdram_ba               (sdram_ba),
    .sdram_a                (sdram_a),
    .sdram_dq               (sdram_dq),
    .sdram_dqm              (sdram_dqm),
    .clk_usb                (clk_usb),
    .usb_reset_n            (usb_reset_n),
    .dump_request_valid     (dump_request_valid),
    .dump_request_ready     (dump_request_ready),
    .dump_address           (dump_address),
    .dump_length            (dump_length),
    .dump_response_valid    (dump_response_valid),
    .dump_response_accepted (dump_response_accepted),
    .dump_link_up           (dump_link_up),
    .dump_busy              (dump_busy),
    .dump_valid             (dump_valid),
    .dump_data              (dump_data),
    .dump_take              (dump_take),
    .dump_byte              (),
    .dump_byte_take         (1'b0)
  );

  // Forward the shifted clock to the SDRAM through an output DDR register
  ODDRX1F u_sdram_clock (
    .SCLK (clk_sdram_shifted),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (sdram_clk)
  );

endmodule
