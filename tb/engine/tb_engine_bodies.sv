// Engine register port record for comparing wrapper bodies

`timescale 1ns / 1ps

// The testbench has its own front ends and receivers instead of the engine
// harness, because Icarus cannot compile the harness and a flat netlist has
// none of the internal signals that the harness monitors.
module tb_engine_bodies;

  import capraia_pkg::*;

  localparam string TB_NAME = "engine_bodies_tb";

  localparam real CLK_PERIOD   = 18.518;
  localparam int  EPOCH_CYCLES = 54000;
  localparam int  FIRST_TICK   = 1000;
  localparam int  TRAIN_CYCLES = 3000;
  localparam int  ACK_TIMEOUT  = 4000;

  // Captured slots, one in each band
  localparam int SLOT_L1 = 2;
  localparam int SLOT_L2 = 16;

  localparam logic [11:0] FREQ_L1 = REG_SLOT_BASE + 12'(4 * SLOT_L1 + SLOT_FREQ);
  localparam logic [11:0] FREQ_L2 = REG_SLOT_BASE + 12'(4 * SLOT_L2 + SLOT_FREQ);
  localparam logic [11:0] GAIN_L1 = REG_SLOT_BASE + 12'(4 * SLOT_L1 + SLOT_GAIN);
  localparam logic [11:0] GAIN_L2 = REG_SLOT_BASE + 12'(4 * SLOT_L2 + SLOT_GAIN);

  // Engine ports
  logic             clk = 1'b0;
  logic             reset_n = 1'b1;
  logic             test_enable = 1'b0;
  logic [1:0]       sample_valid = '0;
  logic [1:0][7:0]  sample_i = '0;
  logic [1:0][7:0]  sample_q = '0;
  logic [1:0]       sample_epoch = '0;
  logic [1:0][15:0] sample_epoch_number = '0;
  logic [1:0]       link_trained = '0;
  logic [1:0]       link_clock_lost = '0;
  logic [1:0]       link_overflow = '0;
  logic [1:0]       link_slip = '0;
  logic [1:0]       link_margin_low = '0;
  logic [1:0]       link_capture_changed = '0;
  logic [1:0][31:0] link_status = {32'h89AB_CDE3, 32'h1234_5673};
  logic [1:0]       band_running;
  logic [1:0]       retrain_request;
  logic             epoch_tick = 1'b0;
  logic [15:0]      epoch_number = 16'hFFFF;
  logic             epoch_align_request;
  logic [2:0]       epoch_align_cycles;
  logic             cfg_clk;
  logic             cfg_enable;
  logic             reg_request = 1'b0;
  logic             reg_write = 1'b0;
  logic [11:0]      reg_address = '0;
  logic [31:0]      reg_write_data = '0;
  logic             reg_acknowledge;
  logic [31:0]      reg_read_data;
  logic [7:0]       reg_status;
  logic             external_select;
  logic             external_write;
  logic [3:0]       external_address;
  logic [31:0]      external_write_data;
  logic [31:0]      external_read_data;
  logic             external_error;
  logic             capture_start;
  logic             soft_reset;
  logic [3:0]       status_leds;
  logic             trigger;
  logic [1:0]       trace_running;
  logic [1:0]       trace_indexed;
  logic [1:0][5:0]  trace_causes;
  logic [1:0][15:0] trace_mark_right;
  logic [1:0][15:0] trace_restart_epoch;

  always #(CLK_PERIOD / 2) clk = ~clk;

  capraia_engine dut (
    .clk                  (clk),
    .reset_n              (reset_n),
    .test_enable          (test_enable),
    .sample_valid         (sample_valid),
    .sample_i             (sample_i),
    .sample_q             (sample_q),
    .sample_epoch         (sample_epoch),
    .sample_epoch_number  (sample_epoch_number),
    .link_trained         (link_trained),
    .link_clock_lost      (link_clock_lost),
    .link_overflow        (link_overflow),
    .link_slip            (link_slip),
    .link_margin_low      (link_margin_low),
    .link_capture_changed (link_capture_changed),
    .link_status          (link_status),
    .band_running         (band_running),
    .retrain_request      (retrain_request),
    .epoch_tick           (epoch_tick),
    .epoch_number         (epoch_number),
    .epoch_align_request  (epoch_align_request),
    .epoch_align_cycles   (epoch_align_cycles),
    .cfg_clk              (cfg_clk),
    .cfg_enable           (cfg_enable),
    .reg_request          (reg_request),
    .reg_write            (reg_write),
    .reg_address          (reg_address),
    .reg_write_data       (reg_write_data),
    .reg_acknowledge      (reg_acknowledge),
    .reg_read_data        (reg_read_data),
    .reg_status           (reg_status),
    .external_select      (external_select),
    .external_write       (external_write),
    .external_address     (external_address),
    .external_write_data  (external_write_data),
    .external_read_data   (external_read_data),
    .external_error       (external_error),
    .capture_start        (capture_start),
    .soft_reset           (soft_reset),
    .status_leds          (status_leds),
    .trigger              (trigger),
    .trace_running        (trace_running),
    .trace_indexed        (trace_indexed),
    .trace_causes         (trace_causes),
    .trace_mark_right     (trace_mark_right),
    .trace_restart_epoch  (trace_restart_epoch)
  );

  // Cycle count, the value during a cycle is the number of edges so far
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("%s: FAIL %s", TB_NAME, message);
    end
  endtask

  task automatic note(input string message);
    $display("%s: [%0d] %s", TB_NAME, cycle, message);
  endtask

  function automatic longint tick_cycle(input int epoch);
    return FIRST_TICK + longint'(epoch) * EPOCH_CYCLES;
  endfunction

  // Reference epoch, one tick every EPOCH_CYCLES from the first
  always @(posedge clk) begin
    if ((cycle + 1 - FIRST_TICK) % EPOCH_CYCLES == 0 && cycle + 1 >= FIRST_TICK) begin
      epoch_tick   <= 1'b1;
      epoch_number <= epoch_number + 16'd1;
    end else begin
      epoch_tick <= 1'b0;
    end
  end

  // Front ends and speed bridges. Each band's stream of an epoch starts a
  // fixed lag after its tick, at 2/3 (L1) or 14/27 (L2) samples per cycle, and
  // the bridge delivers only while the band runs.
  function automatic int samples_per_epoch(input int band);
    return band == 0 ? SAMPLES_PER_EPOCH_L1 : SAMPLES_PER_EPOCH_L2;
  endfunction

  function automatic int rate_numerator(input int band);
    return band == 0 ? 2 : 14;
  endfunction

  function automatic int rate_denominator(input int band);
    return band == 0 ? 3 : 27;
  endfunction

  function automatic int stream_lag(input int band);
    return band == 0 ? 40 : 65;
  endfunction

  // Hashed noise, so that every simulator makes the same stream
  function automatic logic [31:0] scramble(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  longint      stream_start [2];
  logic [15:0] stream_next_epoch [2];
  logic [15:0] stream_epoch [2];
  int          position [2];
  int          accumulator [2];
  logic [31:0] hash [2];
  bit          emit [2];
  int          index [2];

  initial begin
    for (int band = 0; band < 2; band++) begin
      stream_start[band]      = -1;
      stream_next_epoch[band] = '0;
      stream_epoch[band]      = '0;
      position[band]          = samples_per_epoch(band);
    end
  end

  always @(posedge clk) begin
    for (int band = 0; band < 2; band++) begin
      if ((cycle + 1 - FIRST_TICK) % EPOCH_CYCLES == 0 && cycle + 1 >= FIRST_TICK) begin
        stream_start[band]      = cycle + 1 + stream_lag(band);
        stream_next_epoch[band] = epoch_number + 16'd1;
      end
      if (cycle + 1 == stream_start[band]) begin
        position[band]     = 0;
        accumulator[band]  = rate_denominator(band) - rate_numerator(band);
        stream_epoch[band] = stream_next_epoch[band];
      end

      emit[band]  = 1'b0;
      index[band] = 0;
      if (position[band] < samples_per_epoch(band)) begin
        accumulator[band] += rate_numerator(band);
        if (accumulator[band] >= rate_denominator(band)) begin
          accumulator[band] -= rate_denominator(band);
          emit[band]  = 1'b1;
          index[band] = position[band];
          position[band]++;
        end
      end

      hash[band] = scramble((32'(band) * 32'h9E37_79B9) ^ {stream_epoch[band], 16'(index[band])});
      sample_valid[band]        <= emit[band] && band_running[band];
      sample_epoch[band]        <= emit[band] && band_running[band] && index[band] == 0;
      sample_epoch_number[band] <= stream_epoch[band];
      sample_i[band]            <= {hash[band][7], hash[band][7:1]};
      sample_q[band]            <= {hash[band][15], hash[band][15:9]};
    end
  end

  // Receivers, which train on a kick or a retrain request
  int train_kick [2];
  int train_seen [2];
  bit training_wanted [2];
  int train_timer [2];

  initial begin
    for (int band = 0; band < 2; band++) begin
      train_kick[band]      = 0;
      train_seen[band]      = 0;
      training_wanted[band] = 1'b0;
      train_timer[band]     = 0;
    end
  end

  always @(posedge clk) begin
    for (int band = 0; band < 2; band++) begin
      if (retrain_request[band] || train_kick[band] != train_seen[band]) begin
        train_seen[band]      = train_kick[band];
        training_wanted[band] = 1'b1;
      end
      if (training_wanted[band]) begin
        training_wanted[band] = 1'b0;
        train_timer[band]     = TRAIN_CYCLES;
        link_trained[band]   <= 1'b0;
      end else if (train_timer[band] > 0) begin
        train_timer[band]--;
        if (train_timer[band] == 0)
          link_trained[band] <= 1'b1;
      end
    end
  end

  // Prototype soft reset, which resets the engine for six cycles
  always @(posedge clk) begin
    if (soft_reset) begin
      fork
        begin
          #1 reset_n = 1'b0;
          repeat (6) @(posedge clk);
          #1 reset_n = 1'b1;
        end
      join_none
    end
  end

  // External window stand-in. Words 0 to 7 keep what is written and 8 to 15
  // answer with an error. Outside the select cycle the data and the error are
  // wrong on purpose, so that a sample in any other cycle shows.
  logic [7:0][31:0] window_words = '0;

  assign external_read_data = external_select ? window_words[external_address[2:0]] : 32'hDEAD_BEEF;
  assign external_error     = external_select ? external_address[3] : 1'b0;

  always @(posedge clk) begin
    if (external_select && external_write && !external_address[3])
      window_words[external_address[2:0]] <= external_write_data;
  end

  // Record the engine outputs and the port inputs in the second half of each
  // engine cycle, one line whenever one of them changes. trace_indexed is left
  // out, because it follows every front-end sample.
  string record_name;
  int    record_file = 0;

  logic [218:0] record_now;
  logic [218:0] record_last;
  bit           record_started = 1'b0;
  int           record_lines = 0;

  always @(negedge clk) begin
    record_now = {reg_acknowledge, reg_status, reg_read_data, band_running, retrain_request, epoch_align_request,
                  epoch_align_cycles, external_select, external_write, external_address, external_write_data,
                  capture_start, soft_reset, status_leds, trigger, trace_running, trace_causes, trace_mark_right,
                  trace_restart_epoch, reset_n, reg_request, reg_write, reg_address, reg_write_data};
    if (record_file != 0 && (!record_started || record_now !== record_last)) begin
      $fdisplay(record_file, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                cycle, reg_acknowledge, reg_status, reg_read_data, band_running, retrain_request,
                epoch_align_request, epoch_align_cycles, external_select, external_write, external_address,
                external_write_data, capture_start, soft_reset, status_leds, trigger, trace_running,
                trace_causes, trace_mark_right, trace_restart_epoch, reset_n, reg_request, reg_write, reg_address,
                reg_write_data);
      record_started = 1'b1;
      record_last    = record_now;
      record_lines++;
    end
  end

  // Every drive and every look at an output is made 1 ns after an engine edge,
  // so the stimulus depends on the engine clock alone and never on clk_cfg
  task automatic step(input int count);
    repeat (count) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic step_to(input longint target);
    if (cycle > target)
      note($sformatf("stimulus is %0d cycles behind its plan", cycle - target));
    while (cycle < target)
      step(1);
  endtask

  // Four-phase access. The request is dropped in the cycle in which the
  // acknowledge is seen, and the next access may start once it has fallen.
  logic [31:0] data;
  logic [7:0]  status;
  int          accesses = 0;
  int          waited;

  task automatic port(input bit write, input logic [11:0] address, input logic [31:0] value);
    reg_request    = 1'b1;
    reg_write      = write;
    reg_address    = address;
    reg_write_data = value;
    waited         = 0;
    do begin
      step(1);
      waited++;
      if (waited > ACK_TIMEOUT)
        $fatal(1, "%s: no acknowledge for address 0x%03h at cycle %0d", TB_NAME, address, cycle);
    end while (reg_acknowledge !== 1'b1);
    data        = reg_read_data;
    status      = reg_status;
    reg_request = 1'b0;
    waited      = 0;
    do begin
      step(1);
      waited++;
      if (waited > ACK_TIMEOUT)
        $fatal(1, "%s: acknowledge stuck for address 0x%03h at cycle %0d", TB_NAME, address, cycle);
    end while (reg_acknowledge !== 1'b0);
    accesses++;
  endtask

  task automatic read(input logic [11:0] address);
    port(1'b0, address, 32'd0);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] value);
    port(1'b1, address, value);
  endtask

  // One-cycle link event, raised a given number of cycles from now
  task automatic link_event_after(input int delay, input bit capture_changed, input int band);
    fork
      begin
        step(delay);
        if (capture_changed)
          link_capture_changed[band] = 1'b1;
        else
          link_margin_low[band] = 1'b1;
        step(1);
        link_capture_changed = '0;
        link_margin_low      = '0;
      end
    join_none
  endtask

  // Idle cycles between polls, mixed so that accesses start in both phases of clk_cfg
  function automatic int gap(input int count);
    case (count % 8)
      0: return 0;
      1: return 1;
      2: return 2;
      3: return 3;
      4: return 5;
      5: return 8;
      6: return 13;
      default: return 300;
    endcase
  endfunction

  int     polls;
  int     attempt;
  int     epoch;
  int     rejected = 0;
  bit     accepted = 1'b0;
  longint capture_cycle;
  longint search_cycle;
  int     capture_epoch_number;
  int     results_read = 0;
  logic [31:0] clip_l1;

  initial begin
    if (!$value$plusargs("record=%s", record_name))
      $fatal(1, "%s: no +record=FILE", TB_NAME);
    record_file = $fopen(record_name, "w");
    if (record_file == 0)
      $fatal(1, "%s: cannot write %s", TB_NAME, record_name);
    $fdisplay(record_file, "signals reg_acknowledge:1 reg_status:8 reg_read_data:32 band_running:2 %s",
              {"retrain_request:2 epoch_align_request:1 epoch_align_cycles:3 external_select:1 external_write:1 ",
               "external_address:4 external_write_data:32 capture_start:1 soft_reset:1 status_leds:4 trigger:1 ",
               "trace_running:2 trace_causes:12 trace_mark_right:32 trace_restart_epoch:32 in.reset_n:1 ",
               "in.reg_request:1 in.reg_write:1 in.reg_address:12 in.reg_write_data:32"});

    // Reset, then read the window table in the first cycle after it
    note("reset, then a window table read in the first cycle after it");
    #1 reset_n = 1'b0;
    step(8);
    reset_n = 1'b1;
    read(REG_WINDOW_BASE);
    check(status == STATUS_NOT_READY, $sformatf("window table read after the reset answered %0d", status));
    train_kick[0]++;
    train_kick[1]++;

    // Clear TABLE_STATUS during the walk, which leaves it set, and after it
    write(REG_TABLE_STATUS, 32'd1);
    for (polls = 0; polls < 60; polls++) begin
      read(REG_TABLE_STATUS);
      if (data[1] == 1'b0)
        break;
      step(polls % 3);
    end
    check(data[1:0] == 2'b01, $sformatf("TABLE_STATUS 0x%08h after the walk", data));
    write(REG_TABLE_STATUS, 32'd1);
    read(REG_TABLE_STATUS);
    check(data[1:0] == 2'b00, $sformatf("TABLE_STATUS 0x%08h after the walk and the clear", data));

    note("plain reads and writes, settings and the external window");
    read(REG_ID);
    check(data == ID_VALUE, $sformatf("ID reads 0x%08h", data));
    read(REG_VERSION);
    write(REG_SCRATCH, 32'hA5C3_3C5A);
    step(1);
    read(REG_SCRATCH);
    write(12'h0FF, 32'h1);
    read(12'h0FF);
    write(REG_STATUS, 32'h0);
    read(REG_CONTROL);
    write(REG_CONTROL, 32'd1 << CONTROL_ABORT);
    write(REG_SLOT_MASK, (32'd1 << SLOT_L1) | (32'd1 << SLOT_L2));
    write(REG_NUM_BINS, 32'd2);
    step(1);
    write(REG_DOPPLER_FIRST, -32'sd1048576);
    write(GAIN_L1, 32'd0);
    write(GAIN_L2, 32'd4);
    write(FREQ_L1 + 12'd1, 32'h1234_5678);
    step(1);
    write(FREQ_L2 + 12'd2, 32'h0000_0ABC);
    write(REG_BIN_MAP_BASE + 12'(SLOT_L2), 32'd55);
    for (int word = 0; word < 8; word++) begin
      read(FREQ_L1 + 12'(word % 4));
      step(word % 2);
      read(REG_BIN_MAP_BASE + 12'(SLOT_L2 - 1 + word % 3));
    end
    write(REG_EPOCH_ALIGN, 32'd0);
    read(REG_EPOCH_ALIGN);
    for (int word = 0; word < 4; word++) begin
      write(REG_EXTERNAL_BASE + 12'(word), 32'hC0DE_0000 + 32'(word));
      step(word % 2);
    end
    for (int word = 0; word < 4; word++)
      read(REG_EXTERNAL_BASE + 12'(word));
    read(REG_EXTERNAL_BASE + 12'd8);
    check(status == STATUS_ADDRESS, $sformatf("external word 8 answered %0d", status));
    write(REG_EXTERNAL_BASE + 12'd15, 32'h1);
    read(REG_LINK_L1);
    read(REG_LINK_COUNTS_L2);
    step_to(2000);
    write(REG_CONTROL, 32'd1 << CONTROL_RESTART_L1);

    // Sweep a link event over the cycles around an EVENTS read and a W1C write
    note("flag events swept across EVENTS reads and W1C writes");
    step_to(5000);
    for (int delay = 0; delay < 12; delay++) begin
      link_event_after(delay, delay % 2, delay % 2);
      step(5);
      read(REG_EVENTS);
      step(8);
      read(REG_EVENTS);
      write(REG_EVENTS, 32'h0000_3F3F);
      step(7);
    end
    for (int delay = 0; delay < 12; delay++) begin
      link_event_after(delay, 1'b0, 0);
      step(5);
      write(REG_EVENTS, 32'h0000_0008);
      step(8);
      read(REG_EVENTS);
      write(REG_EVENTS, 32'h0000_3F3F);
      step(3);
    end

    // Read EPOCH and STATUS back to back across the edge of epoch 1
    note("EPOCH and STATUS read back to back across the edge of epoch 1");
    step_to(tick_cycle(1) - 16);
    while (cycle < tick_cycle(1) + 16) begin
      read(REG_EPOCH);
      read(REG_STATUS);
    end
    write(REG_CONTROL, 32'd1 << CONTROL_RESTART_L2);

    // Write slot settings back to back while both bands restart at epoch 2
    note("FREQ written back to back while the bands restart at epoch 2");
    step_to(tick_cycle(2) - 15);
    for (int count = 1; cycle < tick_cycle(2) + 150; count++) begin
      write(FREQ_L1, 32'h0100_0000 * 32'(count));
      read(REG_STATUS);
      write(FREQ_L2, 32'h0030_0000 * 32'(count));
      read(REG_RESTART_EPOCH);
    end

    for (polls = 0; polls < 40; polls++) begin
      read(REG_STATUS);
      if (data[3:0] == 4'b1010)
        break;
      step(97);
    end
    check(data[3:0] == 4'b1010, $sformatf("bands not both running, STATUS 0x%08h", data));
    read(REG_RESTART_EPOCH);
    note($sformatf("bands running, RESTART_EPOCH 0x%08h", data));

    // Write CAPTURE of E = N + 2 ever earlier against the edge of epoch N + 1,
    // one epoch apart, until the check sees epoch N and accepts it
    note("CAPTURE swept across an epoch edge until accepted");
    for (attempt = 0; attempt < 12 && !accepted; attempt++) begin
      epoch = 3 + attempt;
      step_to(tick_cycle(epoch) + 2 - attempt);
      capture_cycle = cycle;
      write(REG_CAPTURE, 32'(epoch + 1));
      if (status == STATUS_OK) begin
        accepted             = 1'b1;
        capture_epoch_number = epoch + 1;
      end else if (status == STATUS_REJECTED) begin
        rejected++;
      end else begin
        check(1'b0, $sformatf("CAPTURE answered %0d", status));
      end
      note($sformatf("  CAPTURE %0d written %0d cycles from the edge of epoch %0d: status %0d", epoch + 1,
                     capture_cycle - tick_cycle(epoch), epoch, status));
    end
    check(accepted && rejected > 0, $sformatf("CAPTURE sweep: accepted %0d after %0d rejected", accepted, rejected));

    // Meet the capture just accepted with a table write, CAPTURE and SNAP_DATA
    write(REG_WINDOW_BASE + 12'(2 * SLOT_L1), 32'hFFF0_0000);
    read(REG_WINDOW_BASE + 12'(2 * SLOT_L1));
    write(REG_CAPTURE, 32'(capture_epoch_number + 4));
    check(status == STATUS_BUSY, $sformatf("CAPTURE during a capture answered %0d", status));
    read(REG_SNAP_DATA);
    check(status == STATUS_BUSY, $sformatf("SNAP_DATA during a capture answered %0d", status));
    write(REG_NUM_BINS, 32'd3);
    write(GAIN_L2, 32'd6);
    read(REG_CAPTURE_EPOCH);

    // Poll STATUS, CLIP_COUNT and the flags during the capture, clearing
    // REQUANT_FLAGS as the requantizer sets them
    note($sformatf("capture of epoch %0d: STATUS, CLIP_COUNT and flags polled until the search",
                   capture_epoch_number));
    for (polls = 0; polls < 100000; polls++) begin
      read(REG_STATUS);
      if (data[6:4] == 3'd3)
        break;
      read(REG_CLIP_COUNT_BASE + 12'(SLOT_L1));
      read(REG_REQUANT_FLAGS);
      write(REG_REQUANT_FLAGS, 32'h0FFF_FFFF);
      read(REG_CLIP_COUNT_BASE + 12'(SLOT_L2));
      read(REG_OVERFLOW);
      read(REG_EVENTS);
      step(gap(polls));
    end
    check(data[6:4] == 3'd3, "scheduler never showed the search");

    // Pop while the queue reads empty, and stop before the second slot's
    // result can arrive, so that it stays in the queue
    note("search: RESULT_COUNT and RESULT_HEAD polled, RESULT_POP while the queue reads empty");
    search_cycle = cycle;
    for (polls = 0; polls < 100000; polls++) begin
      read(REG_RESULT_COUNT);
      if (data == 32'd0 && cycle < search_cycle + 24000)
        write(REG_RESULT_POP, 32'd0);
      read(REG_RESULT_HEAD);
      read(REG_STATUS);
      if (data[6:4] == 3'd0)
        break;
      step(gap(polls) % 5);
    end
    check(data[6:4] == 3'd0, "scheduler never returned to idle");

    // Read the results and part of both snapshots
    read(REG_RESULT_COUNT);
    note($sformatf("search done, %0d results queued", data));
    for (int entry = 0; entry < 4 && data != 32'd0; entry++) begin
      read(REG_RESULT_HEAD);
      read(REG_RESULT_PEAK);
      read(REG_RESULT_POSITION);
      read(REG_RESULT_NOISE_LO);
      read(REG_RESULT_NOISE_HI);
      write(REG_RESULT_POP, 32'd0);
      results_read++;
      read(REG_RESULT_COUNT);
    end
    check(results_read > 0, "no result to read");
    write(REG_SNAP_ADDRESS, {11'd0, 5'(SLOT_L1), 16'd0});
    for (int word = 0; word < 32; word++)
      read(REG_SNAP_DATA);
    write(REG_SNAP_ADDRESS, {11'd0, 5'(SLOT_L2), 16'd6136});
    for (int word = 0; word < 4; word++)
      read(REG_SNAP_DATA);
    read(REG_SNAP_ADDRESS);
    read(REG_CLIP_COUNT_BASE + 12'(SLOT_L1));
    clip_l1 = data;
    read(REG_CLIP_COUNT_BASE + 12'(SLOT_L2));
    note($sformatf("CLIP_COUNT %0d (slot %0d) and %0d (slot %0d)", clip_l1, SLOT_L1, data, SLOT_L2));
    check(clip_l1 != 32'd0, "the capture clipped nothing, so no flag was set during it");
    read(REG_OVERFLOW);
    read(REG_REQUANT_FLAGS);
    write(REG_REQUANT_FLAGS, 32'h0FFF_FFFF);
    read(REG_EVENTS);
    read(REG_CAPTURE_EPOCH);
    read(REG_NUM_BINS);

    // Soft reset, then read the window table in the first cycle after it
    note("soft reset, then a window table read in the first cycle after it");
    write(REG_CONTROL, 32'd1 << CONTROL_SOFT_RESET);
    wait (!reset_n);
    wait (reset_n);
    read(REG_WINDOW_BASE + 12'd1);
    check(status == STATUS_NOT_READY, $sformatf("window table read after the soft reset answered %0d", status));
    read(REG_TABLE_STATUS);
    read(REG_SLOT_MASK);
    read(REG_STATUS);
    read(REG_EPOCH);
    step(20);

    $fdisplay(record_file, "end %0d", cycle);
    $fclose(record_file);
    record_file = 0;
    note($sformatf("%0d accesses, %0d record lines", accesses, record_lines));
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
