// Engine overflow flags by stage

`timescale 1ns / 1ps

module tb_engine_overflow;

  import capraia_pkg::*;

  localparam logic [15:0] FIRST_EPOCH = 16'd0;

  localparam string TB_NAME = "engine_overflow_tb";

  `include "engine_harness.svh"

  // Case files written by model.overflow_cases
  string       case_dir;
  int          restart_at[2];
  int          epochs;
  logic [7:0]  front_end_i[2][$];
  logic [7:0]  front_end_q[2][$];
  logic [11:0] setting_address[$];
  logic [31:0] setting_data[$];
  logic [15:0] capture_epoch_wanted;
  logic [31:0] overflow_wanted;
  logic [31:0] requant_wanted;
  int          fft_wanted;
  int          stage_wanted;
  int          flip_bit = -1;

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

  // OVERFLOW fields of the four FFTs: chan_l1, chan_l2, fwd, inv
  localparam int FFT_FIRST[4]  = '{1, 5, 12, 19};
  localparam int FFT_STAGES[4] = '{3, 3, 6, 6};

  function automatic string fft_name(input int index);
    case (index)
      0: return "chan_l1";
      1: return "chan_l2";
      2: return "fwd";
      default: return "inv";
    endcase
  endfunction

  function automatic string stage_vector(input logic [31:0] word, input int index);
    string text = "";
    for (int stage = 0; stage < FFT_STAGES[index]; stage++)
      text = {text, word[FFT_FIRST[index] + stage] ? "1" : "0"};
    return text;
  endfunction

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
    int third;
    int fourth;
    string names[2] = '{"fe_L1.txt", "fe_L2.txt"};
    result_t entry;

    open_or_fail("timeline.txt", handle);
    if ($fscanf(handle, "%d %d %d", restart_at[0], restart_at[1], epochs) != 3)
      $fatal(1, "%s: timeline.txt does not hold R1 R2 epochs", TB_NAME);
    $fclose(handle);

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
    note($sformatf("regs.txt: %0d settings, CAPTURE %0d", setting_address.size(), capture_epoch_wanted));

    open_or_fail("results.txt", handle);
    while ($fscanf(handle, "%d %d %d %d %d %d %d", entry.slot, entry.epoch, entry.peak, entry.phase, entry.bin,
                   entry.noise, entry.flags) == 7)
      result_wanted.push_back(entry);
    $fclose(handle);
    if (result_wanted.size() == 0)
      $fatal(1, "%s: results.txt lists no slot", TB_NAME);

    open_or_fail("overflow.txt", handle);
    if ($fscanf(handle, "%d %d %d %d", first, second, third, fourth) != 4 || third < 0 || third > 3)
      $fatal(1, "%s: overflow.txt does not hold OVERFLOW, REQUANT_FLAGS, the FFT and the stage", TB_NAME);
    $fclose(handle);
    overflow_wanted = 32'(first);
    requant_wanted  = 32'(second);
    fft_wanted      = third;
    stage_wanted    = fourth;
    note($sformatf("model: OVERFLOW 0x%08h, REQUANT_FLAGS 0x%08h, %s stage %0d alone", overflow_wanted,
                   requant_wanted, fft_name(fft_wanted), stage_wanted));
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

  // Compare one slot's snapshot, read word by word through SNAP_DATA
  task automatic check_snapshot(input int slot);
    int handle;
    int re;
    int im;
    int mismatches = 0;
    logic [7:0] expected[$];
    logic [31:0] data;

    open_or_fail($sformatf("snap_%02d.txt", slot), handle);
    while ($fscanf(handle, "%d %d", re, im) == 2)
      expected.push_back({4'(re), 4'(im)});
    $fclose(handle);
    check(expected.size() == SNAPSHOT_DEPTH, $sformatf("snap_%02d.txt has %0d samples", slot, expected.size()));

    write_register(REG_SNAP_ADDRESS, {11'd0, 5'(slot), 16'd0});
    for (int n = 0; n < SNAPSHOT_DEPTH; n += 4) begin
      read_register(REG_SNAP_DATA, data);
      for (int k = 0; k < 4; k++) begin
        if (n + k < expected.size() && data[8 * k +: 8] != expected[n + k]) begin
          if (mismatches < 5)
            $display("%s: slot %0d sample %0d reads 0x%02h, model 0x%02h", TB_NAME, slot, n + k, data[8 * k +: 8],
                     expected[n + k]);
          mismatches++;
        end
      end
    end
    check(mismatches == 0, $sformatf("slot %0d snapshot: %0d of %0d samples differ from the model", slot,
                                     mismatches, SNAPSHOT_DEPTH));
    note($sformatf("  slot %0d snapshot: %0d samples differ", slot, mismatches));
  endtask

  logic [31:0] overflow_read;
  logic [31:0] requant_read;
  longint      capture_cycle;

  initial begin
    if (!$value$plusargs("case=%s", case_dir))
      $fatal(1, "%s: no +case=DIR", TB_NAME);
    load_case();

    // A flipped expected bit must make the run fail, which shows the check works
    if ($value$plusargs("flip_bit=%d", flip_bit)) begin
      overflow_wanted[flip_bit] = ~overflow_wanted[flip_bit];
      note($sformatf("expected OVERFLOW bit %0d flipped on purpose, this run must fail", flip_bit));
    end

    note("reset");
    #1 reset_n = 1'b0;
    wait_cycles(10);
    @(posedge clk);
    #1 reset_n = 1'b1;

    // Write the case settings before the restart, because slot settings and SCHED_CHAN are shadowed
    note("writing the case settings");
    foreach (setting_address[index])
      write_register(setting_address[index], setting_data[index]);

    note($sformatf("restarting L1 at epoch %0d and L2 at epoch %0d", restart_at[0], restart_at[1]));
    fork
      train_for_restart(0);
      train_for_restart(1);
    join
    wait_both_running((restart_at[0] + restart_at[1] + 4) * EPOCH_CYCLES);
    expect_register(REG_RESTART_EPOCH, {16'(restart_at[1]), 16'(restart_at[0])});

    note($sformatf("CAPTURE %0d at reference epoch %0d", capture_epoch_wanted, epoch_number));
    write_register(REG_CAPTURE, 32'(capture_epoch_wanted));
    capture_cycle = cycle;
    wait_scheduler(3'd3, 8 * EPOCH_CYCLES, "searching");
    wait_scheduler(3'd0, 40 * EPOCH_CYCLES, "search finished");
    note($sformatf("search finished %0d cycles after CAPTURE", cycle - capture_cycle));

    // Compare the results in search order
    expect_register(REG_RESULT_COUNT, 32'(result_wanted.size()));
    foreach (result_wanted[index]) begin
      automatic result_t want = result_wanted[index];
      expect_register(REG_RESULT_HEAD, {16'(want.epoch), 3'd0, 5'(want.flags), 3'd0, 5'(want.slot)});
      expect_register(REG_RESULT_PEAK, 32'(want.peak));
      expect_register(REG_RESULT_POSITION, {10'd0, 6'(want.bin), 5'd0, 11'(want.phase)});
      expect_register(REG_RESULT_NOISE_LO, want.noise[31:0]);
      expect_register(REG_RESULT_NOISE_HI, {16'd0, want.noise[47:32]});
      note($sformatf("  slot %0d: peak %0d, phase %0d, bin %0d, flags 0x%02h compared", want.slot, want.peak,
                     want.phase, want.bin, want.flags));
      write_register(REG_RESULT_POP, 32'd0);
    end

    foreach (result_wanted[index])
      check_snapshot(result_wanted[index].slot);
    check_clip_counts();

    // Compare the flags, whole words and stage by stage
    read_register(REG_OVERFLOW, overflow_read);
    read_register(REG_REQUANT_FLAGS, requant_read);
    for (int index = 0; index < 4; index++)
      note($sformatf("  %-7s stages %s, model %s", fft_name(index), stage_vector(overflow_read, index),
                     stage_vector(overflow_wanted, index)));
    check(overflow_read == overflow_wanted,
          $sformatf("OVERFLOW reads 0x%08h, model 0x%08h", overflow_read, overflow_wanted));
    begin
      automatic int first = FFT_FIRST[fft_wanted];
      automatic int stages = FFT_STAGES[fft_wanted];
      automatic logic [31:0] field = (overflow_read >> first) & ((32'd1 << stages) - 32'd1);
      check(field == (32'd1 << stage_wanted), $sformatf("%s stages read %s, not stage %0d alone",
                                                        fft_name(fft_wanted),
                                                        stage_vector(overflow_read, fft_wanted), stage_wanted));
    end
    check(requant_read == requant_wanted,
          $sformatf("REQUANT_FLAGS reads 0x%08h, model 0x%08h", requant_read, requant_wanted));
    check(trigger_pulses > 0 || overflow_wanted == '0, "no trigger pulse with an overflow flag set");

    $display("%s: %0d checks, %0d failures, %0d cycles", TB_NAME, checks, errors, cycle);
    if (errors != 0)
      $fatal(1, "%s: FAILED", TB_NAME);
    $display("%s: PASSED", TB_NAME);
    $finish;
  end

  initial begin
    #(CLK_PERIOD * 60.0 * EPOCH_CYCLES);
    $fatal(1, "%s: timeout at cycle %0d", TB_NAME, cycle);
  end

endmodule
