// Channelizer testbench against model vectors

`include "capraia_defines.svh"

module tb_chan;

  localparam int SLOTS = 14;
  localparam int BRANCHES = 64;
  localparam int FLUSH_BLOCKS = 4;

  logic               clk;
  logic               clk_enable;
  logic               reset_n;
  logic               restart;
  logic               in_valid;
  logic signed [7:0]  in_i;
  logic signed [7:0]  in_q;
  logic [5:0]         sched;
  logic               out_valid;
  logic [5:0]         out_index;
  logic signed [17:0] out_re;
  logic signed [17:0] out_im;
  logic [2:0]         fft_overflow;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Gated cycles go through the clock gate wrapper, so that the ASIC body
  // stops the clock and the FPGA body returns the enable
  logic dut_clk;
  logic [capraia_pkg::CHAN_ENABLES-1:0] dut_clk_enable;

  capraia_clock_gate #(
    .COPIES(capraia_pkg::CHAN_ENABLES)
  ) u_gate (
    .clk_in     (clk),
    .enable     ({capraia_pkg::CHAN_ENABLES{clk_enable}}),
    .test_enable(1'b0),
    .clk_out    (dut_clk),
    .clk_enable (dut_clk_enable)
  );

  capraia_chan u_dut (
    .clk       (dut_clk),
    .clk_enable(dut_clk_enable),
    .*
  );

  // Vectors
  string vectors;
  int    x_i [$];
  int    x_q [$];
  int    expected_re [$];
  int    expected_im [$];
  int    expected_fft [$];
  int    band;
  int    sched_value;
  int    blocks;

  // The memories only warn about a missing table, so look for each one first
  task automatic require_tables();
    string tables [] = '{"chan_proto_branch.mem", "chan_twiddle_s0.mem", "chan_twiddle_s1.mem"};
    foreach (tables[k]) begin
      int fd;
      fd = $fopen({`CAPRAIA_GEN_DIR, "/", tables[k]}, "r");
      if (fd == 0)
        $fatal(1, "tb_chan: table %s/%s is missing", `CAPRAIA_GEN_DIR, tables[k]);
      $fclose(fd);
    end
  endtask

  task automatic open_file(input string name, output int fd);
    fd = $fopen({vectors, "/", name}, "r");
    if (fd == 0)
      $fatal(1, "tb_chan: cannot open %s/%s", vectors, name);
  endtask

  task automatic read_vectors();
    int    fd;
    int    a;
    int    b;
    int    c;
    int    d;
    string name;

    open_file("cfg.txt", fd);
    band = -1;
    sched_value = -1;
    while ($fscanf(fd, "%s %d\n", name, a) == 2) begin
      if (name == "band")
        band = a;
      else if (name == "sched")
        sched_value = a;
    end
    $fclose(fd);
    if (band < 0 || sched_value < 0)
      $fatal(1, "tb_chan: cfg.txt lacks band or sched");

    open_file("x.txt", fd);
    while ($fscanf(fd, "%d %d\n", a, b) == 2) begin
      x_i.push_back(a);
      x_q.push_back(b);
    end
    $fclose(fd);

    open_file("out.txt", fd);
    while ($fscanf(fd, "%d %d %d %d\n", a, b, c, d) == 4) begin
      if (a != expected_re.size() / SLOTS || b != expected_re.size() % SLOTS)
        $fatal(1, "tb_chan: out.txt line %0d is block %0d slot %0d", expected_re.size() + 1, a, b);
      expected_re.push_back(c);
      expected_im.push_back(d);
    end
    $fclose(fd);

    open_file("flags.txt", fd);
    while ($fscanf(fd, "%d %d\n", a, b) == 2) begin
      if (a != expected_fft.size())
        $fatal(1, "tb_chan: flags.txt line %0d is block %0d", expected_fft.size() + 1, a);
      expected_fft.push_back(b);
    end
    $fclose(fd);

    blocks = x_i.size() / BRANCHES;
    if (blocks == 0 || expected_re.size() != blocks * SLOTS || expected_fft.size() != blocks)
      $fatal(1, "tb_chan: %0d samples, %0d outputs and %0d flag lines do not match", x_i.size(),
             expected_re.size(), expected_fft.size());
  endtask

  // Slot i sits at position bitrev(bin) of the frame, with the default bin map
  function automatic int slot_of_position(input int position);
    int bin;
    bin = 0;
    for (int k = 0; k < 6; k++)
      bin |= ((position >> k) & 1) << (5 - k);
    for (int i = 0; i < SLOTS; i++)
      if (bin == (BRANCHES - 1 - i))
        return i;
    return -1;
  endfunction

  // Checker, restarted with the band
  int errors;
  int frame;
  int position;
  int frame_errors;

  initial begin
    errors = 0;
    forever begin
      @(posedge clk);
      if (clk_enable && restart) begin
        frame = 0;
        position = 0;
        frame_errors = 0;
      end else if (clk_enable) begin
        if (out_valid && frame < blocks) begin
          int slot;
          if (out_index != 6'(position)) begin
            errors++;
            frame_errors++;
            if (errors <= 10)
              $display("tb_chan: block %0d element %0d has out_index %0d", frame, position, out_index);
          end
          slot = slot_of_position(position);
          if (slot >= 0 && (out_re != 18'(expected_re[frame * SLOTS + slot]) ||
                            out_im != 18'(expected_im[frame * SLOTS + slot]))) begin
            errors++;
            frame_errors++;
            if (errors <= 10)
              $display("tb_chan: block %0d slot %0d is (%0d, %0d), model (%0d, %0d)", frame, slot, out_re, out_im,
                       expected_re[frame * SLOTS + slot], expected_im[frame * SLOTS + slot]);
          end
          if (position == BRANCHES - 1) begin
            if (fft_overflow != 3'(expected_fft[frame])) begin
              errors++;
              $display("tb_chan: block %0d FFT flags 0x%0h, model 0x%0h", frame, fft_overflow, expected_fft[frame]);
            end
            if (frame % 64 == 63 || frame_errors != 0 || (frame > 0 && 3'(expected_fft[frame - 1]) != fft_overflow))
              $display("tb_chan: block %0d %0s, FFT flags 0x%0h", frame, frame_errors == 0 ? "matches" : "MISMATCH",
                       fft_overflow);
            frame_errors = 0;
            frame++;
            position = 0;
          end else begin
            position++;
          end
        end
      end
    end
  end

  // Stimulus
  int unsigned random_state;
  int          pace_num;
  int          pace_den;
  int          hold_percent;
  int          restart_after;
  int          reset_after;
  int          cycles;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic pulse_restart();
    clk_enable = 1'b1;
    in_valid = 1'b0;
    restart = 1'b1;
    @(posedge clk);
    #1 restart = 1'b0;
  endtask

  // Feed samples 0 .. count-1 at the paced rate, zeros past the vectors
  task automatic feed(input int count);
    int element;
    int credit;
    element = 0;
    credit = 0;
    while (element < count) begin
      logic hold;
      hold = (next_random() % 100) < hold_percent;
      clk_enable = !hold;
      in_valid = 1'b0;
      if (!hold) begin
        credit += pace_num;
        if (credit >= pace_den) begin
          credit -= pace_den;
          in_valid = 1'b1;
        end
      end
      in_i = element < x_i.size() ? 8'(x_i[element]) : 8'sd0;
      in_q = element < x_q.size() ? 8'(x_q[element]) : 8'sd0;
      @(posedge clk);
      if (clk_enable && in_valid) begin
        element++;
        if (element % (64 * BRANCHES) == 0)
          $display("tb_chan: fed %0d blocks", element / BRANCHES);
      end
      cycles++;
      #1;
    end
    clk_enable = 1'b1;
    in_valid = 1'b0;
  endtask

  // The memories must never see a read of the word written in the same cycle
  task automatic check_collision(input string name, input logic write_enable, input logic read_enable,
                                 input logic [5:0] write_address, input logic [5:0] read_address);
    if (write_enable && read_enable && write_address == read_address) begin
      errors++;
      if (errors <= 10)
        $display("tb_chan: %s read the word it wrote, address %0d", name, read_address);
    end
  endtask

  initial forever begin
    @(posedge clk);
    check_collision("history", u_dut.u_history.write_enable, u_dut.u_history.read_enable,
                    u_dut.u_history.write_address, u_dut.u_history.read_address);
    check_collision("oldest lane", u_dut.u_oldest.write_enable, u_dut.u_oldest.read_enable,
                    u_dut.u_oldest.write_address, u_dut.u_oldest.read_address);
    check_collision("input bank 0", u_dut.g_input_bank[0].u_input_bank.write_enable,
                    u_dut.g_input_bank[0].u_input_bank.read_enable,
                    u_dut.g_input_bank[0].u_input_bank.write_address,
                    u_dut.g_input_bank[0].u_input_bank.read_address);
    check_collision("input bank 1", u_dut.g_input_bank[1].u_input_bank.write_enable,
                    u_dut.g_input_bank[1].u_input_bank.read_enable,
                    u_dut.g_input_bank[1].u_input_bank.write_address,
                    u_dut.g_input_bank[1].u_input_bank.read_address);
  end

  // A pass must end before the next block completes
  initial forever begin
    @(posedge clk);
    if (clk_enable && u_dut.block_complete && u_dut.pass_active && u_dut.pass_branch != 6'd63) begin
      errors++;
      $display("tb_chan: block completed during a pass");
    end
    if (clk_enable && u_dut.fir_out_valid && u_dut.flush_remaining != '0) begin
      errors++;
      $display("tb_chan: FIR output during the restart flush");
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      $fatal(1, "tb_chan: +vectors=DIR is required");
    if (!$value$plusargs("seed=%d", random_state) || random_state == 0)
      random_state = 1;
    if (!$value$plusargs("pace_num=%d", pace_num))
      pace_num = 1;
    if (!$value$plusargs("pace_den=%d", pace_den))
      pace_den = 1;
    if (!$value$plusargs("holds=%d", hold_percent))
      hold_percent = 0;
    if (!$value$plusargs("restart_after=%d", restart_after))
      restart_after = 0;
    if (!$value$plusargs("reset_after=%d", reset_after))
      reset_after = 0;
    if (pace_num <= 0 || pace_den < pace_num)
      $fatal(1, "tb_chan: pace %0d/%0d is not a rate of at most one sample per cycle", pace_num, pace_den);

    require_tables();
    read_vectors();
    $display("tb_chan: band %0d, %0d blocks from %s, schedule 0x%0h, %0d samples per %0d cycles, holds %0d%%",
             band, blocks, vectors, sched_value, pace_num, pace_den, hold_percent);

    clk_enable = 1'b1;
    reset_n = 1'b0;
    restart = 1'b0;
    in_valid = 1'b0;
    in_i = '0;
    in_q = '0;
    sched = 6'(sched_value);
    cycles = 0;
    repeat (3) @(posedge clk);
    #1 reset_n = 1'b1;
    @(posedge clk);
    #1;

    // Run part of the vectors, then reset or restart in the middle of a block
    if (reset_after > 0) begin
      pulse_restart();
      feed(reset_after);
      $display("tb_chan: reset after %0d samples with a sample offered, %0d blocks checked so far", reset_after,
               frame);
      reset_n = 1'b0;
      in_valid = 1'b1;
      repeat (3) @(posedge clk);
      #1 reset_n = 1'b1;
      in_valid = 1'b0;
    end
    if (restart_after > 0) begin
      pulse_restart();
      feed(restart_after);
      $display("tb_chan: restart after %0d samples, %0d blocks checked so far", restart_after, frame);
    end
    pulse_restart();

    // The schedule is latched at the restart, so a later change must not show
    sched = ~6'(sched_value);

    // The FFT shows a frame while the two frames after it go in
    feed((blocks + FLUSH_BLOCKS) * BRANCHES);
    repeat (200) @(posedge clk);

    if (frame != blocks) begin
      errors++;
      $display("tb_chan: only %0d of %0d blocks seen", frame, blocks);
    end
    $display("tb_chan: %0d samples in %0d cycles", (blocks + FLUSH_BLOCKS) * BRANCHES, cycles);
    if (errors != 0)
      $fatal(1, "tb_chan: FAIL, %0d mismatches", errors);
    $display("tb_chan: PASS, %0d blocks bit-exact", blocks);
    $finish;
  end

endmodule
