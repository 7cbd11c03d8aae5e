// Trace recordings across band breaks

  // Each test writes its rings and its expectation to +TRACE_OUT, where
  // tb/top/trace_break_check.py numbers them with the model's dump parser
  string break_out = "";
  bit    break_fe_run = 1'b0;
  string break_lines[$];

  initial begin
    void'($value$plusargs("TRACE_OUT=%s", break_out));
    break_fe_run = $test$plusargs("BREAK_FE_RUN");
  end

  function automatic bit is_break_test(input string name);
    return name.len() > 12 && name.substr(0, 11) == "trace_break_";
  endfunction

  // Run the front ends without pair skew and random bits, as in trace_full.
  // Neither bears on a break, and both slow the simulation down.
  initial begin
    #(10ns);
    if (is_break_test(test_name)) begin
      fe_l1.eye_ps = 100000;
      fe_l2.eye_ps = 100000;
      for (int pair = 0; pair < 4; pair++) begin
        fe_l1.skew_adjust_ps[pair] = -fe_l1.PAIR_SKEW_PS[pair];
        fe_l2.skew_adjust_ps[pair] = -fe_l2.PAIR_SKEW_PS[pair];
      end
    end
  end

  // Latest epoch mark that each bridge delivered to the trace, and the
  // latest one up to the band's last running cycle. A held band that ends
  // its stream writes its gap header with the second, because a slip that
  // the receiver flags can reach the band control a few cycles ahead of the
  // marked sample, which then comes after the header.
  int delivered_mark [2] = '{-1, -1};
  int running_mark [2] = '{-1, -1};

  always @(posedge dut.clk_engine)
    for (int band = 0; band < 2; band++) begin
      if (dut.sample_valid[band] === 1'b1 && dut.sample_epoch[band] === 1'b1)
        delivered_mark[band] = int'(dut.sample_epoch_number[band]);
      if (dut.u_engine.band_state[band] === BAND_RUNNING)
        running_mark[band] = delivered_mark[band];
    end

  // Expectation lines, named as the checker reads them
  function automatic void expect_restart(input int band, input int epoch, input longint shift);
    break_lines.push_back($sformatf("band %s restart %0d shift %0d", band_name(band), epoch, shift));
  endfunction

  // A restart epoch of -1 is the end of the stream, and -2 the next break's
  // gap header, for a break whose band stores samples before it breaks again
  function automatic void expect_break(input int band, input int mark, input int restart, input string causes);
    string last = restart == -1 ? "end" : restart == -2 ? "next" : $sformatf("%0d", restart);
    if (bad("break_cause"))
      causes = {causes, ",link_down"};
    if (bad("break_span"))
      mark++;
    break_lines.push_back($sformatf("band %s break from %0d to %s causes %s", band_name(band), mark, last, causes));
  endfunction

  // A band held when its stream ends writes its gap header with the latest mark that it delivered
  // while it ran
  function automatic void expect_end_break(input int band, input int mark, input string causes, input int epoch);
    expect_break(band, mark, -1, causes);
    break_lines[break_lines.size() - 1] = $sformatf("%s gap_epoch %0d", break_lines[break_lines.size() - 1], epoch);
  endfunction

  function automatic void expect_triggers(input bit triggered);
    for (int band = 0; band < 2; band++)
      break_lines.push_back($sformatf("band %s trigger %0d", band_name(band), triggered));
  endfunction

  // Check RESTART_EPOCH once a band has restarted
  task automatic expect_band_restart(input int band, input int epoch);
    logic [31:0] restart;
    trace_read(REG_RESTART_EPOCH, restart);
    check(int'(restart[16 * band +: 16]) == epoch, $sformatf("%s restarted at epoch %0d", band_name(band), epoch),
          $sformatf("RESTART_EPOCH 0x%08x", restart));
  endtask

  // Start-up and the start of the recording
  task automatic break_start(input case_t base, input realtime start, input logic [3:0] mask, input int post_words);
    trace_start_up(base, '1);
    break_lines.delete();
    wait_until(start, "start of the recording");
    trace_start(mask, post_words);
  endtask

  // Dump both rings whole, or up to the stop pointer when a ring has not
  // wrapped, and write them with the expectation
  task automatic break_write_body();
    logic [31:0] status;
    logic [31:0] stop [2];
    logic [31:0] words[$];
    int          rings, file;
    realtime     started;
    rings = $fopen({break_out, "/rings.txt"}, "w");
    if (break_out == "" || rings == 0)
      abort_run($sformatf("cannot write into the +TRACE_OUT folder '%s'", break_out));
    trace_status(status);
    for (int band = 0; band < 2; band++)
      trace_read(ADDRESS_TRACE_STOP_L1 + 12'(band), stop[band]);
    for (int band = 0; band < 2; band++) begin
      longint base_address = TRACE_RING_BASE[band];
      longint size = TRACE_RING_WORDS[band];
      bit     wrapped = status[4 + band];
      longint offset = longint'(stop[band]) - base_address;
      check(offset >= 2 && offset < size, $sformatf("%s stop pointer 0x%06x inside its ring", band_name(band),
                                                    stop[band]), "");
      note($sformatf("dumping %0d words of %s, ring %0s", wrapped ? size : offset, band_name(band),
                     wrapped ? "wrapped" : "not wrapped"));
      started = $realtime;
      dump_checked(base_address, wrapped ? size : offset, $sformatf("%s ring", band_name(band)), words);
      note($sformatf("%s dump took %0.3f ms", band_name(band), ($realtime - started) / 1ms));
      file = $fopen($sformatf("%s/ring_%s.hex", break_out, band_name(band)), "w");
      foreach (words[k])
        $fdisplay(file, "%08x", words[k]);
      $fclose(file);
      $fdisplay(rings, "%s stop %0d wrapped %0d ring_words %0d", band_name(band), offset, wrapped, size);
    end
    $fclose(rings);
    file = $fopen({break_out, "/expect.txt"}, "w");
    $fdisplay(file, "# %s", test_name);
    foreach (break_lines[k])
      $fdisplay(file, "%s", break_lines[k]);
    $fclose(file);
    note($sformatf("wrote both rings and %0d expectation lines to %s", break_lines.size(), break_out));
  endtask

  bit break_write_due = 1'b0;

  initial begin
    forever begin
      wait (break_write_due);
      break_write_body();
      break_write_due = 1'b0;
    end
  end

  // After the stop, the front ends are stopped too, unless +BREAK_FE_RUN,
  // because the dump needs neither and their pins take much of the simulation
  // time
  task automatic break_finish(input logic [4:0] source);
    wait_trace_state(TRACE_STOPPED, 2ms, "stop");
    expect_status("stopped", TRACE_STOPPED, source, -1, 2'b00);
    if (!break_fe_run) begin
      note("front ends stopped for the dump");
      fe_reference_on = 1'b0;
    end
    break_write_due = 1'b1;
    wait (!break_write_due);
  endtask

  // A clock loss in epoch 5. L1 retrains once the clock is back and restarts at epoch 6.
  task automatic test_break_clock_loss(input case_t base);
    break_start(base, 4.95ms, 4'b0000, 1000);
    wait_until(5.2ms, "L1 clock stop");
    stop_fe_clock(BAND_L1, 300us);
    wait_until(6.03ms, "L1 restart");
    expect_band_restart(BAND_L1, 6);
    trace_host_trigger();
    expect_restart(BAND_L1, 2, 0);
    expect_restart(BAND_L1, 6, 0);
    expect_break(BAND_L1, 5, 6, "clock_loss");
    expect_restart(BAND_L2, 2, 0);
    expect_triggers(1'b1);
    break_finish(5'b00001);
  endtask

  // A bridge overflow in epoch 5. Its engine side is held empty for 2 us, so
  // the forwarded-clock side fills the 16 entries and drops the next sample.
  task automatic test_break_overflow(input case_t base);
    break_start(base, 4.95ms, 4'b0000, 1000);
    wait_until(5.3ms, "L1 bridge held");
    note("holding the L1 speed bridge's read side for 2 us");
    force dut.g_band[0].u_bridge.empty = 1'b1;
    #(2us);
    release dut.g_band[0].u_bridge.empty;
    wait_until(6.03ms, "L1 restart");
    expect_band_restart(BAND_L1, 6);
    trace_host_trigger();
    expect_restart(BAND_L1, 2, 0);
    expect_restart(BAND_L1, 6, 0);
    expect_break(BAND_L1, 5, 6, "bridge_overflow");
    expect_restart(BAND_L2, 2, 0);
    expect_triggers(1'b1);
    break_finish(5'b00001);
  endtask

  // A 500 ns clock stop in epoch 4, under the watchdog. The slip shows at
  // mark 5, so mark 4 is the last known right, and L1 restarts at epoch 6.
  task automatic test_break_clock_stop(input case_t base);
    break_start(base, 3.95ms, 4'b0000, 1000);
    wait_until(4.5ms, "L1 clock stop");
    stop_fe_clock(BAND_L1, 500ns);
    wait_until(6.03ms, "L1 restart");
    expect_band_restart(BAND_L1, 6);
    trace_host_trigger();
    expect_restart(BAND_L1, 2, 0);
    expect_restart(BAND_L1, 6, 0);
    expect_break(BAND_L1, 4, 6, "index_slip");
    expect_restart(BAND_L2, 2, 0);
    expect_triggers(1'b1);
    break_finish(5'b00001);
  endtask

  // A host retrain of L2, and its clock lost while the receiver trains. The
  // bridge still delivers the few samples it holds after the retrain, so the
  // retrain's gap header goes ahead of them and the clock loss, a further
  // break of the held band, owes a second one.
  task automatic test_break_retrain_loss(input case_t base);
    break_start(base, 4.95ms, 4'b0000, 1000);
    wait_until(5.2ms, "L2 retrain");
    note("CONTROL retrain L2");
    trace_write(REG_CONTROL, 32'(1 << CONTROL_RETRAIN_L2));
    #(5us);
    stop_fe_clock(BAND_L2, 300us);
    wait_until(6.03ms, "L2 restart");
    expect_band_restart(BAND_L2, 6);
    trace_host_trigger();
    expect_restart(BAND_L1, 2, 0);
    expect_restart(BAND_L2, 2, 0);
    expect_restart(BAND_L2, 6, 0);
    expect_break(BAND_L2, 5, -2, "host_retrain");
    expect_break(BAND_L2, 5, 6, "clock_loss");
    expect_triggers(1'b1);
    break_finish(5'b00001);
  endtask

  // The L2 clock stopped in epoch 4 and a host retrain of L2 written at
  // once, so no sample lies between the two breaks and one gap header takes
  // both causes. Both requests toggle the bridge's retrain line while the
  // forwarded clock is stopped, so the receiver sees neither and retrains
  // only once it has found the slip at edge 5, which adds an index slip. L2
  // then restarts at epoch 6.
  task automatic test_break_loss_retrain(input case_t base);
    break_start(base, 3.95ms, 4'b0000, 1000);
    wait_until(4.2ms, "L2 clock stop");
    fork
      stop_fe_clock(BAND_L2, 300us);
    join_none
    note("CONTROL retrain L2");
    trace_write(REG_CONTROL, 32'(1 << CONTROL_RETRAIN_L2));
    wait_until(6.03ms, "L2 restart");
    expect_band_restart(BAND_L2, 6);
    trace_host_trigger();
    expect_restart(BAND_L1, 2, 0);
    expect_restart(BAND_L2, 2, 0);
    expect_restart(BAND_L2, 6, 0);
    expect_break(BAND_L2, 4, 6, "clock_loss,host_retrain,index_slip");
    expect_triggers(1'b1);
    break_finish(5'b00001);
  endtask

  // A host retrain of L1
  task automatic test_break_retrain(input case_t base);
    break_start(base, 4.95ms, 4'b0000, 1000);
    wait_until(5.2ms, "L1 retrain");
    note("CONTROL retrain L1");
    trace_write(REG_CONTROL, 32'(1 << CONTROL_RETRAIN_L1));
    wait_until(6.03ms, "L1 restart");
    expect_band_restart(BAND_L1, 6);
    trace_host_trigger();
    expect_restart(BAND_L1, 2, 0);
    expect_restart(BAND_L1, 6, 0);
    expect_break(BAND_L1, 5, 6, "host_retrain");
    expect_restart(BAND_L2, 2, 0);
    expect_triggers(1'b1);
    break_finish(5'b00001);
  endtask

  // EPOCH_ALIGN 2 written in epoch 5 lengthens epoch 6, so both receivers
  // miss edge 7, and both bands restart at the moved edge 8. The samples from
  // that restart are numbered from the first sample that each front end sends
  // after the moved edge.
  localparam int ALIGN_CYCLES = 2;

  task automatic test_break_align(input case_t base);
    longint shift [2];
    trace_start_up(base, '1);
    break_lines.delete();
    wait_until(5.2ms, "EPOCH_ALIGN");
    note($sformatf("EPOCH_ALIGN %0d in epoch 5", ALIGN_CYCLES));
    trace_write(REG_EPOCH_ALIGN, 32'(ALIGN_CYCLES));
    wait_until(5.95ms, "start of the recording");
    trace_start(4'b0000, 1000);
    wait_until(8.0ms + ALIGN_CYCLES * REFERENCE_PERIOD, "moved edge 8");
    fork
      @(fe_number[0]) shift[0] = fe_number[0] + longint'(base.offset[0]) - 8 * EPOCH_SAMPLES[0];
      @(fe_number[1]) shift[1] = fe_number[1] + longint'(base.offset[1]) - 8 * EPOCH_SAMPLES[1];
    join
    note($sformatf("front-end samples after the moved edge 8: %0d L1 and %0d L2 samples later than 8 N", shift[0],
                   shift[1]));
    wait_until(8.03ms, "restart of both bands");
    expect_band_restart(BAND_L1, 8);
    expect_band_restart(BAND_L2, 8);
    trace_host_trigger();
    for (int band = 0; band < 2; band++) begin
      expect_restart(band, 2, 0);
      expect_restart(band, 8, shift[band]);
      expect_break(band, 6, 8, "index_slip");
    end
    expect_triggers(1'b1);
    break_finish(5'b00001);
  endtask

  // A host restart of L2, which keeps delivering while it is armed
  task automatic test_break_restart(input case_t base);
    break_start(base, 4.95ms, 4'b0000, 1000);
    wait_until(5.2ms, "L2 restart");
    note("CONTROL restart L2");
    trace_write(REG_CONTROL, 32'(1 << CONTROL_RESTART_L2));
    wait_until(6.03ms, "L2 restart");
    expect_band_restart(BAND_L2, 6);
    trace_host_trigger();
    expect_restart(BAND_L1, 2, 0);
    expect_restart(BAND_L2, 2, 0);
    expect_restart(BAND_L2, 6, 0);
    expect_break(BAND_L2, 5, 6, "host_restart");
    expect_triggers(1'b1);
    break_finish(5'b00001);
  endtask

  // The L2 clock loss triggers the trace, L2 stops at its quiet limit with
  // its gap header, then retrains and restarts at epoch 6 while L1 still
  // records. RESTART_EPOCH has moved on, and the L2 ring is numbered from
  // the R in its epoch headers.
  localparam int AFTER_STOP_WORDS = 30600;

  task automatic test_break_after_stop(input case_t base);
    logic [31:0] status;
    int          quiet_mark;
    break_start(base, 3.95ms, 4'b0100, AFTER_STOP_WORDS);
    wait_until(4.5ms, "L2 clock stop");
    fork
      stop_fe_clock(BAND_L2, 1.3ms);
    join_none
    wait_until(5.75ms, "L2 quiet limit");
    quiet_mark = running_mark[1];
    wait_until(6.05ms, "L2 restart");
    expect_band_restart(BAND_L2, 6);
    trace_status(status);
    check(int'(status[2:0]) == TRACE_TRIGGERED || int'(status[2:0]) == 4,
          "L1 still records after its trigger when L2 restarts", $sformatf("TRACE_STATUS 0x%08x", status));
    expect_restart(BAND_L1, 2, 0);
    expect_restart(BAND_L2, 2, 0);
    expect_end_break(BAND_L2, 4, "clock_loss", quiet_mark);
    expect_triggers(1'b1);
    break_finish(5'b01000);
  endtask

  // A host stop while L1 is held after a clock loss. L1 ends at once with
  // its gap header, and L2 at its next mark check.
  task automatic test_break_stop_held(input case_t base);
    int stop_mark;
    break_start(base, 4.95ms, 4'b0000, 1000);
    wait_until(5.2ms, "L1 clock stop");
    fork
      stop_fe_clock(BAND_L1, 300us);
    join_none
    wait_until(5.3ms, "host stop");
    note("host stop while L1 is held");
    stop_mark = running_mark[0];
    trace_write(ADDRESS_TRACE_CONTROL, 32'h4);
    expect_restart(BAND_L1, 2, 0);
    expect_end_break(BAND_L1, 5, "clock_loss", stop_mark);
    expect_restart(BAND_L2, 2, 0);
    expect_triggers(1'b0);
    break_finish(5'b00000);
  endtask

  // L1 stores its last word early in epoch 5, then loses 500 ns of clock.
  // The check at mark 6 fails, so its gap header goes ahead of its stop header.
  task automatic test_break_last_epoch(input case_t base);
    break_start(base, 4.95ms, 4'b0000, 1000);
    wait_until(5.1ms, "host trigger");
    trace_host_trigger();
    wait_until(5.5ms, "L1 clock stop");
    stop_fe_clock(BAND_L1, 500ns);
    wait_trace_state(TRACE_STOPPED, 1ms, "stop after the last mark check");
    expect_restart(BAND_L1, 2, 0);
    expect_end_break(BAND_L1, 5, "index_slip", running_mark[0]);
    expect_restart(BAND_L2, 2, 0);
    expect_triggers(1'b1);
    break_finish(5'b00001);
  endtask

  // Each test runs in a process of its own, as the other trace tests do
  int    break_test = 0;
  bit    break_test_done = 1'b0;
  case_t break_test_case;

  initial begin
    wait (break_test == 1);
    test_break_clock_loss(break_test_case);
    break_test_done = 1'b1;
  end

  initial begin
    wait (break_test == 2);
    test_break_overflow(break_test_case);
    break_test_done = 1'b1;
  end

  initial begin
    wait (break_test == 3);
    test_break_clock_stop(break_test_case);
    break_test_done = 1'b1;
  end

  initial begin
    wait (break_test == 4);
    test_break_retrain_loss(break_test_case);
    break_test_done = 1'b1;
  end

  initial begin
    wait (break_test == 5);
    test_break_retrain(break_test_case);
    break_test_done = 1'b1;
  end

  initial begin
    wait (break_test == 6);
    test_break_align(break_test_case);
    break_test_done = 1'b1;
  end

  initial begin
    wait (break_test == 7);
    test_break_restart(break_test_case);
    break_test_done = 1'b1;
  end

  initial begin
    wait (break_test == 8);
    test_break_after_stop(break_test_case);
    break_test_done = 1'b1;
  end

  initial begin
    wait (break_test == 9);
    test_break_stop_held(break_test_case);
    break_test_done = 1'b1;
  end

  initial begin
    wait (break_test == 10);
    test_break_last_epoch(break_test_case);
    break_test_done = 1'b1;
  end

  initial begin
    wait (break_test == 11);
    test_break_loss_retrain(break_test_case);
    break_test_done = 1'b1;
  end

  task automatic run_break_test(input case_t base);
    break_test_case = base;
    trace_offset = base.offset;
    case (test_name)
      "trace_break_clock_loss":   break_test = 1;
      "trace_break_overflow":     break_test = 2;
      "trace_break_clock_stop":   break_test = 3;
      "trace_break_retrain_loss": break_test = 4;
      "trace_break_retrain":      break_test = 5;
      "trace_break_align":        break_test = 6;
      "trace_break_restart":      break_test = 7;
      "trace_break_after_stop":   break_test = 8;
      "trace_break_stop_held":    break_test = 9;
      "trace_break_last_epoch":   break_test = 10;
      "trace_break_loss_retrain": break_test = 11;
      default: abort_run($sformatf("unknown test %s", test_name));
    endcase
    wait (break_test_done);
  endtask
