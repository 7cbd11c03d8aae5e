// Engine testbench harness, included by each engine testbench

  localparam real CLK_PERIOD   = 18.518;
  localparam int  EPOCH_CYCLES = 54000;
  localparam int  TRAIN_CYCLES = 3000;
  localparam int  ACK_TIMEOUT  = 4000;

  // Stream rates in samples per engine cycle, and lag of each stream behind the reference
  localparam int SAMPLES[2]    = '{36000, 28000};
  localparam int RATE_NUM[2]   = '{2, 14};
  localparam int RATE_DEN[2]   = '{3, 27};
  localparam int STREAM_LAG[2] = '{40, 65};

  // Engine ports
  logic             clk = 1'b0;
  logic             reset_n = 1'b1;
  logic             test_enable = 1'b0;
  logic [1:0]       sample_valid = '0;
  logic [1:0][7:0]  sample_i = '0;
  logic [1:0][7:0]  sample_q = '0;
  logic [1:0]       sample_epoch = '0;
  logic [1:0][15:0] sample_epoch_number = '0;
  logic [1:0]       link_trained = '0;
  logic [1:0]       link_clock_lost = '0;
  logic [1:0]       link_overflow = '0;
  logic [1:0]       link_slip = '0;
  logic [1:0]       link_margin_low = '0;
  logic [1:0]       link_capture_changed = '0;
  logic [1:0][31:0] link_status;
  logic [1:0]       band_running;
  logic [1:0]       retrain_request;
  logic             epoch_tick = 1'b0;
  logic [15:0]      epoch_number = FIRST_EPOCH - 16'd1;
  logic             epoch_align_request;
  logic [2:0]       epoch_align_cycles;
  logic             cfg_clk;
  logic             cfg_enable;
  logic             reg_request = 1'b0;
  logic             reg_write = 1'b0;
  logic [11:0]      reg_address = '0;
  logic [31:0]      reg_write_data = '0;
  logic             reg_acknowledge;
  logic [31:0]      reg_read_data;
  logic [7:0]       reg_status;
  logic             external_select;
  logic             external_write;
  logic [3:0]       external_address;
  logic [31:0]      external_write_data;
  logic [31:0]      external_read_data;
  logic             external_error;
  logic             capture_start;
  logic             soft_reset;
  logic [3:0]       status_leds;
  logic             trigger;
  logic [1:0]       trace_running;
  logic [1:0]       trace_indexed;
  logic [1:0][5:0]  trace_causes;
  logic [1:0][15:0] trace_mark_right;
  logic [1:0][15:0] trace_restart_epoch;

  assign link_status[0] = 32'h1234_5673;
  assign link_status[1] = 32'h89AB_CDE3;

  always #(CLK_PERIOD / 2) clk = ~clk;

  capraia_engine dut (.*);

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("%s: FAIL %s", TB_NAME, message);
    end
  endtask

  task automatic note(input string message);
    $display("%s: [%0d] %s", TB_NAME, cycle, message);
  endtask

  // Cycle count, the value during a cycle is the number of edges so far
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Reference epoch, with a settable next tick
  longint next_tick = 1000;
  longint last_tick = -1;
  longint stream_start[2] = '{-1, -1};
  logic [15:0] stream_next_epoch[2];

  always @(posedge clk) begin
    if (cycle + 1 == next_tick) begin
      epoch_tick   <= 1'b1;
      epoch_number <= epoch_number + 16'd1;
      last_tick    = cycle + 1;
      next_tick    = next_tick + EPOCH_CYCLES;
      for (int band = 0; band < 2; band++) begin
        stream_start[band]      = cycle + 1 + STREAM_LAG[band];
        stream_next_epoch[band] = epoch_number + 16'd1;
      end
    end else begin
      epoch_tick <= 1'b0;
    end
  end

  // Front ends and speed bridges
  int          position[2] = '{36000, 28000};
  int          accumulator[2];
  logic [15:0] stream_epoch[2];
  int          drop_kick[2] = '{0, 0};
  int          drop_seen[2] = '{0, 0};
  int          drop_amount[2] = '{0, 0};
  int          drop_left[2] = '{0, 0};
  int          overflow_kick[2] = '{0, 0};
  int          overflow_seen[2] = '{0, 0};

  always @(posedge clk) begin
    for (int band = 0; band < 2; band++) begin
      automatic bit emit = 1'b0;
      automatic bit deliver;
      automatic int index = 0;
      automatic logic [7:0] sample_i_next;
      automatic logic [7:0] sample_q_next;

      if (cycle + 1 == stream_start[band]) begin
        position[band]     = 0;
        accumulator[band]  = RATE_DEN[band] - RATE_NUM[band];
        stream_epoch[band] = stream_next_epoch[band];
      end
      if (drop_kick[band] != drop_seen[band]) begin
        drop_seen[band] = drop_kick[band];
        drop_left[band] = drop_amount[band];
      end

      if (position[band] < SAMPLES[band]) begin
        accumulator[band] += RATE_NUM[band];
        if (accumulator[band] >= RATE_DEN[band]) begin
          accumulator[band] -= RATE_DEN[band];
          emit  = 1'b1;
          index = position[band];
          position[band]++;
        end
      end

      // The bridge writes only while the band is not held, and nothing comes without a clock
      deliver = emit && stream_has(band, stream_epoch[band]) && !link_clock_lost[band] && band_running[band];
      if (deliver && drop_left[band] > 0) begin
        drop_left[band]--;
        deliver = 1'b0;
      end

      stream_sample(band, stream_epoch[band], index, sample_i_next, sample_q_next);
      sample_valid[band]        <= deliver;
      sample_epoch[band]        <= deliver && index == 0;
      sample_epoch_number[band] <= stream_epoch[band];
      sample_i[band]            <= sample_i_next;
      sample_q[band]            <= sample_q_next;
      if (deliver && overflow_kick[band] != overflow_seen[band]) begin
        overflow_seen[band] = overflow_kick[band];
        sample_q[band] <= 8'h7F;
      end
    end
  end

  // Receivers, which retrain on request once their clock runs
  int  train_kick[2] = '{0, 0};
  int  train_seen[2] = '{0, 0};
  bit  training_wanted[2] = '{0, 0};
  int  train_timer[2] = '{0, 0};
  int  retrain_pulses[2] = '{0, 0};

  always @(posedge clk) begin
    for (int band = 0; band < 2; band++) begin
      if (retrain_request[band]) begin
        retrain_pulses[band]++;
        training_wanted[band] = 1'b1;
      end
      if (train_kick[band] != train_seen[band]) begin
        train_seen[band]      = train_kick[band];
        training_wanted[band] = 1'b1;
      end

      // The trained level is frozen while the clock is lost
      if (!link_clock_lost[band]) begin
        if (training_wanted[band]) begin
          training_wanted[band] = 1'b0;
          train_timer[band]     = TRAIN_CYCLES;
          link_trained[band]   <= 1'b0;
        end else if (train_timer[band] > 0) begin
          train_timer[band]--;
          if (train_timer[band] == 0)
            link_trained[band] <= 1'b1;
        end
      end
    end
  end

  // Prototype soft reset, which resets the engine
  longint soft_reset_cycle = -1;
  bit     reset_by_tb = 1'b0;

  always @(posedge clk) begin
    if (soft_reset) begin
      soft_reset_cycle = cycle;
      check(!reg_request && !reg_acknowledge, "soft reset went out before the handshake ended");
      fork
        begin
          #1 reset_n = 1'b0;
          repeat (6) @(posedge clk);
          #1 reset_n = 1'b1;
        end
      join_none
    end
  end

  // Restart monitor: only at even epochs, and index zero is the marked sample
  int          restarts[2] = '{0, 0};
  logic [15:0] last_restart[2];

  for (genvar band = 0; band < 2; band++) begin : g_restart_monitor
    bit expect_first = 1'b0;

    always @(posedge clk) begin
      if (dut.g_band[band].u_control.band_restart && reset_n) begin
        restarts[band]++;
        last_restart[band] = dut.g_band[band].u_control.restart_epoch;
        check(!dut.g_band[band].u_control.restart_epoch[0],
              $sformatf("band %0d restarted at odd epoch %0d", band, dut.g_band[band].u_control.restart_epoch));
        expect_first = 1'b1;
      end else if (expect_first && dut.g_band[band].u_control.band_in_valid) begin
        automatic logic [7:0] first_i;
        automatic logic [7:0] first_q;
        stream_sample(band, last_restart[band], 0, first_i, first_q);
        expect_first = 1'b0;
        check(dut.g_band[band].u_control.band_in_i == first_i && dut.g_band[band].u_control.band_in_q == first_q,
              $sformatf("band %0d first sample after the restart is not index zero", band));
      end
    end
  end

  // Correlator starts go in back to back while slots remain
  int start_gaps = 0;
  int search_cycles = 0;

  always @(posedge clk) begin
    if (reset_n && dut.u_scheduler.state == 3'd3) begin
      search_cycles++;
      if (search_cycles > 1 && dut.correlator_ready && !dut.correlator_start && dut.u_scheduler.remaining != '0)
        start_gaps++;
    end else begin
      search_cycles = 0;
    end
  end

  // Other output monitors
  int     trigger_pulses = 0;
  int     align_pulses = 0;
  logic [2:0] align_cycles_seen;
  longint capture_eval_cycle = -1;
  logic [15:0] capture_eval_epoch;
  bit     capture_eval_tick;

  // band_running is registered, so it follows the band state one cycle later
  logic [1:0] running_expected = '0;

  always @(posedge clk) begin
    if (trigger)
      trigger_pulses++;
    if (epoch_align_request) begin
      align_pulses++;
      align_cycles_seen = epoch_align_cycles;
    end
    if (dut.capture_request) begin
      capture_eval_cycle = cycle;
      capture_eval_epoch = epoch_number;
      capture_eval_tick  = epoch_tick;
    end
    for (int band = 0; band < 2; band++) begin
      if (reset_n && band_running[band] != running_expected[band]) begin
        errors++;
        $display("%s: FAIL band_running does not follow the band state", TB_NAME);
      end
      running_expected[band] = reset_n && dut.band_state[band] != BAND_HELD;
    end
  end

  // External window stand-in. Words 0 to 7 keep what is written and 8 to 15
  // answer with an error. Outside the select cycle the data and the error are
  // wrong on purpose, so that a sample in any other cycle shows.
  logic [7:0][31:0] window_words = '0;
  int               window_accesses = 0;
  bit               window_select_previous = 1'b0;

  assign external_read_data = external_select ? window_words[external_address[2:0]] : 32'hDEAD_BEEF;
  assign external_error     = external_select ? external_address[3] : 1'b0;

  always @(posedge clk) begin
    if (external_select) begin
      window_accesses++;
      check(!window_select_previous, "external_select high for more than one cycle");
      if (external_write && !external_address[3])
        window_words[external_address[2:0]] <= external_write_data;
    end
    window_select_previous = external_select;
  end

  // Count capture_start pulses, each expected one cycle after the first
  // snapshot write that follows an arm
  int     capture_starts = 0;
  bit     capture_armed = 1'b0;
  longint first_write_cycle = -1;

  always @(posedge clk) begin
    if (capture_start) begin
      capture_starts++;
      check(cycle == first_write_cycle + 1, "capture_start not in the cycle after the first snapshot write");
    end
    if (!reset_n || dut.u_scheduler.capture_abort != '0) begin
      capture_armed = 1'b0;
    end else if (dut.u_scheduler.capture_arm != '0) begin
      capture_armed = 1'b1;
    end else if (capture_armed && (dut.snap_write_enable & dut.band_advanced) != '0) begin
      capture_armed     = 1'b0;
      first_write_cycle = cycle;
    end
  end

  // Clipped parts of each slot's latest capture, counted on the snapshot
  // write buses with the requantizer of the specification
  int clip_expected[28];

  function automatic int part_clips(input logic signed [13:0] x, input int shift);
    longint quotient;
    longint remainder;
    longint half;
    quotient  = longint'(x) >>> shift;
    remainder = longint'(x) - (quotient <<< shift);
    half      = shift == 0 ? 0 : (longint'(1) <<< (shift - 1));
    if (shift != 0 && (remainder > half || (remainder == half && quotient[0])))
      quotient = quotient + 1;
    return (quotient > 7 || quotient < -8) ? 1 : 0;
  endfunction

  always @(posedge clk) begin
    if (!reset_n) begin
      foreach (clip_expected[slot])
        clip_expected[slot] = 0;
    end else begin
      for (int band = 0; band < 2; band++) begin
        if (dut.snap_write_enable[band] && dut.band_advanced[band] && dut.snap_write_slot[band] < 4'd14) begin
          automatic int slot = 14 * band + int'(dut.snap_write_slot[band]);
          automatic int shift = int'(dut.capture_gain[slot]);
          if (dut.snap_write_address[band] == '0)
            clip_expected[slot] = 0;
          clip_expected[slot] += part_clips(dut.snap_write_re[band], shift) +
                                 part_clips(dut.snap_write_im[band], shift);
        end
      end
    end
  end

  // Register accesses by the four-phase handshake. Drives from initial code go
  // 1 ns after the edge, because Verilator runs them as blocking assignments.

  task automatic cfg_edge();
    @(posedge cfg_clk iff cfg_enable);
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic [7:0] status, input int delay_edges = 0);
    int waited = 0;
    repeat (1 + delay_edges) cfg_edge();
    #1;
    reg_request    = 1'b1;
    reg_write      = write;
    reg_address    = address;
    reg_write_data = data;
    do begin
      cfg_edge();
      waited++;
      if (waited > ACK_TIMEOUT)
        $fatal(1, "%s: no acknowledge for address 0x%03h", TB_NAME, address);
    end while (!reg_acknowledge);
    read_data = reg_read_data;
    status    = reg_status;
    #1 reg_request = 1'b0;
    waited = 0;
    do begin
      cfg_edge();
      waited++;
      if (waited > ACK_TIMEOUT)
        $fatal(1, "%s: acknowledge stuck for address 0x%03h", TB_NAME, address);
    end while (reg_acknowledge);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [7:0] expected_status = STATUS_OK);
    logic [31:0] unused;
    logic [7:0]  status;
    access(1'b1, address, data, unused, status);
    check(status == expected_status, $sformatf("write 0x%03h: status %0d, expected %0d", address, status,
                                               expected_status));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input logic [7:0] expected_status = STATUS_OK);
    logic [7:0] status;
    access(1'b0, address, 32'd0, data, status);
    check(status == expected_status, $sformatf("read 0x%03h: status %0d, expected %0d", address, status,
                                               expected_status));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_register(address, data);
    check((data & mask) == (expected & mask),
          $sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data & mask, expected & mask));
  endtask

  // Waits on host-visible state
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_tick();
    @(posedge clk iff epoch_tick);
  endtask

  task automatic wait_band_state(input int band, input band_state_t state, input int timeout, input string what);
    int waited = 0;
    while (dut.band_state[band] != state) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        check(1'b0, $sformatf("band %0d did not reach state %0d (%s)", band, state, what));
        return;
      end
    end
  endtask

  task automatic wait_scheduler(input logic [2:0] state, input int timeout, input string what);
    logic [31:0] status;
    int waited = 0;
    forever begin
      read_register(REG_STATUS, status);
      if (status[6:4] == state)
        return;
      wait_cycles(200);
      waited += 200;
      if (waited > timeout) begin
        check(1'b0, $sformatf("scheduler did not reach state %0d (%s)", state, what));
        return;
      end
    end
  endtask

  // CLIP_COUNT of every slot against the count on the write buses
  task automatic check_clip_counts();
    int total = 0;
    for (int slot = 0; slot < 28; slot++) begin
      expect_register(REG_CLIP_COUNT_BASE + 12'(slot), 32'(clip_expected[slot]));
      total += clip_expected[slot];
    end
    note($sformatf("CLIP_COUNT of 28 slots checked, %0d clipped parts in all", total));
  endtask

  task automatic wait_both_running(input int timeout);
    wait_band_state(0, BAND_RUNNING, timeout, "L1 running");
    wait_band_state(1, BAND_RUNNING, timeout, "L2 running");
  endtask

  typedef enum {LINK_OVERFLOW, LINK_SLIP, LINK_MARGIN_LOW, LINK_CAPTURE_CHANGED} link_pulse_t;

  task automatic pulse(input link_pulse_t which, input int band);
    @(posedge clk);
    #1;
    case (which)
      LINK_OVERFLOW:        link_overflow[band] = 1'b1;
      LINK_SLIP:            link_slip[band] = 1'b1;
      LINK_MARGIN_LOW:      link_margin_low[band] = 1'b1;
      LINK_CAPTURE_CHANGED: link_capture_changed[band] = 1'b1;
    endcase
    @(posedge clk);
    #1;
    link_overflow        = '0;
    link_slip            = '0;
    link_margin_low      = '0;
    link_capture_changed = '0;
  endtask
