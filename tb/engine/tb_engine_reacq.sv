// Engine reacquisition testbench

`timescale 1ns / 1ps

module tb_engine_reacq;

  import capraia_pkg::*;

  // Reacquisition registers and window table
  localparam logic [11:0] REG_SEARCH_MODE        = 12'h01F;
  localparam logic [11:0] REG_REACQ_NUM_BINS     = 12'h01C;
  localparam logic [11:0] REG_REACQ_DOPPLER_STEP = 12'h01D;
  localparam logic [11:0] REG_TABLE_STATUS       = 12'h01E;
  localparam logic [11:0] REG_WINDOW_BASE        = 12'h240;
  localparam logic [7:0]  STATUS_NOT_READY       = 8'h04;

  localparam logic [31:0] FIRST_RESET = -32'sd20971520;
  localparam logic [31:0] CODE_RESET  = 32'h0400_0000;
  localparam int          WALK_CYCLES = 112;

  localparam logic [15:0] FIRST_EPOCH = 16'd0;

  localparam string TB_NAME = "engine_reacq_tb";

  `include "engine_harness.svh"

  // Case files written by tb/engine/reacq_case.py
  string       case_dir;
  int          restart_at[2];
  int          epochs;
  logic [7:0]  front_end_i[2][$];
  logic [7:0]  front_end_q[2][$];
  logic [11:0] setting_address[$];
  logic [31:0] setting_data[$];

  typedef struct {
    int          number;
    int          mode;
    logic [15:0] epoch;
    logic [27:0] mask;
    int          num_bins;
    logic [31:0] doppler_first;
    logic [31:0] doppler_step;
    int          reacq_bins;
    logic [31:0] reacq_step;
    int          pow_shift;
    int          sched_fwd;
    int          sched_inv;
  } pass_t;

  typedef struct {
    int          pass;
    bit          late;
    int          slot;
    logic [31:0] first;
    logic [31:0] code;
  } table_write_t;

  typedef struct {
    int          pass;
    int          slot;
    int          epoch;
    longint      peak;
    int          phase;
    int          bin;
    longint      noise;
    int          flags;
    int          window_flags;
  } result_t;

  typedef struct {
    int          pass;
    int          slot;
    longint      peak;
    int          phase;
    int          bin;
    longint      noise;
  } same_t;

  // Result times, to check that the correlator takes slot after slot without a gap
  longint result_cycles[$];

  always @(posedge clk)
    if (reset_n && dut.result_valid)
      result_cycles.push_back(cycle);

  pass_t        passes[$];
  table_write_t table_writes[$];
  result_t      results[$];
  same_t        full_results[$];

  function automatic bit stream_has(input int band, input logic [15:0] epoch);
    return int'(epoch) < epochs && longint'(epoch) * SAMPLES[band] < longint'(front_end_i[band].size());
  endfunction

  function automatic void stream_sample(input int band, input logic [15:0] epoch, input int index,
                                        output logic [7:0] i, output logic [7:0] q);
    longint n = longint'(epoch) * SAMPLES[band] + index;
    i = 8'd0;
    q = 8'd0;
    if (n < longint'(front_end_i[band].size())) begin
      i = front_end_i[band][n];
      q = front_end_q[band][n];
    end
  endfunction

  // One line per check
  task automatic verify(input bit condition, input string message);
    checks++;
    if (!condition)
      errors++;
    $display("%s: %s %s", TB_NAME, condition ? "PASS" : "FAIL", message);
  endtask

  task automatic expect_word(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [7:0]  status;
    access(1'b0, address, 32'd0, data, status);
    verify(status == STATUS_OK && data == expected,
           $sformatf("%s: 0x%03h reads 0x%08h status %0d, expected 0x%08h", what, address, data, status, expected));
  endtask

  task automatic expect_bits(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    logic [7:0]  status;
    access(1'b0, address, 32'd0, data, status);
    verify(status == STATUS_OK && (data & mask) == expected,
           $sformatf("%s: 0x%03h reads 0x%08h status %0d, expected 0x%08h under mask 0x%08h", what, address, data,
                     status, expected, mask));
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] value, input logic [7:0] expected,
                            input string what);
    logic [31:0] unused;
    logic [7:0]  status;
    access(1'b1, address, value, unused, status);
    verify(status == expected, $sformatf("%s: write 0x%08h to 0x%03h answered %0d, expected %0d", what, value,
                                         address, status, expected));
  endtask

  function automatic logic [11:0] first_address(input int slot);
    return REG_WINDOW_BASE + 12'(2 * slot);
  endfunction

  function automatic logic [11:0] code_address(input int slot);
    return REG_WINDOW_BASE + 12'(2 * slot + 1);
  endfunction

  // Load the case
  task automatic open_or_fail(input string name, output int handle);
    handle = $fopen({case_dir, "/", name}, "r");
    if (handle == 0)
      $fatal(1, "%s: cannot open %s/%s", TB_NAME, case_dir, name);
  endtask

  task automatic load_case();
    int    handle;
    int    first;
    int    second;
    string line;
    string keyword;
    string names[2] = '{"fe_L1.txt", "fe_L2.txt"};
    int    current = -1;

    for (int band = 0; band < 2; band++) begin
      open_or_fail(names[band], handle);
      while ($fscanf(handle, "%d %d", first, second) == 2) begin
        front_end_i[band].push_back(8'(first));
        front_end_q[band].push_back(8'(second));
      end
      $fclose(handle);
      note($sformatf("%s: %0d samples", names[band], front_end_i[band].size()));
    end

    open_or_fail("settings.txt", handle);
    while ($fscanf(handle, "%d %d", first, second) == 2) begin
      setting_address.push_back(12'(first));
      setting_data.push_back(32'(second));
    end
    $fclose(handle);
    note($sformatf("settings.txt: %0d writes", setting_address.size()));

    open_or_fail("passes.txt", handle);
    while ($fgets(line, handle) != 0) begin
      if ($sscanf(line, "%s", keyword) != 1)
        continue;
      if (keyword == "pass") begin
        pass_t entry;
        int    mode;
        int    epoch;
        int    mask;
        int    numbers[12];
        if ($sscanf(line, "pass %d %d %d %d %d %d %d %d %d %d %d %d", numbers[0], numbers[1], numbers[2],
                    numbers[3], numbers[4], numbers[5], numbers[6], numbers[7], numbers[8], numbers[9],
                    numbers[10], numbers[11]) != 12)
          $fatal(1, "%s: passes.txt: bad line %s", TB_NAME, line);
        entry.number        = numbers[0];
        entry.mode          = numbers[1];
        entry.epoch         = 16'(numbers[2]);
        entry.mask          = 28'(numbers[3]);
        entry.num_bins      = numbers[4];
        entry.doppler_first = 32'(numbers[5]);
        entry.doppler_step  = 32'(numbers[6]);
        entry.reacq_bins    = numbers[7];
        entry.reacq_step    = 32'(numbers[8]);
        entry.pow_shift     = numbers[9];
        entry.sched_fwd     = numbers[10];
        entry.sched_inv     = numbers[11];
        current = entry.number;
        passes.push_back(entry);
      end else if (keyword == "table" || keyword == "late") begin
        table_write_t entry;
        int slot;
        int first_value;
        int code_value;
        if ($sscanf(line, "%s %d %d %d", keyword, slot, first_value, code_value) != 4)
          $fatal(1, "%s: passes.txt: bad line %s", TB_NAME, line);
        entry.pass  = current;
        entry.late  = keyword == "late";
        entry.slot  = slot;
        entry.first = 32'(first_value);
        entry.code  = 32'(code_value);
        table_writes.push_back(entry);
      end else if (keyword == "result") begin
        result_t entry;
        entry.pass = current;
        if ($sscanf(line, "result %d %d %d %d %d %d %d %d", entry.slot, entry.epoch, entry.peak, entry.phase,
                    entry.bin, entry.noise, entry.flags, entry.window_flags) != 8)
          $fatal(1, "%s: passes.txt: bad line %s", TB_NAME, line);
        results.push_back(entry);
      end else if (keyword == "same") begin
        same_t entry;
        entry.pass = current;
        if ($sscanf(line, "same %d %d %d %d %d", entry.slot, entry.peak, entry.phase, entry.bin, entry.noise) != 5)
          $fatal(1, "%s: passes.txt: bad line %s", TB_NAME, line);
        full_results.push_back(entry);
      end else if (keyword != "end") begin
        $fatal(1, "%s: passes.txt: unknown line %s", TB_NAME, line);
      end
    end
    $fclose(handle);
    note($sformatf("passes.txt: %0d passes, %0d table writes, %0d results", passes.size(), table_writes.size(),
                   results.size()));
    if (passes.size() == 0 || results.size() == 0)
      $fatal(1, "%s: passes.txt lists no pass or no result", TB_NAME);
  endtask

  // Train a band so that it is armed between the marks of epochs R - 1 and R
  task automatic train_for_restart(input int band);
    if (restart_at[band] > 0) begin
      while (epoch_number != 16'(restart_at[band] - 1))
        wait_tick();
      wait_cycles(STREAM_LAG[band] + 200);
    end
    train_kick[band]++;
  endtask

  // Reset the engine and check the table port through the walk
  longint reset_release;

  task automatic reset_engine();
    #1 reset_n = 1'b0;
    wait_cycles(10);
    @(posedge clk);
    #1 reset_n = 1'b1;
    reset_release = cycle;
  endtask

  task automatic check_walk(input string when);
    logic [31:0] data;
    logic [7:0]  status;
    logic [31:0] slot5_first = FIRST_RESET;
    longint      raised;
    bit          busy_seen = 1'b0;
    bit          ended = 1'b0;
    int          table_writes_seen = 0;
    int          round = 0;

    // Table read in the first cycle after the reset
    @(posedge cfg_clk iff (cfg_enable && reset_n));
    #1;
    raised         = cycle;
    reg_request    = 1'b1;
    reg_write      = 1'b0;
    reg_address    = first_address(3);
    reg_write_data = '0;
    do cfg_edge(); while (!reg_acknowledge);
    status = reg_status;
    #1 reg_request = 1'b0;
    do cfg_edge(); while (reg_acknowledge);
    verify(status == STATUS_NOT_READY,
           $sformatf("%s: table read raised %0d cycles after the reset answered %0d, expected NOT_READY", when,
                     raised - reset_release, status));

    // Clear TABLE_RESET early in the walk, which must leave it set
    write_word(REG_TABLE_STATUS, 32'h1, STATUS_OK, {when, ", W1C of TABLE_RESET during the walk"});

    // Table status and a table write while the walk runs
    while (!ended && round < 40) begin
      round++;
      access(1'b0, REG_TABLE_STATUS, 32'd0, data, status);
      if (status == STATUS_OK && data[1]) begin
        busy_seen = 1'b1;
        verify(data == 32'h3, $sformatf("%s: TABLE_STATUS 0x%08h during the walk, %0d cycles after the reset",
                                        when, data, cycle - reset_release));
        access(1'b1, first_address(5), 32'h1234_5678 + 32'(round), data, status);
        table_writes_seen++;
        if (status == STATUS_OK)
          slot5_first = 32'h1234_5678 + 32'(round);
        verify(status == STATUS_NOT_READY || (status == STATUS_OK && cycle - reset_release > WALK_CYCLES),
               $sformatf("%s: table write acknowledged %0d cycles after the reset answered %0d, expected NOT_READY",
                         when, cycle - reset_release, status));
      end else begin
        ended = 1'b1;
        verify(status == STATUS_OK && data == 32'h1,
               $sformatf("%s: TABLE_STATUS 0x%08h status %0d after the walk, %0d cycles after the reset", when, data,
                         status, cycle - reset_release));
      end
    end
    verify(busy_seen && ended && table_writes_seen > 0,
           $sformatf("%s: walk seen busy and then ended, %0d table writes during it", when, table_writes_seen));
    verify(cycle - reset_release < WALK_CYCLES + 200,
           $sformatf("%s: walk ended by %0d cycles after the reset", when, cycle - reset_release));

    // After the walk the table answers, and the writes refused during it left no trace
    expect_word(first_address(5), slot5_first, {when, ", slot 5 WINDOW_FIRST after the walk"});
    expect_word(first_address(3), FIRST_RESET, {when, ", slot 3 WINDOW_FIRST after the walk"});
    if (slot5_first != FIRST_RESET)
      write_register(first_address(5), FIRST_RESET);
  endtask

  task automatic check_table_reset_values(input string when);
    for (int slot = 0; slot < 28; slot++) begin
      expect_word(first_address(slot), FIRST_RESET, $sformatf("%s, slot %0d WINDOW_FIRST", when, slot));
      expect_word(code_address(slot), CODE_RESET, $sformatf("%s, slot %0d WINDOW_CODE", when, slot));
    end
  endtask

  // Window table words of the format test
  function automatic logic [31:0] format_first(input int slot);
    return 32'h9E37_79B9 * 32'(slot + 1) ^ 32'(slot << 28);
  endfunction

  function automatic logic [31:0] format_code(input int slot);
    case (slot)
      0:       return 32'hFFFF_FFFF;
      1:       return 32'hF800_F800;
      2:       return {5'd0, 11'd1025, 5'd0, 11'd2047};
      3:       return {5'd0, 11'd2047, 5'd0, 11'd0};
      4:       return {5'd0, 11'd1024, 5'd0, 11'd1024};
      5:       return {5'd0, 11'd0, 5'd0, 11'd1};
      default: return {5'(slot), 11'((37 * slot) % 2048), 5'(slot), 11'((73 * slot) % 2048)};
    endcase
  endfunction

  // Compare one slot's snapshot, read word by word through SNAP_DATA
  task automatic check_snapshot(input int number, input int slot);
    int handle;
    int re;
    int im;
    int mismatches = 0;
    logic [7:0] expected[$];
    logic [31:0] data;

    open_or_fail($sformatf("snap_%0d_%02d.txt", number, slot), handle);
    while ($fscanf(handle, "%d %d", re, im) == 2)
      expected.push_back({4'(re), 4'(im)});
    $fclose(handle);
    if (expected.size() != SNAPSHOT_DEPTH)
      $fatal(1, "%s: snap_%0d_%02d.txt has %0d samples", TB_NAME, number, slot, expected.size());

    write_register(REG_SNAP_ADDRESS, {11'd0, 5'(slot), 16'd0});
    for (int n = 0; n < SNAPSHOT_DEPTH; n += 4) begin
      read_register(REG_SNAP_DATA, data);
      for (int k = 0; k < 4; k++)
        if (data[8 * k +: 8] != expected[n + k])
          mismatches++;
    end
    verify(mismatches == 0, $sformatf("pass %0d slot %0d snapshot: %0d of %0d samples differ from the model", number,
                                      slot, mismatches, SNAPSHOT_DEPTH));
  endtask

  // Results of one pass in search order
  task automatic check_results(input pass_t entry);
    logic [31:0] data;
    int          count = 0;

    foreach (results[index])
      if (results[index].pass == entry.number)
        count++;
    expect_word(REG_RESULT_COUNT, 32'(count), $sformatf("pass %0d RESULT_COUNT", entry.number));

    foreach (results[index]) begin
      automatic result_t want = results[index];
      automatic string   what = $sformatf("pass %0d slot %0d", entry.number, want.slot);
      automatic logic [31:0] position;
      if (want.pass != entry.number)
        continue;
      expect_word(REG_RESULT_HEAD, {16'(want.epoch), 3'd0, 5'(want.flags), 3'd0, 5'(want.slot)},
                  {what, " RESULT_HEAD"});
      expect_word(REG_RESULT_PEAK, 32'(want.peak), {what, " RESULT_PEAK"});
      expect_word(REG_RESULT_POSITION, {3'd0, 5'(want.window_flags), 2'd0, 6'(want.bin), 5'd0, 11'(want.phase)},
                  {what, " RESULT_POSITION"});
      expect_word(REG_RESULT_NOISE_LO, want.noise[31:0], {what, " RESULT_NOISE_LO"});
      expect_word(REG_RESULT_NOISE_HI, {16'd0, want.noise[47:32]}, {what, " RESULT_NOISE_HI"});

      // A window over the whole period on the full-search grid gives the full search's result
      foreach (full_results[other]) begin
        automatic same_t full = full_results[other];
        if (full.pass == entry.number && full.slot == want.slot) begin
          read_register(REG_RESULT_POSITION, position);
          read_register(REG_RESULT_PEAK, data);
          verify(data == 32'(full.peak) && position[10:0] == 11'(full.phase) && position[21:16] == 6'(full.bin),
                 $sformatf("%s equals the full search: peak %0d phase %0d bin %0d, full search %0d %0d %0d", what,
                           data, position[10:0], position[21:16], full.peak, full.phase, full.bin));
          verify(want.noise == full.noise && position[28:27] == 2'b00,
                 $sformatf("%s noise sum equals the full search and no edge flag is set", what));
        end
      end
      note($sformatf("  %s: peak %0d, phase %0d, bin %0d, flags 0x%02h compared", what, want.peak, want.phase,
                     want.bin, want.window_flags));
      write_register(REG_RESULT_POP, 32'd0);
    end
    expect_word(REG_RESULT_COUNT, 32'd0, $sformatf("pass %0d RESULT_COUNT after the pops", entry.number));
  endtask

  // One capture and search
  task automatic run_pass(input pass_t entry);
    logic [31:0] data;
    logic [7:0]  status;
    int          slots = $countones(entry.mask);
    int          bin_count = entry.mode == 1 ? entry.reacq_bins : entry.num_bins;
    string       name = $sformatf("pass %0d", entry.number);

    note($sformatf("pass %0d: %s, CAPTURE %0d, %0d slots over %0d bins", entry.number,
                   entry.mode == 1 ? "reacquisition" : "full search", entry.epoch, slots, bin_count));
    write_register(REG_SLOT_MASK, 32'(entry.mask));
    write_register(REG_NUM_BINS, 32'(entry.num_bins));
    write_register(REG_DOPPLER_FIRST, entry.doppler_first);
    write_register(REG_DOPPLER_STEP, entry.doppler_step);
    write_register(REG_POW_SHIFT, 32'(entry.pow_shift));
    write_register(REG_SCHED_FWD, 32'(entry.sched_fwd));
    write_register(REG_SCHED_INV, 32'(entry.sched_inv));
    write_register(REG_SEARCH_MODE, 32'(entry.mode));
    write_register(REG_REACQ_NUM_BINS, 32'(entry.reacq_bins));
    write_register(REG_REACQ_DOPPLER_STEP, entry.reacq_step);

    // Window table entries of this pass
    foreach (table_writes[index]) begin
      automatic table_write_t write = table_writes[index];
      if (write.pass == entry.number && !write.late) begin
        write_register(first_address(write.slot), write.first);
        write_register(code_address(write.slot), write.code);
        expect_word(code_address(write.slot), write.code & 32'h07FF_07FF,
                    $sformatf("%s slot %0d WINDOW_CODE", name, write.slot));
      end
    end

    // Capture at the epoch the model used
    if ($signed(entry.epoch - 16'd2 - epoch_number) < 0) begin
      verify(1'b0, $sformatf("%s: epoch %0d is already past %0d, so the pass cannot be captured", name, epoch_number,
                             entry.epoch - 16'd2));
      return;
    end
    while (epoch_number != entry.epoch - 16'd2)
      wait_tick();
    access(1'b1, REG_CAPTURE, 32'(entry.epoch), data, status);
    verify(status == STATUS_OK, $sformatf("%s: CAPTURE %0d at epoch %0d answered %0d", name, entry.epoch,
                                          capture_eval_epoch, status));

    // Writes right after the CAPTURE go to the host copy and leave this search unchanged
    foreach (table_writes[index]) begin
      automatic table_write_t write = table_writes[index];
      if (write.pass == entry.number && write.late) begin
        write_word(first_address(write.slot), write.first, STATUS_OK, $sformatf("%s late", name));
        write_word(code_address(write.slot), write.code, STATUS_OK, $sformatf("%s late", name));
        expect_word(first_address(write.slot), write.first, $sformatf("%s slot %0d late WINDOW_FIRST", name,
                                                                      write.slot));
      end
    end
    if (status != STATUS_OK)
      return;

    result_cycles.delete();
    wait_scheduler(3'd0, (6 + slots * bin_count * 3 * 2048 / EPOCH_CYCLES + 2) * EPOCH_CYCLES, {name, " finished"});
    begin
      int spacing_errors = 0;
      for (int index = 1; index < result_cycles.size(); index++)
        if (result_cycles[index] - result_cycles[index - 1] != longint'(bin_count * 3 * 2048))
          spacing_errors++;
      verify(result_cycles.size() == slots && spacing_errors == 0,
             $sformatf("%s: %0d results, %0d of them not %0d cycles after the one before", name, result_cycles.size(),
                       spacing_errors, bin_count * 3 * 2048));
    end
    read_register(REG_STATUS, data);
    verify(data[6:4] == 3'd0 && data[31:16] == entry.epoch, $sformatf("%s: STATUS 0x%08h after the search", name,
                                                                       data));
    check_results(entry);
    for (int slot = 0; slot < 28; slot++)
      if (entry.mask[slot])
        check_snapshot(entry.number, slot);
  endtask

  logic [31:0] data;
  logic [7:0]  status;
  logic [15:0] now;
  int          timeout_epochs;

  initial begin
    if (!$value$plusargs("case=%s", case_dir))
      $fatal(1, "%s: no +case=DIR", TB_NAME);
    if (!$value$plusargs("restart_l1=%d", restart_at[0]) || !$value$plusargs("restart_l2=%d", restart_at[1]) ||
        !$value$plusargs("epochs=%d", epochs))
      $fatal(1, "%s: +restart_l1, +restart_l2 and +epochs are required", TB_NAME);
    load_case();

    // ------------------------------------------------------------------
    note("reset, and the table port during the walk");
    reset_engine();
    check_walk("after the first reset");

    // ------------------------------------------------------------------
    note("reset values of the reacquisition registers and the window table");
    expect_word(REG_SEARCH_MODE, 32'd0, "SEARCH_MODE reset value");
    expect_word(REG_REACQ_NUM_BINS, 32'd5, "REACQ_NUM_BINS reset value");
    expect_word(REG_REACQ_DOPPLER_STEP, 32'd1048576, "REACQ_DOPPLER_STEP reset value");
    expect_word(REG_TABLE_STATUS, 32'h1, "TABLE_STATUS reset value");
    check_table_reset_values("after the first reset");

    // ------------------------------------------------------------------
    note("register formats");
    write_register(REG_SEARCH_MODE, 32'hFFFF_FFFF);
    expect_word(REG_SEARCH_MODE, 32'h1, "SEARCH_MODE keeps bit 0");
    write_register(REG_SEARCH_MODE, 32'h0);
    write_register(REG_REACQ_NUM_BINS, 32'hFFFF_FFFF);
    expect_word(REG_REACQ_NUM_BINS, 32'hF, "REACQ_NUM_BINS keeps bits 3 to 0");
    write_register(REG_REACQ_DOPPLER_STEP, 32'h8000_0001);
    expect_word(REG_REACQ_DOPPLER_STEP, 32'h8000_0001, "REACQ_DOPPLER_STEP keeps 32 bits");
    for (int slot = 0; slot < 28; slot++) begin
      write_register(first_address(slot), format_first(slot));
      write_register(code_address(slot), format_code(slot));
    end
    for (int slot = 0; slot < 28; slot++) begin
      expect_word(first_address(slot), format_first(slot), $sformatf("slot %0d WINDOW_FIRST", slot));
      expect_word(code_address(slot), format_code(slot) & 32'h07FF_07FF, $sformatf("slot %0d WINDOW_CODE", slot));
    end
    for (int address = 'h278; address <= 'h27F; address++) begin
      write_word(12'(address), 32'h5555_AAAA, STATUS_ADDRESS, "past the window table");
      access(1'b0, 12'(address), 32'd0, data, status);
      verify(status == STATUS_ADDRESS && data == 32'd0,
             $sformatf("read of 0x%03h past the window table: 0x%08h status %0d", address, data, status));
    end
    write_register(REG_TABLE_STATUS, 32'h0000_0000);
    expect_word(REG_TABLE_STATUS, 32'h1, "TABLE_STATUS after writing 0");
    write_register(REG_TABLE_STATUS, 32'hFFFF_FFFE);
    expect_word(REG_TABLE_STATUS, 32'h1, "TABLE_STATUS after writing 1 to every bit but 0");
    write_register(REG_TABLE_STATUS, 32'h0000_0001);
    expect_word(REG_TABLE_STATUS, 32'h0, "TABLE_STATUS after writing 1 to bit 0");

    // ------------------------------------------------------------------
    note("engine reset with a written table");
    reset_engine();
    check_walk("after the second reset");
    expect_word(REG_TABLE_STATUS, 32'h1, "TABLE_RESET set again by the second reset");
    expect_word(REG_SEARCH_MODE, 32'd0, "SEARCH_MODE after the second reset");
    expect_word(REG_REACQ_NUM_BINS, 32'd5, "REACQ_NUM_BINS after the second reset");
    expect_word(REG_REACQ_DOPPLER_STEP, 32'd1048576, "REACQ_DOPPLER_STEP after the second reset");
    check_table_reset_values("after the second reset");

    // ------------------------------------------------------------------
    note("case settings and band restarts");
    foreach (setting_address[index])
      write_register(setting_address[index], setting_data[index]);
    note($sformatf("restarting L1 at epoch %0d and L2 at epoch %0d", restart_at[0], restart_at[1]));
    fork
      train_for_restart(0);
      train_for_restart(1);
    join
    wait_both_running((restart_at[0] + restart_at[1] + 4) * EPOCH_CYCLES);
    expect_word(REG_RESTART_EPOCH, {16'(restart_at[1]), 16'(restart_at[0])}, "RESTART_EPOCH");

    // ------------------------------------------------------------------
    note("CAPTURE rules of the reacquisition");
    write_register(REG_SLOT_MASK, 32'h0000_4001);
    write_register(REG_SEARCH_MODE, 32'd1);
    now = epoch_number;
    write_word(REG_CAPTURE, 32'(now + 16'd2), STATUS_REJECTED, "reacquisition CAPTURE with TABLE_RESET set");
    read_register(REG_STATUS, data);
    verify(data[6:4] == 3'd0, $sformatf("scheduler idle after the rejected CAPTURE, STATUS 0x%08h", data));
    write_register(REG_SEARCH_MODE, 32'd0);
    write_word(REG_CAPTURE, 32'(now + 16'd2), STATUS_OK, "full-search CAPTURE with TABLE_RESET set");
    write_register(REG_CONTROL, 32'(1 << CONTROL_ABORT));
    read_register(REG_STATUS, data);
    verify(data[6:4] == 3'd0, $sformatf("scheduler idle after the abort, STATUS 0x%08h", data));

    // Bit 1 may still show the copy of the accepted CAPTURE
    expect_bits(REG_TABLE_STATUS, 32'h1, 32'h1, "TABLE_RESET left set by a full-search CAPTURE");
    write_register(REG_TABLE_STATUS, 32'h1);
    expect_bits(REG_TABLE_STATUS, 32'h0, 32'h1, "TABLE_RESET cleared");
    wait_cycles(2 * WALK_CYCLES);
    expect_word(REG_TABLE_STATUS, 32'h0, "TABLE_STATUS once the copy has ended");
    write_register(REG_SEARCH_MODE, 32'd1);
    write_register(REG_REACQ_NUM_BINS, 32'd0);
    write_word(REG_CAPTURE, 32'(epoch_number + 16'd2), STATUS_REJECTED, "reacquisition CAPTURE with REACQ_NUM_BINS 0");
    read_register(REG_STATUS, data);
    verify(data[6:4] == 3'd0, $sformatf("scheduler idle after the rejected CAPTURE, STATUS 0x%08h", data));

    // ------------------------------------------------------------------
    foreach (passes[index])
      run_pass(passes[index]);

    $display("%s: %0d passed, %0d failed, %0d cycles", TB_NAME, checks - errors, errors, cycle);
    if (errors != 0)
      $fatal(1, "%s: FAILED", TB_NAME);
    $display("%s: PASSED", TB_NAME);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    if (!$value$plusargs("epochs=%d", timeout_epochs))
      timeout_epochs = 0;
    #(CLK_PERIOD * real'(timeout_epochs + 10) * EPOCH_CYCLES);
    $fatal(1, "%s: timeout at cycle %0d", TB_NAME, cycle);
  end

endmodule
