// Epoch wrap and engine reset tests

  localparam logic [11:0] WRAP_TABLE_STATUS = 12'h01E;
  localparam logic [7:0]  WRAP_NOT_READY = 8'h04;
  localparam int          EPOCH_NUMBERS = 65536;

  // +WRAP_BAD=name,name makes the named checks expect a wrong value, to show that they can fail
  string wrap_bad_list = "";

  initial
    void'($value$plusargs("WRAP_BAD=%s", wrap_bad_list));

  function automatic bit wrap_bad(input string name);
    string list = {",", wrap_bad_list, ","};
    string item = {",", name, ","};
    for (int at = 0; at + item.len() <= list.len(); at++)
      if (list.substr(at, at + item.len() - 1) == item)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int epoch_ahead(input int epoch, input int from);
    return ((epoch - from) % EPOCH_NUMBERS + EPOCH_NUMBERS) % EPOCH_NUMBERS;
  endfunction

  function automatic int epoch_plus(input int epoch, input int count);
    return epoch_ahead(epoch + count, 0);
  endfunction

  // Epoch wrap

  int      wrap_offset;
  realtime restart_time;
  int      reference_wraps = 0;
  int      reference_steps_wrong = 0;

  task automatic load_epoch_offset(input string directory);
    int fd = open_file({directory, "/meta.txt"});
    string name, value;
    bit found = 0;
    while ($fscanf(fd, "%s %s", name, value) == 2)
      if (name == "epoch_offset") begin
        wrap_offset = value.atoi();
        found = 1;
      end
    $fclose(fd);
    if (!found)
      abort_run($sformatf("%s/meta.txt holds no epoch_offset", directory));
  endtask

  // Expected RESULT_POSITION [28:24] by slot
  task automatic load_window_flags(input string directory, output int flags[int]);
    int fd = open_file({directory, "/results_window.txt"});
    int slot, value;
    flags.delete();
    while ($fscanf(fd, "%d %d", slot, value) == 2)
      flags[slot] = value;
    $fclose(fd);
  endtask

  // Design epoch number at a time of the run
  function automatic int epoch_at(input realtime when);
    return epoch_plus(wrap_offset, int'($floor(when / 1ms)));
  endfunction

  function automatic realtime epoch_time(input int epoch);
    return real'(epoch_ahead(epoch, wrap_offset)) * 1ms;
  endfunction

  // The counter has no reset, so a force held over a few reference edges sets it, and the
  // count goes on from the forced value at the next epoch edge
  task automatic set_reference_epoch(input int value);
`ifdef CAPRAIA_NETLIST
    abort_run("the epoch force reaches into the design, which the netlist does not keep");
`else
    note($sformatf("forcing the reference epoch number to %0d", value));
    force dut.u_epoch.epoch_number = 16'(value);
    #(REFERENCE_PERIOD * 3);
    release dut.u_epoch.epoch_number;
    #(REFERENCE_PERIOD * 3);
    if (dut.u_epoch.epoch_number !== 16'(value))
      abort_run($sformatf("the reference epoch number reads %0d after the force, %0d expected",
                          dut.u_epoch.epoch_number, value));
`endif
  endtask

  // Every later step of the reference counter must be one up, modulo 65,536
  task automatic watch_reference_epoch();
`ifndef CAPRAIA_NETLIST
    logic [15:0] previous = dut.u_epoch.epoch_number;
    forever begin
      @(dut.u_epoch.epoch_number);
      if (previous == 16'hFFFF && dut.u_epoch.epoch_number == 16'h0000) begin
        reference_wraps++;
        note("reference epoch number wrapped from 65535 to 0");
      end else if (dut.u_epoch.epoch_number != previous + 16'd1) begin
        reference_steps_wrong++;
        note($sformatf("reference epoch number stepped from %0d to %0d", previous, dut.u_epoch.epoch_number));
      end
      previous = dut.u_epoch.epoch_number;
    end
`endif
  endtask

  // Keep clear of the epoch edges, so that EPOCH does not move between a read and a CAPTURE.
  // The range checks take about 20 us.
  task automatic settle_in_epoch();
    realtime into = $realtime - $floor($realtime / 1ms) * 1ms;
    if (into < 20us)
      #(20us - into);
    else if (into > 900us)
      #(1ms - into + 20us);
  endtask

  task automatic expect_capture_status(input int epoch_now, input int epoch, input logic [7:0] expected,
                                       input string why);
    logic [7:0] status;
    string answer = expected == STATUS_OK ? "OK" : "REJECTED";
    capture(epoch, status);
    if (wrap_bad("reject"))
      expected = expected == STATUS_REJECTED ? STATUS_OK : STATUS_REJECTED;
    check(status == expected, $sformatf("CAPTURE %0d at epoch %0d (%s) answered %s", epoch, epoch_now, why, answer),
          $sformatf("status %0d", status));
  endtask

  // CAPTUREs that must be refused at the current epoch, then the last E that is still accepted
  task automatic check_capture_range(input string when);
    logic [31:0] epoch_now, epoch_later, status_word, count;
    int now;
    settle_in_epoch();
    read_ok(REG_EPOCH, epoch_now);
    now = int'(epoch_now[15:0]);
    note($sformatf("CAPTURE range at epoch %0d, %s", now, when));

    // Reject E - EPOCH of 0, 1, 32,768 and 65,535 modulo 65,536
    expect_capture_status(now, now, STATUS_REJECTED, "E - EPOCH = 0");
    expect_capture_status(now, epoch_plus(now, 1), STATUS_REJECTED, "E - EPOCH = 1");
    expect_capture_status(now, epoch_plus(now, 32768), STATUS_REJECTED, "E - EPOCH = 32,768");
    expect_capture_status(now, epoch_plus(now, -1), STATUS_REJECTED, "E - EPOCH = 65,535");
    if (now < 32768)
      expect_capture_status(now, 65535, STATUS_REJECTED, "E behind, across the wrap");
    else
      expect_capture_status(now, epoch_plus(now, 40000), STATUS_REJECTED, "E - EPOCH = 40,000, across the wrap");
    read_status(status_word);
    check(status_word[6:4] == 3'd0, $sformatf("scheduler idle after the refused CAPTUREs at epoch %0d", now),
          $sformatf("STATUS 0x%08x", status_word));

    // Accept E - EPOCH = 32,767, then abort the wait for that epoch
    expect_capture_status(now, epoch_plus(now, 32767), STATUS_OK, "E - EPOCH = 32,767");
    read_status(status_word);
    check(status_word[6:4] == 3'd1, "scheduler waits for E 32,767 epochs ahead",
          $sformatf("STATUS 0x%08x", status_word));
    write_ok(REG_CONTROL, 32'(1 << CONTROL_ABORT));
    read_status(status_word);
    read_ok(REG_RESULT_COUNT, count);
    check(status_word[6:4] == 3'd0 && count[5:0] == 0, "abort of the far capture leaves the scheduler idle",
          $sformatf("STATUS 0x%08x, RESULT_COUNT %0d", status_word, count[5:0]));

    read_ok(REG_EPOCH, epoch_later);
    if (epoch_later[15:0] != epoch_now[15:0])
      abort_run($sformatf("EPOCH moved from %0d to %0d during the CAPTURE range checks", epoch_now[15:0],
                          epoch_later[15:0]));
  endtask

  // Capture at the case's epoch, wherever the wrap falls, and compare every result and snapshot
  task automatic wrap_capture(input case_t meta, input string label, input logic [SLOTS-1:0] snapshot_mask,
                              input bit restart);
    result_t     expected[$];
    result_t     got;
    int          window[int];
    logic [31:0] epoch_now, count, value, position, flags;
    logic [7:0]  samples[$];
    logic [7:0]  status;
    case_t       source = meta;
    int          ahead;
    realtime     start, limit;

    // Take the expected files of another capture, whose E - R differs
    if (wrap_bad("capture"))
      source.directory = meta.directory == "." ? "./across" : ".";
    load_results(source.directory, expected);
    load_window_flags(source.directory, window);
    if (wrap_bad("window"))
      foreach (window[slot])
        window[slot] ^= 1;
    foreach (expected[k])
      expected[k].epoch = meta.capture;

    read_ok(REG_EPOCH, epoch_now);
    ahead = epoch_ahead(meta.capture, int'(epoch_now[15:0]));
    if (ahead < 2 || ahead > 32767)
      abort_run($sformatf("timeline overrun: epoch %0d already, capture epoch %0d", epoch_now[15:0], meta.capture));

    write_ok(REG_OVERFLOW, 32'hFFFF_FFFF);
    write_ok(REG_REQUANT_FLAGS, 32'hFFFF_FFFF);
    capture(meta.capture, status);
    check(status == STATUS_OK, $sformatf("%s: CAPTURE %0d at epoch %0d accepted", label, meta.capture, epoch_now[15:0]),
          $sformatf("status %0d", status));
    if (status != STATUS_OK)
      abort_run($sformatf("%s: no capture to check", label));
    start = $realtime;
    note($sformatf("%s: CAPTURE %0d written at epoch %0d (E - EPOCH = %0d), %0d slots to search", label,
                   meta.capture, epoch_now[15:0], ahead, expected.size()));

    // Wait for the last result
    limit = real'(ahead + 4) * 1ms + real'(expected.size() * 15 * 3 * PERIOD_LENGTH) * ENGINE_PERIOD * 2.0;
    forever begin
      read_ok(REG_RESULT_COUNT, count);
      if (int'(count[5:0]) >= expected.size())
        break;
      if ($realtime - start > limit)
        abort_run($sformatf("%s: %0d of %0d results after %0.2f ms", label, count[5:0], expected.size(), limit / 1ms));
      #(20us);
    end
    note($sformatf("%s: last result %0.3f ms after the CAPTURE write", label, ($realtime - start) / 1ms));

    // Check the epoch the engine kept
    read_ok(REG_CAPTURE_EPOCH, value);
    check(value[15:0] == 16'(meta.capture), $sformatf("%s: CAPTURE_EPOCH", label),
          $sformatf("%0d, expected %0d", value[15:0], meta.capture));
    read_status(value);
    check(value[31:16] == 16'(meta.capture), $sformatf("%s: STATUS epoch of the last capture", label),
          $sformatf("%0d, expected %0d", value[31:16], meta.capture));

    // Compare the results in search order, with the reacquisition bits
    foreach (expected[k]) begin
      result_read(got);
      read_ok(REG_RESULT_POSITION, position);
      check_result(got, expected[k]);
      check(window.exists(expected[k].slot) && int'(position[28:24]) == window[expected[k].slot],
            $sformatf("%s: RESULT_POSITION [28:24] of slot %0d", label, expected[k].slot),
            $sformatf("0x%02x, expected 0x%02x", position[28:24],
                      window.exists(expected[k].slot) ? window[expected[k].slot] : -1));
      result_pop();
    end
    read_ok(REG_RESULT_COUNT, count);
    check(count[5:0] == 0, $sformatf("%s: result queue empty after the pops", label), $sformatf("%0d left", count[5:0]));

    // Restart both bands before reading the snapshots, which a restart leaves alone
    if (restart) begin
      note("restarting both bands");
      write_ok(REG_CONTROL, 32'(1 << CONTROL_RESTART_L1 | 1 << CONTROL_RESTART_L2));
      restart_time = $realtime;
    end

    // Compare the sticky flags and the snapshots
    read_ok(REG_OVERFLOW, flags);
    check(flags == 32'(meta.overflow), $sformatf("%s: OVERFLOW", label),
          $sformatf("0x%08x, expected 0x%08x", flags, meta.overflow));
    read_ok(REG_REQUANT_FLAGS, flags);
    check(flags == 32'(meta.requant), $sformatf("%s: REQUANT_FLAGS", label),
          $sformatf("0x%08x, expected 0x%08x", flags, meta.requant));
    for (int slot = 0; slot < SLOTS; slot++)
      if (meta.slot_mask[slot] && snapshot_mask[slot]) begin
        snapshot_read(slot, samples, status);
        check(status == STATUS_OK, $sformatf("%s: snapshot read slot %0d", label, slot), $sformatf("status %0d", status));
        check_snapshot(source.directory, slot, samples);
      end
    note($sformatf("%s: done at epoch %0d", label, epoch_at($realtime)));
  endtask

  // No slip, clock loss or invalidated capture since the last look
  task automatic expect_quiet_bands(input string what);
    logic [31:0] events, status_word;
    take_events(events);
    read_status(status_word);
    check((events & 32'h0000_2323) == 0 && both_running(status_word),
          $sformatf("bands running without a slip, clock loss or invalidated capture %s", what),
          $sformatf("EVENTS 0x%08x, STATUS 0x%08x", events, status_word));
  endtask

  // Snapshots read at each capture. Each read takes about 0.9 ms of the run, so the first two
  // captures read one band each.
  localparam logic [SLOTS-1:0] L1_SNAPSHOT = (1 << SLOTS_PER_BAND) - 1;
  localparam logic [SLOTS-1:0] L2_SNAPSHOT = ~L1_SNAPSHOT;

  task automatic test_epoch_wrap(input case_t base, input bit reacquisition);
    case_t       across, after;
    logic [31:0] value, events;

    load_phase(base, "across", across);
    load_phase(base, "after", after);
    load_epoch_offset(base.directory);
    note($sformatf("epoch numbers wrap at %0.0f ms, bands restart at %0d (%0.0f ms) and %0d (%0.0f ms)",
                   epoch_time(0) / 1ms, base.restart[0], epoch_time(base.restart[0]) / 1ms, across.restart[0],
                   epoch_time(across.restart[0]) / 1ms));

    // Set the epoch number during epoch 0, before the receivers train
    set_reference_epoch(wrap_offset);
    fork
      watch_reference_epoch();
    join_none

    // Start the bands before the wrap
    start_up();
    write_settings(base.directory);
    if (reacquisition) begin
      read_ok(WRAP_TABLE_STATUS, value);
      check(value[0] == 1'b0, "TABLE_RESET cleared by the settings", $sformatf("TABLE_STATUS 0x%08x", value));
    end
    wait_bands_running(epoch_time(base.restart[0]) + 1ms - $realtime, "start-up");
    check_restart(base);
    read_ok(REG_EPOCH, value);
    check(int'(value[15:0]) == epoch_at($realtime - 5us), "EPOCH counts from the forced number",
          $sformatf("%0d, expected %0d", value[15:0], epoch_at($realtime - 5us)));
    take_events(events);

    // Capture before the wrap, then restart both bands just before it
    wrap_capture(base, "E before the wrap", L1_SNAPSHOT, 1'b1);
    if (restart_time > epoch_time(across.restart[0]) - 100us)
      abort_run($sformatf("timeline overrun: the restart at epoch %0d was written at %0.3f ms", across.restart[0],
                          restart_time / 1ms));
    if ($realtime < epoch_time(across.restart[0]) + 50us)
      #(epoch_time(across.restart[0]) + 50us - $realtime);
    wait_bands_running(1ms, "restart before the wrap");
    check_restart(across);

    // Refuse E out of range, then capture after the wrap with E written before it, while the
    // bands are still young
    check_capture_range("before the wrap");
    wrap_capture(across, "E after the wrap, written before it", L2_SNAPSHOT, 1'b0);
    check(reference_wraps == 1 && reference_steps_wrong == 0, "reference epoch number wrapped once, one up each epoch",
          $sformatf("%0d wraps, %0d wrong steps", reference_wraps, reference_steps_wrong));
    expect_quiet_bands("across the wrap");
    check_restart(across);

    // Refuse E out of range after the wrap, then capture with E written after it
    check_capture_range("after the wrap");
    wrap_capture(after, "E after the wrap, written after it", '1, 1'b0);
    expect_quiet_bands("after the captures");
    check_restart(after);
  endtask

  // Register access while clk_engine is held in reset

  // Normal answer time of a READ, measured at the start
  realtime read_latency;

  task automatic hold_engine_unlocked(input bit asserted);
`ifdef CAPRAIA_NETLIST
    abort_run("the PLL lock force reaches into the design, which the netlist does not keep");
`else
    if (asserted) begin
      force dut.engine_locked = 1'b0;
      wait (dut.u_engine_reset.reset_n === 1'b0);
    end else begin
      release dut.engine_locked;
    end
`endif
  endtask

  function automatic bit engine_in_reset();
`ifdef CAPRAIA_NETLIST
    return 1'b0;
`else
    return dut.u_engine_reset.reset_n === 1'b0;
`endif
  endfunction

  // Send a request and take its response bytes, with the time from its last byte to the first answer
  task automatic exchange(input logic [7:0] request[$], input int size, input realtime limit,
                          output logic [7:0] response[$], output realtime latency);
    int taken_before = usb.bytes_to_device;
    realtime last;
    logic [7:0] value;
    logic ok;
    send_raw(request);
    wait_bytes_taken(taken_before, request.size(), last);
    response.delete();
    latency = -1.0;
    for (int k = 0; k < size; k++) begin
      usb.receive_byte(value, int'(limit / USB_PERIOD), ok);
      if (!ok)
        break;
      if (k == 0)
        latency = $realtime - last;
      response.push_back(value);
    end
  endtask

  typedef logic [7:0] request_bytes_t [$];

  function automatic request_bytes_t read_request(input logic [11:0] address);
    return '{HOST_REQUEST_SYNC, HOST_READ, address[7:0], {4'd0, address[11:8]}};
  endfunction

  function automatic request_bytes_t write_request(input logic [11:0] address, input logic [31:0] data);
    return '{HOST_REQUEST_SYNC, HOST_WRITE, address[7:0], {4'd0, address[11:8]}, data[7:0], data[15:8], data[23:16],
             data[31:24]};
  endfunction

  function automatic bit same_bytes(input logic [7:0] got[$], input logic [7:0] expected[$]);
    if (got.size() != expected.size())
      return 0;
    foreach (got[k])
      if (got[k] !== expected[k])
        return 0;
    return 1;
  endfunction

  function automatic logic [31:0] response_word(input logic [7:0] response[$], input int first);
    return response.size() >= first + 4 ? {response[first + 3], response[first + 2], response[first + 1], response[first]}
                                         : 32'hXXXX_XXXX;
  endfunction

  // A refused access is answered within this time of its last request byte, where the engine
  // would hold it for the whole reset
  localparam realtime REFUSAL_LIMIT = 1us;

  // An access that the bridge starts up to 5 clk_usb cycles after the clk_engine domain leaves
  // reset can still be answered NOT_READY, and the bridge starts it 2 cycles after the request's
  // last byte
  localparam real READY_WINDOW_CYCLES = 5.0;
  localparam real ACCESS_START_CYCLES = 2.0;

  localparam logic [31:0] NUM_BINS_RESET = 32'd41;
  localparam logic [31:0] NUM_BINS_HOST = 32'd7;

  realtime engine_release_time = 0;
  int      engine_resets = 0;

  task automatic watch_engine_reset();
`ifndef CAPRAIA_NETLIST
    forever begin
      @(dut.u_engine_reset.reset_n);
      if (dut.u_engine_reset.reset_n === 1'b1)
        engine_release_time = $realtime;
      else
        engine_resets++;
    end
`endif
  endtask

  function automatic string response_text(input logic [7:0] response[$], input realtime latency);
    return latency < 0.0 ? $sformatf("got%s", byte_text(response))
                         : $sformatf("got%s, first byte %0.0f ns after the request", byte_text(response), latency / 1ns);
  endfunction

  // Send a request's last byte and note when the bridge takes it
  realtime last_taken;

  task automatic send_last_byte(input logic [7:0] value, input int taken_before);
    usb.send_bytes('{value});
    fork
      note_last_taken(taken_before);
    join_none
  endtask

  task automatic note_last_taken(input int taken_before);
    while (usb.bytes_to_device < taken_before + 4)
      @(usb.bytes_to_device);
    last_taken = $realtime;
  endtask

  // Hold clk_engine in reset for 150 us once a READ_REPEAT has sent 100 words
  realtime repeat_reset_time;

  task automatic reset_during_repeat(input int bytes);
    wait (usb.bytes_from_device >= bytes);
    note("PLL A lock forced low during a READ_REPEAT of 400 words");
    hold_engine_unlocked(1'b1);
    repeat_reset_time = $realtime;
    #(150us);
    hold_engine_unlocked(1'b0);
  endtask

  // A request during the reset must be refused at once
  task automatic expect_refused(input logic [7:0] request[$], input logic [7:0] expected[$], input string name);
    logic [7:0] response[$];
    realtime latency;
    exchange(request, expected.size(), REFUSAL_LIMIT, response, latency);
    if (wrap_bad("not_ready") && expected.size() > 2)
      expected[expected[1] == HOST_READ_REPEAT ? expected.size() - 1 : 2] = STATUS_OK;
    check(same_bytes(response, expected) && latency >= 0.0 && latency < REFUSAL_LIMIT, name,
          $sformatf("%s, expected%s within %0.0f ns", response_text(response, latency), byte_text(expected),
                    REFUSAL_LIMIT / 1ns));
  endtask

  // A READ of NUM_BINS around a reset may be refused, or read the value before the reset or the
  // reset value, as the caller allows. Any other answer is wrong.
  typedef enum {ANSWER_NOT_READY, ANSWER_BEFORE, ANSWER_AFTER, ANSWER_WRONG} answer_t;

  function automatic answer_t classify_read(input logic [7:0] response[$]);
    logic [31:0] word = response_word(response, 3);
    if (response.size() != 7 || response[0] != HOST_RESPONSE_SYNC || response[1] != HOST_READ)
      return ANSWER_WRONG;
    if (response[2] == WRAP_NOT_READY && word == 32'd0)
      return ANSWER_NOT_READY;
    if (response[2] == STATUS_OK && word == NUM_BINS_HOST)
      return ANSWER_BEFORE;
    if (response[2] == STATUS_OK && word == NUM_BINS_RESET)
      return ANSWER_AFTER;
    return ANSWER_WRONG;
  endfunction

  task automatic receive_bytes(input int size, input realtime limit, output logic [7:0] response[$]);
    logic [7:0] value;
    logic ok;
    response.delete();
    for (int k = 0; k < size; k++) begin
      usb.receive_byte(value, int'(limit / USB_PERIOD), ok);
      if (!ok)
        break;
      response.push_back(value);
    end
  endtask

  // Leave no response byte behind a failed section
  task automatic drain_responses();
    #(20us);
    if (usb.transmit_queue.size() != 0)
      note($sformatf("dropping %0d response bytes left over", usb.transmit_queue.size()));
    usb.transmit_queue.delete();
  endtask

  task automatic test_engine_reset_access(input case_t base);
    logic [7:0]  response[$];
    logic [7:0]  request[$];
    realtime     latency, last, started, finished, exchange_time;
    logic [31:0] value, word;
    int          taken, counts[answer_t], resets_before, old_words, zero_words, new_words, refused;
    answer_t     answer;
    bit          ordered, legal;
    real         cycles, latest_refusal;

    fork
      watch_engine_reset();
    join_none
    start_up();

    // Time a READ with the engine running
    exchange(read_request(REG_NUM_BINS), 7, 20us, response, read_latency);
    check(classify_read(response) == ANSWER_AFTER, "READ NUM_BINS after start-up reads 41", response_text(response, read_latency));
    note($sformatf("a READ is answered %0.0f ns (%0.1f clk_usb cycles) after its last byte", read_latency / 1ns,
                   read_latency / USB_PERIOD));

    // Refuse every register access while PLL A is unlocked, and serve a dump meanwhile
    write_ok(REG_NUM_BINS, NUM_BINS_HOST);
    write_ok(REG_SCRATCH, 32'h5CA7_0001);
    wait_until(250us, "SDRAM set-up");
    note("PLL A lock forced low, clk_engine held in reset");
    hold_engine_unlocked(1'b1);
    #(1us);
    expect_refused(read_request(REG_NUM_BINS), '{8'h5A, 8'h02, 8'h04, 8'h00, 8'h00, 8'h00, 8'h00},
                   "READ NUM_BINS during the clk_engine reset answers 5A 02 04 at once with zero data");
    expect_refused(write_request(REG_SCRATCH, 32'hBAD0_0002), '{8'h5A, 8'h01, 8'h04},
                   "WRITE SCRATCH during the clk_engine reset answers 5A 01 04 at once");
    expect_refused('{HOST_REQUEST_SYNC, HOST_READ_REPEAT, REG_NUM_BINS[7:0], 8'h00, 8'h03, 8'h00},
                   '{8'h5A, 8'h03, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
                     8'h00, 8'h04}, "READ_REPEAT x 3 during the clk_engine reset answers three zero words and NOT_READY");
    expect_refused(read_request(REG_ID), '{8'h5A, 8'h02, 8'h04, 8'h00, 8'h00, 8'h00, 8'h00},
                   "READ ID next during the clk_engine reset answers NOT_READY as well");
    exchange('{HOST_REQUEST_SYNC, HOST_TRACE_DUMP, 8'h00, 8'h00, 8'h00, 8'h00, 8'h04, 8'h00, 8'h00, 8'h00}, 20, 20us,
             response, latency);
    check((response.size() == 20 && response[0] == HOST_RESPONSE_SYNC && response[1] == HOST_TRACE_DUMP &&
           response[2] == STATUS_OK && response[19] == STATUS_OK) != wrap_bad("not_ready"),
          "TRACE_DUMP of 4 words during the clk_engine reset served in full", response_text(response, latency));
    if (!engine_in_reset())
      abort_run("clk_engine left reset before the refused requests were answered");
    hold_engine_unlocked(1'b0);
    wait (!engine_in_reset());
    #(2us);
    drain_responses();
    read_ok(REG_NUM_BINS, value);
    check((value == NUM_BINS_RESET) != wrap_bad("not_ready"), "NUM_BINS at its reset value after the PLL A reset", $sformatf("%0d", value));
    read_ok(REG_SCRATCH, value);
    check((value == 32'd0) != wrap_bad("not_ready"), "SCRATCH at its reset value, the refused WRITE not performed", $sformatf("0x%08x", value));

    // READ NUM_BINS with its last byte at steps around the end of the reset
    counts.delete();
    latest_refusal = -100.0;
    for (int delay = -6; delay <= 14; delay++) begin
      write_ok(REG_NUM_BINS, NUM_BINS_HOST);
      hold_engine_unlocked(1'b1);
      #(1us);
      request = read_request(REG_NUM_BINS);
      taken = usb.bytes_to_device;
      usb.send_bytes(request[0:2]);
      wait_bytes_taken(taken, 3, last);
      last_taken = 0;
      if (delay < 0) begin
        send_last_byte(request[3], taken);
        repeat (-delay) @(posedge usb_clkout);
        hold_engine_unlocked(1'b0);
      end else begin
        hold_engine_unlocked(1'b0);
        wait (!engine_in_reset());
        repeat (delay) @(posedge usb_clkout);
        send_last_byte(request[3], taken);
      end
      wait (last_taken != 0);
      last = last_taken;
      receive_bytes(7, 20us, response);
      wait (!engine_in_reset());
      cycles = (last - engine_release_time) / USB_PERIOD;
      answer = classify_read(response);
      counts[answer]++;
      if (answer == ANSWER_NOT_READY && cycles > latest_refusal)
        latest_refusal = cycles;
      if (cycles + ACCESS_START_CYCLES <= READY_WINDOW_CYCLES + 0.01)
        legal = answer == ANSWER_AFTER || answer == ANSWER_NOT_READY;
      else
        legal = answer == ANSWER_AFTER;
      check(legal != wrap_bad("release"),
            $sformatf("READ NUM_BINS with its last byte %0.1f clk_usb cycles after the end of the reset", cycles),
            $sformatf("%s, expected NOT_READY or 41 for an access started up to %0.0f cycles after the end, else 41",
                      byte_text(response), READY_WINDOW_CYCLES));
      #(2us);
    end
    note($sformatf("around the end of the reset: %0d NOT_READY, last at %0.1f clk_usb cycles, %0d OK with the reset value",
                   counts[ANSWER_NOT_READY], latest_refusal, counts[ANSWER_AFTER]));
    check(counts[ANSWER_NOT_READY] > 0 && counts[ANSWER_AFTER] > 0, "the steps span the end of the reset",
          $sformatf("%0d NOT_READY, %0d OK", counts[ANSWER_NOT_READY], counts[ANSWER_AFTER]));
    drain_responses();

    // Soft reset with READs queued behind its WRITE
    write_ok(REG_NUM_BINS, NUM_BINS_HOST);
    resets_before = engine_resets;
    request = write_request(REG_CONTROL, 32'(1 << CONTROL_SOFT_RESET));
    for (int k = 0; k < 6; k++)
      request = {request, read_request(REG_NUM_BINS)};
    note("soft reset through CONTROL with six READs of NUM_BINS queued behind it");
    send_raw(request);
    receive_bytes(3, 20us, response);
    check(same_bytes(response, '{8'h5A, 8'h01, 8'h00}), "soft reset WRITE answered OK", byte_text(response));
    counts.delete();
    for (int k = 0; k < 6; k++) begin
      receive_bytes(7, 20us, response);
      answer = classify_read(response);
      counts[answer]++;
      check((answer == ANSWER_AFTER) != wrap_bad("soft"),
            $sformatf("READ %0d queued behind the soft reset served with the reset value", k + 1), byte_text(response));
    end
    check(engine_resets == resets_before + 1, "one clk_engine reset from the soft reset",
          $sformatf("%0d resets", engine_resets - resets_before));
    note($sformatf("READs behind the soft reset: %0d NOT_READY, %0d OK with 41", counts[ANSWER_NOT_READY],
                   counts[ANSWER_AFTER]));
    drain_responses();

    // Soft reset with a READ's last byte at steps after the WRITE's answer
    counts.delete();
    for (int delay = 0; delay <= 8; delay++) begin
      write_ok(REG_NUM_BINS, NUM_BINS_HOST);
      request = read_request(REG_NUM_BINS);
      taken = usb.bytes_to_device + 8;
      send_raw({write_request(REG_CONTROL, 32'(1 << CONTROL_SOFT_RESET)), request[0:2]});
      receive_bytes(3, 20us, response);
      repeat (delay) @(posedge usb_clkout);
      last_taken = 0;
      send_last_byte(request[3], taken);
      exchange_time = $realtime;
      receive_bytes(7, 20us, response);
      answer = classify_read(response);
      counts[answer]++;
      check((answer == ANSWER_AFTER) != wrap_bad("soft"),
            $sformatf("READ NUM_BINS %0d clk_usb cycles after the soft reset WRITE's answer served with 41", delay),
            $sformatf("%s after %0.0f ns", byte_text(response), ($realtime - exchange_time) / 1ns));
      wait (!engine_in_reset());
      #(2us);
    end
    note($sformatf("READs after the soft reset WRITE: %0d NOT_READY, %0d OK with 41", counts[ANSWER_NOT_READY],
                   counts[ANSWER_AFTER]));
    drain_responses();

    // Start the reset during a READ_REPEAT, whose answer must not wait for the end of the reset
    write_ok(REG_NUM_BINS, NUM_BINS_HOST);
    repeat_reset_time = 0;
    send_raw('{HOST_REQUEST_SYNC, HOST_READ_REPEAT, REG_NUM_BINS[7:0], 8'h00, 8'h90, 8'h01});
    fork
      reset_during_repeat(usb.bytes_from_device + 2 + 4 * 100);
    join_none
    receive_bytes(2 + 4 * 400 + 1, 20us, response);
    finished = $realtime;
    started = repeat_reset_time;
    old_words = 0;
    zero_words = 0;
    new_words = 0;
    ordered = response.size() == 2 + 4 * 400 + 1;
    for (int k = 0; k < 400 && ordered; k++) begin
      word = response_word(response, 2 + 4 * k);
      if (word == NUM_BINS_HOST && zero_words == 0 && new_words == 0)
        old_words++;
      else if (word == 32'd0 && new_words == 0)
        zero_words++;
      else if (word == NUM_BINS_RESET)
        new_words++;
      else
        ordered = 0;
    end
    check((ordered && old_words > 0 && zero_words > 0 && new_words == 0 &&
           response[response.size() - 1] == WRAP_NOT_READY) != wrap_bad("in_flight"),
          "READ_REPEAT across the start of the reset: old words, then zero words to the end, then NOT_READY",
          $sformatf("%0d bytes, %0d old, %0d zero, %0d reset-value words, ordered %0d, last byte %02x", response.size(),
                    old_words, zero_words, new_words, ordered, response.size() > 0 ? response[response.size() - 1] : 8'h00));
    check((started != 0 && finished < started + 150us) != wrap_bad("in_flight"),
          "READ_REPEAT answered in full before the end of the reset",
          $sformatf("last byte %0.1f us after the reset began", (finished - started) / 1us));
    wait (repeat_reset_time != 0 && !engine_in_reset());
    #(2us);
    drain_responses();

    // Start the reset at steps after a READ's last byte
    counts.delete();
    for (int delay = 0; delay <= 30; delay++) begin
      write_ok(REG_NUM_BINS, NUM_BINS_HOST);
      taken = usb.bytes_to_device;
      usb.send_bytes(read_request(REG_NUM_BINS));
      wait_bytes_taken(taken, 4, last);
      repeat (delay) @(posedge usb_clkout);
      hold_engine_unlocked(1'b1);
      started = $realtime;
      receive_bytes(7, 4us, response);
      finished = $realtime;
      answer = classify_read(response);
      counts[answer]++;
      check(((answer == ANSWER_NOT_READY || answer == ANSWER_BEFORE) && finished < started + 5us) != wrap_bad("in_flight"),
            $sformatf("READ NUM_BINS with the reset %0d clk_usb cycles after its last byte: NOT_READY or 7, before the reset ends", delay),
            $sformatf("%s, %0.2f us after the reset began", byte_text(response), (finished - started) / 1us));
      if ($realtime < started + 5us)
        #(started + 5us - $realtime);
      hold_engine_unlocked(1'b0);
      wait (!engine_in_reset());
      #(2us);
    end
    note($sformatf("READs met by the reset: %0d NOT_READY, %0d answered with the value before it",
                   counts[ANSWER_NOT_READY], counts[ANSWER_BEFORE]));
    drain_responses();

    // Start the reset at steps after a WRITE's last byte, which must not take effect after it
    refused = 0;
    for (int delay = 0; delay <= 30; delay++) begin
      write_ok(REG_NUM_BINS, NUM_BINS_HOST);
      taken = usb.bytes_to_device;
      usb.send_bytes(write_request(REG_NUM_BINS, 32'd9));
      wait_bytes_taken(taken, 8, last);
      repeat (delay) @(posedge usb_clkout);
      hold_engine_unlocked(1'b1);
      started = $realtime;
      receive_bytes(3, 4us, response);
      finished = $realtime;
      refused += same_bytes(response, '{8'h5A, 8'h01, WRAP_NOT_READY});
      if ($realtime < started + 5us)
        #(started + 5us - $realtime);
      hold_engine_unlocked(1'b0);
      wait (!engine_in_reset());
      #(2us);
      read_ok(REG_NUM_BINS, value);
      check(((same_bytes(response, '{8'h5A, 8'h01, 8'h00}) || same_bytes(response, '{8'h5A, 8'h01, WRAP_NOT_READY})) &&
             finished < started + 5us && value == NUM_BINS_RESET) != wrap_bad("in_flight"),
            $sformatf("WRITE NUM_BINS = 9 with the reset %0d clk_usb cycles after its last byte: answered before the reset ends, 41 after it",
                      delay),
            $sformatf("%s, %0.2f us after the reset began, NUM_BINS %0d afterwards", byte_text(response),
                      (finished - started) / 1us, value));
    end
    note($sformatf("WRITEs met by the reset: %0d NOT_READY, %0d OK", refused, 31 - refused));
    drain_responses();

    // Normal service afterwards
    write_ok(REG_SCRATCH, 32'hC0DE_0005);
    read_ok(REG_SCRATCH, value);
    check(value == 32'hC0DE_0005, "WRITE and READ of SCRATCH after the resets", $sformatf("0x%08x", value));
    read_ok(REG_ID, value);
    check(value == ID_VALUE, "READ ID after the resets", $sformatf("0x%08x", value));

    // Let an epoch edge pass for the front-end monitors
    if ($realtime < 1.1ms)
      #(1.1ms - $realtime);
  endtask

  // Each test runs in a process of its own, which keeps every compiled function small
  case_t wrap_base;
  bit    wrap_start = 1'b0;
  bit    wrap_done = 1'b0;

  function automatic bit is_wrap_test(input string name);
    return name == "wrap_full" || name == "wrap_reacq" || name == "engine_reset_access";
  endfunction

  task automatic run_wrap_test(input case_t base);
    wrap_base = base;
    wrap_start = 1'b1;
    wait (wrap_done);
  endtask

  initial begin
    wait (wrap_start);
    if (test_name == "wrap_full" || test_name == "wrap_reacq") begin
      test_epoch_wrap(wrap_base, test_name == "wrap_reacq");
      wrap_done = 1'b1;
    end
  end

  initial begin
    wait (wrap_start);
    if (test_name == "engine_reset_access") begin
      test_engine_reset_access(wrap_base);
      wrap_done = 1'b1;
    end
  end
