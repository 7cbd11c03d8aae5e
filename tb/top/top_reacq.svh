// Reacquisition tests

  localparam logic [11:0] REACQ_SEARCH_MODE   = 12'h01F;
  localparam logic [11:0] REACQ_NUM_BINS      = 12'h01C;
  localparam logic [11:0] REACQ_DOPPLER_STEP  = 12'h01D;
  localparam logic [11:0] REACQ_TABLE_STATUS  = 12'h01E;
  localparam logic [11:0] REACQ_WINDOW_BASE   = 12'h240;
  localparam logic [7:0]  REACQ_NOT_READY     = 8'h04;
  localparam logic [31:0] REACQ_FIRST_RESET   = 32'hFEC0_0000;
  localparam logic [31:0] REACQ_CODE_RESET    = 32'h0400_0000;
  localparam int          REACQ_WALK_CYCLES   = 112;

  typedef struct {
    string       directory;
    string       name;
    int          slot_mask;
    int          num_bins;
    int          search_mode;
    longint      overflow;
    longint      requant;
  } reacq_pass_t;

  typedef struct {
    int          slot;
    logic [31:0] words [5];
  } reacq_result_t;

  typedef struct {
    int          slot;
    logic [31:0] first;
    logic [31:0] code;
  } reacq_entry_t;

  string reacq_word_names [5] = '{"HEAD", "PEAK", "POSITION", "NOISE_LO", "NOISE_HI"};

  // With +REACQ_PLANT every expected value of these tests is off by one bit, so that each check
  // is seen to fail
  bit reacq_plant = $test$plusargs("REACQ_PLANT");

  function automatic logic [31:0] planted(input logic [31:0] value);
    return value ^ 32'(reacq_plant);
  endfunction

  // Result words read by the last check, by slot
  logic [4:0][31:0] reacq_got [int];

  function automatic logic [11:0] reacq_window_address(input int slot, input int word);
    return REACQ_WINDOW_BASE + 12'(2 * slot + word);
  endfunction

  function automatic int reacq_count(input int mask);
    int count = 0;
    for (int slot = 0; slot < SLOTS; slot++)
      count += mask[slot];
    return count;
  endfunction

  // Case files

  task automatic reacq_load_pass(input case_t base, input string name, output reacq_pass_t pass);
    string directory = {base.directory, "/", name};
    int fd = open_file({directory, "/meta.txt"});
    string key;
    longint value;
    int found = 0;
    pass.directory = directory;
    pass.name = name;
    while ($fscanf(fd, "%s %d", key, value) == 2) begin
      found++;
      case (key)
        "slot_mask":   pass.slot_mask = int'(value);
        "num_bins":    pass.num_bins = int'(value);
        "search_mode": pass.search_mode = int'(value);
        "overflow":    pass.overflow = value;
        "requant":     pass.requant = value;
        default:       found--;
      endcase
    end
    $fclose(fd);
    if (found != 5)
      abort_run($sformatf("%s/meta.txt holds %0d of its 5 pass fields", directory, found));
  endtask

  task automatic reacq_load_entries(input string path, output reacq_entry_t entries[$]);
    int fd = open_file(path);
    longint slot, first, code;
    entries.delete();
    while ($fscanf(fd, "%d %d %d", slot, first, code) == 3)
      entries.push_back('{slot: int'(slot), first: first[31:0], code: code[31:0]});
    $fclose(fd);
  endtask

  // Expected words of every result in search order, with the capture epoch filled in
  task automatic reacq_load_results(input reacq_pass_t pass, input int epoch, output reacq_result_t results[$]);
    int fd = open_file({pass.directory, "/results.txt"});
    int window_fd;
    longint slot, placeholder, peak, phase, bin, noise, flags, window_slot, window_flags;
    reacq_result_t result;
    results.delete();
    while ($fscanf(fd, "%d %d %d %d %d %d %d", slot, placeholder, peak, phase, bin, noise, flags) == 7) begin
      result.slot = int'(slot);
      result.words[0] = {16'(epoch), 3'd0, 5'(flags), 3'd0, 5'(slot)};
      result.words[1] = {6'd0, 26'(peak)};
      result.words[2] = {3'd0, 5'd0, 2'd0, 6'(bin), 5'd0, 11'(phase)};
      result.words[3] = noise[31:0];
      result.words[4] = {16'd0, noise[47:32]};
      results.push_back(result);
    end
    $fclose(fd);

    // Add RESULT_POSITION [28:24] from the window flags, slot by slot
    window_fd = open_file({pass.directory, "/results_window.txt"});
    foreach (results[k]) begin
      if ($fscanf(window_fd, "%d %d", window_slot, window_flags) != 2 || int'(window_slot) != results[k].slot)
        abort_run($sformatf("%s/results_window.txt does not follow results.txt at slot %0d", pass.directory,
                            results[k].slot));
      results[k].words[2][28:24] = 5'(window_flags);
    end
    $fclose(window_fd);
    if (results.size() != reacq_count(pass.slot_mask))
      abort_run($sformatf("%s/results.txt holds %0d results for %0d slots", pass.directory, results.size(),
                          reacq_count(pass.slot_mask)));
  endtask

  // Window table

  task automatic reacq_write_entries(input reacq_entry_t entries[$], input string what);
    foreach (entries[k]) begin
      write_ok(reacq_window_address(entries[k].slot, 0), entries[k].first);
      write_ok(reacq_window_address(entries[k].slot, 1), entries[k].code);
    end
    note($sformatf("wrote %0d window table entries (%s)", entries.size(), what));
  endtask

  task automatic reacq_write_windows(input reacq_pass_t pass, input string file);
    reacq_entry_t entries[$];
    reacq_load_entries({pass.directory, "/", file}, entries);
    reacq_write_entries(entries, {pass.name, " ", file});
  endtask

  // Compare the host copy of every entry with a table file, or with the reset values
  task automatic reacq_check_table(input string path, input string name);
    reacq_entry_t entries[$];
    logic [31:0] first, code;
    string detail = "";
    int wrong = 0;
    if (path == "")
      for (int slot = 0; slot < SLOTS; slot++)
        entries.push_back('{slot: slot, first: REACQ_FIRST_RESET, code: REACQ_CODE_RESET});
    else
      reacq_load_entries(path, entries);
    if (entries.size() != SLOTS)
      abort_run($sformatf("%s holds %0d of the %0d entries", path, entries.size(), SLOTS));
    foreach (entries[k]) begin
      read_ok(reacq_window_address(entries[k].slot, 0), first);
      read_ok(reacq_window_address(entries[k].slot, 1), code);
      if (first !== planted(entries[k].first) || code !== entries[k].code) begin
        if (wrong < 3)
          detail = {detail, $sformatf(" slot %0d 0x%08x 0x%08x, expected 0x%08x 0x%08x;", entries[k].slot, first,
                                      code, planted(entries[k].first), entries[k].code)};
        wrong++;
      end
    end
    check(wrong == 0, name, $sformatf("%0d of %0d entries differ:%s", wrong, SLOTS, detail));
  endtask

  task automatic reacq_expect_table_status(input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_ok(REACQ_TABLE_STATUS, value);
    check(value == planted(expected), name, $sformatf("TABLE_STATUS 0x%08x, expected 0x%08x", value, planted(expected)));
  endtask

  task automatic reacq_clear_table_reset();
    reacq_expect_table_status(32'h1, "TABLE_RESET set after configuration");
    write_ok(REACQ_TABLE_STATUS, 32'h1);
    reacq_expect_table_status(32'h0, "TABLE_RESET cleared by writing 1");
  endtask

  // Searches

  // Write a pass's search registers and the table entries it changes before its CAPTURE
  task automatic reacq_prepare(input reacq_pass_t pass);
    write_settings(pass.directory);
    reacq_write_windows(pass, "windows.txt");
    reacq_check_table({pass.directory, "/table.txt"}, $sformatf("host copy before the %s CAPTURE", pass.name));
    write_ok(REG_OVERFLOW, 32'hFFFF_FFFF);
    write_ok(REG_REQUANT_FLAGS, 32'hFFFF_FFFF);
  endtask

  // The first even epoch at least two ahead. A read late in an epoch waits for the next one, so
  // that the CAPTURE does not reach the engine after the epoch has moved on.
  task automatic reacq_next_epoch(output int epoch);
    logic [31:0] now;
    realtime into = $realtime - 1ms * $floor($realtime / 1ms);
    if (into > 900us)
      #(1ms - into + 20us);
    read_ok(REG_EPOCH, now);
    epoch = int'(now[15:0]) + 2 + int'(now[0]);
  endtask

  task automatic reacq_capture(input reacq_pass_t pass, output int epoch);
    logic [7:0] status;
    reacq_next_epoch(epoch);
    capture(epoch, status);
    capture_time = $realtime;
    check(status == planted(STATUS_OK), $sformatf("%s CAPTURE %0d accepted", pass.name, epoch), $sformatf("status %0d", status));
    if (status != STATUS_OK)
      abort_run("no search to check");
    note($sformatf("CAPTURE %0d written, %s search of %0d slots over %0d bins", epoch,
                   pass.search_mode ? "reacquisition" : "full", reacq_count(pass.slot_mask), pass.num_bins));
  endtask

  // Longest time from the CAPTURE write to the last of a pass's results
  function automatic realtime reacq_limit(input reacq_pass_t pass, input int slots);
    return 6ms + real'(slots * pass.num_bins * 3 * PERIOD_LENGTH) * ENGINE_PERIOD * 1.5;
  endfunction

  task automatic reacq_wait_results(input int count, input realtime limit, input string what);
    logic [31:0] value;
    forever begin
      read_ok(REG_RESULT_COUNT, value);
      if (int'(value[5:0]) >= count)
        break;
      if ($realtime - capture_time > limit)
        abort_run($sformatf("%s: %0d of %0d results after %0.2f ms", what, value[5:0], count, limit / 1ms));
      #(10us);
    end
    search_time = $realtime - capture_time;
    note($sformatf("%s: %0d results %0.3f ms after the CAPTURE write", what, count, search_time / 1ms));
  endtask

  task automatic reacq_read_result(output logic [31:0] words[5]);
    read_ok(REG_RESULT_HEAD, words[0]);
    read_ok(REG_RESULT_PEAK, words[1]);
    read_ok(REG_RESULT_POSITION, words[2]);
    read_ok(REG_RESULT_NOISE_LO, words[3]);
    read_ok(REG_RESULT_NOISE_HI, words[4]);
  endtask

  // Compare and pop the first count results of a pass, every word
  task automatic reacq_check_results(input reacq_pass_t pass, input int epoch, input int count);
    reacq_result_t expected[$];
    logic [31:0] got[5];
    string detail;
    bit same;
    int slot;
    reacq_load_results(pass, epoch, expected);
    for (int k = 0; k < count && k < expected.size(); k++) begin
      reacq_read_result(got);
      same = 1;
      detail = "";
      for (int w = 0; w < 5; w++) begin
        same &= got[w] === planted(expected[k].words[w]);
        detail = {detail, $sformatf(" %s 0x%08x/0x%08x", reacq_word_names[w], got[w], planted(expected[k].words[w]))};
      end
      slot = expected[k].slot;
      reacq_got[slot] = {got[4], got[3], got[2], got[1], got[0]};
      check(same, $sformatf("%s result slot %0d, every word", pass.name, expected[k].slot), {"got/expected", detail});
      result_pop();
    end
  endtask

  task automatic reacq_check_flags(input reacq_pass_t pass);
    logic [31:0] value;
    read_ok(REG_RESULT_COUNT, value);
    check(value[5:0] == planted(0), $sformatf("%s result queue empty after the pops", pass.name),
          $sformatf("%0d left", value[5:0]));
    read_ok(REG_OVERFLOW, value);
    check(value == planted(32'(pass.overflow)), $sformatf("%s OVERFLOW", pass.name),
          $sformatf("0x%08x, expected 0x%08x", value, planted(32'(pass.overflow))));
    read_ok(REG_REQUANT_FLAGS, value);
    check(value == planted(32'(pass.requant)), $sformatf("%s REQUANT_FLAGS", pass.name),
          $sformatf("0x%08x, expected 0x%08x", value, planted(32'(pass.requant))));
  endtask

  task automatic reacq_check_snapshots(input case_t base, input reacq_pass_t pass);
    logic [7:0] samples[$];
    logic [7:0] status;
    for (int slot = 0; slot < SLOTS; slot++)
      if (pass.slot_mask[slot]) begin
        snapshot_read(slot, samples, status);
        check(status == STATUS_OK, $sformatf("snapshot read slot %0d", slot), $sformatf("status %0d", status));
        check_snapshot(base.directory, slot, samples);
      end
  endtask

  // Prepare, capture, wait and compare a whole pass
  task automatic reacq_run_pass(input reacq_pass_t pass, output int epoch);
    int slots = reacq_count(pass.slot_mask);
    reacq_prepare(pass);
    reacq_capture(pass, epoch);
    reacq_wait_results(slots, reacq_limit(pass, slots), pass.name);
    reacq_check_results(pass, epoch, slots);
    reacq_check_flags(pass);
  endtask

  // Wait for a scheduler state in STATUS [6:4]
  task automatic reacq_wait_state(input int state, input realtime limit, input string what);
    logic [31:0] value;
    realtime start = $realtime;
    forever begin
      read_status(value);
      if (int'(value[6:4]) == state)
        break;
      if ($realtime - start > limit)
        abort_run($sformatf("%s: scheduler state %0d, not %0d, after %0.2f ms", what, value[6:4], state, limit / 1ms));
      #(5us);
    end
  endtask

  // Common start: both bands running and the table flag of the configuration seen
  task automatic reacq_start_bands(input case_t base, input bit clear);
    start_bands(base);
    reacq_check_table("", "window table at its reset values after configuration");
    if (clear)
      reacq_clear_table_reset();
  endtask

  // Engine cycles of register port events, for the report only

  int reacq_probe_capture = -1;
  int reacq_probe_request = -1;
  int reacq_probe_done = -1;

  task automatic reacq_probe_window_write(input logic [11:0] address);
`ifndef CAPRAIA_NETLIST
    int cycle = 0;
    logic acknowledge_before = 1'b0;
    logic request_before = 1'b0;
    reacq_probe_capture = -1;
    reacq_probe_request = -1;
    reacq_probe_done = -1;
    forever begin
      @(posedge dut.clk_engine);
      cycle++;
      if (dut.reg_acknowledge && !acknowledge_before && dut.reg_write && dut.reg_address == REG_CAPTURE)
        reacq_probe_capture = cycle;
      if (reacq_probe_capture >= 0 && dut.reg_request && !request_before && dut.reg_address == address)
        reacq_probe_request = cycle - reacq_probe_capture;
      if (reacq_probe_capture >= 0 && dut.reg_acknowledge && !acknowledge_before && dut.reg_write &&
          dut.reg_address == address) begin
        reacq_probe_done = cycle - reacq_probe_capture;
        break;
      end
      acknowledge_before = dut.reg_acknowledge;
      request_before = dut.reg_request;
    end
`endif
  endtask

  // CAPTURE with table writes queued right behind it, so that the first reaches the engine
  // during the copy or just after it
  task automatic reacq_capture_with_writes(input reacq_pass_t pass, input reacq_entry_t entries[$],
                                           output int epoch);
    logic [7:0] request[$];
    logic [7:0] expected[$];
    logic [31:0] words[$];
    logic [11:0] address;
    reacq_next_epoch(epoch);
    words.push_back(32'(epoch));
    foreach (entries[k]) begin
      words.push_back(entries[k].first);
      words.push_back(entries[k].code);
    end
    foreach (words[k]) begin
      address = k == 0 ? REG_CAPTURE : reacq_window_address(entries[(k - 1) / 2].slot, (k - 1) % 2);
      request.push_back(HOST_REQUEST_SYNC);
      request.push_back(HOST_WRITE);
      request.push_back(address[7:0]);
      request.push_back({4'd0, address[11:8]});
      for (int b = 0; b < 4; b++)
        request.push_back(words[k][8*b +: 8]);
      expected.push_back(HOST_RESPONSE_SYNC);
      expected.push_back(HOST_WRITE);
      expected.push_back(STATUS_OK);
    end
    fork
      reacq_probe_window_write(reacq_window_address(entries[0].slot, 0));
    join_none
    send_raw(request);
    capture_time = $realtime;
    expected[2] = planted(expected[2]);
    expect_raw(expected, 100us, $sformatf("%s CAPTURE %0d and %0d table writes behind it answered OK", pass.name,
                                          epoch, 2 * entries.size()));
    note($sformatf("CAPTURE %0d written with %0d window table writes queued behind it", epoch, 2 * entries.size()));
`ifndef CAPRAIA_NETLIST
    #(5us);
    if (reacq_probe_done >= 0)
      note($sformatf("the first table write reached the register port %0d engine cycles after the CAPTURE was acknowledged and was acknowledged %0d cycles after it",
                     reacq_probe_request, reacq_probe_done));
    else
      note("the register port probe saw no acknowledge of the table write within 5 us");
`endif
  endtask

  // Tests

  // Two passes over both bands, 15 bins then one, with windows through tau = 0
  task automatic test_reacq_pass(input case_t base);
    string names [2] = '{"fifteen", "single"};
    reacq_pass_t pass;
    int epoch;
    reacq_start_bands(base, 1'b1);
    foreach (names[k]) begin
      reacq_load_pass(base, names[k], pass);
      reacq_run_pass(pass, epoch);
      if (k == 0)
        reacq_check_snapshots(base, pass);
    end
  endtask

  // A second pass rewrites some entries and every slot uses its latest window, and table writes
  // right behind a CAPTURE wait for the next one
  task automatic test_reacq_update(input case_t base);
    reacq_pass_t pass, second;
    reacq_entry_t late[$];
    int epoch, slots;
    reacq_start_bands(base, 1'b1);
    reacq_load_pass(base, "all", pass);
    reacq_load_pass(base, "some", second);
    reacq_load_entries({pass.directory, "/late_windows.txt"}, late);

    reacq_prepare(pass);
    reacq_capture_with_writes(pass, late, epoch);
    reacq_check_table({pass.directory, "/table_late.txt"}, "host copy holds the writes behind the CAPTURE");
    slots = reacq_count(pass.slot_mask);
    reacq_wait_results(slots, reacq_limit(pass, slots), pass.name);
    reacq_check_results(pass, epoch, slots);
    reacq_check_flags(pass);

    reacq_run_pass(second, epoch);
  endtask

  // Consecutive slots with disjoint windows, one bin and fifteen
  task automatic test_reacq_adjacent(input case_t base);
    reacq_pass_t pass;
    int epoch;
    reacq_start_bands(base, 1'b1);
    reacq_load_pass(base, "single", pass);
    reacq_run_pass(pass, epoch);
    reacq_load_pass(base, "fifteen", pass);
    reacq_run_pass(pass, epoch);
  endtask

  // Table access around a clk_engine reset. A table access during the walk must answer NOT_READY
  // and change nothing.
  task automatic reacq_after_soft_reset(input reacq_entry_t entries[$]);
    logic [31:0] value;
    logic [7:0] status, clear_status, write_status;
    int refused = 0;
    realtime start;

    note("soft reset through CONTROL between table writes");
    write_ok(REG_CONTROL, 32'(1 << CONTROL_SOFT_RESET));
    reg_write(REACQ_TABLE_STATUS, 32'h1, clear_status);
    reg_write(reacq_window_address(entries[0].slot, 0), 32'h1234_5678, write_status);
    check(write_status == planted(REACQ_NOT_READY), "table write right after the soft reset answered NOT_READY",
          $sformatf("status %0d", write_status));
    note($sformatf("TABLE_STATUS write of 1 right after the soft reset answered status %0d", clear_status));

    // Poll a table word until the walk has ended
    start = $realtime;
    forever begin
      reg_read(reacq_window_address(entries[0].slot, 1), value, status);
      if (status != REACQ_NOT_READY)
        break;
      refused++;
      if ($realtime - start > 50us)
        abort_run("the window table still answers NOT_READY 50 us after the soft reset");
    end
    note($sformatf("table answered NOT_READY to %0d more reads, then status %0d after %0.2f us", refused, status,
                   ($realtime - start) / 1us));
    check(status == STATUS_OK && value == planted(REACQ_CODE_RESET), "table read after the walk answered OK with the reset value",
          $sformatf("status %0d, 0x%08x", status, value));
    reacq_check_table("", "table at its reset values after the soft reset, NOT_READY write not performed");
    if (write_status == REACQ_NOT_READY)
      reacq_expect_table_status(32'h1, "TABLE_RESET set after the soft reset, also after a clear during the walk");
  endtask

  // Engine cycles from the end of an engine reset to the next request at the register port, for
  // the log only
  int reacq_arrival = -1;

  task automatic reacq_probe_arrival();
`ifndef CAPRAIA_NETLIST
    reacq_arrival = -1;
    @(posedge dut.engine_reset_local_n);
    for (int cycle = 1; cycle <= 200; cycle++) begin
      @(posedge dut.clk_engine);
      if (dut.reg_request) begin
        reacq_arrival = cycle;
        break;
      end
    end
`endif
  endtask

  // Table writes at several times around the end of a PLL A unlock. Every one must answer
  // NOT_READY and leave the table alone.
  task automatic reacq_unlock_sweep(input int slot);
    logic [7:0] status;
    logic [31:0] words[$];
    int refused = 0;
    int tries = 0;
`ifdef CAPRAIA_NETLIST
    abort_run("the PLL A lock reaches into the design, which the netlist does not keep");
`else
    for (int offset = -400; offset <= 200; offset += 50) begin
      tries++;
      force dut.engine_locked = 1'b0;
      #(1us);
      fork
        begin
          #(400ns);
          release dut.engine_locked;
        end
        reacq_probe_arrival();
        begin
          #(400ns + 1ns * offset);
          host_start(HOST_WRITE, reacq_window_address(slot, 0), 32'h0BAD_0000 | 32'(offset + 1000), 0);
        end
      join
      host_finish(status, words);
      if (status == REACQ_NOT_READY)
        refused++;
      note($sformatf("table write sent %0d ns after the PLL A lock returned: status %0d, %s", offset, status,
                     reacq_arrival < 0 ? "answered by the bridge" :
                     $sformatf("at the register port %0d engine cycles after the engine reset ended", reacq_arrival)));
      #(5us);
    end
    check(refused == planted(tries), "table writes around the end of a PLL A unlock answered NOT_READY",
          $sformatf("%0d of %0d", refused, tries));
`endif
  endtask

  task automatic test_reacq_table_reset(input case_t base);
    reacq_pass_t pass;
    reacq_entry_t entries[$];
    reacq_entry_t first[$];
    reacq_entry_t rest[$];
    logic [31:0] value;
    logic [7:0] status;
    int epoch, slots;

    reacq_start_bands(base, 1'b1);
    reacq_load_pass(base, "rewritten", pass);
    reacq_load_entries({pass.directory, "/windows.txt"}, entries);
    first = entries[0:0];
    rest = entries[1:$];

    // Soft reset between the table writes
    write_settings(pass.directory);
    reacq_write_entries(first, "before the soft reset");
    reacq_after_soft_reset(rest);
    write_settings(base.directory);
    write_settings(pass.directory);
    reacq_write_entries(rest, "after the soft reset");
    wait_bands_running(4ms, "restart after the soft reset");
    reacq_next_epoch(epoch);
    capture(epoch, status);
    check(status == planted(STATUS_REJECTED), "reacquisition CAPTURE with TABLE_RESET set is REJECTED",
          $sformatf("status %0d", status));
    read_status(value);
    check(value[6:4] == planted(0), "scheduler idle after the rejected CAPTURE", $sformatf("STATUS 0x%08x", value));

    // PLL A unlock between the table writes
    reacq_write_entries(first, "before the PLL A unlock");
    reacq_unlock_sweep(rest[0].slot);
    reacq_check_table("", "table at its reset values after the PLL A unlocks, NOT_READY writes not performed");
    reacq_expect_table_status(32'h1, "TABLE_RESET set after the PLL A unlock");

    // Rewrite the whole table, then one rejected and one accepted CAPTURE
    write_settings(base.directory);
    write_settings(pass.directory);
    reacq_write_windows(pass, "windows.txt");
    reacq_check_table({pass.directory, "/table.txt"}, "host copy rewritten after the resets");
    write_ok(REACQ_TABLE_STATUS, 32'h1);
    reacq_expect_table_status(32'h0, "TABLE_RESET cleared after the walk");
    wait_bands_running(4ms, "restart after the PLL A unlock");
    write_ok(REACQ_NUM_BINS, 32'd0);
    reacq_next_epoch(epoch);
    capture(epoch, status);
    check(status == planted(STATUS_REJECTED), "reacquisition CAPTURE with REACQ_NUM_BINS 0 is REJECTED",
          $sformatf("status %0d", status));
    write_settings(pass.directory);
    write_ok(REG_OVERFLOW, 32'hFFFF_FFFF);
    write_ok(REG_REQUANT_FLAGS, 32'hFFFF_FFFF);
    reacq_capture(pass, epoch);
    slots = reacq_count(pass.slot_mask);
    reacq_wait_results(slots, reacq_limit(pass, slots), pass.name);
    reacq_check_results(pass, epoch, slots);
    reacq_check_flags(pass);
  endtask

  // Full search, reacquisition, full search again
  task automatic test_reacq_modes(input case_t base);
    reacq_pass_t full, reacq, again;
    logic [4:0][31:0] full_words;
    logic [4:0][31:0] reacq_words;
    int epoch, slots;

    reacq_start_bands(base, 1'b0);
    reacq_load_pass(base, "full", full);
    reacq_load_pass(base, "reacq", reacq);
    reacq_load_pass(base, "full_again", again);

    // Full search with TABLE_RESET still set, and the reacquisition settings written during it
    reacq_prepare(full);
    reacq_expect_table_status(32'h1, "TABLE_RESET still set before the full-search CAPTURE");
    reacq_capture(full, epoch);
    reacq_wait_state(3, 8ms, "full search");
    write_settings(reacq.directory);
    reacq_write_windows(reacq, "windows.txt");
    reacq_check_table({reacq.directory, "/table.txt"}, "table read during the full search returns the host copy");
    slots = reacq_count(full.slot_mask);
    reacq_wait_results(slots, reacq_limit(full, slots), full.name);
    reacq_check_results(full, epoch, slots);
    reacq_check_flags(full);
    full_words = reacq_got[15];

    // Reacquisition
    write_ok(REACQ_TABLE_STATUS, 32'h1);
    reacq_expect_table_status(32'h0, "TABLE_RESET cleared");
    reacq_run_pass(reacq, epoch);
    reacq_words = reacq_got[15];
    check(reacq_words[1] == planted(full_words[1]) && reacq_words[2][21:0] == full_words[2][21:0] &&
          reacq_words[3] == full_words[3] && reacq_words[4] == full_words[4] && full_words[2][31:22] == 0 &&
          reacq_words[2][31:27] == 0 && reacq_words[2][24],
          "slot 15 with the whole period, the registers' first bin and step gives the full search's result",
          $sformatf("full 0x%08x 0x%08x 0x%08x 0x%08x, reacquisition 0x%08x 0x%08x 0x%08x 0x%08x",
                    full_words[1], full_words[2], full_words[3], full_words[4],
                    reacq_words[1], reacq_words[2], reacq_words[3], reacq_words[4]));

    // Full search again
    reacq_run_pass(again, epoch);
  endtask

  // Abort during a reacquisition search, then a good pass
  task automatic test_reacq_abort(input case_t base);
    reacq_pass_t pass, after;
    logic [31:0] value, count;
    logic [7:0] status;
    int epoch, queued, busy_checked;
    realtime slot_time, last_change;

    reacq_start_bands(base, 1'b1);
    reacq_load_pass(base, "long", pass);
    reacq_load_pass(base, "after", after);
    slot_time = real'(pass.num_bins * 3 * PERIOD_LENGTH) * ENGINE_PERIOD;

    reacq_prepare(pass);
    reacq_capture(pass, epoch);
    reacq_wait_state(3, 8ms, "reacquisition search");
    read_ok(REG_RESULT_COUNT, count);
    note($sformatf("aborting the search with %0d results queued", count[5:0]));
    write_ok(REG_CONTROL, 32'(1 << CONTROL_ABORT));

    // Wait for idle, trying a CAPTURE once while the tail runs
    busy_checked = 0;
    queued = int'(count[5:0]);
    last_change = $realtime;
    forever begin
      read_status(value);
      read_ok(REG_RESULT_COUNT, count);
      if (int'(count[5:0]) != queued) begin
        queued = int'(count[5:0]);
        last_change = $realtime;
      end
      if (value[6:4] == 3'd0)
        break;
      if (!busy_checked) begin
        capture(epoch + 4, status);
        check(status == planted(STATUS_BUSY), "CAPTURE after the abort, before the last result, answered BUSY",
              $sformatf("status %0d", status));
        busy_checked = 1;
      end
      if ($realtime - capture_time > reacq_limit(pass, 4))
        abort_run($sformatf("scheduler not idle %0.2f ms after the abort (STATUS 0x%08x)",
                            ($realtime - capture_time) / 1ms, value));
      #(10us);
    end
    read_ok(REG_RESULT_COUNT, count);
    queued = int'(count[5:0]);
    note($sformatf("scheduler idle with %0d results", queued));
    check(queued + 3 * planted(0) >= 1 && queued + 3 * planted(0) <= 3, "one to three results after the abort",
          $sformatf("%0d", queued));

    // No result may follow once the scheduler is idle
    #(slot_time + 20us);
    read_ok(REG_RESULT_COUNT, count);
    check(int'(count[5:0]) == planted(queued), "no result after the scheduler went idle",
          $sformatf("%0d, %0d at idle", count[5:0], queued));
    reacq_check_results(pass, epoch, queued);
    reacq_check_flags_queue(pass);

    reacq_run_pass(after, epoch);
  endtask

  task automatic reacq_check_flags_queue(input reacq_pass_t pass);
    logic [31:0] value;
    read_ok(REG_RESULT_COUNT, value);
    check(value[5:0] == planted(0), $sformatf("%s result queue empty after the pops", pass.name),
          $sformatf("%0d left", value[5:0]));
    read_status(value);
    check(value[6:4] == planted(0), $sformatf("%s scheduler idle", pass.name), $sformatf("STATUS 0x%08x", value));
  endtask

  // Clock loss during a reacquisition capture and during a reacquisition search
  task automatic test_reacq_clock_loss(input case_t base);
    reacq_pass_t pass, second;
    reacq_entry_t late[$];
    logic [31:0] value, events, restart;
    int epoch, recapture, slots;

    reacq_start_bands(base, 1'b1);
    reacq_load_pass(base, "first", pass);
    reacq_load_pass(base, "second", second);
    reacq_load_entries({pass.directory, "/late_windows.txt"}, late);
    slots = reacq_count(pass.slot_mask);

    // L1 clock lost during the capture, with a table write behind the CAPTURE
    reacq_prepare(pass);
    take_events(events);
    reacq_capture_with_writes(pass, late, epoch);
    wait_until(real'(epoch) * 1ms + 1500us, "clock stop during the capture");
    stop_fe_clock(BAND_L1, 20us);
    #(30us);
    read_status(value);
    check(value[6:4] == planted(4), "STATUS shows recapture wait after the L1 clock loss", $sformatf("STATUS 0x%08x", value));
    take_events(events);
    check(events[0] && events[5] && events[13:8] == planted(0), "L1 clock loss flagged and the capture invalidated for L1 alone",
          $sformatf("EVENTS 0x%08x", events));
    reacq_check_table({pass.directory, "/table_late.txt"}, "host copy holds the write behind the CAPTURE");
    reacq_wait_results(slots, reacq_limit(pass, slots) + 10ms, "recapture");
    read_ok(REG_CAPTURE_EPOCH, value);
    recapture = int'(value[15:0]);
    read_ok(REG_RESTART_EPOCH, restart);
    note($sformatf("recaptured at epoch %0d, L1 restarted at %0d", recapture, restart[15:0]));
    check(recapture == planted(int'(restart[15:0]) + 2) && recapture % 2 == 0, "recapture at E' two after the L1 restart",
          $sformatf("E' %0d, L1 R %0d", recapture, restart[15:0]));
    reacq_check_results(pass, recapture, slots);
    reacq_check_flags(pass);

    // L2 clock lost during the search of the next pass, which uses the late entry
    write_settings(second.directory);
    reacq_check_table({second.directory, "/table.txt"}, "host copy before the second CAPTURE");
    write_ok(REG_OVERFLOW, 32'hFFFF_FFFF);
    write_ok(REG_REQUANT_FLAGS, 32'hFFFF_FFFF);
    reacq_capture(second, epoch);
    reacq_wait_state(3, 8ms, "second search");
    stop_fe_clock(BAND_L2, 20us);
    #(30us);
    take_events(events);
    check(events[8] && !events[13] && events[5] == planted(0), "L2 clock loss during the search flagged, no capture invalidated",
          $sformatf("EVENTS 0x%08x", events));
    reacq_wait_results(slots, reacq_limit(second, slots), second.name);
    reacq_check_results(second, epoch, slots);
    reacq_check_flags(second);
  endtask

  // All 28 slots over 5 bins, timed from the CAPTURE write to the last result
  task automatic test_reacq_full28(input case_t base);
    reacq_pass_t pass;
    int epoch, slots;
    realtime start;
    reacq_start_bands(base, 1'b1);
    reacq_load_pass(base, "all", pass);
    slots = reacq_count(pass.slot_mask);
    reacq_prepare(pass);
    start = $realtime;
    reacq_capture(pass, epoch);
    capture_time = start;
    reacq_wait_results(slots, 40ms, pass.name);
    check(search_time <= 25ms * (1 - planted(0)), "reacquisition of 28 slots over 5 bins within 25 ms of the CAPTURE write",
          $sformatf("%0.3f ms", search_time / 1ms));
    reacq_check_results(pass, epoch, slots);
    reacq_check_flags(pass);
  endtask

  // Test selection. Each test runs in a process of its own, which keeps every compiled
  // function small.

  case_t reacq_base;
  bit    reacq_started = 1'b0;
  bit    reacq_finished = 1'b0;

  function automatic bit is_reacq_test(input string name);
    return name inside {"reacq_pass", "reacq_update", "reacq_adjacent", "reacq_table_reset", "reacq_modes",
                        "reacq_abort", "reacq_clock_loss", "reacq_full28"};
  endfunction

  task automatic run_reacq_test(input case_t base);
    reacq_base = base;
    reacq_started = 1'b1;
    wait (reacq_finished);
  endtask

  initial begin
    wait (reacq_started);
    if (test_name == "reacq_pass") begin
      test_reacq_pass(reacq_base);
      reacq_finished = 1'b1;
    end
  end

  initial begin
    wait (reacq_started);
    if (test_name == "reacq_update") begin
      test_reacq_update(reacq_base);
      reacq_finished = 1'b1;
    end
  end

  initial begin
    wait (reacq_started);
    if (test_name == "reacq_adjacent") begin
      test_reacq_adjacent(reacq_base);
      reacq_finished = 1'b1;
    end
  end

  initial begin
    wait (reacq_started);
    if (test_name == "reacq_table_reset") begin
      test_reacq_table_reset(reacq_base);
      reacq_finished = 1'b1;
    end
  end

  initial begin
    wait (reacq_started);
    if (test_name == "reacq_modes") begin
      test_reacq_modes(reacq_base);
      reacq_finished = 1'b1;
    end
  end

  initial begin
    wait (reacq_started);
    if (test_name == "reacq_abort") begin
      test_reacq_abort(reacq_base);
      reacq_finished = 1'b1;
    end
  end

  initial begin
    wait (reacq_started);
    if (test_name == "reacq_clock_loss") begin
      test_reacq_clock_loss(reacq_base);
      reacq_finished = 1'b1;
    end
  end

  initial begin
    wait (reacq_started);
    if (test_name == "reacq_full28") begin
      test_reacq_full28(reacq_base);
      reacq_finished = 1'b1;
    end
  end
