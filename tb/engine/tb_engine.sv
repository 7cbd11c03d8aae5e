// Engine control testbench

`timescale 1ns / 1ps

module tb_engine;

  import capraia_pkg::*;
  import engine_tb_pkg::*;

  localparam logic [15:0] FIRST_EPOCH = 16'd65529;

  localparam string TB_NAME = "engine_tb";

  `include "engine_harness.svh"

  // Stub stream: every sample carries its epoch, so a snapshot shows where it began
  function automatic bit stream_has(input int band, input logic [15:0] epoch);
    return 1'b1;
  endfunction

  function automatic void stream_sample(input int band, input logic [15:0] epoch, input int index,
                                        output logic [7:0] i, output logic [7:0] q);
    i = epoch[7:0];
    q = 8'(index % 127);
  endfunction

  // State of the L1 margin flag at the edge that performs an EVENTS clear
  bit clear_edge_seen;
  bit clear_edge_flag;
  bit clear_edge_set;

  always @(posedge cfg_clk) begin
    if (cfg_enable && reset_n && dut.u_registers.clear_events) begin
      clear_edge_seen = 1'b1;
      clear_edge_flag = dut.u_registers.events[0][3];
      clear_edge_set  = dut.u_registers.band_events_set[0][3];
    end
  end

  // Snapshot and result checks against the stub datapath
  int gain_of[28];

  task automatic check_snapshot_word(input int slot, input int n, input logic [7:0] stamp);
    logic [31:0] data;
    write_register(REG_SNAP_ADDRESS, {11'd0, 5'(slot), 3'd0, 13'(n)});
    read_register(REG_SNAP_DATA, data);
    for (int k = 0; k < 4; k++) begin
      automatic logic [7:0] expected = (slot < 28 && n + k < 6144) ? stub_byte(stamp, slot, n + k, gain_of[slot]) : 8'd0;
      check(data[8 * k +: 8] == expected,
            $sformatf("slot %0d sample %0d reads 0x%02h, expected 0x%02h", slot, n + k, data[8 * k +: 8], expected));
    end
  endtask

  task automatic check_snapshot(input int slot, input logic [7:0] stamp);
    check_snapshot_word(slot, 0, stamp);
    check_snapshot_word(slot, 2048, stamp);
    check_snapshot_word(slot, 6140, stamp);
  endtask

  function automatic logic [15:0] stub_sum(input int slot, input logic [7:0] stamp);
    logic [15:0] sum = '0;
    for (int n = 0; n < 8; n++)
      sum += 16'(stub_byte(stamp, slot, n, gain_of[slot]));
    return sum;
  endfunction

  typedef struct {
    logic [5:0]  num_bins;
    logic [31:0] doppler_first;
    logic [31:0] doppler_step;
    logic [4:0]  pow_shift;
    logic [11:0] sched_fwd;
    logic [11:0] sched_inv;
  } search_t;

  task automatic set_search(input search_t search, input logic [27:0] mask);
    write_register(REG_SLOT_MASK, 32'(mask));
    write_register(REG_NUM_BINS, 32'(search.num_bins));
    write_register(REG_DOPPLER_FIRST, search.doppler_first);
    write_register(REG_DOPPLER_STEP, search.doppler_step);
    write_register(REG_POW_SHIFT, 32'(search.pow_shift));
    write_register(REG_SCHED_FWD, 32'(search.sched_fwd));
    write_register(REG_SCHED_INV, 32'(search.sched_inv));
  endtask

  task automatic check_results(input logic [27:0] mask, input logic [15:0] epoch, input search_t search);
    logic [31:0] data;
    int expected_count = $countones(mask);
    expect_register(REG_RESULT_COUNT, 32'(expected_count));
    for (int slot = 0; slot < 28; slot++) begin
      if (mask[slot]) begin
        automatic logic [4:0] flags = {stub_slot_clips(epoch[7:0], slot, gain_of[slot]), search.pow_shift[3:0]};
        expect_register(REG_RESULT_HEAD, {epoch, 3'd0, flags, 3'd0, 5'(slot)});
        expect_register(REG_RESULT_PEAK, {6'd0, 5'(slot), 5'd0, stub_sum(slot, epoch[7:0])});
        expect_register(REG_RESULT_POSITION, {10'd0, search.num_bins - 6'd1, 5'd0, 11'(slot * 5)});
        expect_register(REG_RESULT_NOISE_LO, {search.doppler_step[7:0], search.sched_inv, search.sched_fwd});
        expect_register(REG_RESULT_NOISE_HI, {16'd0, search.doppler_first[15:0]});
        write_register(REG_RESULT_POP, 32'd0);
      end
    end
    expect_register(REG_RESULT_COUNT, 32'd0);
    expect_register(REG_RESULT_HEAD, 32'd0);
    write_register(REG_RESULT_POP, 32'd0);
    expect_register(REG_RESULT_COUNT, 32'd0);
  endtask

  // Capture and search, then check results, clip counts and snapshots
  int captures_checked = 0;

  task automatic capture_and_check(input logic [27:0] mask, input logic [15:0] epoch, input search_t search);
    logic [31:0] status;
    captures_checked++;
    wait_scheduler(3'd0, 40 * EPOCH_CYCLES, "search finished");
    check_clip_counts();
    read_register(REG_STATUS, status);
    check(status[31:16] == epoch, $sformatf("capture epoch %0d, expected %0d", status[31:16], epoch));
    check_results(mask, epoch, search);
    for (int slot = 0; slot < 28; slot++)
      if (mask[slot])
        check_snapshot(slot, epoch[7:0]);
  endtask

  // Expected reset value of every listed register
  task automatic check_reset_values();
    expect_register(REG_ID, 32'h4341_5051);
    expect_register(REG_VERSION, 32'h0001_0000);
    expect_register(REG_CONTROL, 32'd0);
    expect_register(REG_STATUS, {16'd0, 4'd0, ~link_clock_lost, link_trained, 8'd0});
    expect_register(REG_RESTART_EPOCH, 32'd0);
    expect_register(REG_EVENTS, 32'd0);
    expect_register(REG_OVERFLOW, 32'd0);
    expect_register(REG_REQUANT_FLAGS, 32'd0);
    expect_register(REG_SCRATCH, 32'd0);
    expect_register(REG_CAPTURE, 32'd0);
    expect_register(REG_SLOT_MASK, 32'h0FFF_FFFF);
    expect_register(REG_NUM_BINS, 32'd41);
    expect_register(REG_DOPPLER_FIRST, -32'sd20971520);
    expect_register(REG_DOPPLER_STEP, 32'd1048576);
    expect_register(REG_POW_SHIFT, 32'(capraia_tables_pkg::POW_SHIFT_DEFAULT));
    expect_register(REG_SCHED_CHAN_L1, 32'(capraia_tables_pkg::SCHED_CHAN_L1_DEFAULT));
    expect_register(REG_SCHED_CHAN_L2, 32'(capraia_tables_pkg::SCHED_CHAN_L2_DEFAULT));
    expect_register(REG_SCHED_FWD, 32'(capraia_tables_pkg::SCHED_FWD_DEFAULT));
    expect_register(REG_SCHED_INV, 32'(capraia_tables_pkg::SCHED_INV_DEFAULT));
    expect_register(REG_CAPTURE_EPOCH, 32'd0);
    expect_register(REG_RESULT_COUNT, 32'd0);
    expect_register(REG_RESULT_HEAD, 32'd0);
    expect_register(REG_RESULT_PEAK, 32'd0);
    expect_register(REG_RESULT_POSITION, 32'd0);
    expect_register(REG_RESULT_NOISE_LO, 32'd0);
    expect_register(REG_RESULT_NOISE_HI, 32'd0);
    expect_register(REG_RESULT_POP, 32'd0);
    expect_register(REG_LINK_L1, link_status[0]);
    expect_register(REG_LINK_COUNTS_L1, 32'd0);
    expect_register(REG_LINK_L2, link_status[1]);
    expect_register(REG_LINK_COUNTS_L2, 32'd0);
    expect_register(REG_EPOCH_ALIGN, 32'd0);
    expect_register(REG_SNAP_ADDRESS, 32'd0);
    for (int word = 0; word < 8; word++)
      expect_register(REG_EXTERNAL_BASE + 12'(word), window_words[word]);
    for (int slot = 0; slot < 28; slot++) begin
      expect_register(REG_SLOT_BASE + 12'(4 * slot + SLOT_FREQ), 32'd0);
      expect_register(REG_SLOT_BASE + 12'(4 * slot + SLOT_BIAS_PHASE), 32'd0);
      expect_register(REG_SLOT_BASE + 12'(4 * slot + SLOT_BIAS_DELAY), 32'd0);
      expect_register(REG_SLOT_BASE + 12'(4 * slot + SLOT_GAIN), 32'(capraia_tables_pkg::GAIN_DEFAULT));
      expect_register(REG_BIN_MAP_BASE + 12'(slot), 32'((-(8 + slot % 14 - 7)) & 63));
      expect_register(REG_CLIP_COUNT_BASE + 12'(slot), 32'd0);
    end
  endtask

  // Search settings used by the tests
  search_t defaults;
  search_t custom;

  logic [31:0] data;
  logic [7:0]  status;
  logic [15:0] now;
  logic [15:0] capture_at;
  int          count;
  int          restarts_before[2];

  // Epoch wrap checks, one line each
  task automatic wrap_check(input bit condition, input string message);
    checks++;
    if (!condition)
      errors++;
    $display("%s: %s %s", TB_NAME, condition ? "PASS" : "FAIL", message);
  endtask

  // Set both streams' drop count after the last sample of an epoch, so that
  // the bands stop or go on at a whole epoch
  task automatic set_drops_at_epoch_end(input int amount);
    bit done[2] = '{1'b0, 1'b0};
    wait_tick();
    while (!(done[0] && done[1])) begin
      @(posedge clk);
      #1;
      for (int band = 0; band < 2; band++) begin
        if (!done[band] && position[band] == SAMPLES[band]) begin
          drop_left[band] = amount;
          done[band]      = 1'b1;
        end
      end
    end
  endtask

  // The stand-in band counts its index without a wrap. An index close below
  // the band's wrap at 65,536 epochs is given as a distance below zero, so
  // that it reaches zero where the 2^27 output index of the band does.
  function automatic longint unsigned skipped_index(input int band, input logic [15:0] epochs);
    longint value = longint'(epochs);
    if (epochs >= 16'd65528)
      value -= 65536;
    return longint'(value * SAMPLES[band]);
  endfunction

  // Tick the reference every four cycles up to epoch resume_at. The streams
  // deliver nothing meanwhile, and the band index counters are given the
  // values that the skipped epochs would have left, so both bands stay
  // running and go on at the first sample of epoch resume_at.
  task automatic skip_epochs(input logic [15:0] resume_at);
    logic [15:0] skipped[2];
    note($sformatf("  skipping from epoch %0d to epoch %0d", epoch_number, resume_at));
    set_drops_at_epoch_end(1_000_000_000);
    while (epoch_number != resume_at - 16'd1) begin
      next_tick = cycle + 2;
      repeat (4) @(posedge clk);
      #1;
    end

    skipped[0] = resume_at - dut.g_band[0].u_control.restart_epoch;
    skipped[1] = resume_at - dut.g_band[1].u_control.restart_epoch;
    dut.g_band[0].u_control.index_epochs = skipped[0];
    dut.g_band[1].u_control.index_epochs = skipped[1];
    dut.g_band[0].u_band.input_index     = skipped_index(0, skipped[0]);
    dut.g_band[1].u_band.input_index     = skipped_index(1, skipped[1]);
    set_drops_at_epoch_end(0);
    note($sformatf("  resumed at epoch %0d, %0d epochs after the L1 restart and %0d after the L2 restart",
                   epoch_number, skipped[0], skipped[1]));
  endtask

  // Capture and search with the default settings, reported as one line
  task automatic capture_and_report(input logic [27:0] mask, input logic [15:0] epoch);
    int errors_before = errors;
    capture_and_check(mask, epoch, defaults);
    wrap_check(errors == errors_before, $sformatf("capture at epoch %0d: snapshots, results and CLIP_COUNT", epoch));
  endtask

  // Both bands running and no event after a skip
  task automatic check_after_skip(input string what);
    logic [31:0] events;
    wait_cycles(2000);
    read_register(REG_EVENTS, events);
    wrap_check(dut.band_state[0] == BAND_RUNNING && dut.band_state[1] == BAND_RUNNING && events == 32'd0,
               $sformatf("both bands running with EVENTS 0x%08h %s", events, what));
  endtask

  initial begin
    defaults = '{num_bins: 6'd41, doppler_first: -32'sd20971520, doppler_step: 32'd1048576,
                 pow_shift: capraia_tables_pkg::POW_SHIFT_DEFAULT, sched_fwd: capraia_tables_pkg::SCHED_FWD_DEFAULT,
                 sched_inv: capraia_tables_pkg::SCHED_INV_DEFAULT};
    custom   = '{num_bins: 6'd7, doppler_first: 32'hFFF0_1234, doppler_step: 32'h0002_0056,
                 pow_shift: 5'd11, sched_fwd: 12'h5A6, sched_inv: 12'h3C9};
    for (int slot = 0; slot < 28; slot++)
      gain_of[slot] = int'(capraia_tables_pkg::GAIN_DEFAULT);

    // Give the asynchronous reset a falling edge, as the divided clock has no edges during reset
    note("reset");
    #1 reset_n = 1'b0;
    wait_cycles(10);
    @(posedge clk);
    #1 reset_n = 1'b1;

    // ------------------------------------------------------------------
    note("test 1: register reset values");
    check_reset_values();
    read_register(REG_EPOCH, data);
    check(data[15:0] == epoch_number || data[15:0] == epoch_number - 16'd1, "EPOCH does not show the reference epoch");

    // ------------------------------------------------------------------
    note("test 2: read, write, W1C and address errors");
    write_register(REG_SCRATCH, 32'hDEAD_BEEF);
    expect_register(REG_SCRATCH, 32'hDEAD_BEEF);
    count = window_accesses;
    write_register(REG_EXTERNAL_BASE + 12'd2, 32'h8765_4321);
    write_register(REG_EXTERNAL_BASE + 12'd7, 32'h0BAD_F00D);
    expect_register(REG_EXTERNAL_BASE + 12'd2, 32'h8765_4321);
    expect_register(REG_EXTERNAL_BASE + 12'd7, 32'h0BAD_F00D);
    write_register(REG_EXTERNAL_BASE + 12'd8, 32'h1111_1111, STATUS_ADDRESS);
    read_register(REG_EXTERNAL_BASE + 12'd15, data, STATUS_ADDRESS);
    check(data == 32'd0, "window error reads nonzero");
    check(window_accesses == count + 6, $sformatf("%0d window selects for 6 accesses", window_accesses - count));
    begin
      automatic logic [11:0] read_only[] = '{REG_ID, REG_VERSION, REG_STATUS, REG_EPOCH, REG_RESTART_EPOCH,
                                             REG_CAPTURE_EPOCH, REG_RESULT_COUNT, REG_RESULT_HEAD, REG_RESULT_PEAK,
                                             REG_RESULT_POSITION, REG_RESULT_NOISE_LO, REG_RESULT_NOISE_HI,
                                             REG_LINK_L1, REG_LINK_COUNTS_L1, REG_LINK_L2, REG_LINK_COUNTS_L2,
                                             REG_SNAP_DATA, REG_CLIP_COUNT_BASE, REG_CLIP_COUNT_BASE + 12'd27};
      automatic logic [11:0] unlisted[] = '{12'h00A, 12'h00F, 12'h01B, 12'h027, 12'h035, 12'h042, 12'h04F,
                                            12'h060, 12'h1BC, 12'h1C0,
                                            12'h0FF, 12'h170, 12'h17F, 12'h19C, 12'h1FF, 12'h800, 12'hFFF};
      foreach (read_only[index])
        write_register(read_only[index], 32'hFFFF_FFFF, STATUS_ADDRESS);
      expect_register(REG_ID, 32'h4341_5051);
      expect_register(REG_LINK_COUNTS_L1, 32'd0);
      foreach (unlisted[index]) begin
        write_register(unlisted[index], 32'h5555_AAAA, STATUS_ADDRESS);
        read_register(unlisted[index], data, STATUS_ADDRESS);
        check(data == 32'd0, $sformatf("unlisted address 0x%03h reads 0x%08h", unlisted[index], data));
      end
    end

    // Field widths
    write_register(REG_NUM_BINS, 32'hFFFF_FFFF);
    expect_register(REG_NUM_BINS, 32'h3F);
    write_register(REG_POW_SHIFT, 32'hFFFF_FFFF);
    expect_register(REG_POW_SHIFT, 32'h1F);
    write_register(REG_SNAP_ADDRESS, 32'hFFFF_FFFF);
    expect_register(REG_SNAP_ADDRESS, 32'h001F_1FFF);
    write_register(REG_SLOT_BASE + 12'(4 * 5 + SLOT_BIAS_DELAY), 32'hFFFF_FFFF);
    expect_register(REG_SLOT_BASE + 12'(4 * 5 + SLOT_BIAS_DELAY), 32'h3FFF);
    write_register(REG_SLOT_BASE + 12'(4 * 5 + SLOT_GAIN), 32'hFFFF_FFFF);
    expect_register(REG_SLOT_BASE + 12'(4 * 5 + SLOT_GAIN), 32'hF);
    write_register(REG_BIN_MAP_BASE + 12'd5, 32'hFFFF_FFFF);
    expect_register(REG_BIN_MAP_BASE + 12'd5, 32'h3F);
    set_search(defaults, 28'h0FF_FFFF);
    write_register(REG_SNAP_ADDRESS, 32'd0);

    // Every slot word holds its own value
    for (int slot = 0; slot < 28; slot++) begin
      write_register(REG_SLOT_BASE + 12'(4 * slot + SLOT_FREQ), 32'h0100_0000 * slot + 32'h11);
      write_register(REG_SLOT_BASE + 12'(4 * slot + SLOT_BIAS_PHASE), 32'h0200_0000 * slot + 32'h22);
      write_register(REG_SLOT_BASE + 12'(4 * slot + SLOT_BIAS_DELAY), 32'(100 * slot + 3));
      write_register(REG_SLOT_BASE + 12'(4 * slot + SLOT_GAIN), 32'(capraia_tables_pkg::GAIN_DEFAULT));
      write_register(REG_BIN_MAP_BASE + 12'(slot), 32'(slot + 20));
    end
    for (int slot = 0; slot < 28; slot++) begin
      expect_register(REG_SLOT_BASE + 12'(4 * slot + SLOT_FREQ), 32'h0100_0000 * slot + 32'h11);
      expect_register(REG_SLOT_BASE + 12'(4 * slot + SLOT_BIAS_PHASE), 32'h0200_0000 * slot + 32'h22);
      expect_register(REG_SLOT_BASE + 12'(4 * slot + SLOT_BIAS_DELAY), 32'(100 * slot + 3));
      expect_register(REG_SLOT_BASE + 12'(4 * slot + SLOT_GAIN), 32'(capraia_tables_pkg::GAIN_DEFAULT));
      expect_register(REG_BIN_MAP_BASE + 12'(slot), 32'(slot + 20));
    end

    // Epoch alignment is passed on once per write
    count = align_pulses;
    write_register(REG_EPOCH_ALIGN, 32'h0000_0003);
    wait_cycles(4);
    check(align_pulses == count + 1 && align_cycles_seen == 3'd3, "EPOCH_ALIGN write gave no alignment request");
    expect_register(REG_EPOCH_ALIGN, 32'd3);

    // W1C keeps a flag until a one is written to it
    pulse(LINK_MARGIN_LOW, 0);
    pulse(LINK_CAPTURE_CHANGED, 1);
    wait_cycles(4);
    expect_register(REG_EVENTS, 32'h0000_1008);
    write_register(REG_EVENTS, 32'h0000_0000);
    expect_register(REG_EVENTS, 32'h0000_1008);
    write_register(REG_EVENTS, 32'h0000_0008);
    expect_register(REG_EVENTS, 32'h0000_1000);
    write_register(REG_EVENTS, 32'hFFFF_FFFF);
    expect_register(REG_EVENTS, 32'h0000_0000);

    // A W1C write never clears a flag set in the same cycle. The request rises at
    // the fifth cfg edge from here and is performed two engine cycles later.
    count = 0;
    for (int offset = -7; offset <= 3; offset++) begin
      automatic bit expected;
      automatic string when;
      clear_edge_seen = 1'b0;
      fork
        access(1'b1, REG_EVENTS, 32'h0000_0008, data, status, 4);
        begin
          cfg_edge();
          repeat (10 + offset) @(posedge clk);
          #1 link_margin_low[0] = 1'b1;
          @(posedge clk);
          #1 link_margin_low[0] = 1'b0;
        end
      join
      wait_cycles(8);
      read_register(REG_EVENTS, data);

      // Only a flag that reached the register before the clearing edge may be cleared
      expected = !(clear_edge_flag && !clear_edge_set);
      check(clear_edge_seen, "no clearing edge seen");
      check(data[3] == expected, $sformatf("flag event %0d cycles from its W1C clear: flag %0d, expected %0d",
                                           offset, data[3], expected));
      if (clear_edge_set)
        count++;
      when = clear_edge_set ? "with the clear" : clear_edge_flag ? "before it" : "after it";
      note($sformatf("  event %0d cycles from the clear, set %s: flag %0d", offset, when, data[3]));
      write_register(REG_EVENTS, 32'hFFFF_FFFF);
    end
    check(count > 0, "no flag set met its W1C clear in the same cycle");

    // ------------------------------------------------------------------
    note("test 3: bands restart only at even epochs");
    read_register(REG_STATUS, data);
    check(data[3:0] == 4'd0, "bands are not held before training");
    write_register(REG_CAPTURE, 32'(epoch_number + 16'd4), STATUS_REJECTED);

    // Let training finish just before an odd epoch reaches the bands
    while (epoch_number[0] != 1'b0)
      wait_tick();
    wait_cycles(EPOCH_CYCLES - TRAIN_CYCLES - 300);
    note($sformatf("training both receivers before epoch %0d", epoch_number + 16'd1));
    train_kick[0]++;
    train_kick[1]++;
    wait_band_state(0, BAND_ARMED, TRAIN_CYCLES + 100, "L1 armed");
    wait_band_state(1, BAND_ARMED, TRAIN_CYCLES + 100, "L2 armed");
    now = epoch_number;
    check(now[0] == 1'b0, "armed after the odd epoch began");
    wait_both_running(3 * EPOCH_CYCLES);
    read_register(REG_RESTART_EPOCH, data);
    check(data == {now + 16'd2, now + 16'd2},
          $sformatf("restart epochs 0x%08h, expected both %0d", data, now + 16'd2));
    read_register(REG_STATUS, data);
    check(data[3:0] == 4'b1010 && data[11:8] == 4'hF, $sformatf("STATUS 0x%08h after the restart", data));
    check(restarts[0] == 1 && restarts[1] == 1, "each band restarted once");

    // ------------------------------------------------------------------
    note("test 4: slot settings take effect only at a restart");
    write_register(REG_SLOT_BASE + 12'(4 * 2 + SLOT_FREQ), 32'hCAFE_0002);
    write_register(REG_SLOT_BASE + 12'(4 * 2 + SLOT_BIAS_PHASE), 32'hBEEF_0002);
    write_register(REG_SLOT_BASE + 12'(4 * 2 + SLOT_BIAS_DELAY), 32'h0000_1234);
    write_register(REG_BIN_MAP_BASE + 12'd2, 32'd33);
    write_register(REG_SCHED_CHAN_L1, 32'h15);
    write_register(REG_SLOT_BASE + 12'(4 * 16 + SLOT_FREQ), 32'hCAFE_0016);
    wait_tick();
    wait_tick();
    wait_tick();
    check(dut.g_band[0].u_band.freq[2] == 32'h0200_0011, "L1 slot 2 frequency changed without a restart");
    check(dut.g_band[0].u_band.bias_phase[2] == 32'h0400_0022, "L1 slot 2 bias phase changed without a restart");
    check(dut.g_band[0].u_band.bias_delay[2] == 14'd203, "L1 slot 2 bias delay changed without a restart");
    check(dut.g_band[0].u_band.bin_map[2] == 6'd22, "L1 slot 2 bin changed without a restart");
    check(dut.g_band[0].u_band.sched_chan == capraia_tables_pkg::SCHED_CHAN_L1_DEFAULT,
          "L1 schedule changed without a restart");
    count = restarts[0];
    now = last_restart[0];
    write_register(REG_CONTROL, 32'(1 << CONTROL_RESTART_L1));
    read_register(REG_STATUS, data);
    check(data[1:0] == 2'd1 && data[3:2] == 2'd2, $sformatf("STATUS 0x%08h after the L1 restart request", data));
    wait_band_state(0, BAND_RUNNING, 3 * EPOCH_CYCLES, "L1 running after the restart request");
    wait_cycles(4);
    check(restarts[0] == count + 1 && restarts[1] == 1, "only L1 restarted");
    check(dut.g_band[0].u_band.restart_freq[2] == 32'hCAFE_0002, "L1 slot 2 frequency not loaded at the restart");
    check(dut.g_band[0].u_band.restart_bias_phase[2] == 32'hBEEF_0002, "L1 bias phase not loaded at the restart");
    check(dut.g_band[0].u_band.restart_bias_delay[2] == 14'h1234, "L1 bias delay not loaded at the restart");
    check(dut.g_band[0].u_band.restart_bin_map[2] == 6'd33, "L1 bin map not loaded at the restart");
    check(dut.g_band[0].u_band.restart_sched_chan == 6'h15, "L1 schedule not loaded at the restart");
    check(dut.g_band[1].u_band.freq[2] == 32'h1000_0011, "L2 slot 16 frequency changed with the L1 restart");
    read_register(REG_RESTART_EPOCH, data);
    check(data[15:0] != now && data[31:16] == now && !data[0], $sformatf("restart epochs 0x%08h", data));

    // ------------------------------------------------------------------
    note("test 5: CAPTURE rules, capture and search");
    now = epoch_number;
    write_register(REG_CAPTURE, 32'(now + 16'd1), STATUS_REJECTED);
    write_register(REG_CAPTURE, 32'(now), STATUS_REJECTED);
    write_register(REG_CAPTURE, 32'(now - 16'd5), STATUS_REJECTED);
    write_register(REG_CAPTURE, 32'(now + 16'h8000), STATUS_REJECTED);
    read_register(REG_STATUS, data);
    check(data[6:4] == 3'd0, "a rejected CAPTURE started the scheduler");

    // Overflow flag from the L1 datapath
    count = trigger_pulses;
    overflow_kick[0]++;
    wait_cycles(20);
    expect_register(REG_OVERFLOW, 32'h0000_0002);
    check(trigger_pulses == count + 1, "channel FFT overflow gave no trigger");
    write_register(REG_OVERFLOW, 32'h0000_0002);
    expect_register(REG_OVERFLOW, 32'h0000_0000);

    gain_of[3]  = 2;
    gain_of[19] = 7;
    write_register(REG_SLOT_BASE + 12'(4 * 3 + SLOT_GAIN), 32'd2);
    write_register(REG_SLOT_BASE + 12'(4 * 19 + SLOT_GAIN), 32'd7);
    set_search(custom, 28'h808_6109);
    write_register(REG_RESULT_POP, 32'd0);
    now = epoch_number;
    capture_at = now + 16'd3;
    write_register(REG_CAPTURE, 32'(capture_at));
    expect_register(REG_CAPTURE_EPOCH, 32'(capture_at));
    read_register(REG_STATUS, data);
    check(data[6:4] == 3'd1 && data[31:16] == capture_at, $sformatf("STATUS 0x%08h after CAPTURE", data));
    write_register(REG_CAPTURE, 32'(capture_at + 16'd5), STATUS_BUSY);
    write_register(REG_SNAP_ADDRESS, 32'h0003_0100);
    read_register(REG_SNAP_DATA, data, STATUS_BUSY);
    expect_register(REG_SNAP_ADDRESS, 32'h0003_0100);

    // Settings written after CAPTURE leave this capture and search unchanged
    write_register(REG_NUM_BINS, 32'd9);
    write_register(REG_POW_SHIFT, 32'd3);
    write_register(REG_SLOT_BASE + 12'(4 * 0 + SLOT_GAIN), 32'd9);
    wait_scheduler(3'd2, 5 * EPOCH_CYCLES, "capturing");
    wait_scheduler(3'd3, 5 * EPOCH_CYCLES, "searching");
    read_register(REG_SNAP_DATA, data, STATUS_BUSY);
    expect_register(REG_SNAP_ADDRESS, 32'h0003_0100);
    write_register(REG_CAPTURE, 32'(epoch_number + 16'd5), STATUS_BUSY);
    capture_and_check(28'h808_6109, capture_at, custom);
    check(start_gaps == 0, $sformatf("%0d cycles with the correlator ready and no start", start_gaps));
    read_register(REG_REQUANT_FLAGS, data);
    begin
      automatic logic [27:0] clipped = '0;
      for (int slot = 0; slot < 28; slot++)
        if (28'h808_6109 >> slot & 1)
          clipped[slot] = stub_slot_clips(capture_at[7:0], slot, gain_of[slot]);
      check(data == 32'(clipped), $sformatf("REQUANT_FLAGS 0x%08h, expected 0x%08h", data, clipped));
    end
    expect_register(REG_OVERFLOW, 32'h0200_0000);
    write_register(REG_OVERFLOW, 32'hFFFF_FFFF);
    write_register(REG_REQUANT_FLAGS, 32'hFFFF_FFFF);

    // Snapshot reads past the end read as zero and the address wraps
    write_register(REG_SNAP_ADDRESS, 32'h0000_17FE);
    read_register(REG_SNAP_DATA, data);
    check(data[31:16] == 16'd0 && data[7:0] == stub_byte(capture_at[7:0], 0, 6142, gain_of[0]),
          $sformatf("read across the end gave 0x%08h", data));
    expect_register(REG_SNAP_ADDRESS, 32'd2);
    write_register(REG_SNAP_ADDRESS, 32'h0000_1900);
    read_register(REG_SNAP_DATA, data);
    check(data == 32'd0, "read past the end is not zero");
    write_register(REG_SNAP_ADDRESS, 32'h001E_0000);
    read_register(REG_SNAP_DATA, data);
    check(data == 32'd0, "read of slot 30 is not zero");
    write_register(REG_SNAP_ADDRESS, 32'h000E_0010);
    read_register(REG_SNAP_DATA, data);
    expect_register(REG_SNAP_ADDRESS, 32'h000E_0014);
    gain_of[0] = 9;
    set_search(defaults, 28'h0FF_FFFF);

    // ------------------------------------------------------------------
    note("test 6: CAPTURE written as an epoch passes");
    begin
      bit seen_on_tick = 1'b0;
      bit seen_before_tick = 1'b0;
      bit full_run_done = 1'b0;
      longint delay;
      longint synced;
      write_register(REG_SLOT_MASK, 32'h0000_8002);

      // Measure the cycles from a cfg edge to the evaluation of a CAPTURE issued there
      cfg_edge();
      synced = cycle;
      access(1'b1, REG_CAPTURE, 32'(epoch_number + 16'd1), data, status);
      delay = capture_eval_cycle - synced;
      note($sformatf("  CAPTURE is evaluated %0d cycles after the cfg edge before its request", delay));

      for (int shift = -2; shift <= 3; shift++) begin
        automatic logic [15:0] requested;
        automatic longint natural;
        automatic longint tick_at;
        wait_tick();
        natural = last_tick + EPOCH_CYCLES;

        // Only lengthen epochs, as EPOCH_ALIGN does, so the streams never slip
        next_tick = natural + 100;
        while (cycle < natural + 80)
          @(posedge clk);
        cfg_edge();
        synced    = cycle;
        tick_at   = synced + delay + shift;
        next_tick = tick_at;
        requested = epoch_number + 16'd2;
        access(1'b1, REG_CAPTURE, 32'(requested), data, status);
        check(capture_eval_cycle + shift == tick_at, "evaluation cycle not where the testbench placed it");
        check(status == (($signed(requested - capture_eval_epoch) >= 16'sd2) ? STATUS_OK : STATUS_REJECTED),
              $sformatf("CAPTURE %0d evaluated at epoch %0d answered %0d", requested, capture_eval_epoch, status));
        note($sformatf("  CAPTURE %0d evaluated %0d cycles from the tick, at epoch %0d: %s", requested,
                       capture_eval_cycle - tick_at, capture_eval_epoch, status == STATUS_OK ? "accepted" : "rejected"));
        if (capture_eval_tick) begin
          seen_on_tick = 1'b1;
          check(status == STATUS_REJECTED, "CAPTURE of epoch now + 1 accepted in the tick cycle");
        end
        if (status == STATUS_OK && capture_eval_cycle + 1 == tick_at) begin
          seen_before_tick = 1'b1;
          if (!full_run_done) begin
            full_run_done = 1'b1;
            capture_and_check(28'h000_8002, requested, defaults);
          end
        end else if (status == STATUS_OK) begin
          write_register(REG_CONTROL, 32'(1 << CONTROL_ABORT));
          wait_scheduler(3'd0, EPOCH_CYCLES, "abort");
        end
      end
      check(seen_on_tick, "no CAPTURE was evaluated in the cycle of an epoch tick");
      check(seen_before_tick && full_run_done, "no CAPTURE was accepted in the cycle before an epoch tick");
    end
    check(restarts[0] == 2 && restarts[1] == 1, "a band restarted during the CAPTURE tests");

    // ------------------------------------------------------------------
    note("test 7: index slip, bridge overflow and receiver slip");
    write_register(REG_EVENTS, 32'hFFFF_FFFF);
    count = retrain_pulses[0];
    wait_tick();
    wait_cycles(1000);
    drop_amount[0] = 3;
    drop_kick[0]++;
    wait_band_state(0, BAND_HELD, 2 * EPOCH_CYCLES, "L1 held after dropped samples");
    check(dut.band_state[1] == BAND_RUNNING, "L2 left running on an L1 slip");
    wait_cycles(10);
    check(retrain_pulses[0] == count + 1, "no retrain request after the slip");
    expect_register(REG_EVENTS, 32'h0000_0002);
    expect_register(REG_LINK_COUNTS_L1, 32'h0001_0000);
    write_register(REG_CAPTURE, 32'(epoch_number + 16'd3), STATUS_REJECTED);
    wait_band_state(0, BAND_RUNNING, 4 * EPOCH_CYCLES, "L1 running after the slip");
    read_register(REG_RESTART_EPOCH, data);
    check(!data[0] && data[15:0] == last_restart[0], $sformatf("L1 restart epoch 0x%08h after the slip", data));

    count = retrain_pulses[1];
    pulse(LINK_OVERFLOW, 1);
    wait_cycles(4);
    check(dut.band_state[1] == BAND_HELD && retrain_pulses[1] == count + 1, "L2 not held after a bridge overflow");
    expect_register(REG_EVENTS, 32'h0000_0402);
    pulse(LINK_SLIP, 0);
    wait_cycles(4);
    expect_register(REG_EVENTS, 32'h0000_0402);
    expect_register(REG_LINK_COUNTS_L1, 32'h0002_0000);
    wait_both_running(4 * EPOCH_CYCLES);
    write_register(REG_EVENTS, 32'hFFFF_FFFF);

    // ------------------------------------------------------------------
    note("test 8: clock loss during a capture, recapture at a common epoch");
    begin
      automatic logic [15:0] first_epoch;
      automatic logic [15:0] second_epoch;
      automatic bit saw_recapture = 1'b0;
      write_register(REG_SLOT_MASK, 32'h0001_0004);
      first_epoch = epoch_number + 16'd2;
      write_register(REG_CAPTURE, 32'(first_epoch));
      wait_scheduler(3'd2, 4 * EPOCH_CYCLES, "capturing");
      @(posedge clk iff dut.g_band[1].u_band.capturing);
      wait_cycles(2000);
      note("  L2 clock lost");
      #1 link_clock_lost[1] = 1'b1;
      wait_cycles(5000);
      read_register(REG_STATUS, data);
      saw_recapture = data[6:4] == 3'd4;
      check(saw_recapture, $sformatf("STATUS 0x%08h during the loss, expected recapture wait", data));
      check(data[10] && !data[11], "clock alive bits wrong during the loss");
      #1 link_clock_lost[1] = 1'b0;
      note("  L2 clock back");
      wait_band_state(1, BAND_RUNNING, 4 * EPOCH_CYCLES, "L2 running after the loss");
      wait_scheduler(3'd1, EPOCH_CYCLES, "waiting for the new epoch");
      read_register(REG_CAPTURE_EPOCH, data);
      second_epoch = data[15:0];
      read_register(REG_RESTART_EPOCH, data);
      check($signed(second_epoch - first_epoch) > 0, "recapture epoch not after the first");
      check($signed(second_epoch - data[31:16]) >= 2 && $signed(second_epoch - data[15:0]) >= 2,
            "recapture epoch less than 2 after a restart epoch");
      note($sformatf("  recapture at epoch %0d after %0d", second_epoch, first_epoch));
      capture_and_check(28'h001_0004, second_epoch, defaults);
      expect_register(REG_EVENTS, 32'h0000_2100);
      expect_register(REG_LINK_COUNTS_L2, 32'h0000_0001);
      write_register(REG_EVENTS, 32'hFFFF_FFFF);
    end

    // ------------------------------------------------------------------
    note("test 9: clock loss during a search");
    begin
      automatic logic [15:0] epoch_searched;
      write_register(REG_SLOT_MASK, 32'h0C00_3FFF);
      epoch_searched = epoch_number + 16'd2;
      write_register(REG_CAPTURE, 32'(epoch_searched));
      wait_scheduler(3'd3, 6 * EPOCH_CYCLES, "searching");
      #1 link_clock_lost[0] = 1'b1;
      note("  L1 clock lost");
      read_register(REG_SNAP_DATA, data, STATUS_BUSY);
      wait_cycles(3000);
      #1 link_clock_lost[0] = 1'b0;
      read_register(REG_STATUS, data);
      check(data[6:4] == 3'd3 || data[6:4] == 3'd0, $sformatf("STATUS 0x%08h after a loss during the search", data));
      capture_and_check(28'hC00_3FFF, epoch_searched, defaults);
      expect_register(REG_EVENTS, 32'h0000_0001);
      write_register(REG_EVENTS, 32'hFFFF_FFFF);
      wait_both_running(4 * EPOCH_CYCLES);
    end

    // ------------------------------------------------------------------
    note("test 10: soft reset, and an access in the first cycle after it");
    write_register(REG_SCRATCH, 32'h0000_1234);
    restarts_before = restarts;
    write_register(REG_CONTROL, 32'(1 << CONTROL_SOFT_RESET));
    @(negedge reset_n);
    check(soft_reset_cycle > 0, "no soft reset pulse");

    // Hold a request through the reset, it must be answered only after
    @(posedge clk);
    #1;
    reg_request = 1'b1;
    reg_write   = 1'b0;
    reg_address = REG_ID;
    while (!reset_n) begin
      @(posedge clk);
      check(!reg_acknowledge, "acknowledge during reset");
    end
    cfg_edge();
    count = 0;
    while (!reg_acknowledge && count < 10) begin
      cfg_edge();
      count++;
    end
    check(reg_acknowledge && reg_read_data == 32'h4341_5051 && reg_status == STATUS_OK,
          $sformatf("first access after the soft reset gave 0x%08h status %0d after %0d edges", reg_read_data,
                    reg_status, count));
    #1 reg_request = 1'b0;
    cfg_edge();
    cfg_edge();
    expect_register(REG_SCRATCH, 32'd0);
    read_register(REG_STATUS, data);
    check(data[6:4] == 3'd0, $sformatf("STATUS 0x%08h after the soft reset", data));
    for (int band = 0; band < 2; band++)
      check(data[2 * band +: 2] == 2'd1 || (data[2 * band +: 2] == 2'd2 && restarts[band] > restarts_before[band]),
            $sformatf("band %0d state %0d after the soft reset", band, data[2 * band +: 2]));

    // ------------------------------------------------------------------
    note("test 11: engine reset in mid-search and mid-access");
    wait_both_running(4 * EPOCH_CYCLES);
    write_register(REG_SLOT_MASK, 32'h0FFF_FFFF);
    write_register(REG_CAPTURE, 32'(epoch_number + 16'd2));
    wait_scheduler(3'd3, 6 * EPOCH_CYCLES, "searching");
    note("  reset during the search, with a write acknowledged and its request still high");
    cfg_edge();
    #1;
    reg_request    = 1'b1;
    reg_write      = 1'b1;
    reg_address    = REG_SCRATCH;
    reg_write_data = 32'h7777_7777;
    do cfg_edge(); while (!reg_acknowledge);
    @(posedge clk);
    #1 reset_n = 1'b0;
    wait_cycles(5);
    check(!reg_acknowledge, "acknowledge during reset");
    #1 reg_request = 1'b0;
    @(posedge clk);
    #1 reset_n = 1'b1;
    note("  reset released");

    // First cfg edge after the reset ends
    @(posedge cfg_clk iff (cfg_enable && reset_n));
    #1;
    reg_request = 1'b1;
    reg_write   = 1'b0;
    reg_address = REG_RESULT_COUNT;
    count = 0;
    do begin
      cfg_edge();
      count++;
    end while (!reg_acknowledge && count < 10);
    check(reg_acknowledge && reg_read_data == 32'd0 && reg_status == STATUS_OK,
          "access in the first cycle after the engine reset failed");
    #1 reg_request = 1'b0;
    cfg_edge();
    cfg_edge();
    expect_register(REG_SCRATCH, 32'd0);
    read_register(REG_STATUS, data);
    check(data[6:4] == 3'd0, "scheduler not idle after the reset");

    note("  recovering");

    // Recover and search again
    wait_both_running(4 * EPOCH_CYCLES);
    for (int slot = 0; slot < 28; slot++)
      gain_of[slot] = int'(capraia_tables_pkg::GAIN_DEFAULT);
    write_register(REG_SLOT_MASK, 32'h0000_4001);
    capture_at = epoch_number + 16'd2;
    write_register(REG_CAPTURE, 32'(capture_at));
    capture_and_check(28'h000_4001, capture_at, defaults);

    // ------------------------------------------------------------------
    note("test 12: captures and a recapture after the epoch number has wrapped");
    begin
      automatic logic [27:0] mask = 28'h000_4001;
      automatic logic [15:0] restart_l1;
      automatic logic [15:0] restart_l2;
      automatic logic [15:0] running_epoch;
      automatic logic [15:0] expected_epoch;
      automatic logic [15:0] outside[] = '{16'd1, 16'd0, 16'hFFFF, 16'd32768};

      write_register(REG_SLOT_MASK, 32'(mask));
      write_register(REG_EVENTS, 32'hFFFF_FFFF);
      read_register(REG_RESTART_EPOCH, data);
      restart_l1 = data[15:0];

      // Recapture with L1 running for 40,000 epochs and L2 restarted
      note("  recapture after an L2 restart, with L1 40,000 epochs after its restart");
      skip_epochs(restart_l1 + 16'd40000);
      check_after_skip("40,000 epochs after the restart");
      capture_at = epoch_number + 16'd2;
      access(1'b1, REG_CAPTURE, 32'(capture_at), data, status);
      wrap_check(status == STATUS_OK, $sformatf("CAPTURE %0d at epoch %0d answered %0d, expected OK", capture_at,
                                                capture_eval_epoch, status));
      write_register(REG_CONTROL, 32'(1 << CONTROL_RESTART_L2));
      read_register(REG_STATUS, data);
      wrap_check(data[6:4] == 3'd4, $sformatf("STATUS 0x%08h after the L2 restart, expected recapture wait", data));
      wait_band_state(1, BAND_RUNNING, 4 * EPOCH_CYCLES, "L2 running after its restart");
      running_epoch = epoch_number;
      wait_scheduler(3'd1, EPOCH_CYCLES, "waiting for the recapture epoch");
      read_register(REG_RESTART_EPOCH, data);
      restart_l2 = data[31:16];
      wrap_check(data[15:0] == restart_l1, $sformatf("L1 restart epoch %0d, expected %0d", data[15:0], restart_l1));
      expected_epoch = running_epoch + 16'd2;
      if ($signed(restart_l2 + 16'd2 - expected_epoch) > 0)
        expected_epoch = restart_l2 + 16'd2;
      read_register(REG_CAPTURE_EPOCH, data);
      wrap_check(data[15:0] == expected_epoch,
                 $sformatf("recapture epoch %0d, expected %0d (both bands running at epoch %0d, L2 restart %0d)",
                           data[15:0], expected_epoch, running_epoch, restart_l2));
      if (data[15:0] == expected_epoch) begin
        capture_and_report(mask, expected_epoch);
      end else begin
        write_register(REG_CONTROL, 32'(1 << CONTROL_ABORT));
        wait_scheduler(3'd0, EPOCH_CYCLES, "abort of the recapture");
      end
      read_register(REG_EVENTS, data);
      wrap_check(data == 32'h0000_2000, $sformatf("EVENTS 0x%08h after the recapture, expected 0x00002000", data));
      write_register(REG_EVENTS, 32'hFFFF_FFFF);

      // CAPTURE with E - R of L1 equal to 0 and to 1 modulo 65,536
      for (int residue = 0; residue < 2; residue++) begin
        note($sformatf("  CAPTURE with E - R = %0d modulo 65,536 for L1, 65,534 epochs after its restart", residue));
        skip_epochs(restart_l1 + 16'd65534);
        check_after_skip("65,534 epochs after the restart");
        now = epoch_number;

        // E outside 2 to 32,767 epochs ahead is still REJECTED, and the far end is accepted
        foreach (outside[index]) begin
          access(1'b1, REG_CAPTURE, 32'(now + outside[index]), data, status);
          wrap_check(status == STATUS_REJECTED, $sformatf("CAPTURE EPOCH + %0d (modulo 65,536) answered %0d, expected REJECTED",
                                                          outside[index], status));
        end
        if (residue == 0) begin
          access(1'b1, REG_CAPTURE, 32'(now + 16'd32767), data, status);
          wrap_check(status == STATUS_OK, $sformatf("CAPTURE EPOCH + 32767 answered %0d, expected OK", status));
          write_register(REG_CONTROL, 32'(1 << CONTROL_ABORT));
          wait_scheduler(3'd0, EPOCH_CYCLES, "abort of the far capture");
        end

        capture_at = now + 16'd2 + 16'(residue);
        access(1'b1, REG_CAPTURE, 32'(capture_at), data, status);
        wrap_check(status == STATUS_OK && capture_eval_epoch == now,
                   $sformatf("CAPTURE %0d at epoch %0d (L1 restart %0d) answered %0d, expected OK", capture_at,
                             capture_eval_epoch, restart_l1, status));
        if (status == STATUS_OK) begin
          expect_register(REG_CAPTURE_EPOCH, 32'(capture_at));
          capture_and_report(mask, capture_at);
        end
      end
    end

    // ------------------------------------------------------------------
    check(capture_starts >= captures_checked,
          $sformatf("%0d capture_start pulses for %0d captures", capture_starts, captures_checked));
    note($sformatf("%0d capture_start pulses, %0d captures checked", capture_starts, captures_checked));
    $display("engine_tb: %0d checks, %0d failures, %0d restarts L1, %0d restarts L2, %0d cycles",
             checks, errors, restarts[0], restarts[1], cycle);
    $display("engine_tb: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "engine_tb: FAILED");
    $display("engine_tb: PASSED");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(CLK_PERIOD * 200.0 * EPOCH_CYCLES);
    $fatal(1, "engine_tb: timeout at cycle %0d", cycle);
  end

endmodule
