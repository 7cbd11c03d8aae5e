// Trace trigger tests

  // Count trigger_out pulses, and any that stays high for a second engine cycle
  int   trigger_out_pulses = 0;
  int   trigger_out_long = 0;
  logic trigger_out_previous = 1'b0;

  always @(posedge dut.clk_engine) begin
    if (trigger_out === 1'b1 && trigger_out_previous === 1'b1)
      trigger_out_long++;
    else if (trigger_out === 1'b1)
      trigger_out_pulses++;
    trigger_out_previous = trigger_out;
  end

  // Wait for pulses to settle and check how many came since a count
  task automatic expect_trigger_pulses(input int count_before, input int expected, input realtime settle,
                                       input string what);
    #(settle);
    check(trigger_out_pulses - count_before == expected, $sformatf("%0d trigger_out pulses %s", expected, what),
          $sformatf("%0d pulses", trigger_out_pulses - count_before));
  endtask

  // A capture whose one slot clips in its requantizer while no OVERFLOW bit
  // is set must not pulse trigger_out nor trigger the trace on its overflow
  // source. Bridge overflows and a clock loss then pulse once each, and the
  // first triggers the trace.
  task automatic test_trigger_clip(input case_t base);
    localparam int POST_WORDS = 200;
    int          clip_model[int];
    int          slot = -1;
    int          clip_count;
    int          count_before;
    result_t     expected[$];
    result_t     got;
    stream_t     result;
    logic [31:0] value, epoch_now, status_word, events;
    logic [7:0]  status;
    realtime     started;

    load_clip_counts(base.directory, clip_model);
    load_results(base.directory, expected);
    foreach (clip_model[s])
      slot = s;
    if (clip_model.size() != 1 || clip_model[slot] == 0 || expected.size() != 1)
      abort_run("the case must capture one slot that clips in the model");
    note($sformatf("slot %0d, %0d parts clipped in the model", slot, clip_model[slot]));

    trace_start_up(base, '1);

    // Clear the flags and record with the overflow source alone
    trace_write(REG_OVERFLOW, 32'hFFFF_FFFF);
    trace_write(REG_REQUANT_FLAGS, 32'hFFFF_FFFF);
    trace_read(REG_OVERFLOW, value);
    check(value == 0, "OVERFLOW reads 0 after writing ones", $sformatf("0x%08x", value));
    trace_start(4'b1000, POST_WORDS);
    expect_status("before the capture", TRACE_RECORDING, 5'b00000, -1, 2'b00);

    // Capture two epochs ahead and wait until the scheduler is idle
    trace_read(REG_EPOCH, epoch_now);
    count_before = trigger_out_pulses;
    capture(int'(epoch_now[15:0]) + 2, status);
    check(status == STATUS_OK, $sformatf("CAPTURE %0d accepted at epoch %0d", epoch_now[15:0] + 2, epoch_now[15:0]),
          $sformatf("status %0d", status));
    check(int'(epoch_now[15:0]) + 2 == base.capture, $sformatf("capture at epoch %0d of the case", base.capture),
          $sformatf("epoch %0d", epoch_now[15:0] + 2));
    started = $realtime;
    forever begin
      #(20us);
      trace_read(REG_STATUS, status_word);
      if (status_word[6:4] == 3'd0)
        break;
      if ($realtime - started > 6ms)
        abort_run($sformatf("scheduler not idle 6 ms after the CAPTURE (STATUS 0x%08x)", status_word));
    end
    note($sformatf("scheduler idle %0.3f ms after the CAPTURE, trigger_out pulsed %0d times", ($realtime - started) / 1ms,
                   trigger_out_pulses - count_before));

    // Flags, clip count and result of the capture
    check(trigger_out_pulses == count_before, "no trigger_out pulse while the requantizer clips and no OVERFLOW bit is set",
          $sformatf("%0d pulses", trigger_out_pulses - count_before));
    read_clip_count(slot, clip_count);
    check(clip_count > 0, $sformatf("CLIP_COUNT of slot %0d is not zero", slot), "0");
    check(clip_count == clip_model[slot], $sformatf("CLIP_COUNT of slot %0d equals the model's %0d", slot,
                                                    clip_model[slot]), $sformatf("%0d", clip_count));
    trace_read(REG_OVERFLOW, value);
    check(value == 0, "OVERFLOW reads 0 after the capture", $sformatf("0x%08x", value));
    trace_read(REG_REQUANT_FLAGS, value);
    check(value == 32'(base.requant), "REQUANT_FLAGS equals the model's",
          $sformatf("0x%08x, expected 0x%08x", value, base.requant));
    expect_status("after the capture", TRACE_RECORDING, 5'b00000, -1, 2'b00);
    result_read(got);
    check_result(got, expected[0]);
    result_pop();

    // Start again when the clipping stopped the recording
    trace_status(value);
    if (int'(value[2:0]) != TRACE_RECORDING) begin
      note($sformatf("trace not recording (TRACE_STATUS 0x%08x), starting it again", value));
      wait_trace_state(TRACE_STOPPED, 3ms, "stop of the recording");
      trace_start(4'b1000, POST_WORDS);
    end

    // Overflow the L1 bridge by holding its read side empty
    arm_source(SOURCE_OVERFLOW);
    count_before = trigger_out_pulses;
    note("holding the L1 speed bridge's read side for 2 us");
    force dut.g_band[0].u_bridge.empty = 1'b1;
    #(2us);
    release dut.g_band[0].u_bridge.empty;
    expect_trigger_pulses(count_before, 1, 20us, "for the L1 bridge overflow");
    wait_trace_state(TRACE_STOPPED, 3ms, "stop after the bridge overflow");
    expect_status("bridge overflow", TRACE_STOPPED, 5'b10000, -1, 2'b00);
    check_band_dump(BAND_L2, expect_tail(2000, 1'b1, SOURCE_OVERFLOW, POST_WORDS), result);

    // Overflow it again with its EVENTS bit still set
    wait_bands_running(3ms, "L1 restart after the bridge overflow");
    trace_read(REG_EVENTS, events);
    check(events[2], "EVENTS shows the L1 bridge overflow", $sformatf("0x%08x", events));
    count_before = trigger_out_pulses;
    note("holding the L1 speed bridge's read side for 2 us again");
    force dut.g_band[0].u_bridge.empty = 1'b1;
    #(2us);
    release dut.g_band[0].u_bridge.empty;
    expect_trigger_pulses(count_before, 1, 20us, "for the second L1 bridge overflow, its EVENTS bit already set");

    // Lose the L2 clock
    count_before = trigger_out_pulses;
    stop_fe_clock(BAND_L2, 20us);
    expect_trigger_pulses(count_before, 1, 20us, "for the L2 clock loss");
    trace_read(REG_EVENTS, events);
    check(events[2] && events[8], "EVENTS shows the L1 bridge overflow and the L2 clock loss", $sformatf("0x%08x", events));
    trace_read(REG_OVERFLOW, value);
    check(value == 0, "OVERFLOW still reads 0", $sformatf("0x%08x", value));
    check(trigger_out_long == 0, "every trigger_out pulse lasts one engine cycle",
          $sformatf("%0d cycles high after a first", trigger_out_long));
  endtask

  // The test runs in a process of its own, which keeps every compiled function small
  case_t trigger_case;
  bit    trigger_start = 1'b0;
  bit    trigger_done = 1'b0;

  initial begin
    wait (trigger_start);
    test_trigger_clip(trigger_case);
    trigger_done = 1'b1;
  end

  task automatic run_trigger_test(input case_t base);
    trigger_case = base;
    trace_restart = base.restart;
    trace_offset = base.offset;
    trigger_start = 1'b1;
    wait (trigger_done);
  endtask
