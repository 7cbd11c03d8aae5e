// Band testbench: real-time input, capture against the model

`include "capraia_defines.svh"

module tb_band #(
  parameter int BAND = 0
);

  localparam int SLOTS = 14;
  localparam int SNAPSHOT = 6144;
  localparam int BRANCHES = 64;
  localparam int FLUSH_BLOCKS = 8;

  logic               clk;
  logic               reset_n;
  logic               clk_enable;
  logic               restart;
  logic               in_valid;
  logic signed [7:0]  in_i;
  logic signed [7:0]  in_q;
  logic [5:0]         sched_chan;
  logic [13:0][5:0]   bin_map;
  logic [13:0][31:0]  freq;
  logic [13:0][31:0]  bias_phase;
  logic [13:0][13:0]  bias_delay;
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
  logic [2:0]         fft_overflow;
  logic               mixer_overflow;
  logic               farrow_overflow;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  capraia_band #(
    .BAND(BAND)
  ) u_dut (
    .clk_enable({capraia_pkg::BAND_ENABLES{clk_enable}}),
    .restart   ({capraia_pkg::BAND_RESTARTS{restart}}),
    .*
  );

  // Vectors
  string vectors;
  int    x_i [$];
  int    x_q [$];
  int    expected_re [$];
  int    expected_im [$];
  int    offset;

  // The memories only warn about a missing table, so look for each one first
  task automatic require_tables();
    string tables [] = '{"chan_proto_branch.mem", "chan_twiddle_s0.mem", "chan_twiddle_s1.mem", "slot_nco.mem"};
    foreach (tables[k]) begin
      int fd;
      fd = $fopen({`CAPRAIA_GEN_DIR, "/", tables[k]}, "r");
      if (fd == 0)
        $fatal(1, "tb_band: table %s/%s is missing", `CAPRAIA_GEN_DIR, tables[k]);
      $fclose(fd);
    end
  endtask

  task automatic open_file(input string name, output int fd);
    fd = $fopen({vectors, "/", name}, "r");
    if (fd == 0)
      $fatal(1, "tb_band: cannot open %s/%s", vectors, name);
  endtask

  task automatic read_vectors();
    int     fd;
    int     a;
    int     b;
    int     c;
    int     d;
    logic [31:0] f;
    logic [31:0] p;
    string  name;

    open_file("cfg.txt", fd);
    if ($fscanf(fd, "%s %d\n", name, a) != 2 || name != "band" || a != BAND)
      $fatal(1, "tb_band: cfg.txt is not for band %0d", BAND);
    if ($fscanf(fd, "%s %d\n", name, a) != 2 || name != "sched")
      $fatal(1, "tb_band: cfg.txt lacks sched");
    sched_chan = 6'(a);
    if ($fscanf(fd, "%s %d\n", name, offset) != 2 || name != "offset")
      $fatal(1, "tb_band: cfg.txt lacks offset");
    for (int i = 0; i < SLOTS; i++) begin
      if ($fscanf(fd, "%d %d %d %d %d\n", a, f, p, c, d) != 5 || a != i)
        $fatal(1, "tb_band: cfg.txt line for slot %0d is missing", i);
      freq[i] = f;
      bias_phase[i] = p;
      bias_delay[i] = 14'(c);
      bin_map[i] = 6'(d);
    end
    $fclose(fd);

    open_file("x.txt", fd);
    while ($fscanf(fd, "%d %d\n", a, b) == 2) begin
      x_i.push_back(a);
      x_q.push_back(b);
    end
    $fclose(fd);

    open_file("snap.txt", fd);
    while ($fscanf(fd, "%d %d %d %d\n", a, b, c, d) == 4) begin
      if (a != expected_re.size() / SNAPSHOT || b != expected_re.size() % SNAPSHOT)
        $fatal(1, "tb_band: snap.txt line %0d is slot %0d sample %0d", expected_re.size() + 1, a, b);
      expected_re.push_back(c);
      expected_im.push_back(d);
    end
    $fclose(fd);
    if (x_i.size() == 0 || expected_re.size() != SLOTS * SNAPSHOT)
      $fatal(1, "tb_band: %0d input samples and %0d snapshot samples", x_i.size(), expected_re.size());
  endtask

  // Capture checker
  int errors;
  int next_address [SLOTS];
  int done_count;

  initial forever begin
    @(posedge clk);
    if (clk_enable && snap_write_enable) begin
      int slot;
      int k;
      slot = int'(snap_write_slot);
      k = slot * SNAPSHOT + int'(snap_write_address);
      if (slot >= SLOTS || int'(snap_write_address) != next_address[slot]) begin
        errors++;
        if (errors <= 10)
          $display("tb_band: slot %0d wrote address %0d, expected %0d", slot, snap_write_address,
                   slot < SLOTS ? next_address[slot] : -1);
      end else begin
        if (snap_write_re != 14'(expected_re[k]) || snap_write_im != 14'(expected_im[k])) begin
          errors++;
          if (errors <= 10)
            $display("tb_band: slot %0d sample %0d is (%0d, %0d), model (%0d, %0d)", slot, snap_write_address,
                     snap_write_re, snap_write_im, expected_re[k], expected_im[k]);
        end
        next_address[slot]++;
      end
    end
    if (clk_enable && capture_done)
      done_count++;
  end

  // Slot processor load: operations issued, longest block, longest wait for a frame
  int cycles;
  int flag_counts [3];
  int operations;
  int busy_max;
  int wait_max;
  int block_start;
  int frame_ready;
  int blocks_done;

  initial forever begin
    @(posedge clk);
    if (clk_enable) begin
      cycles++;
      flag_counts[0] += int'(fft_overflow != '0);
      flag_counts[1] += int'(mixer_overflow);
      flag_counts[2] += int'(farrow_overflow);
      if (u_dut.u_slot.issue_mix || u_dut.u_slot.issue_farrow)
        operations++;
      if (u_dut.u_select.frame_end)
        frame_ready = cycles;
      if (u_dut.u_slot.issue_mix && u_dut.u_slot.mix_slot == '0) begin
        block_start = cycles;
        if (cycles - frame_ready > wait_max)
          wait_max = cycles - frame_ready;
      end
      if (u_dut.u_slot.block_done) begin
        blocks_done++;
        if (cycles - block_start + 1 > busy_max)
          busy_max = cycles - block_start + 1;
      end
      if (u_dut.u_select.frame_overrun) begin
        errors++;
        $display("tb_band: a channel frame overran a bank that was not yet mixed");
      end
    end
  end

  int unsigned random_state;
  int          pace_num;
  int          pace_den;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial begin
    int element;
    int credit;
    int total;
    int frame_period_x100;

    if (!$value$plusargs("vectors=%s", vectors))
      $fatal(1, "tb_band: +vectors=DIR is required");
    if (!$value$plusargs("seed=%d", random_state) || random_state == 0)
      random_state = 1;
    if (!$value$plusargs("pace_num=%d", pace_num) || !$value$plusargs("pace_den=%d", pace_den))
      $fatal(1, "tb_band: +pace_num and +pace_den are required");
    require_tables();
    read_vectors();
    $display("tb_band: band %0d, %0d samples at %0d per %0d cycles, capture at offset %0d", BAND, x_i.size(),
             pace_num, pace_den, offset);

    errors = 0;
    done_count = 0;
    cycles = 0;
    operations = 0;
    busy_max = 0;
    wait_max = 0;
    blocks_done = 0;
    for (int i = 0; i < SLOTS; i++)
      next_address[i] = 0;
    reset_n = 1'b0;
    clk_enable = 1'b1;
    restart = 1'b0;
    in_valid = 1'b0;
    in_i = '0;
    in_q = '0;
    capture_arm = 1'b0;
    capture_abort = 1'b0;
    capture_offset = 16'(offset);
    capture_mask = 14'h3fff;
    repeat (3) @(posedge clk);
    #1 reset_n = 1'b1;
    @(posedge clk);
    #1;

    restart = 1'b1;
    @(posedge clk);
    #1;
    restart = 1'b0;
    capture_arm = 1'b1;
    @(posedge clk);
    #1;
    capture_arm = 1'b0;

    // Paced input, the vectors then zero blocks until the capture completes
    total = x_i.size() + FLUSH_BLOCKS * BRANCHES;
    element = 0;
    credit = 0;
    while (element < total) begin
      credit += pace_num;
      in_valid = 1'b0;
      if (credit >= pace_den) begin
        credit -= pace_den;
        in_valid = 1'b1;
      end
      in_i = element < x_i.size() ? 8'(x_i[element]) : 8'(next_random() % 3);
      in_q = element < x_q.size() ? 8'(x_q[element]) : 8'(next_random() % 3);
      @(posedge clk);
      #1;
      if (in_valid) begin
        element++;
        if (element % (500 * BRANCHES) == 0)
          $display("tb_band: %0d blocks in, %0d processed, longest block %0d cycles", element / BRANCHES,
                   blocks_done, busy_max);
      end
    end
    in_valid = 1'b0;
    repeat (100) @(posedge clk);

    for (int i = 0; i < SLOTS; i++) begin
      if (next_address[i] != SNAPSHOT) begin
        errors++;
        $display("tb_band: slot %0d captured %0d samples", i, next_address[i]);
      end
    end
    if (done_count != 1 || capturing) begin
      errors++;
      $display("tb_band: capture_done pulsed %0d times, capturing %0d", done_count, capturing);
    end

    frame_period_x100 = 100 * BRANCHES * pace_den / pace_num;
    $display("tb_band: slot processor issued %0d operations in %0d cycles (%0d.%01d%%)", operations, cycles,
             100 * operations / cycles, (1000 * operations / cycles) % 10);
    $display("tb_band: longest block %0d cycles, longest wait for a frame %0d cycles, frame period %0d.%02d cycles",
             busy_max, wait_max, frame_period_x100 / 100, frame_period_x100 % 100);
    $display("tb_band: flag pulses FFT %0d, mixer %0d, Farrow %0d", flag_counts[0], flag_counts[1],
             flag_counts[2]);
    if (errors != 0)
      $fatal(1, "tb_band: FAIL, %0d errors", errors);
    $display("tb_band: PASS, %0d snapshot samples bit-exact", SLOTS * SNAPSHOT);
    $finish;
  end

endmodule
