// Epoch counter testbench

module tb_epoch_counter;

  timeunit 1ns;
  timeprecision 1fs;

  logic clk_ref = 1'b0;
  always #50 clk_ref = ~clk_ref;

  logic clk_engine;
  logic locked;

  capraia_pll_engine u_pll (
    .clk_ref    (clk_ref),
    .clk_engine (clk_engine),
    .locked     (locked)
  );

  logic engine_async_reset_n = 1'b1;
  logic engine_reset_n;

  capraia_reset_sync u_engine_reset (
    .clk           (clk_engine),
    .async_reset_n (engine_async_reset_n & locked),
    .reset_n       (engine_reset_n)
  );

  logic        epoch_level;
  logic        epoch_early_level;
  logic        group_marker;
  logic        reference_toggle;
  logic [15:0] epoch_number;
  logic        align_request = 1'b0;
  logic [2:0]  align_cycles = '0;
  logic        epoch_tick;
  logic [15:0] engine_epoch_number;

  // Reach the counter's own reset through a settable path delay, which the
  // reset tests use to let the request's clear arrive ahead of it
  realtime counter_reset_delay = 0.0;
  logic    counter_reset_n;

  // verilator lint_off ZERODLY
  always @(engine_reset_n) begin
    if (counter_reset_delay > 0.0)
      counter_reset_n <= #(counter_reset_delay) engine_reset_n;
    else
      counter_reset_n <= engine_reset_n;
  end
  // verilator lint_on ZERODLY

  capraia_epoch_counter u_epoch (
    .clk_ref             (clk_ref),
    .epoch_level         (epoch_level),
    .epoch_early_level   (epoch_early_level),
    .group_marker        (group_marker),
    .reference_toggle    (reference_toggle),
    .epoch_number        (epoch_number),
    .clk_engine          (clk_engine),
    .engine_reset_n      (counter_reset_n),
    .align_request       (align_request),
    .align_cycles        (align_cycles),
    .epoch_tick          (epoch_tick),
    .engine_epoch_number (engine_epoch_number)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("%t  FAIL  %s", $realtime, message);
  endtask

  // Reference-domain checks, counted in reference cycles
  int unsigned reference_cycle = 0;
  int unsigned last_epoch_cycle = 0;
  int unsigned last_early_cycle = 0;
  int unsigned last_marker_cycle = 0;
  int          epochs_seen = 0;
  logic        level_previous = 1'b0;
  logic        early_previous = 1'b0;
  logic        marker_previous = 1'b0;
  logic        toggle_previous = 1'b0;
  logic [15:0] number_previous = '0;

  // Each expected epoch length may allow one other length
  typedef struct {
    int length;
    int other;
    int series;
  } epoch_length_t;

  epoch_length_t length_queue [$];
  int          requests_taken [2] = '{0, 0};
  int          requests_dropped [2] = '{0, 0};

  function automatic void expect_length(int length);
    length_queue.push_back('{length, length, 0});
  endfunction

  function automatic void expect_either(int length, int other, int series);
    length_queue.push_back('{length, other, series});
  endfunction

  always @(posedge clk_ref) begin
    #1;
    reference_cycle++;
    if (reference_toggle == toggle_previous)
      fail("reference_toggle missed a cycle");
    toggle_previous = reference_toggle;

    if (epoch_early_level != early_previous) begin
      early_previous = epoch_early_level;
      last_early_cycle = reference_cycle;
    end

    if (group_marker != marker_previous) begin
      marker_previous = group_marker;
      if (last_marker_cycle != 0 && epoch_level == level_previous
          && reference_cycle - last_marker_cycle != 5)
        fail($sformatf("group marker after %0d cycles", reference_cycle - last_marker_cycle));
      last_marker_cycle = reference_cycle;
    end

    if (epoch_level != level_previous) begin
      level_previous = epoch_level;
      if (group_marker == marker_previous && last_marker_cycle != reference_cycle)
        fail("group marker did not toggle at the epoch edge");
      if (last_epoch_cycle != 0) begin
        epoch_length_t expected;
        int            length;
        expected = length_queue.size() != 0 ? length_queue.pop_front() : '{10000, 10000, 0};
        length = int'(reference_cycle - last_epoch_cycle);
        if (length != expected.length && length != expected.other)
          fail(expected.length == expected.other
               ? $sformatf("epoch of %0d reference cycles, expected %0d", length, expected.length)
               : $sformatf("epoch of %0d reference cycles, expected %0d or %0d", length,
                           expected.length, expected.other));
        else if (expected.length != expected.other && length == expected.other)
          requests_taken[expected.series]++;
        else if (expected.length != expected.other)
          requests_dropped[expected.series]++;
        if (reference_cycle - last_early_cycle != 1)
          fail("early level not one reference cycle before the epoch edge");
        if (epoch_number != number_previous + 16'd1)
          fail($sformatf("epoch number %0d after %0d", epoch_number, number_previous));
      end
      $display("%t  epoch %0d after %0d reference cycles", $realtime, epoch_number,
               reference_cycle - last_epoch_cycle);
      number_previous = epoch_number;
      last_epoch_cycle = reference_cycle;
      epochs_seen++;
    end
  end

  // Engine-domain checks, counted in clk_engine cycles
  int unsigned engine_cycle = 0;
  int unsigned last_tick_cycle = 0;
  int          ticks = 0;
  int          expected_ticks_length = 54000;
  int          tick_length_queue [$];
  logic        tick_length_checks = 1'b1;

  int unsigned level_change_cycle = 0;
  logic        level_seen = 1'b0;

  always @(posedge clk_engine) begin
    engine_cycle++;
    if (epoch_level != level_seen) begin
      level_seen = epoch_level;
      level_change_cycle = engine_cycle;
    end
    if (epoch_tick) begin
      ticks++;
      if (engine_cycle - level_change_cycle > 4)
        fail("epoch_tick without an epoch edge");
      if (engine_epoch_number != epoch_number)
        fail($sformatf("engine epoch number %0d, reference %0d", engine_epoch_number, epoch_number));
      if (last_tick_cycle != 0 && tick_length_checks) begin
        if (tick_length_queue.size() != 0)
          expected_ticks_length = tick_length_queue.pop_front();
        else
          expected_ticks_length = 54000;
        if (int'(engine_cycle - last_tick_cycle) < expected_ticks_length - 1
            || int'(engine_cycle - last_tick_cycle) > expected_ticks_length + 1)
          fail($sformatf("epoch_tick after %0d engine cycles, expected %0d",
                         engine_cycle - last_tick_cycle, expected_ticks_length));
      end
      last_tick_cycle = engine_cycle;
    end
  end

  // Count clk_engine cycles over whole epochs to show the exact 54 MHz
  task automatic check_lock;
    int unsigned start;
    @(posedge epoch_tick);
    start = engine_cycle;
    repeat (2) @(posedge epoch_tick);
    if (engine_cycle - start != 108000)
      fail($sformatf("%0d engine cycles in two epochs, expected 108000", engine_cycle - start));
    else
      $display("%t  ok    108000 engine cycles in two epochs", $realtime);
  endtask

  task automatic align(logic [2:0] cycles);
    @(posedge clk_engine);
    #1 align_request = 1'b1;
    align_cycles = cycles;
    @(posedge clk_engine);
    #1 align_request = 1'b0;
  endtask

  // Engine reset with the clear of the request's source registers. The clear
  // reaches each input of the counter through its own path delay, so it can
  // straddle the edge that loads the request.
  localparam realtime REQUEST_CLEAR_NS = 3.0;
  localparam realtime COUNT_CLEAR_NS [3] = '{2.0, 0.5, 1.0};

  task automatic reset_engine_now();
    engine_async_reset_n = 1'b0;
    fork
      #(REQUEST_CLEAR_NS) align_request = 1'b0;
      #(COUNT_CLEAR_NS[0]) align_cycles[0] = 1'b0;
      #(COUNT_CLEAR_NS[1]) align_cycles[1] = 1'b0;
      #(COUNT_CLEAR_NS[2]) align_cycles[2] = 1'b0;
      #(100ns) engine_async_reset_n = 1'b1;
    join_none
  endtask

  // Time from a clk_engine edge to the next clk_ref rising edge
  function automatic realtime to_reference_edge(realtime at);
    return 50.0 + 100.0 * $ceil((at - 50.0) / 100.0) - at;
  endfunction

  // verilator lint_off ZERODLY

  // Request 3 cycles and assert the engine reset lead_ns before the edge that
  // loads the request. That edge is chosen 3 to 4.5 ns ahead of a clk_ref edge,
  // so a counter reset delayed past it lets clk_ref see a loaded toggle.
  task automatic reset_meets_request(realtime lead_ns);
    realtime period;
    realtime last_edge;
    realtime load_edge;
    @(posedge clk_engine);
    last_edge = $realtime;
    forever begin
      @(posedge clk_engine);
      period = $realtime - last_edge;
      last_edge = $realtime;
      if (to_reference_edge($realtime + period) >= 3.0 && to_reference_edge($realtime + period) <= 4.5)
        break;
    end
    load_edge = last_edge + period;
    #1 align_request = 1'b1;
    align_cycles = 3'd3;
    if (lead_ns > 0.0) begin
      #(load_edge - lead_ns - $realtime);
      reset_engine_now();
      @(posedge clk_engine);
    end else begin
      @(posedge clk_engine);
      #(-lead_ns);
      reset_engine_now();
    end
    #1 align_request = 1'b0;
  endtask

  // Request 3 cycles cleanly and assert the engine reset delay_ns after the
  // edge that loads it, so that the clear meets clk_ref taking the count
  task automatic reset_after_request(realtime delay_ns);
    align(3'd3);
    #(delay_ns - 1.0);
    reset_engine_now();
  endtask

  // verilator lint_on ZERODLY

  initial begin
    $timeformat(-9, 1, " ns", 12);
    // Give every reset a falling edge, as the configuration would
    #1 engine_async_reset_n = 1'b0;
    $display("tb_epoch_counter: start");
    #(1us);
    engine_async_reset_n = 1'b1;
    wait (engine_reset_n);
    $display("%t  ok    PLL locked, engine out of reset", $realtime);
    check_lock();

    // Lengthen single epochs, clamping values above 4
    for (int cycles = 0; cycles <= 5; cycles++) begin
      int value;
      value = cycles == 5 ? 7 : cycles;
      @(posedge epoch_tick);
      #(200us);
      align(3'(value));
      expect_length(10000);
      expect_length(10000 + (value > 4 ? 4 : value));
      tick_length_queue.push_back(54000);
      tick_length_queue.push_back(54000 + (value > 4 ? 4 : value) * 54 / 10);
      @(posedge epoch_tick);
      @(posedge epoch_tick);
      $display("%t  ok    EPOCH_ALIGN %0d checked", $realtime, value);
    end

    // Engine reset alone in mid-epoch, with a request in its first cycle after
    #(300us);
    engine_async_reset_n = 1'b0;
    #(100ns);
    engine_async_reset_n = 1'b1;
    @(posedge engine_reset_n);
    #1 align_request = 1'b1;
    align_cycles = 3'd2;
    @(posedge clk_engine);
    #1 align_request = 1'b0;
    expect_length(10000);
    expect_length(10002);
    tick_length_queue.push_back(54000 + 11);
    last_tick_cycle = 0;
    @(posedge epoch_tick);
    @(posedge epoch_tick);
    @(posedge epoch_tick);
    $display("%t  ok    engine reset in mid-epoch", $realtime);

    // An engine reset that meets a request must lengthen the next epoch by the
    // whole count or not at all. One case per epoch, each expected in the
    // epoch after its request. Tick lengths follow the outcome, so only the
    // reference domain is checked here.
    tick_length_checks = 1'b0;
    @(posedge epoch_tick);
    expect_length(10000);
    for (int delayed = 0; delayed < 2; delayed++) begin
      counter_reset_delay = delayed != 0 ? 5.0 : 0.0;
      for (int step = -3; step <= 17; step++) begin
        if (delayed != 0 || step != -3)
          @(posedge epoch_tick);
        #(200us);
        reset_meets_request(step + 0.25);
        expect_either(10000, 10003, 0);
      end
    end
    counter_reset_delay = 0.0;
    for (int step = 0; step <= 50; step++) begin
      @(posedge epoch_tick);
      #(200us);
      reset_after_request(9.0 * step + 1.3);
      expect_either(10000, 10003, 1);
    end
    @(posedge epoch_tick);
    @(posedge epoch_tick);
    $display("%t  %s reset in the cycle of a request: %0d cases, %0d took the whole count, %0d none",
             $realtime, errors == 0 ? "ok   " : "FAIL ", requests_taken[0] + requests_dropped[0],
             requests_taken[0], requests_dropped[0]);
    $display("%t  %s reset after a request: %0d cases, %0d took the whole count, %0d none",
             $realtime, errors == 0 ? "ok   " : "FAIL ", requests_taken[1] + requests_dropped[1],
             requests_taken[1], requests_dropped[1]);
    if (requests_taken[1] == 0)
      fail("no request survived a reset long after it");

    // A reset after clk_ref has taken a request must leave it, although the
    // reset clears a toggle that the request had set
    @(posedge epoch_tick);
    #(200us);
    align(3'd2);
    #(2us);
    reset_engine_now();
    expect_length(10000);
    expect_length(10002);
    @(posedge epoch_tick);
    @(posedge epoch_tick);
    @(posedge epoch_tick);
    tick_length_checks = 1'b1;
    last_tick_cycle = 0;
    $display("%t  ok    request kept through a later reset", $realtime);

    if (epochs_seen < 110)
      fail($sformatf("only %0d epochs seen", epochs_seen));
    $display("tb_epoch_counter: %0d epochs, %0d ticks, %0d errors", epochs_seen, ticks, errors);
    if (errors != 0)
      $fatal(1, "tb_epoch_counter: FAILED");
    $display("tb_epoch_counter: PASSED");
    $finish;
  end

  initial begin
    #(150ms);
    $fatal(1, "tb_epoch_counter: timeout");
  end

endmodule
