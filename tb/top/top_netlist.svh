// Netlist smoke test reacquisition

  // Expected result words of a pass, from results.txt and results_window.txt
  task automatic netlist_load_words(input case_t pass, output logic [4:0][31:0] words[$]);
    result_t expected[$];
    int fd = open_file({pass.directory, "/results_window.txt"});
    int slot, window_flags;
    logic [4:0][31:0] line;
    load_results(pass.directory, expected);
    words.delete();
    foreach (expected[k]) begin
      if ($fscanf(fd, "%d %d", slot, window_flags) != 2 || slot != expected[k].slot)
        abort_run($sformatf("%s/results_window.txt does not follow results.txt at slot %0d", pass.directory,
                            expected[k].slot));
      line[0] = {16'(expected[k].epoch), 3'd0, 5'(expected[k].flags), 3'd0, 5'(expected[k].slot)};
      line[1] = {6'd0, 26'(expected[k].peak)};
      line[2] = {3'd0, 5'(window_flags), 2'd0, 6'(expected[k].bin), 5'd0, 11'(expected[k].phase)};
      line[3] = expected[k].noise[31:0];
      line[4] = {16'd0, 16'(expected[k].noise >> 32)};
      words.push_back(line);
    end
    $fclose(fd);
    if (words.size() == 0)
      abort_run($sformatf("%s/results.txt holds no result", pass.directory));
  endtask

  // Search the case's reacquisition pass on the running bands and compare every result word
  task automatic netlist_reacquire(input case_t base);
    case_t pass;
    logic [4:0][31:0] expected[$];
    logic [31:0] got[5];
    logic [31:0] value;
    logic [7:0] status;
    string names[5] = '{"HEAD", "PEAK", "POSITION", "NOISE_LO", "NOISE_HI"};
    string detail;
    bit same;
    realtime limit;

    load_phase(base, "reacq", pass);
    netlist_load_words(pass, expected);

    // Write the search registers, the cleared TABLE_RESET and the window entries
    write_settings(pass.directory);
    read_ok(REG_TABLE_STATUS, value);
    check(value == 32'd0, "TABLE_RESET cleared before the reacquisition CAPTURE", $sformatf("TABLE_STATUS 0x%08x", value));

    // Capture at the pass's epoch
    read_ok(REG_EPOCH, value);
    if (pass.capture - int'(value[15:0]) < 2)
      abort_run($sformatf("timeline overrun: epoch %0d already, reacquisition capture epoch %0d", value[15:0],
                          pass.capture));
    write_ok(REG_OVERFLOW, 32'hFFFF_FFFF);
    write_ok(REG_REQUANT_FLAGS, 32'hFFFF_FFFF);
    capture(pass.capture, status);
    check(status == STATUS_OK, $sformatf("reacquisition CAPTURE %0d accepted", pass.capture),
          $sformatf("status %0d", status));
    if (status != STATUS_OK)
      abort_run("no reacquisition search to check");
    capture_time = $realtime;
    note($sformatf("reacquisition CAPTURE %0d written at epoch %0d, %0d slots to search", pass.capture, value[15:0],
                   expected.size()));

    // Wait for every result of the pass
    limit = real'(pass.capture - int'(value[15:0]) + 4) * 1ms +
            real'(expected.size() * pass.num_bins * 3 * PERIOD_LENGTH) * ENGINE_PERIOD * 4.0;
    forever begin
      read_ok(REG_RESULT_COUNT, value);
      if (int'(value[5:0]) >= expected.size())
        break;
      if ($realtime - capture_time > limit)
        abort_run($sformatf("%0d of %0d reacquisition results after %0.2f ms", value[5:0], expected.size(),
                            limit / 1ms));
      #(10us);
    end
    note($sformatf("reacquisition search time %0.3f ms from the CAPTURE write to the last result",
                   ($realtime - capture_time) / 1ms));

    // Compare every word of each result in search order
    foreach (expected[k]) begin
      read_ok(REG_RESULT_HEAD, got[0]);
      read_ok(REG_RESULT_PEAK, got[1]);
      read_ok(REG_RESULT_POSITION, got[2]);
      read_ok(REG_RESULT_NOISE_LO, got[3]);
      read_ok(REG_RESULT_NOISE_HI, got[4]);
      same = 1;
      detail = "got/expected";
      for (int w = 0; w < 5; w++) begin
        same &= got[w] === expected[k][w];
        detail = {detail, $sformatf(" %s 0x%08x/0x%08x", names[w], got[w], expected[k][w])};
      end
      check(same, $sformatf("reacquisition result slot %0d, every word", expected[k][0][4:0]), detail);
      result_pop();
    end

    // Compare the queue and the sticky flags
    read_ok(REG_RESULT_COUNT, value);
    check(value[5:0] == 0, "result queue empty after the reacquisition pops", $sformatf("%0d left", value[5:0]));
    read_ok(REG_OVERFLOW, value);
    check(value == 32'(pass.overflow), "reacquisition OVERFLOW register",
          $sformatf("0x%08x, expected 0x%08x", value, pass.overflow));
    read_ok(REG_REQUANT_FLAGS, value);
    check(value == 32'(pass.requant), "reacquisition REQUANT_FLAGS register",
          $sformatf("0x%08x, expected 0x%08x", value, pass.requant));
  endtask
