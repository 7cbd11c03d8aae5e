// Test flows

  realtime capture_time;
  realtime search_time;

  // Write a case's settings, all but the capture command
  task automatic write_settings(input string directory);
    register_write_t writes[$];
    int count = 0;
    load_writes(directory, writes);
    foreach (writes[k])
      if (writes[k].address != REG_CAPTURE) begin
        write_ok(writes[k].address, writes[k].data);
        count++;
      end
    note($sformatf("wrote %0d settings from %s/regs.txt", count, directory));
  endtask

  // Check the restart epochs against the case
  task automatic check_restart(input case_t meta);
    logic [31:0] restart;
    read_ok(REG_RESTART_EPOCH, restart);
    if (restart[15:0] != 16'(meta.restart[0]) || restart[31:16] != 16'(meta.restart[1]))
      abort_run($sformatf("design restarted L1 at epoch %0d and L2 at epoch %0d, the case expects %0d and %0d",
                          restart[15:0], restart[31:16], meta.restart[0], meta.restart[1]));
    check(1, "restart epochs", "");
  endtask

  task automatic wait_until(input realtime when, input string what);
    if ($realtime > when)
      abort_run($sformatf("timeline overrun: %s was due at %0.3f ms", what, when / 1ms));
    #(when - $realtime);
  endtask

  // Read a snapshot during the search, which must answer BUSY and leave the address alone
  task automatic probe_busy();
    logic [31:0] address_before, address_after, data;
    logic [31:0] words[$];
    logic [7:0] status;
    write_ok(REG_SNAP_ADDRESS, 32'h0000_0100);
    read_ok(REG_SNAP_ADDRESS, address_before);
    reg_read(REG_SNAP_DATA, data, status);
    check(status == STATUS_BUSY, "SNAP_DATA read during search answers BUSY",
          $sformatf("status %0d", status));
    reg_read_repeat(REG_SNAP_DATA, 4, words, status);
    check(status == STATUS_BUSY, "SNAP_DATA repeated read during search answers BUSY",
          $sformatf("status %0d", status));
    read_ok(REG_SNAP_ADDRESS, address_after);
    check(address_after == address_before, "SNAP_ADDRESS unchanged by a busy read",
          $sformatf("0x%08x before, 0x%08x after", address_before, address_after));
  endtask

  // Actions taken once the search runs
  typedef enum {SEARCH_QUIET, SEARCH_BUSY_PROBE, SEARCH_RESTART} search_action_t;

  // Capture at the case's epoch, wait for the search and compare every result and snapshot
  task automatic capture_and_check(input case_t meta, input search_action_t action);
    result_t expected[$];
    result_t got;
    logic [7:0] samples[$];
    logic [31:0] epoch_now, count, status_word;
    logic [7:0] status;
    realtime limit;
    bit acted = 0;
    logic [31:0] flags;

    load_results(meta.directory, expected);
    read_ok(REG_EPOCH, epoch_now);
    if (meta.capture - int'(epoch_now[15:0]) < 2)
      abort_run($sformatf("timeline overrun: epoch %0d already, capture epoch %0d", epoch_now[15:0],
                          meta.capture));

    write_ok(REG_OVERFLOW, 32'hFFFF_FFFF);
    write_ok(REG_REQUANT_FLAGS, 32'hFFFF_FFFF);
    capture(meta.capture, status);
    if (status != STATUS_OK)
      abort_run($sformatf("CAPTURE %0d at epoch %0d answered status %0d", meta.capture,
                          epoch_now[15:0], status));
    capture_time = $realtime;
    note($sformatf("CAPTURE %0d written at epoch %0d, %0d slots to search", meta.capture,
                   epoch_now[15:0], expected.size()));

    // Wait for the last result, acting once the search runs
    limit = real'(meta.capture - int'(epoch_now[15:0]) + 4) * 1ms +
            real'(expected.size() * meta.num_bins * 3 * PERIOD_LENGTH) * ENGINE_PERIOD * 2.0;
    forever begin
      read_ok(REG_RESULT_COUNT, count);
      if (int'(count[5:0]) >= expected.size())
        break;
      if (action != SEARCH_QUIET && !acted) begin
        read_status(status_word);
        if (status_word[6:4] == 3'd3) begin
          if (action == SEARCH_BUSY_PROBE) begin
            probe_busy();
          end else begin
            note("restarting both bands during the search");
            write_ok(REG_CONTROL, 32'(1 << CONTROL_RESTART_L1 | 1 << CONTROL_RESTART_L2));
          end
          acted = 1;
        end
      end
      if ($realtime - capture_time > limit)
        abort_run($sformatf("%0d of %0d results after %0.2f ms", count[5:0], expected.size(),
                            limit / 1ms));
      #(10us);
    end
    search_time = $realtime - capture_time;
    note($sformatf("search time %0.3f ms from the CAPTURE write to the last result", search_time / 1ms));
    if (action != SEARCH_QUIET)
      check(acted, "action during the search taken", "the search ended before it");

    // Compare the results in search order
    foreach (expected[k]) begin
      result_read(got);
      check_result(got, expected[k]);
      result_pop();
    end
    read_ok(REG_RESULT_COUNT, count);
    check(count[5:0] == 0, "result queue empty after the pops", $sformatf("%0d left", count[5:0]));

    // Compare the sticky flags of the capture and search
    read_ok(REG_OVERFLOW, flags);
    check(flags == 32'(meta.overflow), "OVERFLOW register",
          $sformatf("0x%08x, expected 0x%08x", flags, meta.overflow));
    read_ok(REG_REQUANT_FLAGS, flags);
    check(flags == 32'(meta.requant), "REQUANT_FLAGS register",
          $sformatf("0x%08x, expected 0x%08x", flags, meta.requant));

    // Compare the snapshot of every captured slot
    for (int slot = 0; slot < SLOTS; slot++)
      if (meta.slot_mask[slot]) begin
        snapshot_read(slot, samples, status);
        check(status == STATUS_OK, $sformatf("snapshot read slot %0d", slot), $sformatf("status %0d", status));
        check_snapshot(meta.directory, slot, samples);
      end
  endtask

  // Check the identity registers after the reset button
  task automatic start_up();
    logic [31:0] value;
    wait (reset_button_n === 1'b1);
    #(5us);
    read_ok(REG_ID, value);
    check(value == ID_VALUE, "ID register", $sformatf("0x%08x", value));
    read_ok(REG_VERSION, value);
    check(value == VERSION_VALUE, "VERSION register", $sformatf("0x%08x", value));
  endtask

  // Start both bands with the case's settings
  task automatic start_bands(input case_t meta);
    start_up();
    write_settings(meta.directory);
    wait_bands_running(real'(meta.restart[0] > meta.restart[1] ? meta.restart[0] : meta.restart[1]) * 1ms + 1ms,
                       "start-up");
    check_restart(meta);
  endtask

  // Capture the first case after start-up
  task automatic run_base(input case_t meta, input search_action_t action);
    start_bands(meta);
    capture_and_check(meta, action);
  endtask

  // Write CAPTURE less than two epochs ahead
  task automatic test_late_capture(input case_t meta);
    logic [31:0] epoch_now, status_word;
    logic [7:0] status;
    start_up();
    wait_bands_running(real'(meta.restart[0]) * 1ms + 1ms, "start-up");
    for (int ahead = -1; ahead < 2; ahead++) begin
      read_ok(REG_EPOCH, epoch_now);
      capture(int'(epoch_now[15:0]) + ahead, status);
      check(status == STATUS_REJECTED, $sformatf("CAPTURE %0d epoch(s) ahead is REJECTED", ahead),
            $sformatf("status %0d", status));
    end
    read_status(status_word);
    check(status_word[6:4] == 3'd0, "scheduler idle after the rejected captures",
          $sformatf("STATUS 0x%08x", status_word));
  endtask

  // Read EVENTS and clear what was read
  task automatic take_events(output logic [31:0] events);
    read_ok(REG_EVENTS, events);
    write_ok(REG_EVENTS, events);
  endtask


  // Check the restart epochs and capture of a later phase
  task automatic recapture(input case_t after);
    int last = after.restart[0] > after.restart[1] ? after.restart[0] : after.restart[1];
    if ($realtime < real'(last) * 1ms + 50us)
      #(real'(last) * 1ms + 50us - $realtime);
    wait_bands_running(1ms, "restart");
    check_restart(after);
    capture_and_check(after, SEARCH_QUIET);
  endtask

  // Load a later phase of the directed case
  task automatic load_phase(input case_t base, input string name, output case_t phase);
    load_meta({base.directory, "/", name}, phase);
    phase.phase_ns = base.phase_ns;
    phase.offset = base.offset;
  endtask

  // Write NCO and bias settings while the bands run, then restart the bands during the search
  task automatic test_settings(input case_t base, output case_t after);
    load_phase(base, "settings", after);
    start_bands(base);
    write_settings(after.directory);
    capture_and_check(base, SEARCH_RESTART);
  endtask

  // Reset the L1 forwarded-clock domain alone while samples flow
  task automatic test_l1_reset(input case_t base, output case_t after);
    load_phase(base, "l1_reset", after);
    start_bands(base);
    wait_until(real'(base.restart[0]) * 1ms + 500us, "L1 reset");
    pulse_fe_reset(BAND_L1, 200ns);
    expect_training_request(BAND_L1, 20us);
  endtask

  // Reset the engine through CONTROL
  task automatic test_soft_reset(input case_t base, output case_t after);
    logic [31:0] value;
    load_phase(base, "soft_reset", after);
    start_bands(base);
    write_ok(REG_SCRATCH, 32'h1234_5678);
    wait_until(real'(base.restart[0]) * 1ms + 500us, "soft reset");
    note("soft reset through CONTROL");
    write_ok(REG_CONTROL, 32'(1 << CONTROL_SOFT_RESET));
    fork
      expect_training_request(BAND_L1, 50us);
      expect_training_request(BAND_L2, 50us);
    join
    read_ok(REG_SCRATCH, value);
    check(value == 32'd0, "SCRATCH cleared by the soft reset", $sformatf("0x%08x", value));
    write_settings(after.directory);
  endtask

  // Check the slip flags after a short clock stop or a lost clock pulse
  task automatic expect_l1_slip(input string what);
    logic [31:0] events, counts;
    take_events(events);
    check(events[1] && !events[0], $sformatf("%s flagged as an L1 index slip, not a clock loss", what),
          $sformatf("EVENTS 0x%08x", events));
    check(events[15:8] == 8'd0, $sformatf("L2 undisturbed by the %s", what),
          $sformatf("EVENTS 0x%08x", events));
    read_ok(REG_LINK_COUNTS_L1, counts);
    check(counts[31:16] != 0 && counts[15:0] == 0, $sformatf("L1 link counts after the %s", what),
          $sformatf("%0d clock losses, %0d slips", counts[15:0], counts[31:16]));
  endtask

  task automatic test_clock_stop(input case_t base, output case_t after);
    logic [31:0] events;
    load_phase(base, "l1_slip", after);
    start_bands(base);
    take_events(events);
    wait_until(real'(base.restart[0]) * 1ms + 500us, "clock stop");
    stop_fe_clock(BAND_L1, 500ns);
    wait_until(real'(base.restart[0] + 1) * 1ms + 100us, "slip check");
    expect_l1_slip("500 ns clock stop");
  endtask

  // Stop the clock past the watchdog, which must flag it and hold the band until it resumes
  task automatic test_clock_loss(input case_t base, output case_t after);
    logic [31:0] events, counts;
    load_phase(base, "l1_slip", after);
    start_bands(base);
    take_events(events);
    wait_until(real'(base.restart[0]) * 1ms + 500us, "clock stop");
    stop_fe_clock(BAND_L1, 20us);
    take_events(events);
    check(events[0] && events[15:8] == 8'd0, "20 us clock stop flagged as an L1 clock loss, L2 undisturbed",
          $sformatf("EVENTS 0x%08x", events));
    read_ok(REG_LINK_COUNTS_L1, counts);
    check(counts[15:0] != 0, "L1 clock loss counted", $sformatf("LINK_COUNTS_L1 0x%08x", counts));
  endtask

  task automatic test_lost_pulse(input case_t base, output case_t after);
    logic [31:0] events;
    load_phase(base, "l1_slip", after);
    start_bands(base);
    take_events(events);
    wait_until(real'(base.restart[0]) * 1ms + 500us, "lost pulse");
    drop_fe_pulse(BAND_L1);
    wait_until(real'(base.restart[0] + 1) * 1ms + 100us, "slip check");
    expect_l1_slip("lost clock pulse");
  endtask

  // Run the L1 front end 50 ppm fast from the start
  task automatic test_drift(input case_t base);
    logic [31:0] events, counts, status_word;
    sample_monitor_on[BAND_L1] = 1'b0;
    start_up();
    wait_until(5ms, "drift check");
    read_ok(REG_EVENTS, events);
    read_ok(REG_LINK_COUNTS_L1, counts);
    read_status(status_word);
    check(events[1] || counts[31:16] != 0, "50 ppm drift flagged as an L1 index slip",
          $sformatf("EVENTS 0x%08x, LINK_COUNTS_L1 0x%08x", events, counts));
    check(events[15:8] == 8'd0 && status_word[3:2] == BAND_RUNNING, "L2 running and undisturbed by the L1 drift",
          $sformatf("EVENTS 0x%08x, STATUS 0x%08x", events, status_word));
  endtask

  // Access each domain in the first cycle after its reset ends
  task automatic test_first_access(input case_t base);
    logic [31:0] value, events;
    logic [31:0] words[$];
    logic [7:0]  status;
    int taken;
    int answered;
    int cleared;
    bit ordered;
    start_bands(base);

    // Reset each forwarded-clock domain while samples arrive
    take_events(events);
    for (int band = 0; band < 2; band++) begin
      wait_until(real'(base.restart[0]) * 1ms + 300us + real'(band) * 100us, "front-end reset");
      pulse_fe_reset(band, 200ns);
      expect_training_request(band, 20us);
    end
    #(50us);
    read_ok(REG_EVENTS, events);
    check(events[2] == 1'b0 && events[10] == 1'b0, "no bridge overflow after the front-end resets",
          $sformatf("EVENTS 0x%08x", events));

    // Queue a request while the USB domain is in reset
    note("holding the USB domain in reset with a READ of ID queued");
    hold_usb_reset(1'b1);
    #(1us);
    taken = usb.bytes_to_device;
    host_start(HOST_READ, REG_ID, '0, 1);
    #(2us);
    check(usb.bytes_to_device == taken, "no byte taken while the USB domain is in reset",
          $sformatf("%0d taken", usb.bytes_to_device - taken));
    hold_usb_reset(1'b0);
    host_finish(status, words);
    check(status == STATUS_OK && words[0] == ID_VALUE, "READ ID in the first cycle after the USB reset",
          $sformatf("status %0d, 0x%08x", status, words[0]));

    // Hold a request at the register port while the engine domain is in reset
    write_ok(REG_SCRATCH, 32'hA5A5_0001);
    note("holding the engine domain in reset with a READ of SCRATCH waiting");
    hold_engine_reset(1'b1);
    #(1us);
    answered = usb.bytes_from_device;
    host_start(HOST_READ, REG_SCRATCH, '0, 1);
    #(5us);
    check(usb.bytes_from_device == answered, "no register response while the engine is in reset",
          $sformatf("%0d bytes answered", usb.bytes_from_device - answered));
    hold_engine_reset(1'b0);
    host_finish(status, words);
    check(status == STATUS_OK && words[0] == 32'd0, "READ SCRATCH in the first cycle after the engine reset",
          $sformatf("status %0d, 0x%08x", status, words[0]));
    write_ok(REG_SCRATCH, 32'h5A5A_0002);
    read_ok(REG_SCRATCH, value);
    check(value == 32'h5A5A_0002, "SCRATCH written after the engine reset", $sformatf("0x%08x", value));

    // Reset the USB domain in the middle of a response, then drop what the host holds
    write_ok(REG_SCRATCH, 32'hC0DE_0003);
    answered = usb.bytes_from_device;
    usb.send_bytes('{HOST_REQUEST_SYNC, HOST_READ_REPEAT, REG_SCRATCH[7:0], {4'd0, REG_SCRATCH[11:8]},
                     8'd200, 8'd0});
    wait (usb.bytes_from_device >= answered + 40);
    note("resetting the USB domain during a READ_REPEAT response");
    hold_usb_reset(1'b1);
    #(1us);
    hold_usb_reset(1'b0);
    #(20us);
    usb.flush();
    read_ok(REG_ID, value);
    check(value == ID_VALUE, "READ ID after a USB reset during a response", $sformatf("0x%08x", value));

    // Reset the engine domain in the middle of a repeated read
    write_ok(REG_SCRATCH, 32'hC0DE_0004);
    answered = usb.bytes_from_device;
    host_start(HOST_READ_REPEAT, REG_SCRATCH, '0, 400);
    wait (usb.bytes_from_device >= answered + 200);
    note("resetting the engine domain during a READ_REPEAT");
    hold_engine_reset(1'b1);
    #(2us);
    hold_engine_reset(1'b0);
    host_finish(status, words);
    cleared = 0;
    ordered = 1;
    foreach (words[k]) begin
      if (words[k] == 32'd0)
        cleared++;
      else if (words[k] != 32'hC0DE_0004 || cleared != 0)
        ordered = 0;
    end
    check(status == STATUS_OK && ordered && cleared != 0 && cleared != words.size(),
          "READ_REPEAT across an engine reset reads the old value, then the reset value",
          $sformatf("status %0d, %0d of %0d words cleared, ordered %0d", status, cleared, words.size(), ordered));

    // Wait for both bands at the next even epoch
    wait_until(real'(base.restart[0] + 2) * 1ms + 50us, "restart");
    wait_bands_running(1ms, "restart after the resets");
    read_ok(REG_RESTART_EPOCH, value);
    check(value == {16'(base.restart[1] + 2), 16'(base.restart[0] + 2)}, "restart epochs after the resets",
          $sformatf("L1 %0d, L2 %0d", value[15:0], value[31:16]));
  endtask
