// Trace and SDRAM controller testbench

module tb_trace #(
  parameter int ROWS = 32,
  parameter int CAS_LATENCY = 3,
  parameter int STALL_CYCLES = 65536
);

  timeunit 1ns;
  timeprecision 1fs;

  localparam real ENGINE_PERIOD = 1000.0 / 54.0;
  localparam real SDRAM_PERIOD = 10.0;
  localparam real USB_PERIOD = 1000.0 / 60.0;
  localparam real SDRAM_CLOCK_SHIFT = 5.0;

  localparam int MEMORY_WORDS = ROWS * 2048;
  localparam int ADDRESS_WIDTH = 11 + $clog2(ROWS);
  localparam int L1_WORDS = MEMORY_WORDS / 64 * 36;
  localparam int L2_WORDS = MEMORY_WORDS / 64 * 28;
  localparam int RING_BASE [2] = '{0, L1_WORDS};
  localparam int RING_WORDS [2] = '{L1_WORDS, L2_WORDS};
  localparam int EPOCH_SAMPLES [2] = '{36000, 28000};
  localparam int RATE [2] = '{36, 28};

  localparam int STATE_IDLE = 0;
  localparam int STATE_STARTING = 1;
  localparam int STATE_RECORDING = 2;
  localparam int STATE_TRIGGERED = 3;
  localparam int STATE_STOPPED = 5;

  localparam int HEADER_GAP = 0;
  localparam int HEADER_EPOCH = 1;
  localparam int HEADER_TRIGGER = 2;
  localparam int HEADER_STOP = 3;
  localparam int SAMPLE_ITEM = -1;

  // Gap causes, bits 31:24 of word B
  localparam int CAUSE_CLOCK_LOSS = 0;
  localparam int CAUSE_INDEX_SLIP = 1;
  localparam int CAUSE_OVERFLOW = 2;
  localparam int CAUSE_RETRAIN = 3;
  localparam int CAUSE_RESTART = 4;
  localparam int CAUSE_LINK_DOWN = 5;
  localparam int CAUSE_HELD_AT_START = 6;
  localparam int CAUSE_NO_FINAL_CHECK = 7;

  // Engine cycles that the end-of-stream checks allow for the packer's own latency
  localparam int END_SLACK = 12;

  // Cycles the receiver model needs to train again after a retrain request
  localparam int RETRAIN_DELAY = 8;
  localparam int RETRAIN_CYCLES = 1500;

  // Clocks and domain resets
  logic clk_engine = 1'b0;
  logic clk_sdram = 1'b0;
  logic clk_usb = 1'b0;
  logic sdram_clock = 1'b0;
  logic engine_async_reset_n = 1'b0;
  logic sdram_async_reset_n = 1'b0;
  logic usb_async_reset_n = 1'b0;
  logic engine_reset_n;
  logic sdram_reset_n;
  logic usb_reset_n;

  always #(ENGINE_PERIOD / 2.0) clk_engine = ~clk_engine;
  always #(SDRAM_PERIOD / 2.0) clk_sdram = ~clk_sdram;
  always #(USB_PERIOD / 2.0) clk_usb = ~clk_usb;

  // The SDRAM clock pin runs 180 degrees behind clk_sdram
  initial begin
    #(SDRAM_CLOCK_SHIFT);
    forever #(SDRAM_PERIOD / 2.0) sdram_clock = ~sdram_clock;
  end

  capraia_reset_sync u_engine_reset (
    .clk           (clk_engine),
    .async_reset_n (engine_async_reset_n),
    .reset_n       (engine_reset_n)
  );

  capraia_reset_sync u_sdram_reset (
    .clk           (clk_sdram),
    .async_reset_n (sdram_async_reset_n),
    .reset_n       (sdram_reset_n)
  );

  capraia_reset_sync u_usb_reset (
    .clk           (clk_usb),
    .async_reset_n (usb_async_reset_n),
    .reset_n       (usb_reset_n)
  );

  // Engine cycle count. A sample driven after posedge k is taken at posedge
  // k + 1, and both the stimulus and the checks stamp it with k + 1.
  int cycle = 0;

  always @(posedge clk_engine)
    cycle <= cycle + 1;

  // Device under test
  logic [1:0]       sample_valid = '0;
  logic [1:0][7:0]  sample_i = '0;
  logic [1:0][7:0]  sample_q = '0;
  logic [1:0]       sample_epoch = '0;
  logic [1:0][15:0] sample_epoch_number = '0;
  logic [1:0]       band_running = '0;
  logic [1:0]       band_indexed = '0;
  logic [1:0][5:0]  band_causes = '0;
  logic [1:0][15:0] band_mark_right = '0;
  logic [1:0][15:0] band_restart_epoch = '0;
  logic             capture_start = 1'b0;
  logic [1:0]       clock_lost = '0;
  logic             overflow_event = 1'b0;
  logic             register_select = 1'b0;
  logic             register_write = 1'b0;
  logic [3:0]       register_address = '0;
  logic [31:0]      register_write_data = '0;
  logic [31:0]      register_read_data;
  logic             register_error;
  logic             sdram_cke;
  logic             sdram_cs_n;
  logic             sdram_ras_n;
  logic             sdram_cas_n;
  logic             sdram_we_n;
  logic [1:0]       sdram_ba;
  logic [12:0]      sdram_a;
  wire  [31:0]      sdram_dq;
  logic [3:0]       sdram_dqm;
  logic             dump_request_valid = 1'b0;
  logic             dump_request_ready;
  logic [23:0]      dump_address = '0;
  logic [24:0]      dump_length = '0;
  logic             dump_response_valid;
  logic             dump_response_accepted;
  logic             dump_link_up;
  logic             dump_busy;
  logic             dump_valid;
  logic [31:0]      dump_data;
  logic             dump_take = 1'b0;
  logic [7:0]       dump_byte;
  logic             dump_byte_take = 1'b0;

  capraia_trace #(
    .ROWS         (ROWS),
    .CAS_LATENCY  (CAS_LATENCY),
    .STALL_CYCLES (STALL_CYCLES)
  ) u_trace (.*);

  sdram_model #(
    .ROWS (8192)
  ) u_sdram (
    .clk   (sdram_clock),
    .cke   (sdram_cke),
    .cs_n  (sdram_cs_n),
    .ras_n (sdram_ras_n),
    .cas_n (sdram_cas_n),
    .we_n  (sdram_we_n),
    .ba    (sdram_ba),
    .a     (sdram_a),
    .dqm   (sdram_dqm),
    .dq    (sdram_dq)
  );

  // Results
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("%t  FAIL  %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("%t  %s", $realtime, message);
  endfunction

  // +bad=name makes the named check expect a wrong value, to show that it can fail
  string bad_check = "";

  initial
    void'($value$plusargs("bad=%s", bad_check));

  // Band stimulus: exact average rate with random gaps and catch-up bursts.
  // A dropped sample advances the front end's epoch but never reaches the
  // port, as a bridge overflow or a clock stop shorter than the watchdog
  // would lose it. A paused band delivers nothing from the mark of the
  // chosen parity on, until the pause is lifted.
  bit          band_on [2] = '{1'b0, 1'b0};
  bit          saturate = 1'b0;
  bit          slip_epochs = 1'b1;
  int          credit [2] = '{0, 0};
  int          in_epoch [2] = '{0, 0};
  int          epoch_length [2] = '{36000, 28000};
  int          epoch_count [2] = '{100, 100};
  logic [15:0] port_epoch [2] = '{16'd0, 16'd0};
  logic [15:0] lfsr [2] = '{16'hACE1, 16'h1D0F};
  int          presented [2] = '{-1, -1};
  int          drop_samples [2] = '{0, 0};
  bit          pause_at_mark [2] = '{1'b0, 1'b0};
  int          pause_parity [2] = '{0, 0};
  bit          paused [2] = '{1'b0, 1'b0};

  // Every delivered sample by serial number: value, mark, epoch number on the
  // port, engine cycle, and its place in the front end's epoch
  logic [15:0] tapped_value [2][$];
  bit          tapped_mark [2][$];
  logic [15:0] tapped_epoch [2][$];
  int          tapped_stamp [2][$];
  int          tapped_offset [2][$];

  // What the band control made of each sample: indexed, restart mark, band
  // index (-1 when not indexed) and the restart epoch that applies to it
  bit          tapped_indexed [2][$];
  bit          tapped_restart [2][$];
  longint      tapped_index [2][$];
  logic [15:0] tapped_restart_epoch [2][$];

  always @(negedge clk_engine) begin
    for (int band = 0; band < 2; band++) begin
      bit emit;
      bit mark;
      sample_valid[band] <= 1'b0;
      sample_epoch[band] <= 1'b0;
      presented[band] = -1;
      if (band_on[band]) begin
        credit[band] += RATE[band];
        emit = saturate || (credit[band] >= 54 && ($urandom_range(7) != 0 || credit[band] > 162));
        paused[band] = pause_at_mark[band] && in_epoch[band] == 0 && (epoch_count[band] + 1) % 2 == pause_parity[band];
        if (paused[band]) begin
          emit = 1'b0;
          credit[band] = 0;
        end
        if (emit) begin
          credit[band] = saturate ? 0 : credit[band] - 54;
          lfsr[band] = {lfsr[band][14:0], lfsr[band][15] ^ lfsr[band][13] ^ lfsr[band][12] ^ lfsr[band][10]};
          mark = in_epoch[band] == 0;
          if (mark) begin
            epoch_count[band]++;
            port_epoch[band] = 16'(epoch_count[band]);
            // Every fifth L2 epoch is one sample short, as after a slip
            epoch_length[band] = EPOCH_SAMPLES[band]
                                 - int'(band == 1 && slip_epochs && epoch_count[band] % 5 == 0);
          end
          if (!mark && drop_samples[band] > 0) begin
            drop_samples[band]--;
          end else begin
            sample_valid[band] <= 1'b1;
            sample_epoch[band] <= mark;
            sample_epoch_number[band] <= port_epoch[band];
            {sample_i[band], sample_q[band]} <= lfsr[band];
            presented[band] = tapped_value[band].size();
            tapped_value[band].push_back(lfsr[band]);
            tapped_mark[band].push_back(mark);
            tapped_epoch[band].push_back(port_epoch[band]);
            tapped_stamp[band].push_back(cycle);
            tapped_offset[band].push_back(in_epoch[band]);
            tapped_indexed[band].push_back(1'b0);
            tapped_restart[band].push_back(1'b0);
            tapped_index[band].push_back(-1);
            tapped_restart_epoch[band].push_back(16'h0);
          end
          in_epoch[band] = in_epoch[band] + 1 == epoch_length[band] ? 0 : in_epoch[band] + 1;
        end
      end else begin
        credit[band] = 0;
      end
    end
  end

  // Number of delivered samples with a stamp up to the given cycle
  function automatic int samples_by(int band, int stamp);
    int low;
    int high;
    low = 0;
    high = tapped_stamp[band].size();
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (tapped_stamp[band][middle] <= stamp)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  // Band control model and receiver. It follows the band control's rules and
  // registers its outputs from the sample of the cycle, so they describe the
  // sample ports of the cycle before, as the engine delivers them.
  localparam int BAND_HELD = 0;
  localparam int BAND_ARMED = 1;
  localparam int BAND_RUNNING = 2;

  logic [1:0]  link_overflow = '0;
  logic [1:0]  link_slip = '0;
  logic [1:0]  host_retrain = '0;
  logic [1:0]  host_restart = '0;
  bit          link_forced_down [2] = '{1'b0, 1'b0};

  int          band_mode [2];
  bit          clock_lost_previous [2];
  bit          trained_seen_low [2];
  bit          link_trained [2] = '{1'b1, 1'b1};
  int          retrain_timer [2] = '{0, 0};
  logic [15:0] model_restart_epoch [2];
  logic [15:0] model_mark_right [2];
  longint      index_count [2];
  int          model_errors = 0;

  // Breaks, running changes and changes of M, each with the cycle of the
  // sample they describe
  typedef struct {
    int          stamp;
    logic [5:0]  causes;
    logic [15:0] mark_right;
  } break_t;

  typedef struct {
    int          stamp;
    int          value;
  } change_t;

  break_t      breaks [2][$];
  change_t     running_log [2][$];
  change_t     mark_log [2][$];
  int          restart_stamps [2][$];

  function automatic int value_at(ref change_t log[$], input int stamp);
    for (int index = log.size() - 1; index >= 0; index--)
      if (log[index].stamp <= stamp)
        return log[index].value;
    return 0;
  endfunction

  always @(posedge clk_engine or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      for (int band = 0; band < 2; band++) begin
        if (band_mode[band] == BAND_RUNNING)
          running_log[band].push_back('{cycle, 0});
        if (model_mark_right[band] != 16'h0)
          mark_log[band].push_back('{cycle, 0});
        band_mode[band] = BAND_HELD;
        clock_lost_previous[band] = 1'b0;
        trained_seen_low[band] = 1'b1;
        model_restart_epoch[band] = '0;
        model_mark_right[band] = '0;
        index_count[band] = 0;
      end
      band_running <= '0;
      band_indexed <= '0;
      band_causes <= '0;
      band_mark_right <= '0;
      band_restart_epoch <= '0;
    end else begin
      for (int band = 0; band < 2; band++) begin
        bit          valid;
        bit          mark;
        logic [15:0] number;
        bit          lost_rise;
        bit          mismatch;
        bit          retrain_now;
        bit          restart_now;
        bit          indexed;
        int          next_mode;
        logic [5:0]  causes;
        int          serial;
        int          epochs;

        valid = sample_valid[band];
        mark = sample_epoch[band];
        number = sample_epoch_number[band];
        serial = presented[band];
        epochs = int'(index_count[band] / longint'(EPOCH_SAMPLES[band]));

        // Events of the cycle
        lost_rise = clock_lost[band] && !clock_lost_previous[band];
        mismatch = band_mode[band] == BAND_RUNNING && valid && mark
                   && (index_count[band] % longint'(EPOCH_SAMPLES[band]) != 0 || 16'(epochs) != 16'(number - model_restart_epoch[band]));
        retrain_now = lost_rise || link_overflow[band] || link_slip[band] || mismatch || host_retrain[band];
        restart_now = band_mode[band] == BAND_ARMED
                      && !(lost_rise || link_overflow[band] || link_slip[band] || host_retrain[band])
                      && link_trained[band] && !clock_lost[band] && valid && mark && !number[0];

        // Next state
        next_mode = band_mode[band];
        case (band_mode[band])
          BAND_HELD:
            if (!retrain_now && trained_seen_low[band] && link_trained[band] && !clock_lost[band])
              next_mode = BAND_ARMED;
          BAND_ARMED:
            if (retrain_now || !link_trained[band] || clock_lost[band])
              next_mode = BAND_HELD;
            else if (restart_now)
              next_mode = BAND_RUNNING;
          default:
            if (retrain_now || !link_trained[band] || clock_lost[band])
              next_mode = BAND_HELD;
            else if (host_restart[band])
              next_mode = BAND_ARMED;
        endcase

        // Causes of a break, one-cycle pulses
        causes = '0;
        causes[CAUSE_CLOCK_LOSS] = lost_rise;
        causes[CAUSE_INDEX_SLIP] = mismatch || link_slip[band];
        causes[CAUSE_OVERFLOW] = link_overflow[band];
        causes[CAUSE_RETRAIN] = host_retrain[band];
        causes[CAUSE_RESTART] = host_restart[band] && band_mode[band] == BAND_RUNNING;
        causes[CAUSE_LINK_DOWN] = band_mode[band] != BAND_HELD && next_mode == BAND_HELD && causes[3:0] == '0;
        if (band_mode[band] == BAND_RUNNING && next_mode != BAND_RUNNING && causes == '0)
          model_errors++;

        // Index the sample, load M and R
        indexed = valid && (restart_now || (band_mode[band] == BAND_RUNNING && next_mode == BAND_RUNNING));
        if (restart_now) begin
          model_restart_epoch[band] = number;
          restart_stamps[band].push_back(cycle);
        end
        if (restart_now || (valid && mark && band_mode[band] == BAND_RUNNING && next_mode == BAND_RUNNING)) begin
          model_mark_right[band] = number;
          mark_log[band].push_back('{cycle, int'(number)});
        end
        if (serial >= 0) begin
          tapped_indexed[band][serial] = indexed;
          tapped_restart[band][serial] = restart_now;
          tapped_index[band][serial] = restart_now ? 0 : indexed ? index_count[band] : -1;
          tapped_restart_epoch[band][serial] = model_restart_epoch[band];
        end
        if (restart_now)
          index_count[band] = 1;
        else if (band_mode[band] == BAND_RUNNING && valid)
          index_count[band]++;

        if (causes != '0)
          breaks[band].push_back('{cycle, causes, model_mark_right[band]});
        if ((next_mode == BAND_RUNNING) != (band_mode[band] == BAND_RUNNING))
          running_log[band].push_back('{cycle, int'(next_mode == BAND_RUNNING)});

        band_running[band] <= next_mode == BAND_RUNNING;
        band_indexed[band] <= indexed;
        band_causes[band] <= causes;
        band_mark_right[band] <= model_mark_right[band];
        band_restart_epoch[band] <= model_restart_epoch[band];

        // Band state and the receiver, which drops trained for a while after
        // every retrain request
        band_mode[band] = next_mode;
        clock_lost_previous[band] = clock_lost[band];
        if (retrain_now)
          trained_seen_low[band] = 1'b0;
        else if (!link_trained[band])
          trained_seen_low[band] = 1'b1;
        if (retrain_now)
          retrain_timer[band] = RETRAIN_DELAY + RETRAIN_CYCLES;
        else if (retrain_timer[band] > 0)
          retrain_timer[band]--;
        link_trained[band] = !(retrain_timer[band] > 0 && retrain_timer[band] <= RETRAIN_CYCLES)
                             && !link_forced_down[band];
      end
    end
  end

  // Recording window and trigger as the packers see them, in sample stamps
  int  record_start_stamp = -1;
  bit  record_start_running [2];
  logic [15:0] record_start_mark [2];
  int  trigger_stamp = -1;
  int  stop_stamp = -1;
  int  previous_state = STATE_IDLE;

  always @(posedge clk_engine) begin
    int state_now;
    state_now = int'(u_trace.state);
    if (engine_reset_n && state_now == STATE_RECORDING && previous_state != STATE_RECORDING) begin
      record_start_stamp = cycle;
      for (int band = 0; band < 2; band++) begin
        record_start_running[band] = band_running[band];
        record_start_mark[band] = band_mark_right[band];
      end
    end
    if (engine_reset_n && state_now == STATE_TRIGGERED && previous_state != STATE_TRIGGERED)
      trigger_stamp = cycle;
    previous_state = engine_reset_n ? state_now : STATE_IDLE;
  end

  // Band FIFO entries as the packers write them. A sample word waits for the
  // next entry, because a header with its pad bit set makes it a pad word.
  // The samples are matched to the tap by serial number.
  typedef struct {
    int          kind;
    bit          pad;
    logic [31:0] word_b;
    int          samples_before;
    int          stamp;
  } header_entry_t;

  header_entry_t header_log [2][$];
  int          taken_first [2];
  int          taken_last [2];
  int          taken_count [2];
  bit          taken_gap [2];
  bit          word_waiting [2];
  logic [31:0] word_held [2];
  bit          stop_written [2];
  int          after_stop [2];
  int          format_errors [2];

  function automatic void take_sample(int band, logic [15:0] value);
    if (taken_count[band] == 0) begin
      int size;
      size = tapped_value[band].size();
      taken_first[band] = -1;
      for (int serial = size - 1; serial >= 0 && serial >= size - 256; serial--)
        if (tapped_value[band][serial] == value) begin
          taken_first[band] = serial;
          break;
        end
      taken_last[band] = taken_first[band];
      if (taken_first[band] < 0)
        taken_gap[band] = 1'b1;
    end else begin
      taken_last[band]++;
      if (taken_last[band] >= tapped_value[band].size() || tapped_value[band][taken_last[band]] != value)
        taken_gap[band] = 1'b1;
    end
    taken_count[band]++;
  endfunction

  always @(posedge clk_engine) begin
    if (engine_reset_n) begin
      for (int band = 0; band < 2; band++) begin
        if (u_trace.entry_write[band]) begin
          logic [35:0] entry;
          entry = u_trace.entry[band];
          if (stop_written[band])
            after_stop[band]++;
          if (!entry[35]) begin
            if (entry[34:32] != 3'b000)
              format_errors[band]++;
            if (word_waiting[band]) begin
              take_sample(band, word_held[band][15:0]);
              take_sample(band, word_held[band][31:16]);
            end
            word_waiting[band] = 1'b1;
            word_held[band] = entry[31:0];
          end else begin
            if (entry[32]) begin
              if (!word_waiting[band] || word_held[band][31:16] != 16'h0000)
                format_errors[band]++;
              if (word_waiting[band])
                take_sample(band, word_held[band][15:0]);
            end else if (word_waiting[band]) begin
              take_sample(band, word_held[band][15:0]);
              take_sample(band, word_held[band][31:16]);
            end
            word_waiting[band] = 1'b0;
            header_log[band].push_back('{int'(entry[34:33]), entry[32], entry[31:0], taken_count[band], cycle});
            if (entry[34:33] == 2'd3)
              stop_written[band] = 1'b1;
          end
        end
      end
    end
  end

  task automatic clear_taken();
    for (int band = 0; band < 2; band++) begin
      taken_first[band] = -1;
      taken_last[band] = -1;
      taken_count[band] = 0;
      taken_gap[band] = 1'b0;
      word_waiting[band] = 1'b0;
      stop_written[band] = 1'b0;
      after_stop[band] = 0;
      format_errors[band] = 0;
      header_log[band].delete();
    end
    trigger_stamp = -1;
    stop_stamp = -1;
    record_start_stamp = -1;
  endtask

  // Invariants checked every cycle
  int overflow_cycles = 0;
  int early_accesses = 0;
  int max_level [2] = '{0, 0};

  always @(posedge clk_engine) begin
    if (u_trace.entry_full != '0 && u_trace.entry_write != '0)
      overflow_cycles++;
  end

  always @(posedge clk_sdram) begin
    for (int band = 0; band < 2; band++)
      if (int'(u_trace.band_level[band]) > max_level[band])
        max_level[band] = int'(u_trace.band_level[band]);
  end

  always @(posedge clk_usb) begin
    if (dump_request_valid && dump_request_ready && (!usb_reset_n || !sdram_reset_n))
      early_accesses++;
  end

  // Controller activity, for the efficiency figures. A write burst must
  // never find its FIFO empty.
  longint sdram_cycles = 0;
  longint idle_cycles = 0;
  int     short_bursts = 0;

  always @(posedge clk_sdram) begin
    sdram_cycles++;
    if (u_trace.u_sdram.state == 5 && u_trace.u_sdram.record_link_up && !u_trace.u_sdram.write_word_valid)
      short_bursts++;
    if (u_trace.u_sdram.state == 3 && !u_trace.u_sdram.plan_band_valid && !u_trace.u_sdram.plan_dump_valid
        && u_trace.u_sdram.refresh_owed == 0)
      idle_cycles++;
  end

  // Register port
  task automatic register_write_word(logic [3:0] address, logic [31:0] value);
    @(negedge clk_engine);
    register_select <= 1'b1;
    register_write <= 1'b1;
    register_address <= address;
    register_write_data <= value;
    if (address == 4'h0 && value[2])
      stop_stamp = cycle;
    @(negedge clk_engine);
    register_select <= 1'b0;
    register_write <= 1'b0;
  endtask

  task automatic register_read_word(logic [3:0] address, output logic [31:0] value);
    @(negedge clk_engine);
    register_select <= 1'b1;
    register_write <= 1'b0;
    register_address <= address;
    #(ENGINE_PERIOD / 4.0);
    value = register_read_data;
    @(negedge clk_engine);
    register_select <= 1'b0;
  endtask

  task automatic read_status(output int state, output logic [31:0] status);
    register_read_word(4'h1, status);
    state = int'(status[2:0]);
  endtask

  task automatic wait_state(int wanted, real timeout_us, string what);
    int state;
    logic [31:0] status;
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    do begin
      repeat (50) @(negedge clk_engine);
      read_status(state, status);
    end while (state != wanted && $realtime < limit);
    check(state == wanted, $sformatf("%s: state %0d, expected %0d", what, state, wanted));
  endtask

  task automatic run_us(real microseconds);
    #(microseconds * 1000.0);
  endtask

  // Pulse a trigger source for one engine cycle
  typedef enum int {
    SOURCE_CAPTURE,
    SOURCE_L1_LOST,
    SOURCE_L2_LOST,
    SOURCE_OVERFLOW
  } source_t;

  task automatic pulse(source_t source);
    for (int level = 1; level >= 0; level--) begin
      @(negedge clk_engine);
      case (source)
        SOURCE_CAPTURE: capture_start <= 1'(level);
        SOURCE_L1_LOST: clock_lost[0] <= 1'(level);
        SOURCE_L2_LOST: clock_lost[1] <= 1'(level);
        default:        overflow_event <= 1'(level);
      endcase
    end
  endtask

  // Band events, each a one-cycle pulse into the band control model
  typedef enum int {
    EVENT_OVERFLOW,
    EVENT_SLIP,
    EVENT_RETRAIN,
    EVENT_RESTART
  } band_event_t;

  task automatic band_event(int band, band_event_t kind);
    note($sformatf("L%0d: %0s in epoch %0d at sample %0d of it", band + 1,
                   kind == EVENT_OVERFLOW ? "bridge overflow" : kind == EVENT_SLIP ? "receiver slip" :
                   kind == EVENT_RETRAIN ? "host retrain" : "host restart", epoch_count[band] % 65536, in_epoch[band]));
    for (int level = 1; level >= 0; level--) begin
      @(negedge clk_engine);
      case (kind)
        EVENT_OVERFLOW: link_overflow[band] <= 1'(level);
        EVENT_SLIP:     link_slip[band] <= 1'(level);
        EVENT_RETRAIN:  host_retrain[band] <= 1'(level);
        default:        host_restart[band] <= 1'(level);
      endcase
    end
  endtask

  // Wait until a band runs and is between two fractions of an epoch of the
  // given parity (any parity when negative). A break late in an odd epoch
  // ends with a restart at the next mark, because that mark is even.
  task automatic wait_phase(int band, int parity, real from, real to, string what);
    realtime limit;
    limit = $realtime + 4.0e6;
    do @(negedge clk_engine);
    while (!(band_mode[band] == BAND_RUNNING && (parity < 0 || epoch_count[band] % 2 == parity)
             && real'(in_epoch[band]) >= from * real'(EPOCH_SAMPLES[band])
             && real'(in_epoch[band]) < to * real'(EPOCH_SAMPLES[band]))
           && $realtime < limit);
    check($realtime < limit, $sformatf("L%0d reached %s", band + 1, what));
  endtask

  task automatic wait_running(int band, string what);
    realtime limit;
    limit = $realtime + 4.0e6;
    do @(negedge clk_engine);
    while (band_mode[band] != BAND_RUNNING && $realtime < limit);
    check($realtime < limit, $sformatf("L%0d runs %s", band + 1, what));
    note($sformatf("L%0d runs from R %0d %0s", band + 1, model_restart_epoch[band], what));
  endtask

  // Stop a band's samples right before a mark of the given parity
  task automatic pause_before_mark(int band, int parity);
    realtime limit;
    limit = $realtime + 4.0e6;
    pause_parity[band] = parity;
    pause_at_mark[band] = 1'b1;
    do @(negedge clk_engine);
    while (!paused[band] && $realtime < limit);
    check(paused[band], $sformatf("L%0d paused before a mark", band + 1));
  endtask

  task automatic resume_at_mark(int band);
    pause_at_mark[band] = 1'b0;
    @(negedge clk_engine);
  endtask

  // Lose a band's clock during a recording: the samples stop, the clock-loss
  // flag rises 40 cycles later as the bridge watchdog would raise it, and the
  // samples start again some time after it falls. The loss comes after an
  // odd or an even number of samples since the band's last epoch header or
  // the start, so that the gap header has a pad word or none.
  task automatic lose_clock(int band, bit odd, real lost_us);
    int since;
    int latest;
    do begin
      @(posedge clk_engine);
      latest = tapped_value[band].size() - 1 - in_epoch[band];
      since = tapped_value[band].size() - (latest > taken_first[band] ? latest : taken_first[band]);
    end while (since % 2 != int'(odd) || taken_count[band] == 0);
    band_on[band] = 1'b0;
    note($sformatf("clock loss of band %0d after sample %0d, %0d samples since its last mark", band,
                   tapped_value[band].size() - 1, since));
    repeat (40) @(negedge clk_engine);
    clock_lost[band] <= 1'b1;
    run_us(lost_us);
    @(negedge clk_engine);
    clock_lost[band] <= 1'b0;
    run_us(5.0);
    band_on[band] = 1'b1;
  endtask

  // Dump port: request, then drain word by word or byte by byte
  task automatic dump_request(int start, int length, output bit accepted, output bit answered,
                              input bit immediate = 1'b0);
    realtime limit;
    if (!immediate)
      @(negedge clk_usb);
    dump_request_valid <= 1'b1;
    dump_address <= 24'(start);
    dump_length <= 25'(length);
    limit = $realtime + 10000.0;
    do @(posedge clk_usb); while (!(dump_request_ready && usb_reset_n) && $realtime < limit);
    @(negedge clk_usb);
    dump_request_valid <= 1'b0;
    limit = $realtime + 10000.0;
    answered = 1'b0;
    accepted = 1'b0;
    while (!answered && $realtime < limit) begin
      @(posedge clk_usb);
      if (dump_response_valid) begin
        answered = 1'b1;
        accepted = dump_response_accepted;
      end
    end
  endtask

  task automatic dump_drain(int length, bit byte_wise, int stall_percent, int stop_after,
                            ref logic [31:0] words[$]);
    int idle;
    int bytes;
    logic [31:0] assembled;
    idle = 0;
    bytes = 0;
    assembled = '0;
    words.delete();
    while (words.size() < length && words.size() < stop_after && idle < 20000) begin
      @(negedge clk_usb);
      dump_take <= 1'b0;
      dump_byte_take <= 1'b0;
      if (dump_valid && $urandom_range(99) >= stall_percent) begin
        idle = 0;
        if (byte_wise) begin
          assembled[8 * bytes +: 8] = dump_byte;
          dump_byte_take <= 1'b1;
          bytes++;
          if (bytes == 4) begin
            words.push_back(assembled);
            bytes = 0;
          end
        end else begin
          words.push_back(dump_data);
          dump_take <= 1'b1;
        end
      end else begin
        idle++;
      end
    end
    @(negedge clk_usb);
    dump_take <= 1'b0;
    dump_byte_take <= 1'b0;
  endtask

  task automatic dump_words(int start, int length, bit byte_wise, ref logic [31:0] words[$], output bit ok);
    bit accepted;
    bit answered;
    dump_request(start, length, accepted, answered);
    ok = answered && accepted;
    check(ok, $sformatf("dump of %0d words from %06h accepted", length, start));
    if (!ok)
      return;
    dump_drain(length, byte_wise, 20, length, words);
    check(words.size() == length, $sformatf("dump delivered %0d of %0d words", words.size(), length));
    repeat (4) @(posedge clk_usb);
    check(!dump_busy && !dump_valid, "dump port idle after the last word");
    ok = words.size() == length;
  endtask

  // Backdoor view of the SDRAM by word address
  function automatic logic [31:0] sdram_word(int address);
    return u_sdram.peek((address >> 9) & 3, address >> 11, address & 511);
  endfunction

  function automatic int compare_backdoor(int start, ref logic [31:0] words[$]);
    int mismatches;
    mismatches = 0;
    for (int index = 0; index < words.size(); index++)
      if (words[index] !== sdram_word((start + index) % MEMORY_WORDS))
        mismatches++;
    return mismatches;
  endfunction

  // Coverage of the stream features over a run
  int cover_alone [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int cover_accumulated = 0;
  int cover_pad [4] = '{0, 0, 0, 0};
  int cover_gap_then_epoch = 0;
  int cover_trigger_then_gap = 0;
  int cover_end [5] = '{0, 0, 0, 0, 0};
  int cover_mark_wrap = 0;
  int cover_mark_found = 0;
  int cover_mark_missing = 0;
  int cover_index_wrap = 0;
  int cover_numbered = 0;
  int cover_unknown = 0;
  int cover_back_numbered = 0;
  int cover_restart_after_stop = 0;

  localparam int END_STOP_NOW = 0;
  localparam int END_GAP_NOW = 1;
  localparam int END_GAP_BREAK = 2;
  localparam int END_STOP_CHECK = 3;
  localparam int END_TIMEOUT = 4;
  localparam string END_NAMES [5] = '{"the stop header at once", "the gap and stop headers at once",
                                      "the gap and stop headers at a break", "the stop header at the next indexed mark",
                                      "the gap and stop headers at the time-out"};

  // Gap headers and end of stream that the stimulus calls for
  typedef struct {
    int          serial;
    logic [7:0]  causes;
    logic [15:0] mark_right;
    logic [15:0] epoch;
  } gap_expect_t;

  typedef struct {
    int          outcome;
    int          end_ref;
    int          decided;
    int          final_mark;
    logic [7:0]  causes;
    logic [15:0] mark_right;
  } end_expect_t;

  task automatic expect_stream(int band, bit post_reached, ref gap_expect_t gaps[$], output end_expect_t ending);
    bit          owed;
    logic [7:0]  causes;
    logic [15:0] mark_right;
    int          next_break;
    int          last;
    int          last_stamp;
    int          count;

    gaps.delete();
    owed = !record_start_running[band];
    causes = owed ? 8'(1 << CAUSE_HELD_AT_START) : 8'h00;
    mark_right = record_start_mark[band];
    count = breaks[band].size();
    next_break = 0;
    while (next_break < count && breaks[band][next_break].stamp < record_start_stamp)
      next_break++;

    // A break owes a gap header before the first sample delivered after it.
    // The sample of the cycle in which the band breaks is the first one it
    // does not index, so the gap header goes ahead of that sample.
    last = taken_last[band];
    for (int serial = taken_first[band]; serial <= last && serial >= 0; serial++) begin
      while (next_break < count && breaks[band][next_break].stamp <= tapped_stamp[band][serial]) begin
        if (!owed)
          mark_right = breaks[band][next_break].mark_right;
        owed = 1'b1;
        causes |= {2'b00, breaks[band][next_break].causes};
        next_break++;
      end
      if (owed) begin
        gaps.push_back('{serial, causes, mark_right, serial > 0 ? tapped_epoch[band][serial - 1] : 16'h0});
        owed = 1'b0;
        causes = '0;
      end
    end

    // The stream ends after the next mark check that follows the last sample
    last_stamp = last >= 0 ? tapped_stamp[band][last] : record_start_stamp;
    ending.end_ref = 32'h7FFF_FFFF;
    if (post_reached)
      ending.end_ref = last_stamp + 1;
    if (stop_stamp >= 0 && stop_stamp >= record_start_stamp && stop_stamp < ending.end_ref)
      ending.end_ref = stop_stamp;
    if (trigger_stamp >= 0 && (trigger_stamp > last_stamp ? trigger_stamp : last_stamp) + STALL_CYCLES < ending.end_ref)
      ending.end_ref = (trigger_stamp > last_stamp ? trigger_stamp : last_stamp) + STALL_CYCLES;
    while (next_break < count && breaks[band][next_break].stamp <= ending.end_ref) begin
      if (!owed)
        mark_right = breaks[band][next_break].mark_right;
      owed = 1'b1;
      causes |= {2'b00, breaks[band][next_break].causes};
      next_break++;
    end
    ending.final_mark = -1;
    for (int serial = last + 1; serial < tapped_mark[band].size(); serial++)
      if (tapped_mark[band][serial]) begin
        ending.final_mark = serial;
        break;
      end
    ending.causes = causes;
    ending.mark_right = mark_right;
    if (owed || value_at(running_log[band], ending.end_ref) == 0) begin
      ending.outcome = owed ? END_GAP_NOW : END_STOP_NOW;
      ending.decided = ending.end_ref;
    end else begin
      int mark_stamp;
      mark_stamp = ending.final_mark >= 0 ? tapped_stamp[band][ending.final_mark] : 32'h7FFF_FFFF;
      if (next_break < count && breaks[band][next_break].stamp <= mark_stamp
          && breaks[band][next_break].stamp - ending.end_ref <= STALL_CYCLES) begin
        ending.outcome = END_GAP_BREAK;
        ending.decided = breaks[band][next_break].stamp;
        ending.causes = {2'b00, breaks[band][next_break].causes};
        ending.mark_right = breaks[band][next_break].mark_right;
      end else if (ending.final_mark >= 0 && mark_stamp - ending.end_ref <= STALL_CYCLES) begin
        ending.outcome = END_STOP_CHECK;
        ending.decided = mark_stamp;
      end else if (ending.final_mark < 0 && cycle < ending.end_ref + STALL_CYCLES) begin
        // The next mark has not come yet, so the stream cannot have ended
        ending.outcome = END_STOP_CHECK;
        ending.decided = cycle + END_SLACK;
      end else begin
        ending.outcome = END_TIMEOUT;
        ending.decided = ending.end_ref + STALL_CYCLES;
        ending.causes = 8'(1 << CAUSE_NO_FINAL_CHECK);
        ending.mark_right = 16'(value_at(mark_log[band], ending.end_ref));
      end
    end
  endtask

  // Epoch number on the port after the last sample delivered up to a cycle
  function automatic logic [15:0] epoch_by(int band, int stamp);
    int serial;
    serial = samples_by(band, stamp) - 1;
    return serial >= 0 ? tapped_epoch[band][serial] : 16'h0;
  endfunction

  // Rebuild a band's samples from its ring and check them against the tap
  typedef struct {
    int          kind;
    bit          pad;
    int          words;
    bit          complete;
    int          header_offset;
    logic [31:0] word_b;
  } segment_t;

  typedef struct {
    int          kind;
    int          position;
    bit          pad;
    int          words;
    logic [31:0] word_b;
  } item_t;

  typedef struct {
    int first_after_trigger;
    int trigger_offset;
    int words_after_trigger;
  } parse_result_t;

  task automatic check_ring(int band, ref logic [31:0] ring[$], input int stop_offset, input bit wrapped,
                            input int trigger_low, input int trigger_high, input int post_words,
                            input bit expect_trigger, input bit expect_post_stop,
                            output parse_result_t result, input int walk_limit);
    segment_t    segments [$];
    item_t       items [$];
    int          position;
    int          remaining;
    int          size;
    bit          format_ok;
    int          mismatches;
    logic [15:0] samples [$];
    int          base;
    int          leftover;
    int          header_position;
    int          pads;
    int          last;
    gap_expect_t gaps [$];
    end_expect_t ending;
    int          epoch_count_seen;
    int          epoch_errors;
    int          gap_count_seen;
    int          gap_errors;
    int          end_errors;
    int          layout_errors;
    int          previous_header;
    longint      epoch_span;

    size = RING_WORDS[band];
    epoch_span = longint'(EPOCH_SAMPLES[band]);
    position = stop_offset;
    remaining = walk_limit > 0 ? walk_limit : wrapped ? size : stop_offset;
    format_ok = 1'b1;
    leftover = 0;
    result.first_after_trigger = -1;
    result.trigger_offset = -1;
    result.words_after_trigger = 0;

    // Walk back from the stop header
    while (remaining > 0) begin
      segment_t    segment;
      logic [31:0] first;
      if (remaining < 2) begin
        leftover = remaining;
        break;
      end
      header_position = (position - 2 + size) % size;
      first = ring[header_position];
      if (first[31:28] != 4'hE || first[24] != 1'(band)) begin
        format_ok = 1'b0;
        $display("%t  band %0d: no header at ring offset %0d (%08h %08h)", $realtime, band, header_position,
                 first, ring[(position - 1 + size) % size]);
        break;
      end
      segment.kind = int'(first[27:26]);
      segment.pad = first[25];
      segment.word_b = ring[(position - 1 + size) % size];
      segment.header_offset = header_position;
      remaining -= 2;
      segment.complete = int'(first[23:0]) <= remaining;
      segment.words = segment.complete ? int'(first[23:0]) : remaining;
      remaining -= segment.words;
      position = (header_position - segment.words + size) % size;
      segments.push_front(segment);
      if (!wrapped && !segment.complete)
        format_ok = 1'b0;
    end
    check(format_ok, $sformatf("band %0d: header chain parses back from the stop pointer", band));
    check(segments.size() != 0 && segments[segments.size() - 1].kind == HEADER_STOP,
          $sformatf("band %0d: recording ends with a stop header", band));
    if (!format_ok || segments.size() == 0)
      return;

    // Replay the segments oldest first. position is now the oldest word.
    position = (position + leftover) % size;
    foreach (segments[index]) begin
      for (int word = 0; word < segments[index].words; word++) begin
        logic [31:0] value;
        value = ring[position];
        position = (position + 1) % size;
        samples.push_back(value[15:0]);
        items.push_back('{SAMPLE_ITEM, samples.size() - 1, 1'b0, 0, 32'h0});
        if (word == segments[index].words - 1 && segments[index].pad) begin
          if (value[31:16] != 16'h0000)
            format_ok = 1'b0;
        end else begin
          samples.push_back(value[31:16]);
          items.push_back('{SAMPLE_ITEM, samples.size() - 1, 1'b0, 0, 32'h0});
          if (result.trigger_offset >= 0)
            result.words_after_trigger++;
        end
      end
      position = (position + 2) % size;
      items.push_back('{segments[index].kind, samples.size(), segments[index].pad,
                        segments[index].complete ? segments[index].words : -1, segments[index].word_b});
      if (segments[index].kind == HEADER_TRIGGER) begin
        result.trigger_offset = segments[index].header_offset;
        result.first_after_trigger = samples.size();
      end
    end
    check(format_ok, $sformatf("band %0d: pad words hold one sample", band));
    check(format_errors[band] == 0, $sformatf("band %0d: %0d FIFO entries out of format", band, format_errors[band]));

    // The samples must be the last ones the packer took, in order
    last = taken_last[band];
    base = last + 1 - samples.size();
    check(!taken_gap[band], $sformatf("band %0d: the packer took a contiguous run", band));
    if (!wrapped)
      check(base == taken_first[band], $sformatf("band %0d: recording starts at sample %0d, took from %0d",
                                                 band, base, taken_first[band]));
    else
      check(base > taken_first[band], $sformatf("band %0d: wrapped ring starts after the first sample", band));
    mismatches = 0;
    foreach (samples[index])
      if (base + index < 0 || base + index >= tapped_value[band].size()
          || samples[index] != tapped_value[band][base + index])
        mismatches++;
    check(mismatches == 0, $sformatf("band %0d: %0d samples rebuilt, %0d differ from the tap",
                                     band, samples.size(), mismatches));
    if (mismatches != 0 || base < 0)
      return;

    // Header layout: pad bit and count against the samples since the
    // previous header, and the order of headers before one sample
    layout_errors = 0;
    previous_header = -1;
    foreach (items[index]) begin
      if (items[index].kind != SAMPLE_ITEM) begin
        int since;
        since = items[index].position - (previous_header >= 0 ? items[previous_header].position : 0);
        if (previous_header >= 0 || !wrapped) begin
          if (items[index].pad != (1'(since % 2) ^ (bad_check == "pad"))
              || (items[index].words >= 0 && items[index].words != (since + 1) / 2))
            layout_errors++;
        end
        if (previous_header >= 0 && items[previous_header].position == items[index].position) begin
          int first_kind;
          int second_kind;
          first_kind = items[previous_header].kind;
          second_kind = items[index].kind;
          if (first_kind == HEADER_EPOCH || first_kind == HEADER_STOP
              || (first_kind == HEADER_GAP && second_kind == HEADER_TRIGGER))
            layout_errors++;
          if (first_kind == HEADER_TRIGGER && second_kind == HEADER_GAP)
            cover_trigger_then_gap++;
          if (first_kind == HEADER_GAP && second_kind == HEADER_EPOCH)
            cover_gap_then_epoch++;
        end
        if (items[index].pad)
          cover_pad[items[index].kind]++;
        previous_header = index;
      end
    end
    check(layout_errors == 0, $sformatf("band %0d: pad bits, counts and header order", band));

    // Epoch headers: one before every mark, with the band's R and indexed bit
    epoch_count_seen = 0;
    epoch_errors = 0;
    foreach (items[index]) begin
      if (items[index].kind == HEADER_EPOCH) begin
        int          serial;
        logic [15:0] restart_epoch;
        bit          indexed;
        serial = base + items[index].position;
        epoch_count_seen++;
        if (serial > last || !tapped_mark[band][serial] || tapped_epoch[band][serial] != items[index].word_b[15:0]) begin
          epoch_errors++;
          $display("%t  band %0d: epoch header %0d before sample %0d, which is no such mark", $realtime, band,
                   items[index].word_b[15:0], serial);
        end else begin
          restart_epoch = tapped_restart_epoch[band][serial] + (bad_check == "epoch_restart" ? 16'd2 : 16'd0);
          indexed = tapped_indexed[band][serial] ^ (bad_check == "epoch_indexed");
          if (items[index].word_b[31:17] != restart_epoch[15:1] || items[index].word_b[16] != indexed) begin
            epoch_errors++;
            $display("%t  band %0d: epoch header %0d carries R %0d, indexed %0d, expected %0d, %0d", $realtime, band,
                     items[index].word_b[15:0], {items[index].word_b[31:17], 1'b0}, items[index].word_b[16],
                     restart_epoch, indexed);
          end
          if (items[index].word_b[16] && items[index].word_b[15:0] < {items[index].word_b[31:17], 1'b0})
            cover_index_wrap++;
        end
      end
    end
    foreach (samples[index]) begin
      if (tapped_mark[band][base + index] && !(wrapped && index == 0)) begin
        bit found;
        found = 1'b0;
        foreach (items[item])
          if (items[item].kind == HEADER_EPOCH && items[item].position == index)
            found = 1'b1;
        if (!found) begin
          epoch_errors++;
          $display("%t  band %0d: mark at sample %0d without an epoch header", $realtime, band, base + index);
        end
      end
    end
    check(epoch_errors == 0, $sformatf("band %0d: %0d epoch headers at the marks, with R and the indexed bit",
                                       band, epoch_count_seen));

    // Gap headers: each just before the first sample after a break, and the
    // one that ends the stream just before the stop header
    expect_stream(band, expect_trigger && expect_post_stop, gaps, ending);
    gap_count_seen = 0;
    gap_errors = 0;
    foreach (items[index]) begin
      if (items[index].kind == HEADER_GAP) begin
        int          serial;
        int          due;
        gap_expect_t wanted;
        logic [7:0]  causes;
        serial = base + items[index].position;
        gap_count_seen++;
        causes = items[index].word_b[31:24];
        due = -1;
        if (items[index].position == samples.size()) begin
          int gap_stamp;
          gap_stamp = -1;
          for (int entry = header_log[band].size() - 1; entry >= 0; entry--)
            if (header_log[band][entry].kind == HEADER_GAP) begin
              gap_stamp = header_log[band][entry].stamp;
              break;
            end
          if (ending.outcome == END_GAP_NOW || ending.outcome == END_GAP_BREAK || ending.outcome == END_TIMEOUT) begin
            due = 0;
            wanted = '{serial, ending.causes, ending.mark_right, epoch_by(band, ending.decided)};
            if (items[index].word_b[15:0] == epoch_by(band, gap_stamp - 1))
              wanted.epoch = items[index].word_b[15:0];
          end
        end else begin
          foreach (gaps[gap])
            if (gaps[gap].serial + int'(bad_check == "gap_position") == serial) begin
              due = gap;
              wanted = gaps[gap];
            end
        end
        if (due < 0) begin
          gap_errors++;
          $display("%t  band %0d: gap header before sample %0d, where the band did not break", $realtime, band, serial);
        end else begin
          wanted.epoch += bad_check == "gap_epoch" ? 16'd1 : 16'd0;
          wanted.causes ^= bad_check == "gap_causes" ? 8'h01 : 8'h00;
          wanted.mark_right += bad_check == "gap_mark" ? 16'd1 : 16'd0;
          if (causes != wanted.causes || items[index].word_b[23:16] != wanted.mark_right[7:0]
              || items[index].word_b[15:0] != wanted.epoch) begin
            gap_errors++;
            $display("%t  band %0d: gap header before sample %0d carries causes %02h, M %02h, epoch %0d, expected %02h, %02h, %0d",
                     $realtime, band, serial, causes, items[index].word_b[23:16], items[index].word_b[15:0],
                     wanted.causes, wanted.mark_right[7:0], wanted.epoch);
          end
          if ($countones(causes) == 1) begin
            for (int bit_index = 0; bit_index < 8; bit_index++)
              if (causes[bit_index])
                cover_alone[bit_index]++;
          end else if ($countones(causes) > 1) begin
            cover_accumulated++;
          end
          if (items[index].word_b[23:16] == 8'hFF && items[index].word_b[15:0] == 16'h0000)
            cover_mark_wrap++;
        end
      end
    end
    foreach (gaps[gap]) begin
      int index;
      index = gaps[gap].serial - base;
      if (index > 0 || (index == 0 && !wrapped)) begin
        bit found;
        found = 1'b0;
        foreach (items[item])
          if (items[item].kind == HEADER_GAP && items[item].position == index)
            found = 1'b1;
        if (!found) begin
          gap_errors++;
          $display("%t  band %0d: no gap header before sample %0d after a break (causes %02h)", $realtime, band,
                   gaps[gap].serial, gaps[gap].causes);
        end
      end
    end
    check(gap_errors == 0, $sformatf("band %0d: %0d gap headers where the band broke, with causes, M and epoch",
                                     band, gap_count_seen));

    // End of stream: the stop header, after a gap header when one is owed,
    // at the cycle the rules give, and nothing written after it
    end_errors = 0;
    begin
      int   stop_stamp_seen;
      logic [15:0] stop_epoch;
      int   decided;
      bit   gap_before;
      item_t stop_item;
      stop_item = items[items.size() - 1];
      gap_before = items.size() >= 2 && items[items.size() - 2].kind == HEADER_GAP
                   && items[items.size() - 2].position == samples.size();
      if (gap_before != (ending.outcome == END_GAP_NOW || ending.outcome == END_GAP_BREAK || ending.outcome == END_TIMEOUT))
        end_errors++;
      stop_stamp_seen = -1;
      foreach (header_log[band][entry])
        if (header_log[band][entry].kind == HEADER_STOP)
          stop_stamp_seen = header_log[band][entry].stamp;
      decided = ending.decided;
      if (bad_check == "stop_early" && ending.outcome == END_STOP_CHECK)
        decided = ending.end_ref;
      if (stop_stamp_seen < decided - 4 || stop_stamp_seen > decided + END_SLACK)
        end_errors++;
      stop_epoch = stop_item.word_b[15:0] - (bad_check == "stop_epoch" ? 16'd1 : 16'd0);
      if (stop_item.word_b[31:16] != 16'h0
          || (stop_epoch != epoch_by(band, ending.decided) && stop_epoch != epoch_by(band, stop_stamp_seen - 1)))
        end_errors++;
      if (after_stop[band] != 0)
        end_errors++;
      if (end_errors != 0)
        $display("%t  band %0d: ends with %0s at cycle %0d (stop epoch %0d, %0d entries after it), expected %0s at cycle %0d (end %0d, final mark %0d)",
                 $realtime, band, gap_before ? "a gap and a stop header" : "a stop header", stop_stamp_seen,
                 stop_item.word_b[15:0], after_stop[band], END_NAMES[ending.outcome], decided, ending.end_ref,
                 ending.final_mark);
      else
        cover_end[ending.outcome]++;
      check(end_errors == 0, $sformatf("band %0d: stream ends with %0s", band, END_NAMES[ending.outcome]));
    end

    // Trigger position, word B and post-trigger length
    if (expect_trigger) begin
      int serial;
      int source;
      int allowed;
      int delay;
      bit crowded;
      bit before_trigger;
      serial = base + result.first_after_trigger;
      check(result.first_after_trigger >= 0, $sformatf("band %0d: trigger header present", band));
      check(serial >= trigger_low && serial <= trigger_high,
            $sformatf("band %0d: trigger before sample %0d, pulse between %0d and %0d",
                      band, serial, trigger_low, trigger_high));

      // Take the source cycle as the one before the state shows the trigger
      source = trigger_stamp - 1 - (bad_check == "trigger_position" ? 8 : 0);

      // Allow four cycles when a gap and an epoch header fell due with one
      // sample from the source cycle on, ahead of the trigger header
      crowded = 1'b0;
      before_trigger = 1'b1;
      for (int index = 1; index < items.size() && before_trigger; index++) begin
        int after;
        after = base + items[index].position;
        if (items[index].kind == HEADER_TRIGGER)
          before_trigger = 1'b0;
        else if (items[index].kind == HEADER_EPOCH && items[index - 1].kind == HEADER_GAP
                 && items[index - 1].position == items[index].position && after < tapped_stamp[band].size()
                 && tapped_stamp[band][after] >= source && tapped_stamp[band][after] <= source + 4)
          crowded = 1'b1;
      end
      allowed = crowded ? 4 : 2;
      delay = serial > 0 && serial <= tapped_stamp[band].size() ? tapped_stamp[band][serial - 1] - source : 0;
      check(trigger_stamp >= 0 && serial >= samples_by(band, source) && serial <= samples_by(band, source + allowed),
            $sformatf("band %0d: trigger header after the samples of cycle %0d and before those after cycle %0d (last sample before it from cycle %0d)",
                      band, source, source + allowed, source + delay));
      if (delay > 0)
        note($sformatf("band %0d: trigger header after samples up to %0d cycles past the source, %0d allowed",
                       band, delay, allowed));
      else
        note($sformatf("band %0d: trigger header ahead of every sample after the source cycle", band));
      foreach (items[index])
        if (items[index].kind == HEADER_TRIGGER)
          check(items[index].word_b[31:16] == 16'h0 && serial > 0
                && items[index].word_b[15:0] == tapped_epoch[band][serial - 1] + (bad_check == "trigger_epoch" ? 16'd1 : 16'd0),
                $sformatf("band %0d: trigger header names epoch %0d", band, items[index].word_b[15:0]));
      if (expect_post_stop)
        check(result.words_after_trigger == post_words,
              $sformatf("band %0d: %0d whole words after the trigger, POST_LENGTH %0d",
                        band, result.words_after_trigger, post_words));
      else
        check(result.words_after_trigger < post_words,
              $sformatf("band %0d: stopped early, %0d words after the trigger", band, result.words_after_trigger));
    end

    // Number the samples by the rules of the stream format, from the ring alone
    begin
      bit          parsed_known [];
      longint      parsed_index [];
      logic [15:0] parsed_restart [];
      bit          counting;
      longint      next_index;
      logic [15:0] current_restart;
      int          first_header;
      int          previous_gap;
      int          wrong_known;
      int          wrong_index;
      int          wrong_truth;
      int          known;
      int          next_mark;
      bit          own_mark [];
      bit          header_at_start;
      parsed_known = new[samples.size()];
      header_at_start = 1'b0;
      foreach (items[index])
        if (items[index].kind == HEADER_EPOCH && items[index].position == 0)
          header_at_start = 1'b1;
      parsed_index = new[samples.size()];
      parsed_restart = new[samples.size()];
      counting = 1'b0;
      next_index = 0;
      current_restart = '0;
      first_header = -1;
      foreach (items[index]) begin
        if (items[index].kind == HEADER_EPOCH) begin
          current_restart = {items[index].word_b[31:17], 1'b0};
          counting = items[index].word_b[16];
          next_index = longint'(16'(items[index].word_b[15:0] - current_restart)) * epoch_span;
          if (first_header < 0)
            first_header = index;
        end else if (items[index].kind == HEADER_GAP) begin
          counting = 1'b0;
          if (first_header < 0)
            first_header = index;
        end else if (items[index].kind == SAMPLE_ITEM && first_header >= 0 && counting) begin
          parsed_known[items[index].position] = 1'b1;
          parsed_index[items[index].position] = next_index;
          parsed_restart[items[index].position] = current_restart;
          next_index++;
        end
      end

      // Rule 5: the samples ahead of the first epoch header count back from it
      if (first_header >= 0 && items[first_header].kind == HEADER_EPOCH && items[first_header].word_b[16]
          && items[first_header].word_b[15:0] != {items[first_header].word_b[31:17], 1'b0}) begin
        logic [15:0] restart_epoch;
        longint      marked_index;
        restart_epoch = {items[first_header].word_b[31:17], 1'b0};
        marked_index = longint'(16'(items[first_header].word_b[15:0] - restart_epoch)) * epoch_span;
        for (int sample = 0; sample < items[first_header].position; sample++) begin
          int distance;
          distance = items[first_header].position - sample;
          if (distance <= EPOCH_SAMPLES[band]) begin
            parsed_known[sample] = 1'b1;
            parsed_index[sample] = marked_index - longint'(distance);
            parsed_restart[sample] = restart_epoch;
            cover_back_numbered++;
          end
        end
      end

      // Rule 4: a gap header makes unknown every sample back to the last mark
      // known right, or back to the previous gap header
      previous_gap = -1;
      foreach (items[index]) begin
        if (items[index].kind == HEADER_GAP) begin
          int from;
          from = previous_gap >= 0 ? items[previous_gap].position : 0;
          for (int back = index - 1; back > previous_gap; back--)
            if (items[back].kind == HEADER_EPOCH && items[back].word_b[16]
                && items[back].word_b[7:0] == items[index].word_b[23:16]) begin
              from = items[back].position;
              break;
            end
          if (from == (previous_gap >= 0 ? items[previous_gap].position : 0))
            cover_mark_missing++;
          else
            cover_mark_found++;
          for (int sample = from; sample < items[index].position; sample++)
            parsed_known[sample] = 1'b0;
          previous_gap = index;
        end
      end

      // The stimulus's view: a sample has its index when the band indexed it,
      // the next mark's check passed before the stream ended, and a stored
      // epoch header numbers it, that of its own mark or, ahead of the first
      // one in the ring, that of the next mark
      wrong_known = 0;
      wrong_index = 0;
      wrong_truth = 0;
      known = 0;
      own_mark = new[samples.size()];
      for (int sample = 0; sample < samples.size(); sample++) begin
        if (tapped_mark[band][base + sample] && (sample > 0 || !wrapped || header_at_start))
          own_mark[sample] = 1'b1;
        else
          own_mark[sample] = sample > 0 && own_mark[sample - 1];
      end
      next_mark = -1;
      for (int sample = samples.size() - 1; sample >= 0; sample--) begin
        int  serial;
        bit  expected;
        serial = base + sample;
        if (sample == samples.size() - 1)
          next_mark = ending.outcome == END_STOP_CHECK ? ending.final_mark : -1;
        if (serial + 1 <= last && tapped_mark[band][serial + 1])
          next_mark = serial + 1;
        expected = tapped_indexed[band][serial] && next_mark >= 0 && tapped_indexed[band][next_mark]
                   && !tapped_restart[band][next_mark] && (own_mark[sample] || next_mark <= last);
        if (parsed_known[sample] != expected) begin
          wrong_known++;
          if (wrong_known <= 4)
            $display("%t  band %0d: sample %0d %0s by the headers, %0s by the band control", $realtime, band, serial,
                     parsed_known[sample] ? "numbered" : "unknown", expected ? "numbered" : "unknown");
        end else if (expected) begin
          longint wanted;
          longint truth;
          known++;
          wanted = tapped_index[band][serial] + longint'(bad_check == "index");
          truth = longint'(16'(tapped_epoch[band][serial] - parsed_restart[sample])) * epoch_span
                  + longint'(tapped_offset[band][serial]) + longint'(bad_check == "truth");
          if (parsed_index[sample] != wanted || parsed_restart[sample] != tapped_restart_epoch[band][serial]) begin
            wrong_index++;
            if (wrong_index <= 4)
              $display("%t  band %0d: sample %0d numbered %0d after R %0d, the band control gave %0d after R %0d",
                       $realtime, band, serial, parsed_index[sample], parsed_restart[sample], wanted,
                       tapped_restart_epoch[band][serial]);
          end
          if (parsed_index[sample] != truth)
            wrong_truth++;
        end
      end
      cover_numbered += known;
      cover_unknown += samples.size() - known;
      check(wrong_known == 0 && wrong_index == 0,
            $sformatf("band %0d: %0d samples numbered and %0d unknown as the band control indexed them (%0d and %0d differ)",
                      band, known, samples.size() - known, wrong_known, wrong_index));
      check(wrong_truth == 0, $sformatf("band %0d: %0d numbered samples differ from the front end's count", band,
                                        wrong_truth));
    end

    pads = 0;
    foreach (segments[index])
      pads += int'(segments[index].pad);
    note($sformatf("band %0d: %0d samples, %0d headers (%0d after an odd sample) checked%0s ends with %0s", band,
                   samples.size(), segments.size(), pads, wrapped ? ", ring wrapped," : ",", END_NAMES[ending.outcome]));
  endtask

  // Every ring check runs in one process, so that the simulator builds the
  // long check once and not at every place a scenario asks for it
  typedef struct {
    int band;
    int stop_offset;
    bit wrapped;
    int trigger_low;
    int trigger_high;
    int post_words;
    bit expect_trigger;
    bit expect_post_stop;
    int walk_limit;
  } check_request_t;

  check_request_t check_request;
  logic [31:0]    check_words [$];
  parse_result_t  check_result;
  bit             check_due = 1'b0;

  initial begin
    forever begin
      wait (check_due);
      check_ring(check_request.band, check_words, check_request.stop_offset, check_request.wrapped,
                 check_request.trigger_low, check_request.trigger_high, check_request.post_words,
                 check_request.expect_trigger, check_request.expect_post_stop, check_result,
                 check_request.walk_limit);
      check_due = 1'b0;
    end
  end

  task automatic check_band(int band, ref logic [31:0] ring[$], input int stop_offset, input bit wrapped,
                            input int trigger_low, input int trigger_high, input int post_words,
                            input bit expect_trigger, input bit expect_post_stop,
                            output parse_result_t result, input int walk_limit = 0);
    check_request = '{band, stop_offset, wrapped, trigger_low, trigger_high, post_words, expect_trigger,
                      expect_post_stop, walk_limit};
    check_words = ring;
    check_due = 1'b1;
    wait (!check_due);
    result = check_result;
  endtask

  // Dump a band's ring and check it against the status registers
  task automatic dump_and_check_body(int band, bit byte_wise, int trigger_low, int trigger_high, int post_words,
                                     bit expect_trigger, bit expect_post_stop);
    logic [31:0]   words [$];
    logic [31:0]   stop_register;
    logic [31:0]   trigger_register;
    logic [31:0]   status;
    bit            ok;
    parse_result_t result;
    int            state;
    int            length;

    read_status(state, status);
    register_read_word(4'(4 + band), stop_register);
    register_read_word(4'(6 + band), trigger_register);
    check(int'(stop_register) >= RING_BASE[band] && int'(stop_register) < RING_BASE[band] + RING_WORDS[band],
          $sformatf("band %0d: stop pointer %06h inside the ring", band, stop_register));
    // Dump the whole ring once it has wrapped, otherwise the part written
    length = status[4 + band] ? RING_WORDS[band] : int'(stop_register) - RING_BASE[band];
    note($sformatf("band %0d: dumping %0d words %s", band, length, byte_wise ? "byte-wise" : "word-wise"));
    dump_words(RING_BASE[band], length, byte_wise, words, ok);
    if (!ok)
      return;
    check(compare_backdoor(RING_BASE[band], words) == 0, $sformatf("band %0d: dump equals SDRAM contents", band));
    check_band(band, words, int'(stop_register) - RING_BASE[band], status[4 + band], trigger_low, trigger_high,
               post_words, expect_trigger, expect_post_stop, result);
    if (expect_trigger)
      check(int'(trigger_register) - RING_BASE[band] == result.trigger_offset,
            $sformatf("band %0d: TRACE_TRIGGER %06h points at the trigger header", band, trigger_register));
  endtask

  // Dumps for the checks also run in one process of their own
  typedef struct {
    int band;
    bit byte_wise;
    int trigger_low;
    int trigger_high;
    int post_words;
    bit expect_trigger;
    bit expect_post_stop;
  } dump_request_t;

  dump_request_t dump_check_request;
  bit            dump_check_due = 1'b0;

  initial begin
    forever begin
      wait (dump_check_due);
      dump_and_check_body(dump_check_request.band, dump_check_request.byte_wise, dump_check_request.trigger_low,
                          dump_check_request.trigger_high, dump_check_request.post_words,
                          dump_check_request.expect_trigger, dump_check_request.expect_post_stop);
      dump_check_due = 1'b0;
    end
  end

  task automatic dump_and_check(int band, bit byte_wise, int trigger_low, int trigger_high, int post_words,
                                bit expect_trigger, bit expect_post_stop);
    dump_check_request = '{band, byte_wise, trigger_low, trigger_high, post_words, expect_trigger, expect_post_stop};
    dump_check_due = 1'b1;
    wait (!dump_check_due);
  endtask

  // Efficiency over a window of full-rate traffic
  longint window_cycles;
  longint window_idle;
  longint window_writes;
  longint window_activates;
  longint window_refreshes;

  task automatic window_open();
    window_cycles = sdram_cycles;
    window_idle = idle_cycles;
    window_writes = u_sdram.writes;
    window_activates = u_sdram.activates;
    window_refreshes = u_sdram.refreshes;
  endtask

  task automatic window_close(string what, real minimum_efficiency);
    real cycles;
    real busy;
    real writes;
    real seconds;
    cycles = real'(sdram_cycles - window_cycles);
    busy = cycles - real'(idle_cycles - window_idle);
    writes = real'(u_sdram.writes - window_writes);
    seconds = cycles * SDRAM_PERIOD * 1.0e-9;
    note($sformatf("%s: %.1f us, %.2f M words/s (%.0f Mb/s), %.1f%% of SDRAM cycles busy", what,
                   seconds * 1.0e6, writes / seconds / 1.0e6, writes * 32.0 / seconds / 1.0e6,
                   100.0 * busy / cycles));
    note($sformatf("%s: %.1f%% of busy cycles carry data, %.0f k ACTIVATE/s, %0d refreshes", what,
                   100.0 * writes / busy, real'(u_sdram.activates - window_activates) / seconds / 1000.0,
                   u_sdram.refreshes - window_refreshes));
    check(writes / busy >= minimum_efficiency,
          $sformatf("%s: efficiency %.1f%% at least %.0f%%", what, 100.0 * writes / busy, 100.0 * minimum_efficiency));
  endtask

  // Start a recording and wait until it runs
  task automatic start_recording(logic [3:0] mask, int post_words);
    clear_taken();
    register_write_word(4'h2, {28'd0, mask});
    register_write_word(4'h3, 32'(post_words));
    register_write_word(4'h0, 32'h1);
    wait_state(STATE_RECORDING, 500.0, "recording started");
  endtask

  task automatic trigger_window(output int low [2]);
    for (int band = 0; band < 2; band++)
      low[band] = tapped_value[band].size() - 1;
  endtask

  task automatic trigger_window_end(output int high [2]);
    repeat (6) @(negedge clk_engine);
    for (int band = 0; band < 2; band++)
      high[band] = tapped_value[band].size();
  endtask

  // Hold one domain's reset for seven of its cycles, starting between edges
  typedef enum int {
    DOMAIN_ENGINE,
    DOMAIN_SDRAM,
    DOMAIN_USB
  } domain_t;

  task automatic reset_domain(domain_t domain);
    real period;
    period = domain == DOMAIN_ENGINE ? ENGINE_PERIOD : domain == DOMAIN_SDRAM ? SDRAM_PERIOD : USB_PERIOD;
    #(period * 0.3);
    for (int level = 0; level < 2; level++) begin
      case (domain)
        DOMAIN_ENGINE: engine_async_reset_n = 1'(level);
        DOMAIN_SDRAM:  sdram_async_reset_n = 1'(level);
        default:       usb_async_reset_n = 1'(level);
      endcase
      if (level == 0)
        #(period * 7.0);
    end
  endtask

  // Register decode: known addresses, read-only ones and unlisted ones
  task automatic register_map_test();
    logic [31:0] value;
    bit          error_seen;
    note("registers: read-back, read-only and unlisted addresses");
    register_write_word(4'h2, 32'hFFFF_FFFF);
    register_read_word(4'h2, value);
    check(value == 32'h0000_000F, $sformatf("TRACE_TRIGGER_MASK reads %08h", value));
    register_write_word(4'h3, 32'hFFFF_FFFF);
    register_read_word(4'h3, value);
    check(value == 32'h00FF_FFFF, $sformatf("TRACE_POST_LENGTH reads %08h", value));
    register_write_word(4'h2, 32'h0);
    for (int address = 0; address < 16; address++) begin
      bit expect_read;
      bit expect_write;
      expect_read = address != 8 && address < 8;
      expect_write = address == 0 || address == 2 || address == 3;
      @(negedge clk_engine);
      register_select <= 1'b1;
      register_write <= 1'b0;
      register_address <= 4'(address);
      #(ENGINE_PERIOD / 4.0);
      error_seen = register_error;
      @(negedge clk_engine);
      register_select <= 1'b0;
      check(error_seen == !expect_read, $sformatf("read of trace register %0d, error %0d", address, error_seen));
      if (address != 0) begin
        register_select <= 1'b1;
        register_write <= 1'b1;
        register_write_data <= 32'h0;
        #(ENGINE_PERIOD / 4.0);
        error_seen = register_error;
        @(negedge clk_engine);
        register_select <= 1'b0;
        register_write <= 1'b0;
        check(error_seen == !expect_write, $sformatf("write of trace register %0d, error %0d", address, error_seen));
      end
    end
  endtask

  // Scenarios
  task automatic scenario_wrap();
    int          low [2];
    int          high [2];
    logic [31:0] status;
    logic [31:0] words [$];
    int          state;
    bit          accepted;
    bit          answered;
    bit          ok;

    note("wrap: both bands at full rate until both rings wrap, trigger on a capture start");
    start_recording(4'b0001, 6000);
    run_us(900.0);
    window_open();
    run_us(2200.0);
    window_close("full rate", 0.70);
    note($sformatf("band FIFOs peaked at %0d (L1) and %0d (L2) entries of 512", max_level[0], max_level[1]));

    note("wrap: a dump request during the recording must be refused");
    dump_request(0, 16, accepted, answered);
    check(answered && !accepted, "dump refused while recording");

    note("wrap: both bands at one sample per engine cycle for 300 us");
    window_open();
    saturate = 1'b1;
    run_us(300.0);
    saturate = 1'b0;
    window_close("saturated", 0.90);
    note($sformatf("band FIFOs peaked at %0d (L1) and %0d (L2) entries of 512", max_level[0], max_level[1]));
    check(max_level[0] < 512 && max_level[1] < 512, "band FIFOs never full");
    run_us(1500.0);

    note("wrap: masked sources must not trigger");
    lose_clock(0, 1'b0, 2.0);
    pulse(SOURCE_OVERFLOW);
    repeat (8) @(negedge clk_engine);
    read_status(state, status);
    check(state == STATE_RECORDING, $sformatf("still recording after masked sources, state %0d", state));

    note("wrap: capture start pulse");
    trigger_window(low);
    pulse(SOURCE_CAPTURE);
    trigger_window_end(high);
    wait_state(STATE_STOPPED, 2000.0, "stopped after the post-trigger words");
    read_status(state, status);
    check(status[12:8] == 5'b00010, $sformatf("trigger source %05b is the capture start", status[12:8]));
    check(status[5:4] == 2'b11, "both rings wrapped");
    check(status[7:6] == 2'b00 && !status[3], "no FIFO overflow and not aborted");

    dump_and_check(0, 1'b0, low[0], high[0], 6000, 1'b1, 1'b1);
    dump_and_check(1, 1'b1, low[1], high[1], 6000, 1'b1, 1'b1);

    note("wrap: a dump across the end of the memory");
    dump_words(MEMORY_WORDS - 40, 100, 1'b0, words, ok);
    if (ok)
      check(compare_backdoor(MEMORY_WORDS - 40, words) == 0, "dump wraps from the last word to word 0");
  endtask

  // The lost band's clock-loss flag rises as the bridge watchdog would raise
  // it, 40 cycles after its samples stop, and stays up until the end
  task automatic scenario_clock_loss(int lost);
    int          low [2];
    int          high [2];
    logic [31:0] status;
    int          state;
    int          other;

    other = 1 - lost;
    note($sformatf("clock loss: L%0d stops delivering samples and its clock-loss flag rises", lost + 1));
    start_recording(4'b0110, 4000);
    run_us(1000.0);
    band_on[lost] = 1'b0;
    repeat (40) @(negedge clk_engine);
    trigger_window(low);
    clock_lost[lost] <= 1'b1;
    trigger_window_end(high);
    note($sformatf("clock loss: L%0d stops after its post-trigger words, L%0d after the quiet limit",
                   other + 1, lost + 1));
    wait_state(STATE_STOPPED, 2500.0, "stopped with one band quiet");
    @(negedge clk_engine);
    clock_lost[lost] <= 1'b0;
    run_us(5.0);
    band_on[lost] = 1'b1;
    read_status(state, status);
    check(status[12:8] == (lost == 0 ? 5'b00100 : 5'b01000),
          $sformatf("trigger source %05b is the L%0d clock loss", status[12:8], lost + 1));
    check(status[5:4] == 2'b00, "neither ring wrapped");
    dump_and_check(other, 1'b0, low[other], high[other], 4000, 1'b1, 1'b1);
    dump_and_check(lost, 1'b0, low[lost], high[lost], 4000, 1'b1, 1'b0);
  endtask

  // Each band loses its clock once during a recording without its trigger,
  // L1 after an odd number of samples since its last header and L2 after an
  // even number, and the stream resumes behind a gap header
  task automatic scenario_gap();
    int          low [2];
    int          high [2];
    logic [31:0] status;
    int          state;

    note("gap: each band loses its clock once while the trace records");
    start_recording(4'b0000, 2000);
    run_us(1100.0);
    lose_clock(0, 1'b1, 10.0);
    run_us(150.0);
    lose_clock(1, 1'b0, 10.0);
    run_us(150.0);
    read_status(state, status);
    check(state == STATE_RECORDING, $sformatf("still recording after both clock losses, state %0d", state));
    trigger_window(low);
    register_write_word(4'h0, 32'h2);
    trigger_window_end(high);
    wait_state(STATE_STOPPED, 1000.0, "stopped after the host trigger");
    read_status(state, status);
    check(status[5:4] == 2'b00, "neither ring wrapped");
    dump_and_check(0, 1'b0, low[0], high[0], 2000, 1'b1, 1'b1);
    dump_and_check(1, 1'b1, low[1], high[1], 2000, 1'b1, 1'b1);
  endtask

  task automatic scenario_engine_reset();
    int          low [2];
    int          high [2];
    logic [31:0] value;
    int          state;

    note("engine reset: reset clk_engine alone in mid-recording");
    start_recording(4'b0000, 3000);
    run_us(700.0);
    fork
      reset_domain(DOMAIN_ENGINE);
      begin
        // A write while the domain is in reset must not land
        @(negedge engine_reset_n);
        register_select <= 1'b1;
        register_write <= 1'b1;
        register_address <= 4'h2;
        register_write_data <= 32'hF;
        @(negedge clk_engine);
        register_select <= 1'b0;
        register_write <= 1'b0;
      end
    join

    // Start in the first cycle after the reset ends
    @(posedge engine_reset_n);
    clear_taken();
    register_select <= 1'b1;
    register_write <= 1'b1;
    register_address <= 4'h0;
    register_write_data <= 32'h1;
    @(posedge clk_engine);
    #0.1;
    register_select <= 1'b0;
    register_write <= 1'b0;
    register_read_word(4'h2, value);
    check(value == 32'h0, "trigger mask written during the reset was ignored");
    register_read_word(4'h3, value);
    check(value == 32'(L2_WORDS / 2), $sformatf("post-trigger length reset to %0d", L2_WORDS / 2));
    read_status(state, value);
    check(state == STATE_STARTING || state == STATE_RECORDING,
          $sformatf("start in the first cycle after the reset taken, state %0d", state));
    wait_state(STATE_RECORDING, 500.0, "recording after the engine reset");
    run_us(600.0);
    note("engine reset: host trigger");
    trigger_window(low);
    register_write_word(4'h0, 32'h2);
    trigger_window_end(high);
    wait_state(STATE_STOPPED, 2500.0, "stopped after the host trigger");
    read_status(state, value);
    check(value[12:8] == 5'b00001, $sformatf("trigger source %05b is the host", value[12:8]));
    dump_and_check(0, 1'b1, low[0], high[0], L2_WORDS / 2, 1'b1, 1'b1);
    dump_and_check(1, 1'b0, low[1], high[1], L2_WORDS / 2, 1'b1, 1'b1);
  endtask

  task automatic scenario_sdram_reset();
    int          low [2];
    int          high [2];
    logic [31:0] value;
    logic [31:0] words [$];
    int          state;
    int          errors_before;
    bit          accepted;
    bit          answered;
    int          reference_start;

    note("sdram reset: reset clk_sdram alone in mid-recording");
    start_recording(4'b0001, 5000);
    run_us(800.0);
    errors_before = u_sdram.error_count;
    reset_domain(DOMAIN_SDRAM);
    check(u_sdram.error_count == errors_before, "no SDRAM timing error from the reset itself");

    // Dump request in the first cycle after the reset ends
    @(posedge sdram_reset_n);
    reference_start = MEMORY_WORDS - 256;
    dump_request(reference_start, 512, accepted, answered, 1'b1);
    check(answered && accepted, "dump requested in the first cycle after the reset accepted");
    if (accepted) begin
      dump_drain(512, 1'b0, 0, 512, words);
      check(words.size() == 512 && compare_backdoor(reference_start, words) == 0,
            "SDRAM contents read back after the controller reset");
    end
    read_status(state, value);
    check(state == STATE_IDLE && value[3], $sformatf("recording abandoned and flagged, state %0d", state));
    check(u_sdram.modes >= 2, "controller set the mode register again");

    note("sdram reset: start again and trigger on an overflow flag");
    start_recording(4'b1000, 5000);
    run_us(900.0);
    trigger_window(low);
    pulse(SOURCE_OVERFLOW);
    trigger_window_end(high);
    wait_state(STATE_STOPPED, 2500.0, "stopped after the SDRAM reset");
    read_status(state, value);
    check(value[12:8] == 5'b10000, $sformatf("trigger source %05b is the overflow flag", value[12:8]));
    dump_and_check(0, 1'b0, low[0], high[0], 5000, 1'b1, 1'b1);
    dump_and_check(1, 1'b0, low[1], high[1], 5000, 1'b1, 1'b1);
  endtask

  task automatic scenario_usb_reset();
    logic [31:0] words [$];
    bit          accepted;
    bit          answered;
    int          stale;

    note("usb reset: reset clk_usb alone in mid-dump");
    dump_request(RING_BASE[0], RING_WORDS[0], accepted, answered);
    check(answered && accepted, "long dump accepted");
    dump_drain(RING_WORDS[0], 1'b0, 10, 3000, words);
    check(dump_busy, "dump still running when the reset comes");
    check(compare_backdoor(RING_BASE[0], words) == 0, "words before the reset are right");
    reset_domain(DOMAIN_USB);
    stale = 0;
    repeat (2000) begin
      @(posedge clk_usb);
      if (dump_valid || dump_busy)
        stale++;
    end
    check(stale == 0, "no dump words after the usb reset");

    // Ask again in the first cycle after the reset ends, so the request waits for ready
    note("usb reset: dump L1 again, requested in the first cycle after the reset");
    fork
      reset_domain(DOMAIN_USB);
      begin
        @(posedge usb_reset_n);
        dump_request(RING_BASE[0], RING_WORDS[0], accepted, answered, 1'b1);
      end
    join
    check(answered && accepted, "dump requested in the first cycle after the usb reset accepted");
    if (accepted) begin
      logic [31:0]   status;
      logic [31:0]   stop_register;
      int            state;
      parse_result_t result;
      dump_drain(RING_WORDS[0], 1'b0, 10, RING_WORDS[0], words);
      check(words.size() == RING_WORDS[0] && compare_backdoor(RING_BASE[0], words) == 0,
            "L1 ring dumped again after the usb reset");
      read_status(state, status);
      register_read_word(4'h4, stop_register);
      check_band(0, words, int'(stop_register) - RING_BASE[0], status[4], 0, 0, 0, 1'b0, 1'b0, result);
    end
  endtask

  task automatic scenario_dump_then_stop();
    logic [31:0] words [$];
    logic [31:0] status;
    bit          accepted;
    bit          answered;
    int          state;

    note("dump: a zero-length dump is accepted and delivers nothing");
    dump_request(0, 0, accepted, answered);
    check(answered && accepted, "zero-length dump accepted");
    repeat (20) @(posedge clk_usb);
    check(!dump_busy && !dump_valid, "zero-length dump delivers no word");

    note("dump: a start during a dump waits for the dump to end");
    dump_request(RING_BASE[1], 6000, accepted, answered);
    check(answered && accepted, "dump before the start accepted");
    clear_taken();
    register_write_word(4'h2, 32'h0);
    register_write_word(4'h3, 32'h00FF_FFFF);
    register_write_word(4'h0, 32'h1);
    dump_drain(6000, 1'b1, 50, 3000, words);
    read_status(state, status);
    check(state == STATE_STARTING && dump_busy, $sformatf("recording waits for the dump, state %0d", state));
    dump_drain(3000, 1'b1, 0, 3000, words);
    check(compare_backdoor(RING_BASE[1] + 3000, words) == 0, "rest of the dump is right");
    wait_state(STATE_RECORDING, 100.0, "recording once the dump ended");

    note("dump: the host stop command ends the recording without a trigger");
    run_us(500.0);
    register_write_word(4'h0, 32'h4);
    wait_state(STATE_STOPPED, 2500.0, "stopped by the host");
    read_status(state, status);
    check(status[12:8] == 5'b00000, "no trigger source after a host stop");
    dump_and_check(0, 1'b0, 0, 0, 0, 1'b0, 1'b0);
    dump_and_check(1, 1'b1, 0, 0, 0, 1'b0, 1'b0);
  endtask

  // Move a band's write pointer close to the end of its ring, so that the
  // full-size ring wraps within microseconds. A forced pointer holds only
  // while it is forced, so the force spans the last WRITE of one of the
  // band's bursts, which then loads the moved pointer plus one. That WRITE
  // keeps its column and row, so the word it stores is valid at the old
  // address and the moved address itself is never written.
  task automatic move_pointer(int band, output int moved);
    logic [1:0][ADDRESS_WIDTH-1:0] pointer;
    do @(negedge clk_sdram);
    while (!(u_trace.u_sdram.state == 5 && u_trace.u_sdram.burst_band == 1'(band) && u_trace.u_sdram.burst_left == 1
             && u_trace.u_sdram.write_strobe));
    pointer = u_trace.u_sdram.band_pointer;
    moved = RING_BASE[band] + RING_WORDS[band] - 6 * 512 + int'(pointer[band][8:0]);
    pointer[band] = ADDRESS_WIDTH'(moved);
    force u_trace.u_sdram.band_pointer = pointer;
    @(posedge clk_sdram);
    #0.1;
    release u_trace.u_sdram.band_pointer;
    check(int'(u_trace.u_sdram.band_pointer[band]) == moved + 1,
          $sformatf("band %0d: write pointer moved to %06h", band, moved + 1));
    moved++;
  endtask

  task automatic scenario_boundary();
    int            moved [2];
    int            low [2];
    int            high [2];
    logic [31:0]   status;
    logic [31:0]   stop_register;
    logic [31:0]   part [$];
    logic [31:0]   ring [$];
    int            state;
    int            written;
    bit            ok;
    parse_result_t result;

    note("boundary: both full-size rings wrap at their last word");
    start_recording(4'b0000, 3000);
    run_us(40.0);
    move_pointer(0, moved[0]);
    move_pointer(1, moved[1]);
    run_us(400.0);
    trigger_window(low);
    register_write_word(4'h0, 32'h2);
    trigger_window_end(high);
    wait_state(STATE_STOPPED, 1000.0, "stopped after the host trigger");
    read_status(state, status);
    check(status[5:4] == 2'b11, $sformatf("both rings wrapped, status %08h", status));

    // Dump from the moved pointer to the ring end, then from the ring start to the stop pointer
    for (int band = 0; band < 2; band++) begin
      register_read_word(4'(4 + band), stop_register);
      written = int'(stop_register) - RING_BASE[band] + RING_BASE[band] + RING_WORDS[band] - moved[band];
      note($sformatf("band %0d: %0d words from %06h through the ring end to the stop pointer %06h", band,
                     written, moved[band], stop_register));
      check(int'(stop_register) > RING_BASE[band] && int'(stop_register) < moved[band],
            $sformatf("band %0d: stop pointer %06h past the ring start", band, stop_register));
      ring.delete();
      for (int index = 0; index < RING_WORDS[band]; index++)
        ring.push_back(32'h0);
      dump_words(moved[band], RING_BASE[band] + RING_WORDS[band] - moved[band], 1'b0, part, ok);
      if (!ok)
        return;
      check(compare_backdoor(moved[band], part) == 0, $sformatf("band %0d: ring end dump equals SDRAM contents", band));
      foreach (part[index])
        ring[moved[band] - RING_BASE[band] + index] = part[index];
      dump_words(RING_BASE[band], int'(stop_register) - RING_BASE[band], 1'b1, part, ok);
      if (!ok)
        return;
      check(compare_backdoor(RING_BASE[band], part) == 0, $sformatf("band %0d: ring start dump equals SDRAM contents", band));
      foreach (part[index])
        ring[index] = part[index];
      check(u_sdram.peek(((RING_BASE[band] + RING_WORDS[band] - 1) >> 9) & 3, (RING_BASE[band] + RING_WORDS[band] - 1) >> 11,
                         (RING_BASE[band] + RING_WORDS[band] - 1) & 511) == ring[RING_WORDS[band] - 1],
            $sformatf("band %0d: last ring word %06h written", band, RING_BASE[band] + RING_WORDS[band] - 1));
      check_band(band, ring, int'(stop_register) - RING_BASE[band], 1'b1, low[band], high[band], 3000, 1'b1, 1'b1,
                 result, written);
    end
  endtask

  // Breaks of the band's numbering. The recordings below are short enough
  // that neither ring wraps before the end, and each band restarts soon
  // after its break: a break late in an odd epoch re-arms the band before
  // the even mark that follows.
  task automatic stop_and_check(string what);
    register_write_word(4'h0, 32'h4);
    wait_state(STATE_STOPPED, 2500.0, what);
    dump_and_check(0, 1'b0, 0, 0, 0, 1'b0, 1'b0);
    dump_and_check(1, 1'b1, 0, 0, 0, 1'b0, 1'b0);
  endtask

  task automatic lose_clock_briefly(int band, bit retrain_first);
    band_on[band] = 1'b0;
    if (retrain_first) begin
      repeat (10) @(negedge clk_engine);
      band_event(band, EVENT_RETRAIN);
    end
    repeat (30) @(negedge clk_engine);
    clock_lost[band] <= 1'b1;
    run_us(10.0);
    @(negedge clk_engine);
    clock_lost[band] <= 1'b0;
    run_us(5.0);
    band_on[band] = 1'b1;
  endtask

  // Bring both bands' epochs into step, with the same numbers, outside any
  // recording: each band pauses before its next mark, and both resume together
  task automatic align_bands();
    note("align: both bands pause before their next marks and resume together");
    slip_epochs = 1'b0;
    for (int band = 0; band < 2; band++)
      pause_before_mark(band, (epoch_count[band] + 1) % 2);
    if (epoch_count[1] != epoch_count[0])
      epoch_count[1] = epoch_count[0];
    pause_at_mark[0] = 1'b0;
    pause_at_mark[1] = 1'b0;
    wait_running(0, "after the alignment");
    wait_running(1, "after the alignment");
  endtask

  task automatic scenario_causes_a();
    note("causes: host retrain of L1 and bridge overflow of L2, each alone");
    slip_epochs = 1'b0;
    wait_running(0, "before the retrain");
    wait_running(1, "before the overflow");
    wait_phase(0, 1, 0.70, 0.80, "late in an odd epoch");
    start_recording(4'b0000, 32'h00FF_FFFF);
    wait_phase(0, 1, 0.86, 0.94, "the retrain point");
    band_event(0, EVENT_RETRAIN);
    wait_phase(1, 1, 0.86, 0.94, "the overflow point");
    drop_samples[1] = 5;
    repeat (20) @(negedge clk_engine);
    band_event(1, EVENT_OVERFLOW);
    wait_running(0, "after the retrain");
    wait_running(1, "after the overflow");
    run_us(1200.0);
    stop_and_check("stopped after a retrain and an overflow");
  endtask

  task automatic scenario_causes_b();
    note("causes: index slip of L1 at a mark, host restart of L2 with its stream continuing");
    slip_epochs = 1'b0;
    wait_running(0, "before the slip");
    wait_running(1, "before the restart");
    wait_phase(0, 0, 0.45, 0.55, "the middle of an even epoch");
    start_recording(4'b0000, 32'h00FF_FFFF);
    drop_samples[0] = 1;
    wait_phase(1, 1, 0.86, 0.94, "the restart point");
    band_event(1, EVENT_RESTART);
    wait_running(0, "after the slip");
    wait_running(1, "after the host restart");
    run_us(200.0);
    stop_and_check("stopped after a slip and a host restart");
  endtask

  task automatic scenario_causes_c();
    note("causes: link down of L1, host retrain and clock loss of L2 before it delivers again");
    slip_epochs = 1'b0;
    wait_running(0, "before the link goes down");
    wait_running(1, "before its two breaks");
    wait_phase(0, 1, 0.70, 0.80, "late in an odd epoch");
    start_recording(4'b0000, 32'h00FF_FFFF);
    wait_phase(0, 1, 0.86, 0.94, "the link-down point");
    link_forced_down[0] = 1'b1;
    repeat (200) @(negedge clk_engine);
    link_forced_down[0] = 1'b0;
    wait_phase(1, 1, 0.86, 0.94, "the point of two breaks");
    lose_clock_briefly(1, 1'b1);
    wait_running(0, "after the link came back");
    wait_running(1, "after two breaks");
    run_us(200.0);
    stop_and_check("stopped after a link down and two breaks");
  endtask

  task automatic scenario_causes_d();
    note("causes: L2 clock loss ending at a mark, L1 host restart while paused before the mark it restarts at");
    slip_epochs = 1'b0;
    wait_running(0, "before its host restart");
    wait_running(1, "before its clock loss");
    wait_phase(1, 0, 0.80, 0.90, "late in an even epoch");
    start_recording(4'b0000, 32'h00FF_FFFF);
    pause_before_mark(1, 1);
    repeat (40) @(negedge clk_engine);
    clock_lost[1] <= 1'b1;
    run_us(10.0);
    @(negedge clk_engine);
    clock_lost[1] <= 1'b0;
    run_us(5.0);
    resume_at_mark(1);
    pause_before_mark(0, 0);
    band_event(0, EVENT_RESTART);
    repeat (20) @(negedge clk_engine);
    resume_at_mark(0);
    wait_running(0, "after its restart");
    wait_running(1, "after its clock loss");
    run_us(200.0);
    stop_and_check("stopped after breaks that end at marks");
  endtask

  task automatic scenario_start_held();
    note("start while held: L1 without a clock, paused before an even mark, and L2 retrained, then slipping while armed");
    slip_epochs = 1'b0;
    wait_running(0, "before its clock stops");
    wait_running(1, "before its retrain");
    pause_before_mark(0, 0);
    repeat (40) @(negedge clk_engine);
    clock_lost[0] <= 1'b1;
    wait_phase(1, 0, 0.01, 0.50, "an even epoch");
    band_event(1, EVENT_RETRAIN);
    start_recording(4'b0000, 32'h00FF_FFFF);
    run_us(20.0);
    @(negedge clk_engine);
    clock_lost[0] <= 1'b0;
    run_us(40.0);
    resume_at_mark(0);
    run_us(200.0);

    // A slip flagged by the receiver breaks the armed band again
    band_event(1, EVENT_SLIP);
    run_us(300.0);
    check(band_mode[0] == BAND_RUNNING && band_mode[1] == BAND_ARMED,
          $sformatf("L1 restarted at its first mark and L2 is armed (modes %0d, %0d)", band_mode[0], band_mode[1]));
    stop_and_check("stopped with L2 armed");
  endtask

  task automatic scenario_end_hold();
    note("end during a hold: L1 clock lost with its gap header owed, L2 one sample short before its final check");
    slip_epochs = 1'b0;
    wait_running(0, "before its clock stops");
    wait_running(1, "before the short epoch");
    wait_phase(1, -1, 0.10, 0.20, "early in an epoch");
    start_recording(4'b0000, 32'h00FF_FFFF);
    run_us(300.0);
    drop_samples[1] = 1;
    band_on[0] = 1'b0;
    repeat (40) @(negedge clk_engine);
    clock_lost[0] <= 1'b1;
    run_us(10.0);
    register_write_word(4'h0, 32'h4);
    wait_state(STATE_STOPPED, 2500.0, "stopped during a hold");
    @(negedge clk_engine);
    clock_lost[0] <= 1'b0;
    run_us(5.0);
    band_on[0] = 1'b1;
    dump_and_check(0, 1'b0, 0, 0, 0, 1'b0, 1'b0);
    dump_and_check(1, 1'b1, 0, 0, 0, 1'b0, 1'b0);
  endtask

  task automatic scenario_end_timeout();
    note("time-out: L1 quiet without a clock loss at the host stop, L2 stops at its next indexed mark");
    slip_epochs = 1'b0;
    wait_running(0, "before it goes quiet");
    wait_running(1, "before the stop");
    wait_phase(1, -1, 0.10, 0.20, "early in an epoch");
    start_recording(4'b0000, 32'h00FF_FFFF);
    run_us(300.0);
    band_on[0] = 1'b0;
    run_us(10.0);
    register_write_word(4'h0, 32'h4);
    wait_state(STATE_STOPPED, 2500.0, "stopped after the time-out");
    band_on[0] = 1'b1;
    dump_and_check(0, 1'b0, 0, 0, 0, 1'b0, 1'b0);
    dump_and_check(1, 1'b1, 0, 0, 0, 1'b0, 1'b0);
  endtask

  task automatic scenario_post_trigger();
    int  low [2];
    int  high [2];
    int  stop_seen;
    realtime limit;

    note("post-trigger: L2 without a clock at the trigger, L1 bridge overflow after it, L1 restarts after its stop header");
    slip_epochs = 1'b0;
    wait_running(0, "before the trigger");
    wait_running(1, "before the trigger");
    wait_phase(0, 0, 0.25, 0.35, "early in an even epoch");
    start_recording(4'b0000, 12000);
    run_us(100.0);
    band_on[1] = 1'b0;
    repeat (40) @(negedge clk_engine);
    clock_lost[1] <= 1'b1;
    repeat (60) @(negedge clk_engine);
    trigger_window(low);
    register_write_word(4'h0, 32'h2);
    trigger_window_end(high);
    run_us(10.0);
    @(negedge clk_engine);
    clock_lost[1] <= 1'b0;
    run_us(5.0);
    band_on[1] = 1'b1;
    run_us(100.0);
    drop_samples[0] = 3;
    repeat (10) @(negedge clk_engine);
    band_event(0, EVENT_OVERFLOW);

    // L1 reaches its post-trigger length first and restarts after its stop header
    limit = $realtime + 3.0e6;
    do @(negedge clk_engine); while (!stop_written[0] && $realtime < limit);
    stop_seen = cycle;
    check(stop_written[0], "L1 wrote its stop header");
    wait_state(STATE_STOPPED, 3000.0, "stopped after the post-trigger words");
    limit = $realtime + 3.0e6;
    do @(negedge clk_engine);
    while (!(restart_stamps[0].size() != 0 && restart_stamps[0][restart_stamps[0].size() - 1] > stop_seen)
           && $realtime < limit);
    check(restart_stamps[0].size() != 0 && restart_stamps[0][restart_stamps[0].size() - 1] > stop_seen,
          "L1 restarted after its stop header");
    if (restart_stamps[0].size() != 0 && restart_stamps[0][restart_stamps[0].size() - 1] > stop_seen
        && after_stop[0] == 0)
      cover_restart_after_stop++;
    dump_and_check(0, 1'b0, low[0], high[0], 12000, 1'b1, 1'b1);
    dump_and_check(1, 1'b1, low[1], high[1], 12000, 1'b1, 1'b1);
  endtask

  // Epoch numbers wrap: both bands restart at 65,534. L1 loses a sample in
  // epoch 65,535 and the recording stops in it, so its final check at mark 0
  // fails and its last gap header names M 65,535 and epoch 0. A second
  // recording numbers L2's samples from marks past the wrap with R 65,534.
  task automatic scenario_epoch_wrap();
    note("epoch wrap: both bands restart at epoch 65534, L1 slips at its final check at epoch 0");
    slip_epochs = 1'b0;
    for (int band = 0; band < 2; band++)
      pause_before_mark(band, (epoch_count[band] + 1) % 2);
    band_event(0, EVENT_RETRAIN);
    band_event(1, EVENT_RETRAIN);
    run_us(40.0);
    epoch_count[0] = 65533;
    epoch_count[1] = 65533;
    pause_at_mark[0] = 1'b0;
    pause_at_mark[1] = 1'b0;
    wait_running(0, "from epoch 65534");
    wait_running(1, "from epoch 65534");
    check(model_restart_epoch[0] == 16'd65534 && model_restart_epoch[1] == 16'd65534,
          $sformatf("both bands restarted at epoch 65534 (%0d, %0d)", model_restart_epoch[0], model_restart_epoch[1]));
    run_us(300.0);
    start_recording(4'b0000, 32'h00FF_FFFF);
    wait_phase(0, 1, 0.40, 0.60, "the middle of epoch 65535");
    drop_samples[0] = 1;
    run_us(100.0);
    stop_and_check("stopped in epoch 65535");

    note("epoch wrap: L2 past the wrap with R 65534");
    check(model_restart_epoch[1] == 16'd65534 && epoch_count[1] >= 65537,
          $sformatf("L2 runs in epoch %0d from R %0d", epoch_count[1] % 65536, model_restart_epoch[1]));
    start_recording(4'b0000, 32'h00FF_FFFF);
    run_us(1200.0);
    stop_and_check("stopped past the wrap");
  endtask

  task automatic report_coverage();
    string names [8];
    names = '{"clock loss", "index slip", "bridge overflow", "host retrain", "host restart", "link down",
              "held at start", "no final check"};
    note("coverage of the stream features over this run:");
    for (int cause = 0; cause < 8; cause++) begin
      note($sformatf("  gap headers with %0s alone: %0d", names[cause], cover_alone[cause]));
      check(cover_alone[cause] != 0, $sformatf("a gap header with %0s alone was checked", names[cause]));
    end
    note($sformatf("  gap headers with accumulated causes: %0d", cover_accumulated));
    check(cover_accumulated != 0, "a gap header with accumulated causes was checked");
    for (int kind = 0; kind < 4; kind++) begin
      note($sformatf("  %0s headers after a pad word: %0d", kind == 0 ? "gap" : kind == 1 ? "epoch" : kind == 2 ? "trigger" : "stop",
                     cover_pad[kind]));
      check(cover_pad[kind] != 0, $sformatf("a header of type %0d after a pad word was checked", kind));
    end
    note($sformatf("  gap and epoch header before one sample: %0d, trigger and gap header: %0d",
                   cover_gap_then_epoch, cover_trigger_then_gap));
    check(cover_gap_then_epoch != 0 && cover_trigger_then_gap != 0, "gap headers due with epoch and trigger headers were checked");
    for (int outcome = 0; outcome < 5; outcome++) begin
      note($sformatf("  streams ending with %0s: %0d", END_NAMES[outcome], cover_end[outcome]));
      check(cover_end[outcome] != 0, $sformatf("a stream ending with %0s was checked", END_NAMES[outcome]));
    end
    note($sformatf("  gap headers with M 255 and epoch 0: %0d, indexed epoch headers with e below R: %0d",
                   cover_mark_wrap, cover_index_wrap));
    check(cover_mark_wrap != 0 && cover_index_wrap != 0, "epoch numbers wrapping between M and the gap and between R and e were checked");
    note($sformatf("  gap headers whose M was found: %0d, not found: %0d", cover_mark_found, cover_mark_missing));
    check(cover_mark_found != 0 && cover_mark_missing != 0, "gap headers with M found and not found in the ring were checked");
    note($sformatf("  samples numbered: %0d, unknown: %0d, numbered back from the first epoch header: %0d",
                   cover_numbered, cover_unknown, cover_back_numbered));
    check(cover_numbered != 0 && cover_unknown != 0 && cover_back_numbered != 0, "numbered, unknown and back-numbered samples were checked");
    check(cover_restart_after_stop != 0, "a band restarted after its stop header with nothing more written");
  endtask

  initial begin
    string scenario;
    $timeformat(-6, 2, " us", 12);
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "full";
    $display("tb_trace: ROWS %0d, CAS latency %0d, scenario %s", ROWS, CAS_LATENCY, scenario);
    clear_taken();

    // Release every domain, then wait for the SDRAM to be set up
    #(100.0);
    engine_async_reset_n = 1'b1;
    sdram_async_reset_n = 1'b1;
    usb_async_reset_n = 1'b1;
    band_on[0] = 1'b1;
    band_on[1] = 1'b1;
    begin
      logic [31:0] status;
      int state;
      realtime limit;
      limit = 400000.0;
      do begin
        run_us(10.0);
        read_status(state, status);
      end while (!status[16] && $realtime < limit);
      check(status[16], "SDRAM set up after the power-up wait");
      note("SDRAM ready");
    end
    register_map_test();

    if (scenario == "full") begin
      scenario_wrap();
      scenario_gap();
      scenario_clock_loss(1);
      scenario_engine_reset();
      scenario_sdram_reset();
      scenario_usb_reset();
      scenario_dump_then_stop();
      align_bands();
      scenario_causes_a();
      scenario_causes_b();
      scenario_causes_c();
      scenario_causes_d();
      scenario_start_held();
      scenario_end_hold();
      scenario_post_trigger();
      scenario_end_timeout();
      scenario_epoch_wrap();
      report_coverage();
    end else if (scenario == "boundary") begin
      scenario_boundary();
    end else if (scenario == "gap") begin
      scenario_gap();
    end else if (scenario == "checks") begin
      scenario_causes_a();
    end else if (scenario == "breaks") begin
      align_bands();
      scenario_causes_a();
      scenario_causes_b();
      scenario_causes_c();
      scenario_causes_d();
      scenario_start_held();
      scenario_end_hold();
      scenario_post_trigger();
      scenario_end_timeout();
      scenario_epoch_wrap();
      report_coverage();
    end else begin
      scenario_clock_loss(0);
      scenario_sdram_reset();
      if (ROWS == 8192)
        scenario_boundary();
    end

    check(u_sdram.error_count == 0, $sformatf("SDRAM model found %0d errors", u_sdram.error_count));
    check(overflow_cycles == 0, "no band FIFO overflow");
    check(short_bursts == 0, $sformatf("%0d write bursts found their FIFO empty", short_bursts));
    check(early_accesses == 0, "no dump request accepted during a reset");
    check(model_errors == 0, $sformatf("band control model left running %0d times without a cause", model_errors));
    note($sformatf("SDRAM commands: %0d ACTIVATE, %0d WRITE, %0d READ, %0d REFRESH, %0d MODE",
                   u_sdram.activates, u_sdram.writes, u_sdram.reads, u_sdram.refreshes, u_sdram.modes));
    $display("tb_trace: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "tb_trace: FAILED");
    $finish;
  end

endmodule
