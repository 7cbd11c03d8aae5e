// Speed bridge testbench

module tb_speed_bridge;

  timeunit 1ns;
  timeprecision 1fs;

  localparam real FE_PERIOD = 1000.0 / 72.0;
  localparam real ENGINE_PERIOD = 1000.0 / 54.0;
  localparam int  MARK_INTERVAL = 100;

  logic clk_fe = 1'b0;
  logic clk_engine = 1'b0;
  logic fe_clock_enable = 1'b1;
  logic fe_async_reset_n = 1'b1;
  logic engine_async_reset_n = 1'b1;
  logic fe_reset_n;
  logic engine_reset_n;

  always #(FE_PERIOD / 2.0) clk_fe = ~clk_fe & fe_clock_enable;
  always #(ENGINE_PERIOD / 2.0) clk_engine = ~clk_engine;

  capraia_reset_sync u_fe_reset (
    .clk           (clk_fe),
    .async_reset_n (fe_async_reset_n),
    .reset_n       (fe_reset_n)
  );

  capraia_reset_sync u_engine_reset (
    .clk           (clk_engine),
    .async_reset_n (engine_async_reset_n),
    .reset_n       (engine_reset_n)
  );

  // Stimulus on the forwarded-clock side
  logic        sample_valid = 1'b0;
  logic [7:0]  sample_i = '0;
  logic [7:0]  sample_q = '0;
  logic        sample_epoch = 1'b0;
  logic [15:0] sample_epoch_number = '0;
  logic        every_cycle = 1'b0;
  logic        trained = 1'b0;
  logic        training_request = 1'b1;
  logic        slip = 1'b0;
  logic        margin_low = 1'b0;
  logic        capture_changed = 1'b0;
  logic        capture_falling = 1'b0;
  logic        capture_early = 1'b0;
  logic [7:0]  margin = '0;
  logic [5:0]  epoch_cycle = '0;
  logic [6:0]  tap_pair0 = '0;
  logic        retrain;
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

  capraia_speed_bridge u_bridge (.*);

  int errors = 0;
  int overflows = 0;
  int slips = 0;
  int margin_lows = 0;
  int capture_changes = 0;
  int retrains = 0;
  int delivered = 0;
  int marks = 0;

  task automatic fail(string message);
    errors++;
    $display("%t  FAIL  %s", $realtime, message);
  endtask

  // Write a counting stream, every second cycle or every cycle
  logic [15:0] next_value = '0;
  logic        phase = 1'b0;
  logic        fe_reset_previous = 1'b0;
  logic        first_after_reset;

  // Offer a sample in the first cycle after the domain reset ends
  assign first_after_reset = fe_reset_n && !fe_reset_previous;

  always @(posedge clk_fe) begin
    phase <= ~phase;
    fe_reset_previous <= fe_reset_n;
    sample_valid <= every_cycle || phase || first_after_reset;
    if (every_cycle || phase || first_after_reset) begin
      {sample_i, sample_q} <= next_value;
      sample_epoch <= int'(next_value) % MARK_INTERVAL == 0;
      if (int'(next_value) % MARK_INTERVAL == 0)
        sample_epoch_number <= 16'(int'(next_value) / MARK_INTERVAL);
      next_value <= next_value + 16'd1;
    end
  end

  // Scoreboard: every accepted write must come out once, in order
  logic [16:0] expected [$];
  logic [15:0] expected_number [$];

  always @(posedge clk_fe) begin
    if (u_bridge.write_enable && !u_bridge.full) begin
      expected.push_back({sample_epoch, sample_i, sample_q});
      if (sample_epoch)
        expected_number.push_back(sample_epoch_number);
    end
  end

  always @(negedge u_bridge.unit_reset_n) begin
    expected.delete();
    expected_number.delete();
  end

  always @(posedge clk_engine) begin
    if (out_valid) begin
      delivered++;
      if (expected.size() == 0) begin
        fail($sformatf("sample %02h%02h came out with nothing written", out_i, out_q));
      end else begin
        logic [16:0] want;
        want = expected.pop_front();
        if ({out_epoch, out_i, out_q} != want)
          fail($sformatf("sample %05h, expected %05h", {out_epoch, out_i, out_q}, want));
      end
    end
    if (out_epoch) begin
      marks++;
      if (expected_number.size() != 0 && out_epoch_number != expected_number.pop_front())
        fail($sformatf("epoch number %0d at a mark is wrong", out_epoch_number));
    end
    if (link_overflow)
      overflows++;
    if (link_slip)
      slips++;
    if (link_margin_low)
      margin_lows++;
    if (link_capture_changed)
      capture_changes++;
  end

  always @(posedge clk_fe)
    if (retrain)
      retrains++;

  // Transfers must never happen while either side is in reset
  always @(posedge clk_fe) begin
    if (u_bridge.write_enable && (!u_bridge.read_reset_n || !u_bridge.read_ready))
      fail("write accepted while the read side is in reset");
  end

  always @(posedge clk_engine) begin
    if (u_bridge.read_ready && !u_bridge.empty && (!u_bridge.write_reset_n || !u_bridge.write_ready))
      fail("read while the write side is in reset");
  end

  task automatic run_engine_cycles(int cycles);
    repeat (cycles) @(posedge clk_engine);
  endtask

  task automatic expect_flow(string what);
    int delivered_before;
    delivered_before = delivered;
    run_engine_cycles(2000);
    if (delivered - delivered_before < 1000)
      fail($sformatf("%s: only %0d samples in 2000 engine cycles", what, delivered - delivered_before));
    else
      $display("%t  ok    %s: %0d samples delivered", $realtime, what, delivered - delivered_before);
  endtask

  // Pulse one domain's reset in mid-traffic, so that the scoreboard and the
  // ready checks see the first cycle after it ends
  task automatic reset_side(logic write_side);
    if (write_side) begin
      @(posedge clk_fe);
      #1 fe_async_reset_n = 1'b0;
      #(7 * FE_PERIOD) fe_async_reset_n = 1'b1;
    end else begin
      @(posedge clk_engine);
      #1 engine_async_reset_n = 1'b0;
      #(7 * ENGINE_PERIOD) engine_async_reset_n = 1'b1;
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 12);
    // Give every reset a falling edge, as the configuration would
    #1 fe_async_reset_n = 1'b0;
    engine_async_reset_n = 1'b0;
    $display("tb_speed_bridge: start");
    #(10 * ENGINE_PERIOD);
    fe_async_reset_n = 1'b1;
    engine_async_reset_n = 1'b1;
    run_engine_cycles(20);

    // Nothing is written while the band is not running
    run_engine_cycles(200);
    if (delivered != 0)
      fail("samples written while band_running was low");
    else
      $display("%t  ok    no samples before band_running", $realtime);

    band_running = 1'b1;
    expect_flow("normal flow");
    if (marks == 0)
      fail("no epoch marks came out");

    // Reset of the write side alone in mid-traffic
    reset_side(1'b1);
    if (fe_reset_n !== 1'b0 || u_bridge.read_reset_n !== 1'b0)
      fail("a write-side reset did not reach both sides");
    expect_flow("after a write-side reset");

    // Reset of the read side alone in mid-traffic
    reset_side(1'b0);
    if (u_bridge.write_reset_n !== 1'b0)
      fail("a read-side reset did not reach the write side");
    expect_flow("after a read-side reset");

    // Both at once, released in either order
    @(posedge clk_fe);
    #1 fe_async_reset_n = 1'b0;
    engine_async_reset_n = 1'b0;
    #(5 * ENGINE_PERIOD) engine_async_reset_n = 1'b1;
    #(40 * FE_PERIOD) fe_async_reset_n = 1'b1;
    expect_flow("after both resets");

    // Overflow: write every forwarded cycle, faster than clk_engine reads
    every_cycle = 1'b1;
    run_engine_cycles(400);
    every_cycle = 1'b0;
    if (overflows != 1)
      fail($sformatf("%0d overflow pulses, expected 1", overflows));
    else
      $display("%t  ok    overflow reported once", $realtime);
    band_running = 1'b0;
    run_engine_cycles(50);
    band_running = 1'b1;
    run_engine_cycles(20);
    if (u_bridge.overflow_sticky)
      fail("overflow flag not cleared by band_running low");
    expect_flow("after the overflow");

    // Clock watchdog
    if (link_clock_lost)
      fail("clock lost while the clock runs");
    fe_clock_enable = 1'b0;
    run_engine_cycles(45);
    if (!link_clock_lost)
      fail("clock stop not reported within 45 engine cycles");
    else
      $display("%t  ok    clock stop reported", $realtime);
    run_engine_cycles(200);
    fe_clock_enable = 1'b1;
    #(FE_PERIOD / 2.0);
    run_engine_cycles(10);
    if (link_clock_lost)
      fail("clock lost still set after the clock is back");
    else
      $display("%t  ok    clock back", $realtime);

    // Status, events and retrain crossings
    @(posedge clk_fe);
    trained <= 1'b1;
    training_request <= 1'b0;
    capture_falling <= 1'b1;
    capture_early <= 1'b1;
    margin <= 8'd10;
    epoch_cycle <= 6'd17;
    tap_pair0 <= 7'd77;
    run_engine_cycles(10);
    if (link_status !== {1'b0, 7'd77, 5'd0, 1'b1, 6'd17, 8'd10, 1'b1, 1'b0, 1'b1, 1'b1})
      fail($sformatf("link_status %08h", link_status));
    else if (!link_trained)
      fail("link_trained not set");
    else
      $display("%t  ok    link_status %08h", $realtime, link_status);

    @(posedge clk_fe);
    slip <= 1'b1;
    margin_low <= 1'b1;
    capture_changed <= 1'b1;
    @(posedge clk_fe);
    slip <= 1'b0;
    margin_low <= 1'b0;
    capture_changed <= 1'b0;
    @(posedge clk_engine);
    retrain_request <= 1'b1;
    @(posedge clk_engine);
    retrain_request <= 1'b0;
    run_engine_cycles(10);
    if (slips != 1 || margin_lows != 1 || capture_changes != 1 || retrains != 1)
      fail($sformatf("event pulses slip %0d margin %0d capture %0d retrain %0d",
                     slips, margin_lows, capture_changes, retrains));
    else
      $display("%t  ok    one pulse per event each way", $realtime);

    $display("tb_speed_bridge: %0d samples, %0d marks, %0d errors", delivered, marks, errors);
    if (errors != 0)
      $fatal(1, "tb_speed_bridge: FAILED");
    $display("tb_speed_bridge: PASSED");
    $finish;
  end

  initial begin
    #(2ms);
    $fatal(1, "tb_speed_bridge: timeout");
  end

endmodule
