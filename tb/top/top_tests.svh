// Test flows

  realtime capture_time;
  realtime search_time;

  // Snapshots of the last capture, by slot, and the slots whose snapshots are read
  logic [7:0]       captured_snapshots [int][$];
  logic [SLOTS-1:0] snapshot_read_mask = '1;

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
  typedef enum {SEARCH_QUIET, SEARCH_BUSY_PROBE, SEARCH_RESTART, CAPTURE_CLIP_PROBE} search_action_t;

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

    // A periodic case gives the same capture at any even epoch, so only the epoch of the results moves
    if (meta.period_epochs != 0)
      foreach (expected[k])
        expected[k].epoch = meta.capture;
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
      if (action == CAPTURE_CLIP_PROBE && !acted && $realtime > real'(meta.capture) * 1ms + 300us) begin
        probe_clip_counts();
        acted = 1;
      end else if (action != SEARCH_QUIET && action != CAPTURE_CLIP_PROBE && !acted) begin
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
      if (meta.slot_mask[slot] && snapshot_read_mask[slot]) begin
        snapshot_read(slot, samples, status);
        check(status == STATUS_OK, $sformatf("snapshot read slot %0d", slot), $sformatf("status %0d", status));
        check_snapshot(meta.directory, slot, samples);
        captured_snapshots[slot] = samples;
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

  // Host bridge accesses counted in clk_usb edges. An access starts at the edge at which the
  // bridge's access control first sees its start, and a register request is raised at the edge
  // that sets it. Both are compared with the edges counted at the last release of the clk_engine
  // domain reset, so edge 1 is the first after the release.
  int      bridge_edges = 0;
  realtime bridge_edge_time = 0;
  int      bridge_release_edge = 0;
  int      bridge_start_edge = 0;
  int      bridge_request_edge = 0;
  int      bridge_requests = 0;

  // An access started up to this many clk_usb cycles after the release may be answered
  // NOT_READY, and none is passed to the engine before the second
  localparam int BRIDGE_REFUSAL_CYCLES = 5;
  localparam int BRIDGE_FIRST_REQUEST = 13;

  // A READ takes about 0.5 us with the engine running, so a refusal that waits for anything
  // does not come within this time of the last request byte
  localparam realtime BRIDGE_REFUSAL_TIME = 1us;

  task automatic count_bridge_edges();
`ifdef CAPRAIA_NETLIST
    abort_run("the access probe reaches into the design, which the netlist does not keep");
`else
    bit started = 1'b0;
    bit requested = 1'b0;
    forever begin
      @(posedge usb_clkout);
      bridge_edges++;
      bridge_edge_time = $realtime;
      @(negedge usb_clkout);
      if (dut.u_host_bridge.access_start && !started)
        bridge_start_edge = bridge_edges + 1;
      if (dut.u_host_bridge.request_usb && !requested) begin
        bridge_request_edge = bridge_edges;
        bridge_requests++;
      end
      started = dut.u_host_bridge.access_start;
      requested = dut.u_host_bridge.request_usb;
    end
`endif
  endtask

  task automatic note_engine_releases();
`ifndef CAPRAIA_NETLIST
    forever begin
      @(posedge dut.u_engine_reset.reset_n);
      bridge_release_edge = bridge_edges;
    end
`endif
  endtask

  task automatic wait_engine_release();
`ifndef CAPRAIA_NETLIST
    wait (dut.u_engine_reset.reset_n === 1'b1);
    #(1ns);
`endif
  endtask

  // Wait at a falling clk_usb edge until the FT232H has handed over a number of bytes, and return
  // the rising edge at which it did
  task automatic wait_bytes_handed(input int count, input string what, output int handed);
    realtime start = $realtime;
    while (usb.bytes_to_device < count) begin
      if ($realtime - start > 100us)
        abort_run($sformatf("the bridge did not take the last byte of %s", what));
      @(negedge usb_clkout);
    end
    handed = bridge_edges;
  endtask

  task automatic measure_engine_period(output realtime period);
`ifndef CAPRAIA_NETLIST
    realtime previous;
    @(posedge dut.u_engine_reset.clk);
    previous = $realtime;
    @(posedge dut.u_engine_reset.clk);
    period = $realtime - previous;
`endif
  endtask

  // Release the engine domain reset so that its synchronizer, two clk_engine edges later, lets go
  // in the last clk_engine cycle before the clk_usb edge given. That edge is then the first or the
  // second after the release, because a clk_engine cycle is shorter than two clk_usb cycles.
  task automatic release_engine_before(input realtime edge_time, input realtime engine_period);
`ifndef CAPRAIA_NETLIST
    @(posedge dut.u_engine_reset.clk);
    while ($realtime + 3.0 * engine_period < edge_time)
      @(posedge dut.u_engine_reset.clk);
    #(1ns);
    hold_engine_reset(1'b0);
`endif
  endtask

  // Answers allowed for a READ that the bridge started at a clk_usb edge counted from the
  // release: NOT_READY with zero data and no register request during the reset and up to 5
  // cycles after it, otherwise the register's value, requested 13 cycles or more after it
  function automatic bit read_allowed(input int start, input logic [7:0] status, input logic [31:0] data,
                                      input logic [31:0] expected, input bit requested, input int request);
    bit refused = status == STATUS_NOT_READY && data == 32'd0 && !requested;
    bit served = status == STATUS_OK && data == expected && requested && request >= BRIDGE_FIRST_REQUEST;
    if (start <= 0)
      return refused;
    if (start <= BRIDGE_REFUSAL_CYCLES)
      return refused || served;
    return served;
  endfunction

  function automatic string landing_text(input int start);
    return start <= 0 ? $sformatf("started %0d clk_usb cycles before the engine reset ended", 1 - start)
                      : $sformatf("started in clk_usb cycle %0d after the engine reset ended", start);
  endfunction

  // Access each domain in the first cycle after its reset ends
  task automatic test_first_access(input case_t base);
    logic [31:0] value, events;
    logic [31:0] words[$];
    logic [7:0]  status;
    int taken;
    int answered;
    int cleared;
    int kept;
    bit ordered;
    int requests;
    int handed;
    int lead;
    int start;
    int request;
    bit requested;
    realtime last;
    realtime first;
    realtime engine_period;
    start_bands(base);
    fork
      count_bridge_edges();
      note_engine_releases();
    join_none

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

    // Send a READ while the engine domain is in reset, which must be refused at once
    write_ok(REG_SCRATCH, 32'hA5A5_0001);
    note("holding the engine domain in reset, then a READ of SCRATCH");
    hold_engine_reset(1'b1);
    #(1us);
    requests = bridge_requests;
    taken = usb.bytes_to_device;
    answered = usb.bytes_from_device;
    host_start(HOST_READ, REG_SCRATCH, '0, 1);
    wait_bytes_handed(taken + 4, "READ SCRATCH", handed);
    last = bridge_edge_time;
    while (usb.bytes_from_device == answered && $realtime < last + 5us)
      @(posedge usb_clkout);
    first = $realtime;
    if ($realtime < last + 5us)
      #(last + 5us - $realtime);
    answered = usb.bytes_from_device - answered;
    hold_engine_reset(1'b0);
    wait_engine_release();
    host_finish(status, words);
    start = bridge_start_edge - bridge_release_edge;
    lead = bridge_start_edge - handed;
    requested = bridge_requests != requests;
    check(read_allowed(start, status, words[0], 32'd0, requested, 0) && answered == 7 && first - last < BRIDGE_REFUSAL_TIME,
          "READ SCRATCH while the engine is in reset answered NOT_READY at once with zero data",
          $sformatf("%s, %0d of 7 bytes during the reset, the first %0.0f ns after the last request byte, status %0d, 0x%08x, %0d register requests",
                    landing_text(start), answered, (first - last) / 1ns, status, words[0], bridge_requests - requests));
    note($sformatf("READ during the engine reset %s, %0d clk_usb cycles after the FT232H handed over its last byte, first answer byte %0.0f ns after it, status %0d",
                   landing_text(start), lead, (first - last) / 1ns, status));

    // Start a READ of SCRATCH in the first clk_usb cycle after the engine reset ends. The release
    // is timed from the cycles that the bridge took from the last byte to the start above.
    #(1us);
    write_ok(REG_SCRATCH, 32'hA5A5_0002);
    note("holding the engine domain in reset, then a READ of SCRATCH started as it ends");
    hold_engine_reset(1'b1);
    #(1us);
    measure_engine_period(engine_period);
    requests = bridge_requests;
    taken = usb.bytes_to_device;
    host_start(HOST_READ, REG_SCRATCH, '0, 1);
    wait_bytes_handed(taken + 4, "READ SCRATCH", handed);
    release_engine_before(bridge_edge_time + real'(lead) * USB_PERIOD, engine_period);
    host_finish(status, words);
    wait_engine_release();
    start = bridge_start_edge - bridge_release_edge;
    requested = bridge_requests != requests;
    request = requested ? bridge_request_edge - bridge_release_edge : 0;
    note($sformatf("READ after the engine reset %s, status %0d, %s", landing_text(start), status,
                   requested ? $sformatf("register request in cycle %0d", request) : "no register request"));
    check(start >= 1 && start <= BRIDGE_REFUSAL_CYCLES,
          "READ SCRATCH after the engine reset started within 5 clk_usb cycles of its end",
          landing_text(start));
    check(read_allowed(start, status, words[0], 32'd0, requested, request),
          "READ SCRATCH in the first cycle after the engine reset: NOT_READY with zero data or the reset value",
          $sformatf("%s, status %0d, 0x%08x, %s", landing_text(start), status, words[0],
                    requested ? $sformatf("register request raised in cycle %0d after the end", request)
                              : "no register request"));
    #(1us);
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
    wait_engine_release();
    requests = bridge_requests;
    host_finish(status, words);
    cleared = 0;
    kept = 0;
    ordered = 1;
    foreach (words[k]) begin
      if (words[k] == 32'd0)
        cleared++;
      else if (words[k] != 32'hC0DE_0004 || cleared != 0)
        ordered = 0;
      else
        kept++;
    end
    note($sformatf("READ_REPEAT across the engine reset: %0d old words, then %0d zero words, status %0d", kept, cleared,
                   status));
    check(status == STATUS_NOT_READY && ordered && kept != 0 && cleared != 0 && words.size() == 400 &&
          bridge_requests == requests,
          "READ_REPEAT across an engine reset reads the old value, then zero to the end and NOT_READY",
          $sformatf("status %0d, %0d old and %0d zero words of %0d, ordered %0d, %0d register requests after the reset ended",
                    status, kept, cleared, words.size(), ordered, bridge_requests - requests));

    // Wait for both bands at the next even epoch
    wait_until(real'(base.restart[0] + 2) * 1ms + 50us, "restart");
    wait_bands_running(1ms, "restart after the resets");
    read_ok(REG_RESTART_EPOCH, value);
    check(value == {16'(base.restart[1] + 2), 16'(base.restart[0] + 2)}, "restart epochs after the resets",
          $sformatf("L1 %0d, L2 %0d", value[15:0], value[31:16]));
  endtask

  // Epoch alignment across configurations

  function automatic string link_text(input int band, input logic [31:0] link);
    return $sformatf("LINK_%s 0x%08x: trained %0d, %s-edge capture, margin %0d/%0d, epoch cycle %0d, early %0d",
                     band == BAND_L1 ? "L1" : "L2", link, link[0], link[3] ? "falling" : "rising",
                     link[11:4], FE_CYCLES[band], link[17:12], link[18]);
  endfunction

  // Reference cycles (0 to 4) that move the L1 epoch edge from one cycle of its group back to
  // the stored one. Each reference cycle moves it 7.2 forwarded cycles on.
  function automatic int alignment_cycles(input int stored, input int now, output real error);
    real difference;
    int best = 0;
    error = 100.0;
    for (int cycles = 0; cycles < 5; cycles++) begin
      difference = real'(now) + 7.2 * cycles - real'(stored);
      difference = difference - 36.0 * $floor(difference / 36.0 + 0.5);
      if ((difference < 0.0 ? -difference : difference) < error) begin
        error = difference < 0.0 ? -difference : difference;
        best = cycles;
      end
    end
    return best;
  endfunction

  task automatic load_calibration(output logic [31:0] stored[2]);
    string path;
    int fd;
    string name;
    logic [31:0] value;
    int found = 0;
    if (!$value$plusargs("CALIBRATION=%s", path))
      abort_run("EPOCH_ALIGN needs the stored calibration, +CALIBRATION=file");
    fd = open_file(path);
    while ($fscanf(fd, "%s %h", name, value) == 2) begin
      if (name == "link_l1") begin stored[0] = value; found++; end
      if (name == "link_l2") begin stored[1] = value; found++; end
    end
    $fclose(fd);
    if (found != 2)
      abort_run($sformatf("%s holds %0d of its 2 link words", path, found));
    note($sformatf("calibration from %s: %s", path, link_text(BAND_L1, stored[0])));
  endtask

  // Configuration at the calibration: store the epoch position and check the capture
  task automatic test_epoch_calibrate(input case_t base);
    logic [31:0] link[2];
    string path;
    int fd;
    start_epoch_probe();
    start_bands(base);
    read_links(link);
    for (int band = 0; band < 2; band++) begin
      note(link_text(band, link[band]));
      check(link[band][0] == 1'b1, $sformatf("%s trained at the calibration", band == BAND_L1 ? "L1" : "L2"),
            $sformatf("0x%08x", link[band]));
    end
    if ($value$plusargs("CALIBRATION=%s", path)) begin
      fd = $fopen(path, "w");
      if (fd == 0)
        abort_run($sformatf("cannot write %s", path));
      $fdisplay(fd, "link_l1 %08x\nlink_l2 %08x", link[0], link[1]);
      $fclose(fd);
      note($sformatf("stored the epoch positions in %s", path));
    end
    if ($test$plusargs("CALIBRATE_ONLY")) begin
      wait_until(real'(base.restart[0]) * 1ms + 300us, "index zero check");
      check_epoch_probe(1);
      return;
    end
    capture_and_check(base, SEARCH_QUIET);
    check_epoch_probe(3);
  endtask

  // Another configuration, with the front ends FE_REFERENCE_DELAY reference cycles later against
  // the epoch counter. With align the host moves the epoch back to the stored position.
  task automatic test_epoch_align(input case_t base, input bit align);
    case_t meta;
    logic [31:0] link[2];
    logic [31:0] stored[2];
    logic [31:0] value, restart;
    int cycles = 0;
    int latest;
    real error;
    real moved;
    int differences [2];

    sample_monitor_on = '{1'b0, 1'b0};
    start_epoch_probe();
    if (align)
      load_calibration(stored);
    start_up();
    write_settings(base.directory);
    wait_links_trained(1.5ms);

    // Read the links once an epoch has passed since training, because the receivers measure the
    // epoch position at an epoch edge
    wait_until(epoch_edge_time(int'($floor($realtime / 1ms)) + 1) + 100us, "epoch position");
    read_links(link);
    note(link_text(BAND_L1, link[0]));
    note(link_text(BAND_L2, link[1]));

    // Lengthen one epoch until the L1 epoch edge is back where the calibration found it
    if (align) begin
      cycles = alignment_cycles(int'(stored[0][17:12]), int'(link[0][17:12]), error);
      check(error < 1.0, "epoch position matches one of the five reference phases",
            $sformatf("stored cycle %0d, now %0d, nearest %0d reference cycles leave %0.1f cycles",
                      stored[0][17:12], link[0][17:12], cycles, error));

      // A diagnosis can impose the cycles, which separates the position report from the alignment
      if ($value$plusargs("ALIGN_CYCLES=%d", cycles))
        note($sformatf("EPOCH_ALIGN imposed by +ALIGN_CYCLES, %0d reference cycles", cycles));
      read_ok(REG_EPOCH, value);
      note($sformatf("EPOCH_ALIGN %0d at epoch %0d", cycles, value[15:0]));
      epoch_skip = int'(value[15:0]) + 1;
      epoch_shift_from = int'(value[15:0]) + 2;
      epoch_edge_shift = real'(cycles) * REFERENCE_PERIOD;
      write_ok(REG_EPOCH_ALIGN, 32'(cycles));
      read_ok(REG_EPOCH_ALIGN, value);
      check(value == 32'(cycles), "EPOCH_ALIGN reads back", $sformatf("0x%08x", value));

      // Let the moved epoch pass, so that any slip it causes holds the bands before they are polled
      wait_until(epoch_edge_time(epoch_shift_from) + 200us, "alignment");
    end

    // Wait for both bands, then capture at the first epoch the rules allow
    wait_bands_running(6ms, "start-up");
    read_ok(REG_RESTART_EPOCH, restart);
    note($sformatf("bands restarted at epochs %0d (L1) and %0d (L2)", restart[15:0], restart[31:16]));
    if (align) begin
      if (base.period_epochs == 0)
        abort_run("the aligned capture needs a periodic case (period_epochs in meta.txt)");
      meta = base;
      meta.restart = '{int'(restart[15:0]), int'(restart[31:16])};
      latest = meta.restart[0] > meta.restart[1] ? meta.restart[0] : meta.restart[1];
      read_ok(REG_EPOCH, value);
      if (int'(value[15:0]) > latest)
        latest = int'(value[15:0]);
      meta.capture = latest + 2 + (latest % 2);
      check(restart[15:0] % 2 == 0 && restart[31:16] % 2 == 0, "restart epochs even",
            $sformatf("L1 %0d, L2 %0d", restart[15:0], restart[31:16]));
      read_links(link);
      for (int band = 0; band < 2; band++) begin
        note(link_text(band, link[band]));
        check(link[band][17:12] == stored[band][17:12],
              $sformatf("%s epoch cycle back at the calibration value", band == BAND_L1 ? "L1" : "L2"),
              $sformatf("cycle %0d, stored %0d", link[band][17:12], stored[band][17:12]));
      end
    end else begin
      load_phase(base, "unaligned", meta);
      if (meta.reference_delay != fe_reference_delay)
        abort_run($sformatf("the unaligned case expects the front ends %0d reference cycles late, the run has %0d",
                            meta.reference_delay, fe_reference_delay));
      check_restart(meta);
    end
    capture_and_check(meta, SEARCH_QUIET);

    // Without the alignment the snapshots must differ from those of the calibration
    if (!align) begin
      differences = '{0, 0};
      for (int slot = 0; slot < SLOTS; slot++)
        if (meta.slot_mask[slot] && captured_snapshots.exists(slot))
          differences[slot / SLOTS_PER_BAND] += snapshot_differences(base.directory, slot,
                                                                      captured_snapshots[slot]);
      moved = real'(meta.shift[0]) * 1000.0 / 36.0 - real'(meta.shift[1]) * 1000.0 / 28.0;
      check(differences[0] != 0 && differences[1] != 0, "unaligned snapshots differ from the calibration's",
            $sformatf("%0d L1 and %0d L2 samples differ", differences[0], differences[1]));
      note($sformatf("index zero moved by %0d L1 and %0d L2 samples, so L1 moved %0.1f ns against L2",
                     meta.shift[0], meta.shift[1], moved));
    end
    check_epoch_probe(3);
  endtask

  // Index zero at one reference phase

  // Reset button of the board, then the identity registers again
  task automatic press_reset_button();
    note("pressing the reset button for 2 us");
    reset_button_n = 1'b0;
    #(2us);
    reset_button_n = 1'b1;
    start_up();
  endtask

  // Wait for a restart and check that the epoch capture did not change
  task automatic expect_same_capture(input logic [31:0] first[2], input string what);
    logic [31:0] link[2];
    logic [31:0] events;
    wait_bands_running(3ms, what);
    read_links(link);
    for (int band = 0; band < 2; band++) begin
      note(link_text(band, link[band]));
      check(link[band][3] == first[band][3] && link[band][18] == first[band][18] &&
            link[band][17:12] == first[band][17:12],
            $sformatf("%s epoch capture after the %s as at the first training", band == BAND_L1 ? "L1" : "L2",
                      what),
            $sformatf("0x%08x, first 0x%08x", link[band], first[band]));
    end
    read_ok(REG_EVENTS, events);
    check(events[4] == 1'b0 && events[12] == 1'b0, $sformatf("no capture change flagged after the %s", what),
          $sformatf("EVENTS 0x%08x", events));
  endtask

  // Drift one front end until its epoch capture loses the quarter cycle, in the direction in
  // which the first sample after the epoch edge stays the same sample
  task automatic drift_to_margin_low(input int band);
    string name = band == BAND_L1 ? "L1" : "L2";
    real period = FE_PERIOD_NS[band];
    int quarter = FE_CYCLES[band] / 4;
    realtime edge_time;
    real ahead, room, direction, moved;
    logic [31:0] events, link;
    int epoch;

    take_events(events);
    epoch = int'($floor(($realtime - epoch_edge_shift) / 1ms)) + 1;
    edge_time = epoch_edge_time(epoch);
    #(edge_time - $realtime);
    if (band == BAND_L1) @(fe_number[0]); else @(fe_number[1]);
    ahead = ($realtime - edge_time) / 1ns;
    direction = ahead > period ? -1.0 : 1.0;
    room = (ahead > period ? ahead : 2.0 * period - ahead) - 0.3;
    note($sformatf("%s next sample starts %0.2f ns after the epoch edge, drifting the front end %s by up to %0.2f ns",
                   name, ahead, direction > 0 ? "later" : "earlier", room));

    moved = 0.0;
    events = '0;
    for (int step = 1; moved < room && !events[8 * band + 3]; step++) begin
      #(500ns);
      fe_phase_ns[band] += direction * 0.05;
      moved += 0.05;
      if (step % 20 == 0)
        read_ok(REG_EVENTS, events);
    end
    read_ok(REG_EVENTS, events);
    read_ok(band == BAND_L1 ? REG_LINK_L1 : REG_LINK_L2, link);
    note(link_text(band, link));
    check(events[8 * band + 3] && !events[8 * band + 1],
          $sformatf("%s margin-low flagged before any slip, after %0.2f ns of drift", name, moved),
          $sformatf("EVENTS 0x%08x", events));
    check(int'(link[11:4]) < quarter, $sformatf("%s margin field below a quarter cycle", name),
          $sformatf("margin %0d/%0d", link[11:4], FE_CYCLES[band]));
  endtask

  task automatic test_epoch_phase(input case_t base);
    logic [31:0] first[2];
    logic [31:0] events;

    sample_monitor_on = '{1'b0, 1'b0};
    start_epoch_probe();
    start_up();
    wait_bands_running(3ms, "start-up");
    read_links(first);
    for (int band = 0; band < 2; band++) begin
      note(link_text(band, first[band]));
      check(int'(first[band][11:4]) >= FE_CYCLES[band] / 4,
            $sformatf("%s margin at least a quarter cycle", band == BAND_L1 ? "L1" : "L2"),
            $sformatf("margin %0d/%0d", first[band][11:4], FE_CYCLES[band]));
    end
    read_ok(REG_EVENTS, events);
    check(events[3] == 1'b0 && events[11] == 1'b0, "no margin-low flag at the first training",
          $sformatf("EVENTS 0x%08x", events));

    // Reset button, then soft reset, each with a restart
    #(300us);
    press_reset_button();
    expect_same_capture(first, "reset button");
    #(300us);
    note("soft reset through CONTROL");
    write_ok(REG_CONTROL, 32'(1 << CONTROL_SOFT_RESET));
    #(50us);
    expect_same_capture(first, "soft reset");
    #(300us);
    check_epoch_probe(3);

    // Drift each front end until its margin is low
    drift_to_margin_low(BAND_L1);
    drift_to_margin_low(BAND_L2);
    check_epoch_probe(3);
  endtask

  // Host protocol errors

  // A truncated request must be dropped with TIMEOUT 65,536 clk_usb cycles after its last byte
  task automatic expect_timeout(input logic [7:0] request[$], input logic [7:0] command, input string name);
    realtime last;
    realtime first;
    real cycles;
    logic [7:0] value;
    logic ok;
    int taken;
    taken = usb.bytes_to_device;
    send_raw(request);
    wait_bytes_taken(taken, request.size(), last);
    expect_silence(1ms, $sformatf("%s: no answer for 1 ms", name));
    usb.receive_byte(value, int'(300us / USB_PERIOD), ok);
    first = $realtime;
    cycles = (first - last) / USB_PERIOD;
    check(ok && value == HOST_RESPONSE_SYNC, $sformatf("%s: answered after the time-out", name),
          ok ? $sformatf("first byte %02x", value) : "no answer within 1.3 ms");
    if (!ok)
      return;
    note($sformatf("%s: answer %0.1f clk_usb cycles after the last byte", name, cycles));
    check(cycles >= REQUEST_TIMEOUT_CYCLES - 2 && cycles <= REQUEST_TIMEOUT_CYCLES + 200,
          $sformatf("%s: answer 65,536 clk_usb cycles after the last byte", name),
          $sformatf("%0.1f cycles", cycles));
    expect_raw('{command, HOST_STATUS_TIMEOUT}, 50us, $sformatf("%s: answered %02x 06", name, command));
  endtask

  task automatic expect_id(input string name);
    logic [31:0] value;
    logic [7:0] status;
    reg_read(REG_ID, value, status);
    check(status == HOST_STATUS_OK && value == ID_VALUE, name, $sformatf("status %0d, 0x%08x", status, value));
  endtask

  task automatic test_protocol(input case_t base);
    logic [31:0] value, words[$];
    logic [7:0]  status;
    logic [7:0]  response[$];
    logic [7:0]  commands[$] = '{8'h00, 8'h05, 8'h7F, 8'hA5, 8'hFF};
    logic [11:0] unlisted[$] = '{12'h00A, 12'h00F, 12'h01B, 12'h027, 12'h035, 12'h03F, 12'h042,
                                 12'h058, 12'h05F, 12'h0FF, 12'h170, 12'h19C, 12'h1BC, 12'h200, 12'hFFF};
    logic [11:0] read_only[$] = '{REG_ID, REG_VERSION, REG_STATUS, REG_EPOCH, REG_RESTART_EPOCH,
                                  REG_CAPTURE_EPOCH, REG_RESULT_COUNT, REG_RESULT_HEAD, REG_RESULT_PEAK,
                                  REG_RESULT_POSITION, REG_RESULT_NOISE_LO, REG_RESULT_NOISE_HI,
                                  REG_LINK_L1, REG_LINK_COUNTS_L1, REG_LINK_L2, REG_LINK_COUNTS_L2,
                                  REG_SNAP_DATA, 12'h1A0, 12'h1BB};
    logic [11:0] write_only[$] = '{REG_CONTROL, REG_CAPTURE, REG_RESULT_POP};

    start_up();

    // Bytes ahead of a sync byte are dropped
    send_raw('{8'h00, 8'h11, HOST_RESPONSE_SYNC, HOST_REQUEST_SYNC, HOST_READ, REG_ID[7:0], 8'h00});
    expect_raw('{HOST_RESPONSE_SYNC, HOST_READ, HOST_STATUS_OK, ID_VALUE[7:0], ID_VALUE[15:8], ID_VALUE[23:16],
                 ID_VALUE[31:24]}, 100us, "bytes ahead of the sync byte dropped");

    // Unknown commands, with bytes after them that must be dropped until the next sync byte
    foreach (commands[k]) begin
      send_raw('{HOST_REQUEST_SYNC, commands[k], 8'h11, 8'h22, 8'h33});
      expect_raw('{HOST_RESPONSE_SYNC, commands[k], HOST_STATUS_COMMAND}, 100us,
                 $sformatf("unknown command %02x answered COMMAND", commands[k]));
      expect_silence(20us, $sformatf("nothing more after command %02x", commands[k]));
      expect_id($sformatf("READ ID after command %02x", commands[k]));
    end

    // Unlisted addresses
    foreach (unlisted[k]) begin
      reg_read(unlisted[k], value, status);
      check(status == HOST_STATUS_ADDRESS, $sformatf("READ 0x%03x answered ADDRESS", unlisted[k]),
            $sformatf("status %0d, 0x%08x", status, value));
      reg_write(unlisted[k], 32'hDEAD_BEEF, status);
      check(status == HOST_STATUS_ADDRESS, $sformatf("WRITE 0x%03x answered ADDRESS", unlisted[k]),
            $sformatf("status %0d", status));
    end
    reg_read_repeat(12'h0FF, 3, words, status);
    check(status == HOST_STATUS_ADDRESS && words.size() == 3 && words[0] == 0 && words[1] == 0 && words[2] == 0,
          "READ_REPEAT 0x0ff answers zero words and ADDRESS last",
          $sformatf("status %0d, %0d words", status, words.size()));
    expect_id("READ ID after the unlisted addresses");

    // Writes to read-only registers are refused and change nothing
    write_ok(REG_SNAP_ADDRESS, 32'h0000_0200);
    foreach (read_only[k]) begin
      reg_write(read_only[k], 32'h5A5A_A5A5, status);
      check(status == HOST_STATUS_ADDRESS, $sformatf("WRITE to read-only 0x%03x answered ADDRESS", read_only[k]),
            $sformatf("status %0d", status));
    end
    read_ok(REG_ID, value);
    check(value == ID_VALUE, "ID unchanged by the refused write", $sformatf("0x%08x", value));
    read_ok(REG_VERSION, value);
    check(value == VERSION_VALUE, "VERSION unchanged by the refused write", $sformatf("0x%08x", value));
    read_ok(REG_SNAP_ADDRESS, value);
    check(value == 32'h0000_0200, "SNAP_ADDRESS unchanged by the refused SNAP_DATA write", $sformatf("0x%08x", value));

    // Write-only registers read as zero
    foreach (write_only[k]) begin
      reg_read(write_only[k], value, status);
      check(status == HOST_STATUS_OK && value == 0, $sformatf("write-only 0x%03x reads as zero", write_only[k]),
            $sformatf("status %0d, 0x%08x", status, value));
    end

    // Only 12 address bits are used
    send_raw('{HOST_REQUEST_SYNC, HOST_READ, REG_VERSION[7:0], 8'hF0});
    expect_raw('{HOST_RESPONSE_SYNC, HOST_READ, HOST_STATUS_OK, VERSION_VALUE[7:0], VERSION_VALUE[15:8],
                 VERSION_VALUE[23:16], VERSION_VALUE[31:24]}, 100us, "READ 0xf001 reads VERSION");

    // Truncated requests
    write_ok(REG_SCRATCH, 32'h1234_5678);
    expect_timeout('{HOST_REQUEST_SYNC, HOST_READ, REG_SCRATCH[7:0]}, HOST_READ, "READ without its last address byte");
    expect_id("READ ID after the READ time-out");
    expect_timeout('{HOST_REQUEST_SYNC}, 8'h00, "sync byte alone");
    expect_id("READ ID after the sync-byte time-out");
    expect_timeout('{HOST_REQUEST_SYNC, HOST_WRITE, REG_SCRATCH[7:0], 8'h00, 8'hAA, 8'hBB}, HOST_WRITE,
                   "WRITE without its last two data bytes");
    read_ok(REG_SCRATCH, value);
    check(value == 32'h1234_5678, "SCRATCH unchanged by the dropped WRITE", $sformatf("0x%08x", value));

    // A new request sent before the time-out completes the truncated one, so the WRITE takes the
    // READ's bytes as its data and the READ gets no answer of its own
    send_raw('{HOST_REQUEST_SYNC, HOST_WRITE, REG_SCRATCH[7:0], 8'h00});
    #(100us);
    send_raw('{HOST_REQUEST_SYNC, HOST_READ, REG_ID[7:0], 8'h00});
    expect_raw('{HOST_RESPONSE_SYNC, HOST_WRITE, HOST_STATUS_OK}, 100us,
               "WRITE completed by the next request's bytes answers OK");
    expect_silence(50us, "no answer to the READ taken as data");
    read_ok(REG_SCRATCH, value);
    check(value == 32'h0000_02A5, "SCRATCH holds the READ's bytes A5 02 00 00", $sformatf("0x%08x", value));

    // A READ without its high address byte takes the next sync byte as that byte, and the rest of
    // the next request is dropped
    send_raw('{HOST_REQUEST_SYNC, HOST_READ, REG_SCRATCH[7:0]});
    #(100us);
    send_raw('{HOST_REQUEST_SYNC, HOST_READ, REG_ID[7:0], 8'h00});
    response.delete();
    for (int k = 0; k < 7; k++) begin
      logic ok;
      usb.receive_byte(status, int'(100us / USB_PERIOD), ok);
      if (!ok)
        break;
      response.push_back(status);
    end
    check(response.size() == 7 && response[0] == HOST_RESPONSE_SYNC && response[1] == HOST_READ &&
          response[2] == HOST_STATUS_ADDRESS, "READ of 0xa509 made of two requests answers ADDRESS",
          $sformatf("got%s", byte_text(response)));
    expect_silence(50us, "rest of the second request dropped");

    // Normal service afterwards
    write_ok(REG_SCRATCH, 32'hCAFE_0005);
    read_ok(REG_SCRATCH, value);
    check(value == 32'hCAFE_0005, "WRITE and READ of SCRATCH after the errors", $sformatf("0x%08x", value));
  endtask

  // Clip counts

  localparam logic [11:0] CLIP_COUNT_BASE = 12'h1A0;

  // Counts the first capture left, and the slots of the second capture that clip and do not
  int clip_first [int];
  int clip_second [int];
  logic [SLOTS-1:0] second_mask;

  task automatic read_clip_count(input int slot, output int count);
    logic [31:0] value;
    logic [7:0] status;
    reg_read(CLIP_COUNT_BASE + 12'(slot), value, status);
    check(status == HOST_STATUS_OK, $sformatf("CLIP_COUNT %0d readable", slot), $sformatf("status %0d", status));
    count = int'(value[13:0]);
  endtask

  task automatic check_clip_counts(input int expected[int], input string what);
    int count;
    foreach (expected[slot]) begin
      read_clip_count(slot, count);
      check(count == expected[slot], $sformatf("CLIP_COUNT slot %0d %s", slot, what),
            $sformatf("%0d, expected %0d", count, expected[slot]));
    end
  endtask

  // During the second capture every count of its slots starts again from zero, and a slot
  // outside it keeps the first capture's count
  task automatic probe_clip_counts();
    int count;
    note("reading CLIP_COUNT during the second capture");
    foreach (clip_first[slot]) begin
      read_clip_count(slot, count);
      if (!second_mask[slot])
        check(count == clip_first[slot], $sformatf("CLIP_COUNT slot %0d kept during a capture without it", slot),
              $sformatf("%0d, first capture %0d", count, clip_first[slot]));
      else if (clip_second[slot] == 0)
        check(count == 0, $sformatf("CLIP_COUNT slot %0d cleared by the capture", slot),
              $sformatf("%0d, first capture %0d", count, clip_first[slot]));
      else
        check(count <= clip_second[slot] && count != clip_first[slot],
              $sformatf("CLIP_COUNT slot %0d counting again", slot),
              $sformatf("%0d, first capture %0d, second %0d", count, clip_first[slot], clip_second[slot]));
    end
  endtask

  task automatic test_clip_count(input case_t base);
    case_t after;
    int expected[int];
    int count;
    bit some_clip = 0;
    bit some_clean = 0;
    load_phase(base, "second", after);
    load_clip_counts(base.directory, clip_first);
    load_clip_counts(after.directory, clip_second);
    second_mask = after.slot_mask[SLOTS-1:0];
    foreach (clip_first[slot]) begin
      some_clip |= clip_first[slot] > 0;
      some_clean |= clip_first[slot] == 0;
    end
    if (!some_clip || !some_clean)
      abort_run("the case needs a slot that clips and one that does not in its first capture");

    // First capture, counts of the model and zero elsewhere
    snapshot_read_mask = '0;
    foreach (clip_first[slot])
      if (clip_first[slot] > 0 && snapshot_read_mask == '0)
        snapshot_read_mask[slot] = 1'b1;
    start_bands(base);
    read_clip_count(SLOTS - 1, count);
    check(count == 0, "CLIP_COUNT 27 is zero after reset", $sformatf("%0d", count));
    capture_and_check(base, SEARCH_QUIET);
    check_clip_counts(clip_first, "after the first capture");

    // Second capture with other gains and without one slot
    write_settings(after.directory);
    capture_and_check(after, CAPTURE_CLIP_PROBE);
    expected = clip_second;
    foreach (clip_first[slot])
      if (!second_mask[slot])
        expected[slot] = clip_first[slot];
    check_clip_counts(expected, "after the second capture");
  endtask

  // Overflow flags under host-written schedules

  localparam logic [11:0] SCHED_CHAN_DEFAULT = 12'h01A;

  // The case must make the model flag exactly one stage of the FFT under test
  function automatic void expect_model_stage(input case_t meta, input string name, input int first,
                                             input int stages, input int stage);
    longint field = (meta.overflow >> first) & ((64'd1 << stages) - 1);
    check(field == (64'd1 << stage), $sformatf("model flags exactly %s stage %0d", name, stage),
          $sformatf("stage vector 0x%0x of OVERFLOW 0x%08x", field, meta.overflow));
  endfunction

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_ok(address, value);
    check(value == expected, name, $sformatf("0x%08x, expected 0x%08x", value, expected));
  endtask

  // Under-shift the last stage of both channel FFTs, then restart with the committed schedules
  // and clear the flags, which must then stay clear
  task automatic test_overflow_channel(input case_t base);
    logic [31:0] restart_before, restart_after;
    start_bands(base);
    expect_register(REG_SCHED_CHAN_L1, 32'h00A, "SCHED_CHAN_L1 reads back the host's schedule");
    expect_register(REG_SCHED_CHAN_L2, 32'h00A, "SCHED_CHAN_L2 reads back the host's schedule");
    expect_model_stage(base, "L1 channel FFT", 1, 3, 2);
    expect_model_stage(base, "L2 channel FFT", 5, 3, 2);
    capture_and_check(base, SEARCH_QUIET);

    read_ok(REG_RESTART_EPOCH, restart_before);
    write_ok(REG_SCHED_CHAN_L1, 32'(SCHED_CHAN_DEFAULT));
    write_ok(REG_SCHED_CHAN_L2, 32'(SCHED_CHAN_DEFAULT));
    note("restarting both bands with the committed channel schedules");
    write_ok(REG_CONTROL, 32'(1 << CONTROL_RESTART_L1 | 1 << CONTROL_RESTART_L2));
    #(50us);
    wait_bands_running(3ms, "restart");
    read_ok(REG_RESTART_EPOCH, restart_after);
    check(restart_after[15:0] > restart_before[15:0] && restart_after[31:16] > restart_before[31:16],
          "both bands restarted", $sformatf("RESTART_EPOCH 0x%08x, before 0x%08x", restart_after, restart_before));
    #(100us);
    write_ok(REG_OVERFLOW, 32'hFFFF_FFFF);
    expect_register(REG_OVERFLOW, 32'd0, "OVERFLOW cleared by writing ones");
    #(500us);
    expect_register(REG_OVERFLOW, 32'd0, "OVERFLOW stays clear under the committed schedules");
  endtask

  // Under-shift the last forward stage, clear its flag alone, then flag the last inverse stage
  task automatic test_overflow_correlator(input case_t base);
    case_t after;
    logic [31:0] value;
    snapshot_read_mask = '0;
    load_phase(base, "inverse", after);
    start_bands(base);
    expect_model_stage(base, "forward FFT", 12, 6, 5);
    expect_model_stage(after, "inverse FFT", 19, 6, 5);
    capture_and_check(base, SEARCH_QUIET);
    expect_register(REG_SCHED_FWD, 32'h2AA, "SCHED_FWD reads back the host's schedule");

    read_ok(REG_OVERFLOW, value);
    write_ok(REG_OVERFLOW, 32'(1 << 17));
    expect_register(REG_OVERFLOW, value & ~32'(1 << 17), "writing bit 17 of OVERFLOW clears that bit alone");

    write_settings(after.directory);
    capture_and_check(after, SEARCH_QUIET);
    expect_register(REG_SCHED_INV, 32'h140, "SCHED_INV reads back the host's schedule");
    write_ok(REG_OVERFLOW, 32'(1 << 24));
    expect_register(REG_OVERFLOW, 32'(after.overflow) & ~32'(1 << 24), "writing bit 24 of OVERFLOW clears it");
  endtask

  // Added tests

  // Each added test runs in a process of its own, which keeps every compiled function small
  case_t added_base;
  bit    added_start = 1'b0;
  bit    added_done = 1'b0;

  task automatic run_added_test(input case_t base);
    added_base = base;
    added_start = 1'b1;
    wait (added_done);
  endtask

  initial begin
    wait (added_start);
    if (test_name == "epoch_calibrate") begin
      test_epoch_calibrate(added_base);
      added_done = 1'b1;
    end
  end

  initial begin
    wait (added_start);
    if (test_name == "epoch_align" || test_name == "epoch_unaligned") begin
      test_epoch_align(added_base, test_name == "epoch_align");
      added_done = 1'b1;
    end
  end

  initial begin
    wait (added_start);
    if (test_name == "epoch_phase") begin
      test_epoch_phase(added_base);
      added_done = 1'b1;
    end
  end

  initial begin
    wait (added_start);
    if (test_name == "protocol") begin
      test_protocol(added_base);
      added_done = 1'b1;
    end
  end

  initial begin
    wait (added_start);
    if (test_name == "clip_count") begin
      test_clip_count(added_base);
      added_done = 1'b1;
    end
  end

  initial begin
    wait (added_start);
    if (test_name == "overflow_channel") begin
      test_overflow_channel(added_base);
      added_done = 1'b1;
    end
  end

  initial begin
    wait (added_start);
    if (test_name == "overflow_correlator") begin
      test_overflow_correlator(added_base);
      added_done = 1'b1;
    end
  end
