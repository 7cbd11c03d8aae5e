// Slot processor and capture testbench against model vectors

`include "capraia_defines.svh"

module tb_slot #(
  parameter int BAND = 0
);

  localparam int SLOTS = 14;
  localparam int BRANCHES = 64;
  localparam int SNAPSHOT = 6144;
  localparam int FRACTIONS = 4096;

  logic               clk;
  logic               clk_enable;
  logic               reset_n;
  logic               restart;
  logic [13:0][5:0]   bin_map;
  logic [13:0][31:0]  freq;
  logic [13:0][31:0]  bias_phase;
  logic [13:0][13:0]  bias_delay;
  logic               channel_valid;
  logic [5:0]         channel_index;
  logic signed [17:0] channel_re;
  logic signed [17:0] channel_im;
  logic               out_valid;
  logic [3:0]         out_slot;
  logic [26:0]        out_index;
  logic signed [13:0] out_re;
  logic signed [13:0] out_im;
  logic               mixer_overflow;
  logic               farrow_overflow;
  logic               capture_arm;
  logic [15:0]        capture_offset;
  logic [13:0]        capture_mask;
  logic               capture_abort;
  logic               capturing;
  logic               capture_done;
  logic               snap_write_enable;
  logic [3:0]         snap_write_slot;
  logic [12:0]        snap_write_address;
  logic signed [13:0] snap_write_re;
  logic signed [13:0] snap_write_im;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  logic               channel_ready;
  logic               channel_read;
  logic [3:0]         channel_slot;
  logic [35:0]        channel_data;
  logic               channel_release;

  // Gated cycles go through the clock gate wrapper, so that the ASIC body
  // stops the clock and the FPGA body returns the enable
  logic dut_clk;
  logic [capraia_pkg::SLOT_ENABLES-1:0] dut_clk_enable;

  capraia_clock_gate #(
    .COPIES(capraia_pkg::SLOT_ENABLES)
  ) u_gate (
    .clk_in     (clk),
    .enable     ({capraia_pkg::SLOT_ENABLES{clk_enable}}),
    .test_enable(1'b0),
    .clk_out    (dut_clk),
    .clk_enable (dut_clk_enable)
  );

  capraia_chan_select u_select (
    .clk          (dut_clk),
    .clk_enable   (dut_clk_enable[0]),
    .reset_n      (reset_n),
    .restart      (restart),
    .bin_map      (bin_map),
    .in_valid     (channel_valid),
    .in_index     (channel_index),
    .in_re        (channel_re),
    .in_im        (channel_im),
    .frame_ready  (channel_ready),
    .read_enable  (channel_read),
    .read_slot    (channel_slot),
    .read_data    (channel_data),
    .frame_release(channel_release)
  );

  capraia_slot_processor #(
    .BAND(BAND)
  ) u_slot (
    .clk       (dut_clk),
    .clk_enable(dut_clk_enable),
    .restart   ({capraia_pkg::SLOT_RESTARTS{restart}}),
    .*
  );

  capraia_capture u_capture (
    .clk               (dut_clk),
    .clk_enable        (dut_clk_enable[0]),
    .reset_n           (reset_n),
    .restart           (restart),
    .capture_arm       (capture_arm),
    .capture_offset    (capture_offset),
    .capture_mask      (capture_mask),
    .capture_abort     (capture_abort),
    .sample_valid      (out_valid),
    .sample_slot       (out_slot),
    .sample_index      (out_index),
    .sample_re         (out_re),
    .sample_im         (out_im),
    .capturing         (capturing),
    .capture_done      (capture_done),
    .snap_write_enable (snap_write_enable),
    .snap_write_slot   (snap_write_slot),
    .snap_write_address(snap_write_address),
    .snap_write_re     (snap_write_re),
    .snap_write_im     (snap_write_im)
  );

  // Vectors
  string vectors;
  longint cfg_freq [SLOTS];
  longint cfg_phase [SLOTS];
  int    cfg_delay [SLOTS];
  int    z_slot [$];
  int    z_n [$];
  int    z_re [$];
  int    z_im [$];
  int    y_slot [$];
  int    y_j [$];
  int    y_re [$];
  int    y_im [$];
  int    flag_mix [SLOTS];
  int    flag_farrow [SLOTS];
  int    samples;
  int    outputs;

  // The memories only warn about a missing table, so look for each one first
  task automatic require_tables();
    string tables [] = '{"slot_nco.mem"};
    foreach (tables[k]) begin
      int fd;
      fd = $fopen({`CAPRAIA_GEN_DIR, "/", tables[k]}, "r");
      if (fd == 0)
        $fatal(1, "tb_slot: table %s/%s is missing", `CAPRAIA_GEN_DIR, tables[k]);
      $fclose(fd);
    end
  endtask

  task automatic open_file(input string name, output int fd);
    fd = $fopen({vectors, "/", name}, "r");
    if (fd == 0)
      $fatal(1, "tb_slot: cannot open %s/%s", vectors, name);
  endtask

  task automatic read_vectors();
    int     fd;
    int     a;
    int     b;
    int     c;
    int     d;
    int     unused_requant;
    longint p;
    string  word;

    open_file("cfg.txt", fd);
    if ($fscanf(fd, "%s %d\n", word, a) != 2 || word != "band" || a != BAND)
      $fatal(1, "tb_slot: cfg.txt is not for band %0d", BAND);
    for (int i = 0; i < SLOTS; i++) begin
      longint f;
      if ($fscanf(fd, "%d %d %d %d %d\n", a, f, p, c, d) != 5 || a != i)
        $fatal(1, "tb_slot: cfg.txt line for slot %0d is missing", i);
      cfg_freq[i] = f;
      cfg_phase[i] = p;
      cfg_delay[i] = c;
    end
    $fclose(fd);

    // Both files list slot 0 first, then slot 1, and so on
    open_file("z.txt", fd);
    while ($fscanf(fd, "%d %d %d %d\n", a, b, c, d) == 4) begin
      z_slot.push_back(a);
      z_n.push_back(b);
      z_re.push_back(c);
      z_im.push_back(d);
    end
    $fclose(fd);

    open_file("out.txt", fd);
    while ($fscanf(fd, "%d %d %d %d\n", a, b, c, d) == 4) begin
      y_slot.push_back(a);
      y_j.push_back(b);
      y_re.push_back(c);
      y_im.push_back(d);
    end
    $fclose(fd);

    open_file("flags.txt", fd);
    for (int i = 0; i < SLOTS; i++) begin
      if ($fscanf(fd, "%d %d %d %d\n", a, b, c, unused_requant) != 4 || a != i)
        $fatal(1, "tb_slot: flags.txt line for slot %0d is missing", i);
      flag_mix[i] = b;
      flag_farrow[i] = c;
    end
    $fclose(fd);

    samples = z_re.size() / SLOTS;
    outputs = y_re.size() / SLOTS;
    if (samples * SLOTS != z_re.size() || outputs * SLOTS != y_re.size())
      $fatal(1, "tb_slot: %0d samples and %0d outputs are not whole slots", z_re.size(), y_re.size());
    for (int k = 0; k < z_re.size(); k++)
      if (z_slot[k] != k / samples || z_n[k] != k % samples)
        $fatal(1, "tb_slot: z.txt line %0d is slot %0d sample %0d", k + 1, z_slot[k], z_n[k]);
    for (int k = 0; k < y_re.size(); k++)
      if (y_slot[k] != k / outputs || y_j[k] != k % outputs)
        $fatal(1, "tb_slot: out.txt line %0d is slot %0d output %0d", k + 1, y_slot[k], y_j[k]);
    if (outputs < FRACTIONS)
      $fatal(1, "tb_slot: %0d outputs per slot do not reach every fraction", outputs);
  endtask

  // Random numbers
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Settings: the vectors' own, or unrelated ones
  logic [13:0][5:0] test_bins;

  task automatic apply_settings(input bit vector_settings);
    for (int i = 0; i < SLOTS; i++) begin
      if (vector_settings) begin
        freq[i]       = 32'(cfg_freq[i]);
        bias_phase[i] = 32'(cfg_phase[i]);
        bias_delay[i] = 14'(cfg_delay[i]);
        bin_map[i]    = test_bins[i];
      end else begin
        freq[i]       = next_random();
        bias_phase[i] = next_random();
        bias_delay[i] = 14'(next_random());
        bin_map[i]    = 6'(next_random());
      end
    end
  endtask

  // Output checker
  typedef enum int {
    EXPECT_MATCH,
    EXPECT_CHANGE
  } mode_t;

  mode_t mode;
  int    errors;
  int    next_output [SLOTS];
  int    compared;
  int    differences;
  bit    record_fractions;
  bit    fraction_seen [SLOTS][FRACTIONS];
  bit    mix_seen [SLOTS];
  bit    farrow_seen [SLOTS];
  int    block_start;
  int    busy_max;
  int    cycle;

  initial forever begin
    @(posedge clk);
    if (clk_enable)
      cycle++;
  end

  initial forever begin
    @(posedge clk);
    if (clk_enable && restart) begin
      for (int i = 0; i < SLOTS; i++)
        next_output[i] = 0;
    end else if (clk_enable) begin
      if (out_valid) begin
        int slot;
        int j;
        slot = int'(out_slot);
        j = int'(out_index);
        if (slot >= SLOTS || j != next_output[slot]) begin
          errors++;
          if (errors <= 10)
            $display("tb_slot: slot %0d gave output %0d, expected %0d", slot, j, next_output[slot]);
        end else begin
          next_output[slot]++;
          if (j < outputs) begin
            bit same;
            same = out_re == 14'(y_re[slot * outputs + j]) && out_im == 14'(y_im[slot * outputs + j]);
            compared++;
            if (!same)
              differences++;
            if (mode == EXPECT_MATCH && !same) begin
              errors++;
              if (errors <= 10)
                $display("tb_slot: slot %0d output %0d is (%0d, %0d), model (%0d, %0d)", slot, j, out_re, out_im,
                         y_re[slot * outputs + j], y_im[slot * outputs + j]);
            end
            if (record_fractions && farrow_overflow)
              farrow_seen[slot] = 1'b1;
          end
        end
      end

      // Record which fractions the resampler used
      if (record_fractions && u_slot.issue_farrow)
        fraction_seen[u_slot.farrow_slot][u_slot.position_ring[0].fraction] = 1'b1;
      if (record_fractions && mixer_overflow)
        mix_seen[u_slot.history_write_slot] = 1'b1;

      // Processing time of each block, from its first mix to its last output
      if (u_slot.issue_mix && u_slot.mix_slot == '0)
        block_start = cycle;
      if (u_slot.block_done && cycle - block_start + 1 > busy_max)
        busy_max = cycle - block_start + 1;

      if (u_select.frame_overrun) begin
        errors++;
        $display("tb_slot: a channel frame overran a bank that was not yet mixed");
      end
    end
  end

  // Capture checker
  int  capture_base;
  int  capture_writes;
  int  capture_next [SLOTS];
  int  done_count;

  initial forever begin
    @(posedge clk);
    if (clk_enable && capture_arm) begin
      capture_base = 2048 * int'(capture_offset);
      capture_writes = 0;
      for (int i = 0; i < SLOTS; i++)
        capture_next[i] = 0;
    end
    if (clk_enable && snap_write_enable) begin
      int slot;
      int j;
      slot = int'(snap_write_slot);
      j = capture_base + int'(snap_write_address);
      capture_writes++;
      if (!capture_mask[slot] || int'(snap_write_address) != capture_next[slot]) begin
        errors++;
        if (errors <= 10)
          $display("tb_slot: capture wrote slot %0d address %0d, expected address %0d", slot, snap_write_address,
                   capture_next[slot]);
      end else if (j >= outputs || snap_write_re != 14'(y_re[slot * outputs + j]) || snap_write_im != 14'(y_im[slot * outputs + j])) begin
        errors++;
        if (errors <= 10)
          $display("tb_slot: capture of slot %0d address %0d does not hold output %0d", slot, snap_write_address, j);
      end
      capture_next[slot]++;
    end
    if (clk_enable && capture_done)
      done_count++;
  end

  // Channel frames: block n puts z[i][n] at position bitrev(bin of slot i)
  int frame_num;
  int frame_den;

  function automatic int bitrev6(input int value);
    int result;
    result = 0;
    for (int k = 0; k < 6; k++)
      result |= ((value >> k) & 1) << (5 - k);
    return result;
  endfunction

  // One enabled cycle, after a random number of gated ones
  int hold_percent;

  task automatic tick();
    while (int'(next_random() % 100) < hold_percent) begin
      clk_enable = 1'b0;
      @(posedge clk);
      #1;
    end
    clk_enable = 1'b1;
    @(posedge clk);
    #1;
  endtask

  task automatic send_frames(input int first, input int count, input int change_at);
    int frame_credit;
    frame_credit = 0;
    for (int n = first; n < first + count; n++) begin
      int source [BRANCHES];
      for (int r = 0; r < BRANCHES; r++)
        source[r] = -1;
      for (int i = 0; i < SLOTS; i++)
        source[bitrev6(int'(test_bins[i]))] = i;
      if (n == change_at) begin
        apply_settings(1'b0);
        $display("tb_slot: settings changed at block %0d; outputs must not change before a restart", n);
      end

      // One frame of 64 elements, then idle cycles to the frame period
      for (int r = 0; r < BRANCHES; r++) begin
        channel_valid = 1'b1;
        channel_index = 6'(r);
        if (source[r] >= 0 && n < samples) begin
          channel_re = 18'(z_re[source[r] * samples + n]);
          channel_im = 18'(z_im[source[r] * samples + n]);
        end else begin
          channel_re = 18'(next_random());
          channel_im = 18'(next_random());
        end
        tick();
      end
      channel_valid = 1'b0;
      frame_credit += frame_num - BRANCHES * frame_den;
      while (frame_credit >= frame_den) begin
        frame_credit -= frame_den;
        tick();
      end
      if (n % 500 == 499)
        $display("tb_slot: sent block %0d, longest block %0d cycles", n + 1, busy_max);
    end
  endtask

  task automatic pulse(ref logic signal);
    signal = 1'b1;
    tick();
    signal = 1'b0;
  endtask

  initial begin
    int count_c;
    int abort_writes;
    int offset;

    if (!$value$plusargs("vectors=%s", vectors))
      $fatal(1, "tb_slot: +vectors=DIR is required");
    if (!$value$plusargs("seed=%d", random_state) || random_state == 0)
      random_state = 1;
    if (!$value$plusargs("holds=%d", hold_percent))
      hold_percent = 0;

    // Real-time frame period: 96 cycles on L1, 3456 / 28 on L2
    frame_num = (BAND == 0) ? 96 : 3456;
    frame_den = (BAND == 0) ? 1 : 28;

    require_tables();
    read_vectors();
    for (int i = 0; i < SLOTS; i++)
      test_bins[i] = 6'((5 * i + 17) % BRANCHES);
    $display("tb_slot: band %0d, %0d channel samples and %0d outputs per slot from %s, frame every %0d/%0d cycles, holds %0d%%",
             BAND, samples, outputs, vectors, frame_num, frame_den, hold_percent);

    errors = 0;
    cycle = 0;
    busy_max = 0;
    done_count = 0;
    compared = 0;
    differences = 0;
    record_fractions = 1'b0;
    mode = EXPECT_MATCH;
    clk_enable = 1'b1;
    reset_n = 1'b0;
    restart = 1'b0;
    channel_valid = 1'b0;
    channel_index = '0;
    channel_re = '0;
    channel_im = '0;
    capture_arm = 1'b0;
    capture_abort = 1'b0;
    capture_offset = '0;
    capture_mask = '0;
    apply_settings(1'b1);
    repeat (3) @(posedge clk);
    #1 reset_n = 1'b1;
    @(posedge clk);
    #1;

    // Settings written mid-run stay out until the restart; an aborted capture
    $display("tb_slot: run A, %0d blocks with a settings change and an aborted capture", 600);
    pulse(restart);
    capture_offset = '0;
    capture_mask = 14'h3fff;
    pulse(capture_arm);
    send_frames(0, 150, -1);
    pulse(capture_abort);
    abort_writes = capture_writes;
    send_frames(150, 450, 300);
    if (capturing || done_count != 0 || capture_writes != abort_writes) begin
      errors++;
      $display("tb_slot: the aborted capture went on (%0d writes after the abort)", capture_writes - abort_writes);
    end
    $display("tb_slot: run A compared %0d outputs, %0d capture writes before the abort", compared, abort_writes);

    // A restart with other settings must change the outputs
    $display("tb_slot: run B, restart with unrelated settings");
    compared = 0;
    differences = 0;
    mode = EXPECT_CHANGE;
    pulse(restart);
    send_frames(0, 40, -1);
    if (differences == 0 || compared == 0) begin
      errors++;
      $display("tb_slot: new settings at the restart changed none of %0d outputs", compared);
    end
    $display("tb_slot: run B, %0d of %0d outputs differ from the vectors", differences, compared);

    // Reset while the last blocks are still processed and a frame element is
    // offered, then restart in the first cycle after the reset
    $display("tb_slot: reset in mid-traffic");
    channel_valid = 1'b1;
    reset_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 reset_n = 1'b1;
    channel_valid = 1'b0;

    // Full run from a restart with the vectors' settings and a capture
    apply_settings(1'b1);
    mode = EXPECT_MATCH;
    compared = 0;
    record_fractions = 1'b1;
    offset = (outputs - SNAPSHOT) / 2048;
    capture_offset = 16'(offset);
    capture_mask = 14'h2d6b;
    $display("tb_slot: run C, all %0d blocks, capture at offset %0d of slots mask 0x%0h", samples, offset,
             capture_mask);
    pulse(restart);
    pulse(capture_arm);
    send_frames(0, samples, -1);
    repeat (100) @(posedge clk);

    for (int i = 0; i < SLOTS; i++) begin
      count_c = 0;
      for (int f = 0; f < FRACTIONS; f++)
        count_c += int'(fraction_seen[i][f]);
      if (count_c != FRACTIONS) begin
        errors++;
        $display("tb_slot: slot %0d used %0d of %0d fractions", i, count_c, FRACTIONS);
      end
      if (next_output[i] < outputs) begin
        errors++;
        $display("tb_slot: slot %0d gave %0d of %0d outputs", i, next_output[i], outputs);
      end
      if (mix_seen[i] != (flag_mix[i] != 0) || farrow_seen[i] != (flag_farrow[i] != 0)) begin
        errors++;
        $display("tb_slot: slot %0d flags mixer %0d Farrow %0d, model %0d %0d", i, mix_seen[i], farrow_seen[i],
                 flag_mix[i], flag_farrow[i]);
      end
      if (capture_mask[i] && capture_next[i] != SNAPSHOT) begin
        errors++;
        $display("tb_slot: slot %0d captured %0d samples", i, capture_next[i]);
      end
    end
    if (done_count != 1 || capturing) begin
      errors++;
      $display("tb_slot: capture_done pulsed %0d times, capturing %0d", done_count, capturing);
    end
    $display("tb_slot: run C compared %0d outputs, captured %0d samples, every slot used all %0d fractions",
             compared, capture_writes, FRACTIONS);
    $display("tb_slot: longest block took %0d cycles against a frame period of %0d/%0d", busy_max, frame_num,
             frame_den);

    if (errors != 0)
      $fatal(1, "tb_slot: FAIL, %0d errors", errors);
    $display("tb_slot: PASS");
    $finish;
  end

endmodule
