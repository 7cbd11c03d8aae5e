// Front-end receiver

module capraia_receiver #(
  parameter int BAND = 0
) (
  input  logic        clk_fe,
  input  logic        reset_n,
  input  logic [3:0]  data_pins,
  output logic        training_request,

  input  logic        epoch_level,
  input  logic        epoch_early_level,
  input  logic        group_marker,
  input  logic        reference_toggle,
  input  logic [15:0] reference_epoch_number,

  input  logic        retrain,

  output logic        sample_valid,
  output logic [7:0]  sample_i,
  output logic [7:0]  sample_q,
  output logic        sample_epoch,
  output logic [15:0] epoch_number,

  output logic        trained,
  output logic        slip,
  output logic        margin_low,
  output logic        capture_changed,
  output logic        capture_falling,
  output logic        capture_early,
  output logic [7:0]  margin,
  output logic [5:0]  epoch_cycle,
  output logic [6:0]  tap_pair0
);

  // Band constants
  localparam int GROUP        = BAND == 0 ? 36 : 28;
  localparam int EPOCH_CYCLES = BAND == 0 ? 72000 : 56000;

  // A reference cycle is 7.2 (L1) or 5.6 (L2) forwarded cycles, so each
  // reference edge falls 0.2 or 0.6 of a cycle later than the one before it
  localparam int STEP_TENTHS = BAND == 0 ? 2 : 6;

  // Cycles from a capture of the early level to the epoch it stands for
  localparam int EARLY_RISE_OFFSET = BAND == 0 ? 7 : 6;
  localparam int EARLY_FALL_OFFSET = BAND == 0 ? 7 : 5;

  localparam int QUARTER_TENTHS  = 3;
  localparam int SETTLE_CYCLES   = 8;
  localparam int CHECK_SAMPLES   = 16;
  localparam int REQUEST_CYCLES  = 256;
  localparam int RELEASE_CYCLES  = 256;
  localparam int MIN_WINDOW      = 8;
  localparam int MEASURE_GROUPS  = 4;
  localparam int TAP_COUNT       = 128;

  localparam logic [7:0] TRAINING_I = 8'h5C;
  localparam logic [7:0] TRAINING_Q = 8'hA3;
  localparam logic [15:0] TRAINING_WORD = {TRAINING_I, TRAINING_Q};

  typedef enum logic [1:0] {
    CAPTURE_RISE       = 2'd0,
    CAPTURE_FALL       = 2'd1,
    CAPTURE_EARLY_RISE = 2'd2,
    CAPTURE_EARLY_FALL = 2'd3
  } capture_t;

  typedef enum logic [3:0] {
    STATE_REQUEST,
    STATE_SWEEP_LOAD,
    STATE_SWEEP_SETTLE,
    STATE_SWEEP_CHECK,
    STATE_SWEEP_MOVE,
    STATE_SET_LOAD,
    STATE_SET_MOVE,
    STATE_FRAME_SETTLE,
    STATE_FRAME_CHECK,
    STATE_MEASURE,
    STATE_RELEASE,
    STATE_RUN
  } state_t;

  function automatic logic [3:0] nibble_of(logic [15:0] word, int pair);
    return word[15 - 4 * pair -: 4];
  endfunction

  function automatic logic [3:0] swap_halves(logic [3:0] nibble);
    return {nibble[1:0], nibble[3:2]};
  endfunction

  // Lower bound of a capture flop's distance from a transition in phase
  // interval j, in tenths of a forwarded cycle
  function automatic int rise_margin(int interval);
    return interval < 9 - interval ? interval : 9 - interval;
  endfunction

  function automatic int fall_margin(int interval);
    return interval < 5 ? 4 - interval : interval - 5;
  endfunction

  function automatic int capture_margin(capture_t capture, int interval);
    int early_interval;
    early_interval = (interval + 10 - STEP_TENTHS) % 10;
    case (capture)
      CAPTURE_RISE:       return rise_margin(interval);
      CAPTURE_FALL:       return fall_margin(interval);
      CAPTURE_EARLY_RISE: return rise_margin(early_interval);
      default:            return fall_margin(early_interval);
    endcase
  endfunction

  // Phase interval (tenths) of the epoch edge from the halves in which the
  // five reference edges of a group fell, 15 when no interval matches
  function automatic logic [3:0] phase_interval(logic [4:0] halves);
    logic [4:0] predicted;
    for (int interval = 0; interval < 10; interval++) begin
      for (int edge_index = 0; edge_index < 5; edge_index++)
        predicted[edge_index] = ((interval + STEP_TENTHS * edge_index) % 10) < 5;
      if (predicted == halves)
        return 4'(interval);
    end
    return 4'd15;
  endfunction

  function automatic capture_t best_capture(int interval);
    if (rise_margin(interval) >= fall_margin(interval) && rise_margin(interval) >= QUARTER_TENTHS)
      return CAPTURE_RISE;
    if (fall_margin(interval) >= QUARTER_TENTHS)
      return CAPTURE_FALL;
    if (capture_margin(CAPTURE_EARLY_RISE, interval) >= capture_margin(CAPTURE_EARLY_FALL, interval))
      return CAPTURE_EARLY_RISE;
    return CAPTURE_EARLY_FALL;
  endfunction

  // Tenths of a cycle in LINK units of 1/36 (L1) or 1/28 (L2) cycle
  function automatic logic [7:0] margin_units(logic [2:0] tenths);
    case (tenths)
      3'd0:    return 8'd0;
      3'd1:    return 8'(GROUP / 10);
      3'd2:    return 8'(2 * GROUP / 10);
      3'd3:    return 8'(3 * GROUP / 10);
      default: return 8'(4 * GROUP / 10);
    endcase
  endfunction

  // Read the phase, margins and choices from tables built at elaboration.
  // The functions above work on 32-bit integers, and in logic their
  // remainders and compares were the longest paths of the forwarded clock.
  function automatic logic [127:0] interval_table();
    for (int halves = 0; halves < 32; halves++)
      interval_table[4 * halves +: 4] = phase_interval(5'(halves));
  endfunction

  function automatic logic [191:0] margin_table();
    for (int capture = 0; capture < 4; capture++)
      for (int interval = 0; interval < 16; interval++)
        margin_table[3 * (16 * capture + interval) +: 3] =
          interval < 10 ? 3'(capture_margin(capture_t'(capture), interval)) : 3'd0;
  endfunction

  function automatic logic [31:0] best_table();
    for (int interval = 0; interval < 16; interval++)
      best_table[2 * interval +: 2] = interval < 10 ? best_capture(interval) : CAPTURE_RISE;
  endfunction

  // Forwarded cycle of the epoch edge in a group that starts at the rising
  // edge before the group's reference edge with a phase under 0.2 cycle.
  // Each later reference edge lands GROUP / 5 cycles on, and its phase moves
  // by STEP_TENTHS, so the phase interval names the edge.
  function automatic logic [95:0] position_table();
    position_table = '0;
    for (int interval = 0; interval < 10; interval++)
      for (int edge_index = 0; edge_index < 5; edge_index++)
        if ((interval + 10 * edge_index - STEP_TENTHS * edge_index) % 10 < 2)
          position_table[6 * interval +: 6] = 6'(GROUP * edge_index / 5);
  endfunction

  // Keep the tables flat and read them with indexed part-selects, because
  // Icarus 13 has no packed array parameters.
  localparam logic [127:0] INTERVAL_OF    = interval_table();
  localparam logic [191:0] MARGIN_TENTHS  = margin_table();
  localparam logic [31:0]  BEST_CAPTURE   = best_table();
  localparam logic [95:0]  EPOCH_POSITION = position_table();

  // Take the domain reset through two flops and apply it synchronously, so
  // that every flop here sees it assert at a clk_fe edge. The capture memory
  // then takes either the whole new choice or nothing in its load cycle.
  // While the forwarded clock is stopped the reset waits for its first edges.
  logic receiver_reset_n;

  capraia_sync2 u_reset_sync (
    .clk      (clk_fe),
    .reset_n  (1'b1),
    .data_in  (reset_n),
    .data_out (receiver_reset_n)
  );

  // Deserialize each pair
  logic [3:0] delayed;
  logic [3:0] rise_bits;
  logic [3:0] fall_bits;
  logic       delay_load_n;
  logic [3:0] delay_move;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) u_delay (
      .A         (data_pins[pair]),
      .LOADN     (delay_load_n),
      .MOVE      (delay_move[pair]),
      .DIRECTION (1'b0),
      .Z         (delayed[pair]),
      .CFLAG     ()
    );

    IDDRX1F u_iddr (
      .D    (delayed[pair]),
      .SCLK (clk_fe),
      .RST  (1'b0),
      .Q0   (rise_bits[pair]),
      .Q1   (fall_bits[pair])
    );
  end

  // Sample the reference signals on both forwarded-clock edges. These flops
  // take asynchronous inputs, so each is followed by a second stage.
  logic [3:0] reference_rise;
  logic [3:0] reference_fall;
  logic [3:0] reference_fall_retimed;
  logic [3:0] rise_stage;
  logic [3:0] fall_stage;
  logic [3:0] rise_previous;
  logic [3:0] fall_previous;
  logic [3:0] rise_change;
  logic [3:0] fall_change;

  localparam int REFERENCE_EPOCH  = 0;
  localparam int REFERENCE_EARLY  = 1;
  localparam int REFERENCE_MARKER = 2;
  localparam int REFERENCE_TOGGLE = 3;

  always_ff @(posedge clk_fe)
    reference_rise <= {reference_toggle, group_marker, epoch_early_level, epoch_level};

  always_ff @(negedge clk_fe)
    reference_fall <= {reference_toggle, group_marker, epoch_early_level, epoch_level};

  always_ff @(posedge clk_fe) begin
    reference_fall_retimed <= reference_fall;
    rise_stage <= reference_rise;
    fall_stage <= reference_fall_retimed;
    rise_previous <= rise_stage;
    fall_previous <= fall_stage;
    rise_change <= rise_stage ^ rise_previous;
    fall_change <= fall_stage ^ fall_previous;
  end

  // Data pipeline, aligned with the capture timeline: the *_now bits belong
  // to the forwarded cycle whose rising edge took the reference sample that
  // raises a change flag in the same cycle
  logic [3:0] rise_early;
  logic [3:0] fall_early;
  logic [3:0] rise_now;
  logic [3:0] fall_now;
  logic [3:0] rise_last;
  logic [3:0] fall_last;
  logic       phase;
  logic       frame;
  logic [15:0] word_now;
  logic       second_cycle;

  always_ff @(posedge clk_fe) begin
    rise_early <= rise_bits;
    fall_early <= fall_bits;
    rise_now <= rise_early;
    fall_now <= fall_early;
    rise_last <= rise_now;
    fall_last <= fall_now;
  end

  always_ff @(posedge clk_fe) begin
    if (!receiver_reset_n)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  // Assemble the sample that ends in this cycle, first cycle MSB first
  always_comb begin
    for (int pair = 0; pair < 4; pair++)
      word_now[15 - 4 * pair -: 4] = {rise_last[pair], fall_last[pair], rise_now[pair], fall_now[pair]};
  end

  assign second_cycle = phase != frame;

  // Measure the reference phase once per group
  logic [5:0]  since_marker;
  logic [2:0]  edges_seen;
  logic [4:0]  halves;
  logic [3:0]  measured_interval;
  logic        measured_valid;
  logic        measured_strobe;

  always_ff @(posedge clk_fe) begin
    if (!receiver_reset_n) begin
      since_marker <= '0;
      edges_seen <= '0;
      halves <= '0;
      measured_interval <= 4'd15;
      measured_valid <= 1'b0;
      measured_strobe <= 1'b0;
    end else begin
      measured_strobe <= 1'b0;
      if (rise_change[REFERENCE_MARKER]) begin
        measured_interval <= INTERVAL_OF[4 * halves +: 4];
        measured_valid <= edges_seen == 3'd4 && INTERVAL_OF[4 * halves +: 4] != 4'd15;
        measured_strobe <= 1'b1;
        since_marker <= 6'd1;
        edges_seen <= '0;
        halves <= {4'b0000, fall_change[REFERENCE_MARKER]};
      end else begin
        if (since_marker != 6'd63)
          since_marker <= since_marker + 6'd1;
        if (rise_change[REFERENCE_TOGGLE] && since_marker >= 6'd3
            && since_marker <= 6'(GROUP - 3) && edges_seen < 3'd4) begin
          halves[edges_seen + 3'd1] <= fall_change[REFERENCE_TOGGLE];
          edges_seen <= edges_seen + 3'd1;
        end
      end
    end
  end

  // Capture memory survives the domain reset, so a changed choice is seen
  capture_t previous_capture = CAPTURE_RISE;
  logic     previous_ahead = 1'b0;
  logic     previous_valid = 1'b0;
  capture_t capture;
  logic     capture_ahead;

  // Training
  state_t      state;
  logic [8:0]  timer;
  logic [6:0]  tap;
  logic [4:0]  samples_checked;
  logic [3:0]  match_frame0;
  logic [3:0]  match_frame1;
  logic [3:0][6:0] run_start;
  logic [3:0][7:0] run_length;
  logic [3:0][6:0] best_start;
  logic [3:0][7:0] best_length;
  logic [3:0][6:0] target_tap;
  logic [2:0]  stable_groups;
  logic [3:0]  training_interval;
  logic [3:0]  window_ok;

  always_comb begin
    for (int pair = 0; pair < 4; pair++)
      window_ok[pair] = best_length[pair] >= 8'(MIN_WINDOW);
  end

  // Look up the margin of the measured interval, for the previous capture
  // while training and for the chosen one after it
  logic [5:0] margin_index;
  logic [2:0] chosen_margin;
  logic [2:0] previous_margin;
  capture_t   best_choice;
  logic       best_ahead;

  assign margin_index = {state == STATE_MEASURE ? previous_capture : capture, measured_interval};
  assign chosen_margin = MARGIN_TENTHS[3 * margin_index +: 3];
  assign previous_margin = chosen_margin;
  assign best_choice = capture_t'(BEST_CAPTURE[2 * measured_interval +: 2]);

  // A falling-edge capture of an edge in the half cycle before a rising edge
  // sees it one cycle after the rising-edge timeline, which would move index
  // zero by a sample whenever that rising edge starts a sample. Such a choice
  // tags the sample one cycle ahead instead.
  assign best_ahead = best_choice == CAPTURE_FALL && measured_interval[3];

  // Runs of the pair in rotation slot 0
  logic [7:0] run_length_next;
  logic [6:0] run_start_next;
  logic       improve;

  assign run_length_next = run_length[0] + 8'd1;
  assign run_start_next = (match_frame0[0] || match_frame1[0]) && run_length[0] == '0 ? tap : run_start[0];
  assign improve = (match_frame0[0] || match_frame1[0]) && run_length[0] >= best_length[0];

  logic retrain_now;
  logic slip_now;

  assign retrain_now = retrain || slip_now;

  // Start the event pulses low, as configuration does. The bridge toggles on
  // them from the first clk_fe edge, before the reset has passed its flops.
  initial begin
    slip_now = 1'b0;
    margin_low = 1'b0;
    capture_changed = 1'b0;
  end

  always_ff @(posedge clk_fe) begin
    if (!receiver_reset_n) begin
      state <= STATE_REQUEST;
      timer <= '0;
      tap <= '0;
      samples_checked <= '0;
      match_frame0 <= '0;
      match_frame1 <= '0;
      run_start <= '0;
      run_length <= '0;
      best_start <= '0;
      best_length <= '0;
      target_tap <= '0;
      stable_groups <= '0;
      training_interval <= 4'd15;
      frame <= 1'b0;
      delay_load_n <= 1'b1;
      delay_move <= '0;
      capture <= CAPTURE_RISE;
      capture_ahead <= 1'b0;
      capture_changed <= 1'b0;
      tap_pair0 <= '0;
    end else begin
      delay_load_n <= 1'b1;
      delay_move <= '0;
      capture_changed <= 1'b0;

      case (state)
        // Ask for the training sample and give the front end time to send it
        STATE_REQUEST: begin
          timer <= timer + 9'd1;
          if (timer == 9'(REQUEST_CYCLES - 1)) begin
            timer <= '0;
            state <= STATE_SWEEP_LOAD;
          end
        end

        // Step every pair through all taps together
        STATE_SWEEP_LOAD: begin
          delay_load_n <= 1'b0;
          tap <= '0;
          run_length <= '0;
          best_length <= '0;
          timer <= '0;
          state <= STATE_SWEEP_SETTLE;
        end

        STATE_SWEEP_SETTLE: begin
          timer <= timer + 9'd1;
          if (timer >= 9'(SETTLE_CYCLES) && second_cycle) begin
            samples_checked <= '0;
            match_frame0 <= '1;
            match_frame1 <= '1;
            state <= STATE_SWEEP_CHECK;
          end
        end

        STATE_SWEEP_CHECK: begin
          if (second_cycle) begin
            for (int pair = 0; pair < 4; pair++) begin
              if (nibble_of(word_now, pair) != nibble_of(TRAINING_WORD, pair))
                match_frame0[pair] <= 1'b0;
              if (swap_halves(nibble_of(word_now, pair)) != nibble_of(TRAINING_WORD, pair))
                match_frame1[pair] <= 1'b0;
            end
            samples_checked <= samples_checked + 5'd1;
            if (samples_checked == 5'(CHECK_SAMPLES - 1)) begin
              timer <= '0;
              state <= STATE_SWEEP_MOVE;
            end
          end
        end

        // Update one pair's runs per cycle and rotate the next pair in, so
        // that the four pairs share one incrementer and one comparator
        STATE_SWEEP_MOVE: begin
          match_frame0 <= {match_frame0[0], match_frame0[3:1]};
          match_frame1 <= {match_frame1[0], match_frame1[3:1]};
          run_start <= {run_start_next, run_start[3:1]};
          run_length <= {match_frame0[0] || match_frame1[0] ? run_length_next : 8'd0, run_length[3:1]};
          best_start <= {improve ? run_start_next : best_start[0], best_start[3:1]};
          best_length <= {improve ? run_length_next : best_length[0], best_length[3:1]};
          timer <= timer + 9'd1;
          if (timer[1:0] == 2'd3) begin
            timer <= '0;
            if (tap == 7'(TAP_COUNT - 1)) begin
              state <= STATE_SET_LOAD;
            end else begin
              tap <= tap + 7'd1;
              delay_move <= '1;
              state <= STATE_SWEEP_SETTLE;
            end
          end
        end

        // Reload and step each pair to the centre of its widest window
        STATE_SET_LOAD: begin
          if (window_ok != '1) begin
            timer <= '0;
            state <= STATE_REQUEST;
          end else begin
            target_tap <= {7'(best_start[0] + 7'(best_length[0] >> 1)), target_tap[3:1]};
            best_start <= {best_start[0], best_start[3:1]};
            best_length <= {best_length[0], best_length[3:1]};
            if (timer[1:0] == 2'd0)
              delay_load_n <= 1'b0;
            timer <= timer + 9'd1;
            if (timer[1:0] == 2'd3) begin
              tap <= '0;
              timer <= '0;
              state <= STATE_SET_MOVE;
            end
          end
        end

        // Step the pair in rotation slot 0, pair k in cycle k of each tap
        STATE_SET_MOVE: begin
          target_tap <= {target_tap[0], target_tap[3:1]};
          delay_move[timer[1:0]] <= tap < target_tap[0];
          timer <= timer + 9'd1;
          if (timer[1:0] == 2'd3) begin
            tap <= tap + 7'd1;
            if (tap == 7'(TAP_COUNT - 1)) begin
              timer <= '0;
              state <= STATE_FRAME_SETTLE;
            end
          end
        end

        // Find the framing from pairs 1 and 3 and check every pair with it
        STATE_FRAME_SETTLE: begin
          timer <= timer + 9'd1;
          if (timer >= 9'(SETTLE_CYCLES) && second_cycle) begin
            samples_checked <= '0;
            match_frame0 <= '1;
            match_frame1 <= '1;
            state <= STATE_FRAME_CHECK;
          end
        end

        STATE_FRAME_CHECK: begin
          if (second_cycle) begin
            for (int pair = 0; pair < 4; pair++) begin
              if (nibble_of(word_now, pair) != nibble_of(TRAINING_WORD, pair))
                match_frame0[pair] <= 1'b0;
              if (swap_halves(nibble_of(word_now, pair)) != nibble_of(TRAINING_WORD, pair))
                match_frame1[pair] <= 1'b0;
            end
            samples_checked <= samples_checked + 5'd1;
            if (samples_checked == 5'(CHECK_SAMPLES)) begin
              timer <= '0;
              if (match_frame0 == '1) begin
                state <= STATE_MEASURE;
              end else if (match_frame1 == '1) begin
                frame <= ~frame;
                state <= STATE_MEASURE;
              end else begin
                state <= STATE_REQUEST;
              end
              stable_groups <= '0;
              training_interval <= 4'd15;
              tap_pair0 <= target_tap[0];
            end
          end
        end

        // Wait for the same reference phase in consecutive groups. Keep the
        // previous capture while it still has a quarter cycle, so that a
        // retrain at an unchanged phase never moves index zero.
        STATE_MEASURE: begin
          if (measured_strobe) begin
            if (measured_valid && measured_interval == training_interval) begin
              stable_groups <= stable_groups + 3'd1;
            end else begin
              stable_groups <= '0;
            end
            training_interval <= measured_interval;
            if (measured_valid && measured_interval == training_interval
                && stable_groups == 3'(MEASURE_GROUPS - 2)) begin
              if (previous_valid && previous_margin >= 3'(QUARTER_TENTHS)) begin
                capture <= previous_capture;
                capture_ahead <= previous_ahead;
              end else begin
                capture <= best_choice;
                capture_ahead <= best_ahead;
                capture_changed <= previous_valid && (best_choice != previous_capture
                                                      || best_ahead != previous_ahead);
              end
              timer <= '0;
              state <= STATE_RELEASE;
            end
          end
        end

        STATE_RELEASE: begin
          timer <= timer + 9'd1;
          if (timer == 9'(RELEASE_CYCLES - 1))
            state <= STATE_RUN;
        end

        default: begin
        end
      endcase

      if (retrain_now) begin
        timer <= '0;
        state <= STATE_REQUEST;
      end
    end
  end

  always_ff @(posedge clk_fe) begin
    if (state == STATE_RELEASE && timer == '0) begin
      previous_capture <= capture;
      previous_ahead <= capture_ahead;
      previous_valid <= 1'b1;
    end
  end

  // Register the levels that cross into clk_engine, so no decode glitch
  // reaches a synchronizer
  logic running;

  assign running = state == STATE_RUN;

  always_ff @(posedge clk_fe) begin
    if (!receiver_reset_n) begin
      training_request <= 1'b1;
      trained          <= 1'b0;
    end else begin
      training_request <= state != STATE_RELEASE && state != STATE_RUN;
      trained          <= state == STATE_RUN;
    end
  end

  assign capture_falling = capture == CAPTURE_FALL || capture == CAPTURE_EARLY_FALL;
  assign capture_early = capture == CAPTURE_EARLY_RISE || capture == CAPTURE_EARLY_FALL;

  // Epoch event on the capture timeline
  logic       early_pending;
  logic [3:0] early_count;
  logic       epoch_event;
  logic       event_last;
  logic       event_before;

  always_ff @(posedge clk_fe) begin
    if (!receiver_reset_n) begin
      early_pending <= 1'b0;
      early_count <= '0;
      epoch_event <= 1'b0;
    end else begin
      epoch_event <= 1'b0;
      case (capture)
        CAPTURE_RISE: epoch_event <= rise_change[REFERENCE_EPOCH];
        CAPTURE_FALL: epoch_event <= fall_change[REFERENCE_EPOCH];
        default: begin
          if (early_pending) begin
            early_count <= early_count - 4'd1;
            if (early_count == 4'd1) begin
              early_pending <= 1'b0;
              epoch_event <= 1'b1;
            end
          end
          if (capture == CAPTURE_EARLY_RISE && rise_change[REFERENCE_EARLY]) begin
            early_pending <= 1'b1;
            early_count <= 4'(EARLY_RISE_OFFSET);
          end
          if (capture == CAPTURE_EARLY_FALL && fall_change[REFERENCE_EARLY]) begin
            early_pending <= 1'b1;
            early_count <= 4'(EARLY_FALL_OFFSET);
          end
        end
      endcase
    end
  end

  // Tag samples and check the forwarded cycles between epochs
  logic [16:0] cycles_since_epoch;
  logic        epoch_seen;
  logic        position_recorded;
  logic        margin_was_low;

  always_ff @(posedge clk_fe) begin
    event_last <= epoch_event;
    event_before <= event_last;
  end

  always_ff @(posedge clk_fe) begin
    if (!receiver_reset_n) begin
      sample_valid <= 1'b0;
      sample_i <= '0;
      sample_q <= '0;
      sample_epoch <= 1'b0;
      epoch_number <= '0;
      cycles_since_epoch <= '0;
      epoch_seen <= 1'b0;
      position_recorded <= 1'b0;
      slip_now <= 1'b0;
      epoch_cycle <= '0;
      margin <= '0;
      margin_low <= 1'b0;
      margin_was_low <= 1'b0;
    end else begin
      slip_now <= 1'b0;
      margin_low <= 1'b0;

      sample_valid <= running && second_cycle;
      if (second_cycle) begin
        sample_i <= word_now[15:8];
        sample_q <= word_now[7:0];
        sample_epoch <= running && (capture_ahead ? epoch_event || event_last
                                                  : event_last || event_before);
      end

      // The reference number has been stable for two cycles at the event
      if (epoch_event)
        epoch_number <= reference_epoch_number;

      cycles_since_epoch <= cycles_since_epoch + 17'd1;

      if (!running) begin
        epoch_seen <= 1'b0;
        position_recorded <= 1'b0;
      end else if (epoch_event) begin
        cycles_since_epoch <= 17'd1;
        epoch_seen <= 1'b1;
        if (epoch_seen && (cycles_since_epoch != 17'(EPOCH_CYCLES)
                           || position_recorded != second_cycle))
          slip_now <= 1'b1;
        position_recorded <= second_cycle;
      end else if (epoch_seen && cycles_since_epoch == 17'(EPOCH_CYCLES + 1)) begin
        // Flag a missing epoch one cycle after it was due, so that an epoch
        // lengthened by EPOCH_ALIGN never reaches a sample mark. An equality
        // is enough, because the slip retrains the receiver before the count
        // can pass this value.
        slip_now <= 1'b1;
      end

      // Watch the margin of the chosen capture and the epoch position
      if (measured_strobe && measured_valid && (state == STATE_RELEASE || running)) begin
        margin <= margin_units(chosen_margin);
        epoch_cycle <= EPOCH_POSITION[6 * measured_interval +: 6];
        margin_was_low <= chosen_margin < 3'(QUARTER_TENTHS);
        margin_low <= chosen_margin < 3'(QUARTER_TENTHS) && !margin_was_low;
      end
    end
  end

  assign slip = slip_now;

endmodule
