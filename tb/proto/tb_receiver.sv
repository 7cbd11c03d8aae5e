// Receiver and speed bridge testbench

module tb_receiver #(
  parameter int BAND = 0,
  // Run the eye limits of the front-end LVDS input budget instead of the link tests
  parameter int EYE_TESTS = 0
);

  timeunit 1ns;
  timeprecision 1fs;

  localparam int  GROUP = BAND == 0 ? 36 : 28;
  localparam int  SAMPLES_PER_EPOCH = BAND == 0 ? 36000 : 28000;
  localparam real PERIOD = 500.0 / GROUP;
  localparam int  QUARTER_UNITS = GROUP / 4;
  localparam int  FRAMING = BAND == 0 ? 1 : 0;
  localparam int  SKEW_PS [4] = BAND == 0 ? '{2000, -1000, 500, -4500} : '{2500, 0, -1500, -5000};
  localparam int  UNSTABLE_PS = 300;

  // Reference and engine clocks
  logic clk_ref = 1'b0;
  always #50 clk_ref = ~clk_ref;

  logic clk_engine;
  logic locked;

  capraia_pll_engine u_pll (
    .clk_ref    (clk_ref),
    .clk_engine (clk_engine),
    .locked     (locked)
  );

  // Front end
  logic        training_request;
  logic        fe_enable = 1'b1;
  logic        drop_pulse = 1'b0;
  real         phase_ns;
  logic        clk_fe;
  logic [3:0]  data_pins;
  longint      fe_sample_number;
  logic [7:0]  fe_sample_i;
  logic [7:0]  fe_sample_q;
  logic        fe_training;
  longint      reference_edges;

  fe_model #(
    .FORWARDED_CYCLES (GROUP),
    .FRAMING          (FRAMING),
    .PAIR_SKEW_PS     (SKEW_PS),
    .UNSTABLE_PS      (UNSTABLE_PS),
    .SEED             (BAND + 7)
  ) u_fe (
    .clk_ref          (clk_ref),
    .training_request (training_request),
    .enable           (fe_enable),
    .drop_pulse       (drop_pulse),
    .phase_ns         (phase_ns),
    .clock_p          (clk_fe),
    .data_p           (data_pins),
    .sample_number    (fe_sample_number),
    .sample_i         (fe_sample_i),
    .sample_q         (fe_sample_q),
    .training         (fe_training),
    .reference_edges  (reference_edges)
  );

  // Resets
  logic fe_async_reset_n = 1'b1;
  logic engine_async_reset_n = 1'b1;
  logic fe_reset_n;
  logic engine_reset_n;

  capraia_reset_sync u_fe_reset (
    .clk           (clk_fe),
    .async_reset_n (fe_async_reset_n),
    .reset_n       (fe_reset_n)
  );

  capraia_reset_sync u_engine_reset (
    .clk           (clk_engine),
    .async_reset_n (engine_async_reset_n & locked),
    .reset_n       (engine_reset_n)
  );

  // Epoch counter
  logic        align_request = 1'b0;
  logic [2:0]  align_cycles = 3'd0;
  logic        epoch_level;
  logic        epoch_early_level;
  logic        group_marker;
  logic        reference_toggle;
  logic [15:0] reference_epoch_number;
  logic        epoch_tick;
  logic [15:0] engine_epoch_number;

  capraia_epoch_counter u_epoch (
    .clk_ref             (clk_ref),
    .epoch_level         (epoch_level),
    .epoch_early_level   (epoch_early_level),
    .group_marker        (group_marker),
    .reference_toggle    (reference_toggle),
    .epoch_number        (reference_epoch_number),
    .clk_engine          (clk_engine),
    .engine_reset_n      (engine_reset_n),
    .align_request       (align_request),
    .align_cycles        (align_cycles),
    .epoch_tick          (epoch_tick),
    .engine_epoch_number (engine_epoch_number)
  );

  // Receiver and bridge
  logic        retrain;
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

  capraia_receiver #(.BAND(BAND)) u_receiver (
    .clk_fe                 (clk_fe),
    .reset_n                (fe_reset_n),
    .data_pins              (data_pins),
    .training_request       (training_request),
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

  logic        band_running = 1'b0;
  logic        retrain_request = 1'b0;
  logic        out_valid;
  logic [7:0]  out_i;
  logic [7:0]  out_q;
  logic        out_epoch;
  logic [15:0] out_epoch_number;
  logic        link_trained;
  logic        link_clock_lost;
  logic        link_overflow;
  logic        link_slip;
  logic        link_margin_low;
  logic        link_capture_changed;
  logic [31:0] link_status;

  capraia_speed_bridge u_bridge (
    .clk_fe               (clk_fe),
    .fe_reset_n           (fe_reset_n),
    .sample_valid         (valid),
    .sample_i             (i_value),
    .sample_q             (q_value),
    .sample_epoch         (epoch),
    .sample_epoch_number  (number),
    .trained              (trained),
    .training_request     (training_request),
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
    .band_running         (band_running),
    .retrain_request      (retrain_request),
    .out_valid            (out_valid),
    .out_i                (out_i),
    .out_q                (out_q),
    .out_epoch            (out_epoch),
    .out_epoch_number     (out_epoch_number),
    .link_trained         (link_trained),
    .link_clock_lost      (link_clock_lost),
    .link_overflow        (link_overflow),
    .link_slip            (link_slip),
    .link_margin_low      (link_margin_low),
    .link_capture_changed (link_capture_changed),
    .link_status          (link_status)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("%t  FAIL  %s", $realtime, message);
  endtask

  // Event counters seen by the engine side
  int slips = 0;
  int margin_lows = 0;
  int capture_changes = 0;
  int overflows = 0;

  int ticks = 0;
  realtime last_slip_time = 0;

  always @(posedge clk_engine) begin
    if (link_slip)
      last_slip_time = $realtime;
    if (epoch_tick) begin
      ticks++;
      if (engine_epoch_number != reference_epoch_number)
        fail($sformatf("engine epoch %0d, reference %0d", engine_epoch_number, reference_epoch_number));
    end
    if (link_slip)
      slips++;
    if (link_margin_low)
      margin_lows++;
    if (link_capture_changed)
      capture_changes++;
    if (link_overflow)
      overflows++;
  end

  // Sample number on the pins at each reference epoch edge
  longint  edge_numbers [$];
  logic    level_seen = 1'b0;
  int      epoch_edges = 0;
  realtime edge_times [2] = '{0, 0};
  longint  align_offset = 0;
  longint  align_pending = 0;

  // Take the sample number at the reference edge itself, because a sample
  // that starts within the next nanosecond comes after the epoch
  always @(posedge clk_ref) begin
    longint number_at_edge;
    number_at_edge = fe_sample_number;
    #1;
    if (epoch_level != level_seen) begin
      level_seen = epoch_level;
      epoch_edges++;
      edge_times = '{edge_times[1], $realtime - 1.0};
      edge_numbers.push_back(number_at_edge);
      if (!fe_training && fe_sample_number >= 0 && {fe_sample_i, fe_sample_q} != 16'(fe_sample_number))
        fail("front-end model sample content");
      if ((reference_edges - 1 - align_offset) % 10000 != 9999) begin
        if (align_pending != 0 && (reference_edges - 1 - align_offset - align_pending) % 10000 == 9999)
          align_offset += align_pending;
        else
          fail($sformatf("epoch edge at reference edge %0d", reference_edges - 1));
        align_pending = 0;
      end
      if (edge_numbers.size() > 4)
        void'(edge_numbers.pop_front());
    end
  end

  // Output checks: consecutive samples, marks every epoch, index offset
  logic        checks_enabled = 1'b1;
  logic        continuity_valid = 1'b0;
  logic [15:0] last_value;
  int          samples_since_mark = -1;
  int          marks = 0;
  int          offset = 0;
  logic        offset_valid = 1'b0;
  int          offset_reference = 0;
  logic        offset_reference_valid = 1'b0;
  logic [15:0] last_mark_number;

  // Samples start afresh after every training
  always @(posedge clk_engine) begin
    if (!link_trained) begin
      continuity_valid = 1'b0;
      samples_since_mark = -1;
    end
    if (out_valid && checks_enabled) begin
      if (continuity_valid && {out_i, out_q} != last_value + 16'd1)
        fail($sformatf("sample %04h after %04h", {out_i, out_q}, last_value));
      continuity_valid = 1'b1;
      last_value = {out_i, out_q};
      if (samples_since_mark >= 0)
        samples_since_mark++;
      if (out_epoch) begin
        longint ideal_number;
        longint tagged_number;
        if (samples_since_mark > 0 && samples_since_mark != SAMPLES_PER_EPOCH + 1)
          fail($sformatf("%0d samples between marks", samples_since_mark - 1));
        if (marks > 0 && samples_since_mark > 0 && out_epoch_number != last_mark_number + 16'd1)
          fail($sformatf("mark number %0d after %0d", out_epoch_number, last_mark_number));
        if (out_epoch_number != reference_epoch_number)
          fail($sformatf("mark number %0d, reference epoch %0d", out_epoch_number,
                         reference_epoch_number));
        last_mark_number = out_epoch_number;
        samples_since_mark = 1;
        marks++;
        // Recover the full sample number next to the first sample after the edge
        ideal_number = edge_numbers.size() != 0 ? edge_numbers[$] + 1 : 0;
        tagged_number = ideal_number + longint'($signed(16'({out_i, out_q}) - 16'(ideal_number)));
        offset = int'(tagged_number - ideal_number);
        offset_valid = 1'b1;
      end
    end
  end

  task automatic restart_checks();
    continuity_valid = 1'b0;
    samples_since_mark = -1;
    offset_valid = 1'b0;
  endtask

  // Wait for marks and compare the index offset with the first one seen
  task automatic check_marks(int count, string what);
    int start;
    start = marks;
    offset_valid = 1'b0;
    while (marks < start + count)
      @(posedge clk_engine);
    if (!offset_valid) begin
      fail($sformatf("%s: no mark", what));
    end else if (!offset_reference_valid) begin
      offset_reference = offset;
      offset_reference_valid = 1'b1;
      $display("%t  ok    %s: index offset %0d", $realtime, what, offset);
    end else if (offset != offset_reference) begin
      fail($sformatf("%s: index offset %0d, was %0d", what, offset, offset_reference));
    end else begin
      $display("%t  ok    %s: index offset %0d unchanged", $realtime, what, offset);
    end
  endtask

  task automatic wait_trained(string what);
    int waited;
    waited = 0;
    while (!link_trained && waited < 400000) begin
      @(posedge clk_engine);
      waited++;
    end
    if (!link_trained) begin
      fail($sformatf("%s: not trained", what));
      return;
    end
    repeat (20) @(posedge clk_engine);
    report_link(what);
  endtask

  // Check the taps against the eye that the model sends
  task automatic report_link(string what);
    int low;
    int high;
    int centre;
    int tap;
    real half;
    real unstable;
    real skew;
    half = PERIOD / 4.0;
    unstable = u_fe.eye_ps > 0 ? PERIOD / 2.0 - u_fe.eye_ps / 1000.0 : UNSTABLE_PS / 1000.0;
    for (int pair = 0; pair < 4; pair++) begin
      skew = (SKEW_PS[pair] + u_fe.skew_adjust_ps[pair]) / 1000.0;
      low = int'($ceil((-half - skew + unstable / 2.0) / 0.025));
      high = int'($floor((half - skew - unstable / 2.0) / 0.025));
      if (low < 0)
        low = 0;
      if (high > 127)
        high = 127;
      centre = (low + high) / 2;
      tap = int'(u_receiver.target_tap[pair]);
      if (tap < centre - 2 || tap > centre + 2)
        fail($sformatf("%s: pair %0d tap %0d, window %0d to %0d", what, pair, tap, low, high));
    end
    if (int'(link_status[11:4]) < QUARTER_UNITS)
      fail($sformatf("%s: margin %0d below a quarter cycle", what, link_status[11:4]));
    if (fe_training)
      fail($sformatf("%s: front end still sends training", what));
    if (link_status[2] || !link_status[0] || !link_status[1])
      fail($sformatf("%s: LINK %08h", what, link_status));
    $display("%t  ok    %s: LINK %08h taps %0d %0d %0d %0d, capture %s%s, margin %0d/%0d, epoch cycle %0d",
             $realtime, what, link_status, u_receiver.target_tap[0], u_receiver.target_tap[1],
             u_receiver.target_tap[2], u_receiver.target_tap[3],
             link_status[18] ? "early " : "", link_status[3] ? "falling" : "rising",
             link_status[11:4], GROUP, link_status[17:12]);
  endtask

  task automatic pulse_retrain();
    @(posedge clk_engine);
    #1 retrain_request = 1'b1;
    @(posedge clk_engine);
    #1 retrain_request = 1'b0;
  endtask

  task automatic reset_fe();
    @(posedge clk_fe);
    #1 fe_async_reset_n = 1'b0;
    #(5 * PERIOD) fe_async_reset_n = 1'b1;
  endtask

  task automatic reset_engine();
    @(posedge clk_engine);
    #1 engine_async_reset_n = 1'b0;
    #(100ns) engine_async_reset_n = 1'b1;
  endtask

  // Phase of the forwarded clock that puts the epoch edge on a rising edge
  // (fraction 0.0) or a falling edge (0.5). The epoch edge is reference
  // edge 9999 of 10000, four cycles after the start of its group.
  function automatic real phase_for(real fraction);
    real cycles;
    cycles = $floor(400.0 / PERIOD - fraction) + fraction;
    return 400.0 - cycles * PERIOD;
  endfunction

  // Phase that puts the epoch edge offset_ns after the first rising edge of a
  // sample, before it when negative
  function automatic real sample_start_phase(real offset_ns);
    for (int cycle = int'($floor(400.0 / PERIOD)); cycle >= 0; cycle--)
      if ((cycle - FRAMING) % 2 == 0 && 400.0 - offset_ns - cycle * PERIOD >= 5.0)
        return 400.0 - offset_ns - cycle * PERIOD;
    $fatal(1, "tb_receiver: no front-end phase puts the epoch edge %.1f ns from a sample start", offset_ns);
    return 0.0;
  endfunction

  // Resets, slips, clock stops and epoch phases
  task automatic run_link_tests();
    #(1us);
    fe_async_reset_n = 1'b1;
    engine_async_reset_n = 1'b1;

    // Training after configuration
    if (!training_request)
      fail("no training request after reset");
    wait_trained("first training");
    band_running = 1'b1;
    check_marks(2, "first epochs");

    // Index zero after repeated resets of the receiver domain
    for (int round = 0; round < 2; round++) begin
      reset_fe();
      #(PERIOD * 4);
      if (!training_request)
        fail("no training request after the domain reset");
      restart_checks();
      wait_trained($sformatf("training after domain reset %0d", round + 1));
      check_marks(1, $sformatf("domain reset %0d", round + 1));
    end

    // One lost forwarded-clock pulse must be caught at the next epoch
    begin
      int before_slips;
      before_slips = slips;
      #(200us);
      // The samples are misframed until the next epoch shows the slip
      checks_enabled = 1'b0;
      drop_pulse = 1'b1;
      #(PERIOD * 4) drop_pulse = 1'b0;
      #(1.2ms);
      checks_enabled = 1'b1;
      if (slips != before_slips + 1)
        fail($sformatf("%0d slips after one lost pulse", slips - before_slips));
      else
        $display("%t  ok    lost forwarded-clock pulse reported as a slip", $realtime);
      restart_checks();
      wait_trained("training after the slip");
      check_marks(1, "after the slip");
    end

    // Clock stop: clock lost while stopped, retrain when it is back
    #(100us);
    checks_enabled = 1'b0;
    fe_enable = 1'b0;
    #(2us);
    if (!link_clock_lost)
      fail("clock stop not reported");
    else
      $display("%t  ok    clock stop reported", $realtime);
    fe_enable = 1'b1;
    #(1us);
    if (link_clock_lost)
      fail("clock lost still set after the clock is back");
    pulse_retrain();
    #(1us);
    checks_enabled = 1'b1;
    wait_trained("training after the clock stop");
    check_marks(1, "after the clock stop");

    // FIFO resets of either side alone in mid-traffic
    #(300us);
    reset_engine();
    restart_checks();
    check_marks(1, "after an engine-side reset");
    #(300us);
    reset_fe();
    restart_checks();
    #(1us);
    wait_trained("training after a forwarded-side reset");
    check_marks(1, "after a forwarded-side reset");

    // Train with the epoch edge on a falling edge, where only a rising-edge
    // capture keeps a quarter cycle, so that the next training chooses afresh
    checks_enabled = 1'b0;
    phase_ns = phase_for(0.5);
    #(2us);
    pulse_retrain();
    #(1us);
    wait_trained("epoch edge on a falling edge");

    // Epoch edge just before the first rising edge of a sample, where index
    // zero must be the sample that starts after the edge. Then move the edge
    // just after that rising edge. The retrained capture keeps its margin and
    // its correction, so index zero stays on the same sample, one before the
    // first sample after the edge.
    for (int index = 0; index < 2; index++) begin
      real offset_ns;
      int  expected;
      offset_ns = index == 0 ? -0.2 : 0.2;
      expected = index == 0 ? 0 : -1;
      checks_enabled = 1'b0;
      phase_ns = sample_start_phase(offset_ns);
      offset_reference_valid = 1'b0;
      #(2us);
      pulse_retrain();
      #(1us);
      checks_enabled = 1'b1;
      wait_trained($sformatf("epoch edge %.1f ns from a sample start", offset_ns));
      check_marks(1, $sformatf("phase %.3f ns", phase_ns));
      if (offset != expected)
        fail($sformatf("index zero %0d samples from the first sample after the edge, %0d expected",
                       offset, expected));
      reset_fe();
      restart_checks();
      #(1us);
      wait_trained("retrained at the same phase");
      check_marks(1, $sformatf("phase %.3f ns after a reset", phase_ns));
    end

    // Epoch edge on a forwarded rising edge, then on a falling edge: every
    // choice must keep a quarter cycle, and index zero must repeat
    for (int index = 0; index < 2; index++) begin
      real fraction;
      fraction = index == 0 ? 0.0 : 0.5;
      checks_enabled = 1'b0;
      phase_ns = phase_for(fraction);
      offset_reference_valid = 1'b0;
      #(2us);
      pulse_retrain();
      #(1us);
      checks_enabled = 1'b1;
      wait_trained($sformatf("epoch edge at %.1f of a cycle", fraction));
      check_marks(1, $sformatf("phase %.3f ns", phase_ns));
      reset_fe();
      restart_checks();
      #(1us);
      wait_trained("retrained at the same phase");
      check_marks(1, $sformatf("phase %.3f ns after a reset", phase_ns));
    end

    // Drift the phase until the chosen capture loses its quarter cycle
    begin
      int start_lows;
      int start_slips;
      start_lows = margin_lows;
      start_slips = slips;
      for (int step = 0; step < 400 && margin_lows == start_lows; step++)
        #(500ns) phase_ns = phase_ns + 0.02;
      if (margin_lows == start_lows)
        fail("no margin-low flag while drifting");
      else if (slips != start_slips)
        fail("slip before the margin-low flag while drifting");
      else
        $display("%t  ok    margin-low flagged at phase %.3f ns before any slip", $realtime,
                 phase_ns);
      pulse_retrain();
      restart_checks();
      offset_reference_valid = 1'b0;
      #(1us);
      wait_trained("retrained after the drift");
      check_marks(1, "after the drift");
    end

    // Lengthen one epoch by four reference cycles. The receiver must flag
    // the missing epoch before the late edge arrives.
    begin
      int start_slips;
      int start_edges;
      realtime slip_time;
      realtime epoch_length;
      #(100us);
      checks_enabled = 1'b0;
      start_slips = slips;
      @(posedge clk_engine);
      #1 align_request = 1'b1;
      align_cycles = 3'd4;
      align_pending = 4;
      @(posedge clk_engine);
      #1 align_request = 1'b0;
      start_edges = epoch_edges;
      while (slips == start_slips && epoch_edges < start_edges + 3)
        @(posedge clk_engine);
      slip_time = last_slip_time;
      start_edges = epoch_edges;
      while (epoch_edges == start_edges)
        @(posedge clk_engine);
      epoch_length = edge_times[1] - edge_times[0];
      if (slips != start_slips + 1)
        fail($sformatf("%0d slips for a lengthened epoch", slips - start_slips));
      else if (epoch_length < 1000399.0 || epoch_length > 1000401.0)
        fail($sformatf("slip in an epoch of %.1f ns", epoch_length));
      else if (slip_time >= edge_times[1])
        fail($sformatf("late epoch flagged at %t, after its edge at %t", slip_time, edge_times[1]));
      else
        $display("%t  ok    lengthened epoch flagged %.1f ns before its edge", $realtime,
                 edge_times[1] - slip_time);
      checks_enabled = 1'b1;
      restart_checks();
      wait_trained("training after the lengthened epoch");
      check_marks(1, "after the lengthened epoch");
    end

    reset_at_capture_load();
    checks_enabled = 1'b1;
    restart_checks();
    offset_reference_valid = 1'b0;
    check_marks(2, "after the capture-load resets");
  endtask

  // Assert the domain reset at points from four forwarded cycles before the
  // edge that loads the capture memory to just after it. The epoch phase
  // alternates between trainings, so that every training changes the choice.
  // The memory must keep its old choice or hold the whole new one, and the
  // training after the reset must end with the clean choice of its phase.
  localparam logic [3:0] STATE_MEASURE = 4'd9;
  localparam logic [3:0] STATE_RELEASE = 4'd10;
  localparam logic [3:0] STATE_RUN = 4'd11;
  localparam int         LOAD_CASES = 14;

  // verilator lint_off ZERODLY
  task automatic reset_at_capture_load();
    real        phases [2];
    logic [2:0] clean_choice [2];
    int         kept;
    int         taken;
    phases[0] = phase_for(0.0);
    phases[1] = phase_for(0.5);
    kept = 0;
    taken = 0;

    // Record the clean choice of each phase
    for (int index = 0; index < 2; index++) begin
      checks_enabled = 1'b0;
      phase_ns = phases[index];
      #(2us);
      pulse_retrain();
      #(1us);
      wait_trained($sformatf("clean training at phase %.3f ns", phase_ns));
      clean_choice[index] = {u_receiver.capture, u_receiver.capture_ahead};
    end

    for (int step = 0; step < LOAD_CASES; step++) begin
      logic       index;
      realtime    lead;
      realtime    group_edge;
      realtime    load_edge;
      realtime    release_edge;
      logic [3:0] held;
      logic [3:0] stored;
      logic [3:0] chosen;
      index = step[0];
      lead = (step - 1) * PERIOD / 3.0 + 0.1;

      // Retrain and find the group that ends the measurement
      checks_enabled = 1'b0;
      phase_ns = phases[index];
      #(2us);
      pulse_retrain();
      @(posedge clk_fe iff u_receiver.state != STATE_MEASURE && u_receiver.state != STATE_RELEASE
                           && u_receiver.state != STATE_RUN);
      @(posedge clk_fe iff u_receiver.state == STATE_MEASURE && u_receiver.stable_groups == 3'd2);
      group_edge = $realtime;
      held = {u_receiver.previous_capture, u_receiver.previous_ahead, u_receiver.previous_valid};
      load_edge = group_edge + GROUP * PERIOD;
      chosen = 'x;
      release_edge = 0;

      // Reset lead ns before the load edge, and watch for the release
      fork
        begin
          #(load_edge - lead - $realtime) fe_async_reset_n = 1'b0;
          #(5 * PERIOD) fe_async_reset_n = 1'b1;
        end
        begin
          while ($realtime < load_edge + PERIOD / 2.0) begin
            @(posedge clk_fe);
            #0.1;
            if (u_receiver.state == STATE_RELEASE && u_receiver.timer == '0 && release_edge == 0) begin
              release_edge = $realtime - 0.1;
              chosen = {u_receiver.capture, u_receiver.capture_ahead, 1'b1};
            end
          end
        end
      join
      #(10 * PERIOD);
      stored = {u_receiver.previous_capture, u_receiver.previous_ahead, u_receiver.previous_valid};

      if (release_edge != 0 && (release_edge < load_edge - PERIOD - 0.5 || release_edge > load_edge - PERIOD + 0.5))
        fail($sformatf("capture load at %t, predicted %t", release_edge + PERIOD, load_edge));
      if (stored == held) begin
        kept++;
      end else if (release_edge != 0 && stored == chosen) begin
        taken++;
      end else begin
        fail($sformatf("reset %.2f ns before the capture load: memory %b, was %b, chosen %b",
                       lead, stored, held, chosen));
      end
      $display("%t  %s reset %6.2f ns before the capture load: memory %b, was %b%s", $realtime,
               stored == held || (release_edge != 0 && stored == chosen) ? "ok   " : "FAIL ", lead, stored,
               held, release_edge != 0 ? $sformatf(", chosen %b", chosen) : "");

      // The next training must end with the clean choice of this phase
      restart_checks();
      wait_trained($sformatf("training after reset case %0d", step));
      if ({u_receiver.capture, u_receiver.capture_ahead} != clean_choice[index])
        fail($sformatf("choice %b after reset case %0d, clean training chose %b",
                       {u_receiver.capture, u_receiver.capture_ahead}, step, clean_choice[index]));
    end

    $display("%t  %s reset at the capture load: %0d cases, %0d kept the old choice, %0d took the new one",
             $realtime, kept + taken == LOAD_CASES ? "ok   " : "FAIL ", LOAD_CASES, kept, taken);
    if (kept == 0 || taken == 0)
      fail("the capture-load resets did not reach both outcomes");
  endtask
  // verilator lint_on ZERODLY

  // Eye limits of the front-end LVDS input budget. The model's stable part
  // of a bit stands for the eye at the IDDRX1F, and its pair skew for the
  // whole clock-to-data offset, so an eye centred at c ns needs a skew of -c.
  localparam int TAP_PS = 25;
  localparam int WINDOW_TAPS = 8;
  localparam int OFFSET_LIMIT_PS = 4300;
  localparam int OFFSET_EYE_PS = 2600;

  task automatic set_eye(int eye_ps, int centre_ps [4]);
    u_fe.eye_ps = eye_ps;
    for (int pair = 0; pair < 4; pair++)
      u_fe.skew_adjust_ps[pair] = -centre_ps[pair] - SKEW_PS[pair];
    $display("%t  eye   %0d ps, centres %0d %0d %0d %0d ps", $realtime, eye_ps, centre_ps[0],
             centre_ps[1], centre_ps[2], centre_ps[3]);
  endtask

  // Retrain and expect the link to stay down, with the receiver sweeping
  task automatic expect_no_lock(string what);
    int      sweeps;
    int      waited;
    logic    loading;
    logic    trained_once;
    realtime stop_time;
    #(2us);
    pulse_retrain();
    waited = 0;
    while (link_trained && waited < 2000) begin
      @(posedge clk_engine);
      waited++;
    end
    // The model starts the training sample with its next group
    #(1us);
    sweeps = 0;
    loading = 1'b0;
    trained_once = 1'b0;
    stop_time = $realtime + 1ms;
    while ($realtime < stop_time) begin
      @(posedge clk_fe);
      if (!u_receiver.delay_load_n && !loading)
        sweeps++;
      loading = !u_receiver.delay_load_n;
      if (link_trained || !training_request || !fe_training)
        trained_once = 1'b1;
    end
    if (trained_once)
      fail($sformatf("%s: trained, tap of pair 0 %0d", what, tap_pair0));
    else if (sweeps < 4)
      fail($sformatf("%s: %0d sweeps in 1 ms", what, sweeps));
    else
      $display("%t  ok    %s: no lock in %0d sweeps, training request held", $realtime, what, sweeps);
  endtask

  // Check the marks only on a trained link, so that a failed lock ends the run
  task automatic check_trained_marks(int count, string what);
    if (link_trained)
      check_marks(count, what);
  endtask

  task automatic run_eye_tests();
    int spread [4];
    int at_limit [4];
    spread = '{508, 1268, 2005, 2765};
    at_limit = '{OFFSET_LIMIT_PS, OFFSET_LIMIT_PS, OFFSET_LIMIT_PS, OFFSET_LIMIT_PS};

    // Train on an eye of exactly the window, each pair inside the taps
    set_eye(WINDOW_TAPS * TAP_PS, spread);
    #(1us);
    fe_async_reset_n = 1'b1;
    engine_async_reset_n = 1'b1;
    wait_trained("eye of 8 taps");
    band_running = 1'b1;
    check_trained_marks(2, "eye of 8 taps");

    // Narrow it below 7 taps, which no alignment can pass
    set_eye((WINDOW_TAPS - 2) * TAP_PS, spread);
    expect_no_lock("eye of 6 taps");

    // Put every eye at the largest offset of the budget. Half a tap of eye
    // on either side of the smallest eye decides tap 120.
    set_eye(OFFSET_EYE_PS + TAP_PS, at_limit);
    #(2us);
    pulse_retrain();
    #(1us);
    wait_trained("smallest eye at the largest offset");
    check_trained_marks(1, "smallest eye at the largest offset");

    set_eye(OFFSET_EYE_PS - TAP_PS, at_limit);
    expect_no_lock("narrower eye at the largest offset");

    // Back to the model's own eye
    u_fe.eye_ps = 0;
    for (int pair = 0; pair < 4; pair++)
      u_fe.skew_adjust_ps[pair] = 0;
    #(2us);
    pulse_retrain();
    #(1us);
    wait_trained("model's own eye");
    check_trained_marks(1, "model's own eye");
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 12);
    phase_ns = 3.3;
    #1 fe_async_reset_n = 1'b0;
    engine_async_reset_n = 1'b0;
    $display("tb_receiver: start, band L%0d, %0d forwarded cycles per group", BAND + 1, GROUP);
    if (EYE_TESTS != 0) begin
      $display("tb_receiver: eye limits of the front-end input budget");
      run_eye_tests();
    end else begin
      run_link_tests();
    end

    if (overflows != 0)
      fail($sformatf("%0d overflows", overflows));
    if (ticks < marks)
      fail($sformatf("%0d epoch ticks for %0d marks", ticks, marks));
    $display("tb_receiver: L%0d, %0d marks, %0d slips, %0d margin-low, %0d capture changes, %0d errors",
             BAND + 1, marks, slips, margin_lows, capture_changes, errors);
    if (errors != 0)
      $fatal(1, "tb_receiver: FAILED");
    $display("tb_receiver: PASSED");
    $finish;
  end

  initial begin
    #(60ms);
    $fatal(1, "tb_receiver: timeout");
  end

endmodule
