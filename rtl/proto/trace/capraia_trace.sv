// Raw-sample trace

module capraia_trace #(
  parameter int ROWS = 8192,
  parameter int CAS_LATENCY = 3,
  parameter int POWER_UP_CYCLES = 20000,
  parameter int REFRESH_CYCLES = 780,
  parameter int STALL_CYCLES = 65536,
  parameter int T_RCD = 2,
  parameter int T_RP = 2,
  parameter int T_RAS = 5,
  parameter int T_RC = 7,
  parameter int T_WR = 2,
  parameter int T_RFC = 7,
  parameter int T_MRD = 2
) (
  // Engine side, clk_engine
  input  logic             clk_engine,
  input  logic             engine_reset_n,
  input  logic [1:0]       sample_valid,
  input  logic [1:0][7:0]  sample_i,
  input  logic [1:0][7:0]  sample_q,
  input  logic [1:0]       sample_epoch,
  input  logic [1:0][15:0] sample_epoch_number,
  input  logic [1:0]       band_running,
  input  logic [1:0]       band_indexed,
  input  logic [1:0][5:0]  band_causes,
  input  logic [1:0][15:0] band_mark_right,
  input  logic [1:0][15:0] band_restart_epoch,
  input  logic             capture_start,
  input  logic [1:0]       clock_lost,
  input  logic             overflow_event,

  // Register port, clk_engine
  input  logic             register_select,
  input  logic             register_write,
  input  logic [3:0]       register_address,
  input  logic [31:0]      register_write_data,
  output logic [31:0]      register_read_data,
  output logic             register_error,

  // SDRAM, clk_sdram
  input  logic             clk_sdram,
  input  logic             sdram_reset_n,
  output logic             sdram_cke,
  output logic             sdram_cs_n,
  output logic             sdram_ras_n,
  output logic             sdram_cas_n,
  output logic             sdram_we_n,
  output logic [1:0]       sdram_ba,
  output logic [12:0]      sdram_a,
  inout  wire  [31:0]      sdram_dq,
  output logic [3:0]       sdram_dqm,

  // Dump port, clk_usb
  input  logic             clk_usb,
  input  logic             usb_reset_n,
  input  logic             dump_request_valid,
  output logic             dump_request_ready,
  input  logic [23:0]      dump_address,
  input  logic [24:0]      dump_length,
  output logic             dump_response_valid,
  output logic             dump_response_accepted,
  output logic             dump_link_up,
  output logic             dump_busy,
  output logic             dump_valid,
  output logic [31:0]      dump_data,
  input  logic             dump_take,
  output logic [7:0]       dump_byte,
  input  logic             dump_byte_take
);

  localparam int ADDRESS_WIDTH = 11 + $clog2(ROWS);
  localparam int MEMORY_WORDS = ROWS * 2048;
  localparam int L2_WORDS = MEMORY_WORDS / 64 * 28;
  localparam int LEVEL_WIDTH = 11;

  localparam logic [2:0] STATE_IDLE      = 3'd0;
  localparam logic [2:0] STATE_STARTING  = 3'd1;
  localparam logic [2:0] STATE_RECORDING = 3'd2;
  localparam logic [2:0] STATE_TRIGGERED = 3'd3;
  localparam logic [2:0] STATE_STOPPING  = 3'd4;
  localparam logic [2:0] STATE_STOPPED   = 3'd5;

  localparam logic [1:0] RECORD_IDLE    = 2'b00;
  localparam logic [1:0] RECORD_RUNNING = 2'b01;
  localparam logic [1:0] RECORD_STOPPED = 2'b11;

  localparam logic [3:0] REGISTER_CONTROL         = 4'h0;
  localparam logic [3:0] REGISTER_STATUS          = 4'h1;
  localparam logic [3:0] REGISTER_TRIGGER_MASK    = 4'h2;
  localparam logic [3:0] REGISTER_POST_LENGTH     = 4'h3;
  localparam logic [3:0] REGISTER_STOP_L1         = 4'h4;
  localparam logic [3:0] REGISTER_STOP_L2         = 4'h5;
  localparam logic [3:0] REGISTER_TRIGGER_L1      = 4'h6;
  localparam logic [3:0] REGISTER_TRIGGER_L2      = 4'h7;

  // Band FIFOs, clk_engine to clk_sdram
  logic [1:0]                  entry_write;
  logic [1:0][35:0]            entry;
  logic [1:0]                  entry_full;
  logic [1:0]                  band_write_ready;
  logic [1:0]                  band_read_ready;
  logic [1:0]                  band_valid;
  logic [1:0][35:0]            band_entry;
  logic [1:0]                  band_take;
  logic [1:0][LEVEL_WIDTH-1:0] band_level;

  for (genvar band = 0; band < 2; band++) begin : g_band_fifo
    capraia_trace_fifo #(
      .WIDTH           (36),
      .DEPTH           (512),
      .READ_SYNC_RESET (1'b1)
    ) u_fifo (
      .write_clk     (clk_engine),
      .write_reset_n (engine_reset_n),
      .write_ready   (band_write_ready[band]),
      .write_enable  (entry_write[band]),
      .write_data    (entry[band]),
      .full          (entry_full[band]),
      .write_level   (),
      .read_clk      (clk_sdram),
      .read_reset_n  (sdram_reset_n),
      .read_ready    (band_read_ready[band]),
      .read_valid    (band_valid[band]),
      .read_data     (band_entry[band]),
      .read_take     (band_take[band]),
      .read_level    (band_level[band])
    );
  end

  // Dump FIFO, clk_sdram to clk_usb
  logic        dump_write_ready;
  logic        dump_read_ready;
  logic        dump_write;
  logic [31:0] dump_write_data;
  logic [9:0]  dump_level;
  logic        dump_fifo_valid;
  logic [31:0] dump_fifo_data;
  logic        dump_fifo_take;

  capraia_trace_fifo #(
    .WIDTH            (32),
    .DEPTH            (512),
    .WRITE_SYNC_RESET (1'b1)
  ) u_dump_fifo (
    .write_clk     (clk_sdram),
    .write_reset_n (sdram_reset_n),
    .write_ready   (dump_write_ready),
    .write_enable  (dump_write),
    .write_data    (dump_write_data),
    .full          (),
    .write_level   (dump_level),
    .read_clk      (clk_usb),
    .read_reset_n  (usb_reset_n),
    .read_ready    (dump_read_ready),
    .read_valid    (dump_fifo_valid),
    .read_data     (dump_fifo_data),
    .read_take     (dump_fifo_take),
    .read_level    ()
  );

  // Engine-side control
  logic [2:0]                    state;
  logic                          run_request;
  logic [1:0]                    record_state;
  logic [1:0]                    record_state_seen;
  logic                          link_up;
  logic                          init_done;
  logic                          init_seen;
  logic                          aborted;
  logic [1:0]                    overflow_seen;
  logic [1:0]                    band_overflow;
  logic [1:0]                    band_done;
  logic [4:0]                    trigger_source;
  logic [3:0]                    trigger_mask;
  logic [23:0]                   post_length;
  logic [23:0]                   post_armed;
  logic [1:0][ADDRESS_WIDTH-1:0] stop_address;
  logic [1:0][ADDRESS_WIDTH-1:0] trigger_address;
  logic [1:0]                    wrapped;
  logic [1:0][23:0]              stop_held;
  logic [1:0][23:0]              trigger_held;
  logic [1:0]                    wrapped_held;

  capraia_sync2 #(.WIDTH(2)) u_record_state_sync (
    .clk      (clk_engine),
    .reset_n  (engine_reset_n),
    .data_in  (record_state),
    .data_out (record_state_seen)
  );

  capraia_sync2 u_init_sync (
    .clk      (clk_engine),
    .reset_n  (engine_reset_n),
    .data_in  (init_done),
    .data_out (init_seen)
  );

  assign link_up = band_write_ready == 2'b11;

  // Register writes
  logic write_control;
  logic start_command;
  logic host_trigger;
  logic stop_command;

  assign write_control = register_select && register_write && register_address == REGISTER_CONTROL;
  assign start_command = write_control && register_write_data[0];
  assign host_trigger = write_control && register_write_data[1];
  assign stop_command = write_control && register_write_data[2];

  always_ff @(posedge clk_engine or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      trigger_mask <= '0;
      post_length <= 24'(L2_WORDS / 2);
    end else if (register_select && register_write) begin
      if (register_address == REGISTER_TRIGGER_MASK)
        trigger_mask <= register_write_data[3:0];
      if (register_address == REGISTER_POST_LENGTH)
        post_length <= register_write_data[23:0];
    end
  end

  // Trigger sources, taken on their rising edges
  logic [3:0] source_level;
  logic [3:0] source_previous;
  logic [4:0] source_now;
  logic       trigger_now;
  logic       recording;

  assign source_level = {overflow_event, clock_lost, capture_start};
  assign source_now = {source_level & ~source_previous & trigger_mask, host_trigger};
  assign trigger_now = state == STATE_RECORDING && source_now != '0;
  assign recording = state == STATE_RECORDING || state == STATE_TRIGGERED;

  always_ff @(posedge clk_engine or negedge engine_reset_n) begin
    if (!engine_reset_n)
      source_previous <= '0;
    else
      source_previous <= source_level;
  end

  // Recording sequence
  always_ff @(posedge clk_engine or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      state <= STATE_IDLE;
      run_request <= 1'b0;
      aborted <= 1'b0;
      overflow_seen <= '0;
      trigger_source <= '0;
      post_armed <= '0;
      stop_held <= '0;
      trigger_held <= '0;
      wrapped_held <= '0;
    end else begin
      overflow_seen <= overflow_seen | band_overflow;
      case (state)
        STATE_IDLE, STATE_STOPPED: begin
          if (start_command) begin
            state <= STATE_STARTING;
            run_request <= 1'b1;
            aborted <= 1'b0;
            overflow_seen <= '0;
            trigger_source <= '0;
            post_armed <= post_length;
            stop_held <= '0;
            trigger_held <= '0;
            wrapped_held <= '0;
          end
        end

        STATE_STARTING: begin
          if (link_up && record_state_seen == RECORD_RUNNING)
            state <= STATE_RECORDING;
        end

        STATE_RECORDING, STATE_TRIGGERED: begin
          if (trigger_now) begin
            state <= STATE_TRIGGERED;
            trigger_source <= source_now;
          end
          if (band_done == 2'b11) begin
            state <= STATE_STOPPING;
            run_request <= 1'b0;
          end
        end

        default: begin
          if (record_state_seen == RECORD_STOPPED) begin
            state <= STATE_STOPPED;
            for (int band = 0; band < 2; band++) begin
              stop_held[band] <= 24'(stop_address[band]);
              trigger_held[band] <= 24'(trigger_address[band]);
            end
            wrapped_held <= wrapped;
          end
        end
      endcase

      // Abandon the recording if the SDRAM side was reset under it
      if ((recording || state == STATE_STOPPING) && (!link_up || record_state_seen == RECORD_IDLE)) begin
        state <= STATE_IDLE;
        run_request <= 1'b0;
        aborted <= 1'b1;
      end
    end
  end

  // Register the samples and the recording controls once, so that they line
  // up with the band state, which the band control registers from the same
  // bridge sample
  logic [1:0]       tap_valid;
  logic [1:0][7:0]  tap_i;
  logic [1:0][7:0]  tap_q;
  logic [1:0]       tap_epoch;
  logic [1:0][15:0] tap_epoch_number;
  logic             tap_record;
  logic             tap_trigger;
  logic             tap_stop;

  always_ff @(posedge clk_engine or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      tap_valid <= '0;
      tap_i <= '0;
      tap_q <= '0;
      tap_epoch <= '0;
      tap_epoch_number <= '0;
      tap_record <= 1'b0;
      tap_trigger <= 1'b0;
      tap_stop <= 1'b0;
    end else begin
      tap_valid <= sample_valid;
      tap_i <= sample_i;
      tap_q <= sample_q;
      tap_epoch <= sample_epoch;
      tap_epoch_number <= sample_epoch_number;
      tap_record <= recording;
      tap_trigger <= trigger_now;
      tap_stop <= stop_command && recording;
    end
  end

  // Packers
  for (genvar band = 0; band < 2; band++) begin : g_packer
    capraia_trace_packer #(
      .STALL_CYCLES (STALL_CYCLES)
    ) u_packer (
      .clk                 (clk_engine),
      .reset_n             (engine_reset_n),
      .sample_valid        (tap_valid[band]),
      .sample_i            (tap_i[band]),
      .sample_q            (tap_q[band]),
      .sample_epoch        (tap_epoch[band]),
      .sample_epoch_number (tap_epoch_number[band]),
      .band_running        (band_running[band]),
      .band_indexed        (band_indexed[band]),
      .band_causes         (band_causes[band]),
      .band_mark_right     (band_mark_right[band]),
      .band_restart_epoch  (band_restart_epoch[band]),
      .record              (tap_record),
      .trigger             (tap_trigger),
      .stop                (tap_stop),
      .post_length         (post_armed),
      .done                (band_done[band]),
      .overflow            (band_overflow[band]),
      .entry_write         (entry_write[band]),
      .entry               (entry[band]),
      .entry_full          (entry_full[band])
    );
  end

  // Register reads
  always_comb begin
    register_read_data = '0;
    register_error = 1'b0;
    case (register_address)
      REGISTER_CONTROL:      register_read_data = '0;
      REGISTER_STATUS: begin
        register_read_data = {15'd0, init_seen, 3'd0, trigger_source, overflow_seen, wrapped_held,
                              aborted, state};
        register_error = register_write;
      end
      REGISTER_TRIGGER_MASK: register_read_data = {28'd0, trigger_mask};
      REGISTER_POST_LENGTH:  register_read_data = {8'd0, post_length};
      REGISTER_STOP_L1,
      REGISTER_STOP_L2: begin
        register_read_data = {8'd0, stop_held[register_address[0]]};
        register_error = register_write;
      end
      REGISTER_TRIGGER_L1,
      REGISTER_TRIGGER_L2: begin
        register_read_data = {8'd0, trigger_held[register_address[0]]};
        register_error = register_write;
      end
      default:               register_error = 1'b1;
    endcase
    register_error = register_error && register_select;
  end

  // SDRAM controller
  logic        dump_request;
  logic [23:0] dump_start;
  logic [24:0] dump_words;
  logic        dump_acknowledge;
  logic        dump_accepted;

  capraia_trace_sdram #(
    .ROWS            (ROWS),
    .CAS_LATENCY     (CAS_LATENCY),
    .POWER_UP_CYCLES (POWER_UP_CYCLES),
    .REFRESH_CYCLES  (REFRESH_CYCLES),
    .T_RCD           (T_RCD),
    .T_RP            (T_RP),
    .T_RAS           (T_RAS),
    .T_RC            (T_RC),
    .T_WR            (T_WR),
    .T_RFC           (T_RFC),
    .T_MRD           (T_MRD),
    .LEVEL_WIDTH     (LEVEL_WIDTH)
  ) u_sdram (
    .clk              (clk_sdram),
    .reset_n          (sdram_reset_n),
    .init_done        (init_done),
    .record_link_up   (band_read_ready == 2'b11),
    .band_valid       (band_valid),
    .band_entry       (band_entry),
    .band_take        (band_take),
    .band_level       (band_level),
    .run_request      (run_request),
    .record_state     (record_state),
    .stop_address     (stop_address),
    .trigger_address  (trigger_address),
    .wrapped          (wrapped),
    .dump_link_up     (dump_write_ready),
    .dump_request     (dump_request),
    .dump_start       (dump_start),
    .dump_length      (dump_words),
    .dump_acknowledge (dump_acknowledge),
    .dump_accepted    (dump_accepted),
    .dump_write       (dump_write),
    .dump_data        (dump_write_data),
    .dump_level       (dump_level),
    .sdram_cke        (sdram_cke),
    .sdram_cs_n       (sdram_cs_n),
    .sdram_ras_n      (sdram_ras_n),
    .sdram_cas_n      (sdram_cas_n),
    .sdram_we_n       (sdram_we_n),
    .sdram_ba         (sdram_ba),
    .sdram_a          (sdram_a),
    .sdram_dq         (sdram_dq),
    .sdram_dqm        (sdram_dqm)
  );

  // Dump port
  assign dump_link_up = dump_read_ready;

  capraia_trace_dump u_dump (
    .clk               (clk_usb),
    .reset_n           (usb_reset_n),
    .link_up           (dump_read_ready),
    .request_valid     (dump_request_valid),
    .request_ready     (dump_request_ready),
    .address           (dump_address),
    .length            (dump_length),
    .response_valid    (dump_response_valid),
    .response_accepted (dump_response_accepted),
    .busy              (dump_busy),
    .sdram_request     (dump_request),
    .sdram_start       (dump_start),
    .sdram_length      (dump_words),
    .sdram_acknowledge (dump_acknowledge),
    .sdram_accepted    (dump_accepted),
    .fifo_valid        (dump_fifo_valid),
    .fifo_data         (dump_fifo_data),
    .fifo_take         (dump_fifo_take),
    .dump_valid        (dump_valid),
    .dump_data         (dump_data),
    .dump_take         (dump_take),
    .dump_byte         (dump_byte),
    .dump_byte_take    (dump_byte_take)
  );

endmodule
