// Engine trace trigger

`timescale 1ns / 1ps

module tb_engine_trigger;

  import capraia_pkg::*;

  localparam logic [15:0] FIRST_EPOCH = 16'd0;

  localparam string TB_NAME = "engine_trigger_tb";

  `include "engine_harness.svh"

  // Forward FFT schedule with stage 0 unshifted. In the model it sets the
  // stage 0 flag alone (OVERFLOW bit 12) in captures of this case at
  // epochs 4, 9 and 14.
  localparam logic [11:0] SCHED_FWD_UNDER = 12'h2A8;
  localparam logic [31:0] FWD_STAGE_0 = 32'h0000_1000;

  // Case files written by model.scenario
  string       case_dir;
  int          restart_at[2];
  int          epochs;
  logic [7:0]  front_end_i[2][$];
  logic [7:0]  front_end_q[2][$];
  logic [11:0] setting_address[$];
  logic [31:0] setting_data[$];
  logic [15:0] capture_epoch_wanted;
  int          clip_wanted[int];

  typedef struct {
    int          slot;
    int          epoch;
    longint      peak;
    int          phase;
    int          bin;
    longint      noise;
    int          flags;
  } result_t;

  result_t result_wanted[$];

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

  // Load the case
  task automatic open_or_fail(input string name, output int handle);
    handle = $fopen({case_dir, "/", name}, "r");
    if (handle == 0)
      $fatal(1, "%s: cannot open %s/%s", TB_NAME, case_dir, name);
  endtask

  task automatic load_case();
    int handle;
    int first;
    int second;
    string names[2] = '{"fe_L1.txt", "fe_L2.txt"};
    result_t entry;

    for (int band = 0; band < 2; band++) begin
      open_or_fail(names[band], handle);
      while ($fscanf(handle, "%d %d", first, second) == 2) begin
        front_end_i[band].push_back(8'(first));
        front_end_q[band].push_back(8'(second));
      end
      $fclose(handle);
      note($sformatf("%s: %0d samples", names[band], front_end_i[band].size()));
    end

    open_or_fail("regs.txt", handle);
    while ($fscanf(handle, "%d %d", first, second) == 2) begin
      if (12'(first) == REG_CAPTURE) begin
        capture_epoch_wanted = 16'(second);
      end else begin
        setting_address.push_back(12'(first));
        setting_data.push_back(32'(second));
      end
    end
    $fclose(handle);

    open_or_fail("results.txt", handle);
    while ($fscanf(handle, "%d %d %d %d %d %d %d", entry.slot, entry.epoch, entry.peak, entry.phase, entry.bin,
                   entry.noise, entry.flags) == 7)
      result_wanted.push_back(entry);
    $fclose(handle);

    open_or_fail("clip_counts.txt", handle);
    while ($fscanf(handle, "%d %d", first, second) == 2)
      clip_wanted[first] = second;
    $fclose(handle);
    if (result_wanted.size() != 1 || clip_wanted.size() != 1 || clip_wanted[result_wanted[0].slot] == 0)
      $fatal(1, "%s: the case must capture one slot that clips in the model", TB_NAME);
    note($sformatf("slot %0d, %0d parts clipped in the model, CAPTURE %0d", result_wanted[0].slot,
                   clip_wanted[result_wanted[0].slot], capture_epoch_wanted));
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

  // Reference of the trigger. It pulses in the cycle after a saturation that
  // sets an OVERFLOW bit, a bridge overflow or a clock loss begins, and
  // requantizer clipping is none of these.
  logic        source_previous = 1'b0;
  logic        trigger_expected = 1'b0;
  logic [27:0] clipping_previous = '0;
  int   beginnings = 0;
  int   beginnings_flag_set = 0;
  int   clip_cycles = 0;
  int   trigger_wrong = 0;

  always @(posedge clk) begin
    automatic logic source;
    if (!reset_n) begin
      source_previous   = 1'b0;
      trigger_expected  = 1'b0;
      clipping_previous = '0;
    end else begin
      source = dut.overflow_events != '0 || dut.event_overflow != '0 || dut.event_clock_lost != '0;
      if (trigger !== trigger_expected) begin
        trigger_wrong++;
        if (trigger_wrong <= 5)
          note($sformatf("trigger %b, expected %b, requantizer clipping 0x%07h the cycle before", trigger,
                         trigger_expected, clipping_previous));
      end
      if (source && !source_previous) begin
        beginnings++;
        if ((dut.overflow_events & dut.u_registers.overflow) != '0)
          beginnings_flag_set++;
      end
      if (dut.requant_overflow != '0)
        clip_cycles++;
      trigger_expected  = source && !source_previous;
      source_previous   = source;
      clipping_previous = dut.requant_overflow;
    end
  end

  // Counts since the start of a step
  int pulses_at;
  int beginnings_at;
  int flag_set_at;
  int clip_at;

  task automatic mark_counts();
    pulses_at     = trigger_pulses;
    beginnings_at = beginnings;
    flag_set_at   = beginnings_flag_set;
    clip_at       = clip_cycles;
  endtask

  // Capture two epochs ahead and wait until the scheduler is idle
  task automatic capture_ahead(output logic [15:0] epoch);
    logic [31:0] data;
    read_register(REG_EPOCH, data);
    epoch = data[15:0] + 16'd2;
    mark_counts();
    write_register(REG_CAPTURE, 32'(epoch));
    wait_scheduler(3'd0, 6 * EPOCH_CYCLES, "idle after the capture");
    note($sformatf("  capture at epoch %0d: %0d trigger pulses, %0d saturations began (%0d with the flag set), %s",
                   epoch, trigger_pulses - pulses_at, beginnings - beginnings_at, beginnings_flag_set - flag_set_at,
                   $sformatf("requantizer clipping in %0d cycles", clip_cycles - clip_at)));
  endtask

  // Check and pop the one result
  task automatic take_result(input logic [15:0] epoch, input bit compare);
    logic [31:0] head;
    result_t     want = result_wanted[0];
    expect_register(REG_RESULT_COUNT, 32'd1);
    if (compare) begin
      expect_register(REG_RESULT_HEAD, {16'(want.epoch), 3'd0, 5'(want.flags), 3'd0, 5'(want.slot)});
      expect_register(REG_RESULT_PEAK, 32'(want.peak));
      expect_register(REG_RESULT_POSITION, {10'd0, 6'(want.bin), 5'd0, 11'(want.phase)});
      expect_register(REG_RESULT_NOISE_LO, want.noise[31:0]);
      expect_register(REG_RESULT_NOISE_HI, {16'd0, want.noise[47:32]});
    end else begin
      read_register(REG_RESULT_HEAD, head);
      check(head[31:16] == epoch && head[4:0] == 5'(want.slot),
            $sformatf("RESULT_HEAD 0x%08h, expected slot %0d at epoch %0d", head, want.slot, epoch));
    end
    write_register(REG_RESULT_POP, 32'd0);
  endtask

  logic [31:0] data;
  logic [15:0] epoch;
  int          slot;

  initial begin
    if (!$value$plusargs("case=%s", case_dir))
      $fatal(1, "%s: no +case=DIR", TB_NAME);
    if (!$value$plusargs("restart_l1=%d", restart_at[0]) || !$value$plusargs("restart_l2=%d", restart_at[1]) ||
        !$value$plusargs("epochs=%d", epochs))
      $fatal(1, "%s: +restart_l1, +restart_l2 and +epochs are required", TB_NAME);
    load_case();
    slot = result_wanted[0].slot;

    note("reset");
    #1 reset_n = 1'b0;
    wait_cycles(10);
    @(posedge clk);
    #1 reset_n = 1'b1;

    // Write the settings before the restart, because slot settings are shadowed
    note("writing the case settings");
    foreach (setting_address[index])
      write_register(setting_address[index], setting_data[index]);
    fork
      train_for_restart(0);
      train_for_restart(1);
    join
    wait_both_running((restart_at[0] + restart_at[1] + 4) * EPOCH_CYCLES);
    expect_register(REG_RESTART_EPOCH, {16'(restart_at[1]), 16'(restart_at[0])});

    note("capture with requantizer clipping and no overflow");
    write_register(REG_OVERFLOW, 32'hFFFF_FFFF);
    write_register(REG_REQUANT_FLAGS, 32'hFFFF_FFFF);
    expect_register(REG_OVERFLOW, 32'd0);
    capture_ahead(epoch);
    check(epoch == capture_epoch_wanted, $sformatf("capture at epoch %0d, the case captures at %0d", epoch,
                                                   capture_epoch_wanted));
    check(clip_cycles > clip_at, "the requantizer did not clip during the capture");
    check(beginnings == beginnings_at, $sformatf("%0d saturations began without an overflow schedule",
                                                 beginnings - beginnings_at));
    check(trigger_pulses == pulses_at, $sformatf("trigger pulsed %0d times while the requantizer clipped",
                                                 trigger_pulses - pulses_at));
    expect_register(REG_OVERFLOW, 32'd0);
    expect_register(REG_REQUANT_FLAGS, 32'd1 << slot);
    expect_register(REG_CLIP_COUNT_BASE + 12'(slot), 32'(clip_wanted[slot]));
    check_clip_counts();
    take_result(epoch, 1'b1);

    note("capture with the forward FFT's stage 0 unshifted, OVERFLOW clear");
    write_register(REG_SCHED_FWD, 32'(SCHED_FWD_UNDER));
    capture_ahead(epoch);
    check(beginnings > beginnings_at, "no saturation began with stage 0 unshifted");
    check(trigger_pulses - pulses_at == beginnings - beginnings_at,
          $sformatf("%0d trigger pulses for %0d saturations", trigger_pulses - pulses_at, beginnings - beginnings_at));
    expect_register(REG_OVERFLOW, FWD_STAGE_0);
    take_result(epoch, 1'b0);

    note("the same again without clearing OVERFLOW");
    capture_ahead(epoch);
    check(beginnings > beginnings_at && beginnings_flag_set - flag_set_at == beginnings - beginnings_at,
          $sformatf("%0d of %0d saturations began with their flag set", beginnings_flag_set - flag_set_at,
                    beginnings - beginnings_at));
    check(trigger_pulses - pulses_at == beginnings - beginnings_at,
          $sformatf("%0d trigger pulses for %0d saturations with the flag set", trigger_pulses - pulses_at,
                    beginnings - beginnings_at));
    expect_register(REG_OVERFLOW, FWD_STAGE_0);
    take_result(epoch, 1'b0);

    note("L1 bridge overflow");
    write_register(REG_EVENTS, 32'hFFFF_FFFF);
    mark_counts();
    pulse(LINK_OVERFLOW, 0);
    wait_cycles(10);
    check(trigger_pulses - pulses_at == 1, $sformatf("%0d trigger pulses for a bridge overflow",
                                                     trigger_pulses - pulses_at));

    note("L2 clock loss");
    mark_counts();
    #1 link_clock_lost[1] = 1'b1;
    wait_cycles(100);
    #1 link_clock_lost[1] = 1'b0;
    wait_cycles(10);
    check(trigger_pulses - pulses_at == 1, $sformatf("%0d trigger pulses for a clock loss", trigger_pulses - pulses_at));

    note("second L1 bridge overflow with its EVENTS bit set");
    wait_band_state(0, BAND_RUNNING, 3 * EPOCH_CYCLES, "L1 running after the bridge overflow");
    expect_register(REG_EVENTS, 32'h0000_0104, 32'h0000_0104);
    mark_counts();
    pulse(LINK_OVERFLOW, 0);
    wait_cycles(10);
    check(trigger_pulses - pulses_at == 1, $sformatf("%0d trigger pulses for a second bridge overflow",
                                                     trigger_pulses - pulses_at));
    expect_register(REG_OVERFLOW, FWD_STAGE_0);

    check(trigger_wrong == 0, $sformatf("trigger differed from the reference in %0d cycles", trigger_wrong));
    note($sformatf("%0d trigger pulses, %0d beginnings, %0d cycles of requantizer clipping in all", trigger_pulses,
                   beginnings, clip_cycles));
    $display("%s: %0d checks, %0d failures, %0d cycles", TB_NAME, checks, errors, cycle);
    if (errors != 0)
      $fatal(1, "%s: FAILED", TB_NAME);
    $display("%s: PASSED", TB_NAME);
    $finish;
  end

  initial begin
    #(CLK_PERIOD * 30.0 * EPOCH_CYCLES);
    $fatal(1, "%s: timeout at cycle %0d", TB_NAME, cycle);
  end

endmodule
