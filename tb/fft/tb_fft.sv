// FFT testbench against model vectors

module tb_fft #(
  parameter int    N = 2048,
  parameter bit    INVERSE = 1'b0,
  parameter string TWIDDLE_PREFIX = "corr_twiddle_s"
);

  localparam int STAGES = capraia_fft_pkg::stage_count(N);
  localparam int INDEX_BITS = $clog2(N);
  localparam int LATENCY = capraia_fft_pkg::fft_latency(N, INVERSE);
  localparam int FLUSH_FRAMES = (LATENCY + N - 1) / N + 1;

  logic                  clk;
  logic                  clk_enable;
  logic                  reset_n;
  logic                  in_valid;
  logic signed [17:0]    in_re;
  logic signed [17:0]    in_im;
  logic [2*STAGES-1:0]   schedule;
  logic                  out_valid;
  logic signed [17:0]    out_re;
  logic signed [17:0]    out_im;
  logic [INDEX_BITS-1:0] out_index;
  logic [STAGES-1:0]     overflow;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  if (INVERSE) begin : g_inverse
    capraia_fft_dit_inv #(.N(N), .TWIDDLE_PREFIX(TWIDDLE_PREFIX)) u_dut (.*);
  end else begin : g_forward
    capraia_fft_dif #(.N(N), .TWIDDLE_PREFIX(TWIDDLE_PREFIX)) u_dut (.*);
  end

  // Vectors
  string vectors;
  int    input_re [$];
  int    input_im [$];
  int    expected_re [$];
  int    expected_im [$];
  int    expected_overflow [$];
  int    schedule_value;
  int    frames;

  task automatic read_pairs(input string name, ref int re [$], ref int im [$]);
    int fd;
    int a;
    int b;
    fd = $fopen({vectors, "/", name}, "r");
    if (fd == 0)
      $fatal(1, "tb_fft: cannot open %s/%s", vectors, name);
    while ($fscanf(fd, "%d %d\n", a, b) == 2) begin
      re.push_back(a);
      im.push_back(b);
    end
    $fclose(fd);
  endtask

  task automatic read_values(input string name, ref int values [$]);
    int fd;
    int a;
    fd = $fopen({vectors, "/", name}, "r");
    if (fd == 0)
      $fatal(1, "tb_fft: cannot open %s/%s", vectors, name);
    while ($fscanf(fd, "%d\n", a) == 1)
      values.push_back(a);
    $fclose(fd);
  endtask

  // Stall pattern
  int unsigned random_state;
  int          gap_percent;
  int          hold_percent;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Checker, idle during a run that a reset cuts short
  bit checking;
  int checked;
  int errors;
  int frame_errors;

  initial forever begin
    @(posedge clk);
    if (checking && clk_enable && out_valid && checked < frames * N) begin
      if (out_index != INDEX_BITS'(checked % N)) begin
        errors++;
        frame_errors++;
        if (errors <= 10)
          $display("tb_fft: element %0d has out_index %0d", checked, out_index);
      end
      if (out_re != 18'(expected_re[checked]) || out_im != 18'(expected_im[checked])) begin
        errors++;
        frame_errors++;
        if (errors <= 10)
          $display("tb_fft: frame %0d element %0d is (%0d, %0d), model (%0d, %0d)", checked / N, checked % N,
                   out_re, out_im, expected_re[checked], expected_im[checked]);
      end
      if (checked % N == N - 1) begin
        if (overflow != STAGES'(expected_overflow[checked / N])) begin
          errors++;
          frame_errors++;
          $display("tb_fft: frame %0d overflow 0x%0h, model 0x%0h", checked / N, overflow,
                   expected_overflow[checked / N]);
        end
        $display("tb_fft: frame %0d %0s, overflow 0x%0h", checked / N, frame_errors == 0 ? "matches" : "MISMATCH",
                 overflow);
        frame_errors = 0;
      end else if (overflow != '0) begin
        errors++;
        $display("tb_fft: overflow pulse 0x%0h inside frame %0d", overflow, checked / N);
      end
      checked++;
    end
  end

  // Feed the frames, then zero frames to flush the pipeline
  task automatic feed(input int cycle_limit, output int element, output int cycles);
    int total;
    total = (frames + FLUSH_FRAMES) * N;
    element = 0;
    cycles = 0;
    while (element < total && cycles < cycle_limit) begin
      clk_enable = (next_random() % 100) >= hold_percent;
      in_valid = (next_random() % 100) >= gap_percent;
      in_re = element < frames * N ? 18'(input_re[element]) : '0;
      in_im = element < frames * N ? 18'(input_im[element]) : '0;
      @(posedge clk);
      if (clk_enable && in_valid)
        element++;
      cycles++;
      #1;
    end
  endtask

  initial begin
    int element;
    int cycles;
    int reset_after;

    if (!$value$plusargs("vectors=%s", vectors))
      $fatal(1, "tb_fft: +vectors=DIR is required");
    if (!$value$plusargs("seed=%d", random_state))
      random_state = 1;
    if (random_state == 0)
      random_state = 1;
    if (!$value$plusargs("gaps=%d", gap_percent))
      gap_percent = 25;
    if (!$value$plusargs("holds=%d", hold_percent))
      hold_percent = 10;
    if (!$value$plusargs("reset_after=%d", reset_after))
      reset_after = 0;

    read_pairs("in.txt", input_re, input_im);
    read_pairs("out.txt", expected_re, expected_im);
    read_values("ovf.txt", expected_overflow);
    begin
      int values [$];
      read_values("sched.txt", values);
      if (values.size() != 1)
        $fatal(1, "tb_fft: sched.txt must hold one value");
      schedule_value = values[0];
    end
    frames = input_re.size() / N;
    if (frames == 0 || input_re.size() != frames * N || expected_re.size() != frames * N
        || expected_overflow.size() != frames)
      $fatal(1, "tb_fft: %0d input, %0d output, %0d overflow lines do not make whole %0d-point frames",
             input_re.size(), expected_re.size(), expected_overflow.size(), N);
    $display("tb_fft: %s N=%0d, %0d frames from %s, schedule 0x%0h, gaps %0d%%, holds %0d%%",
             INVERSE ? "inverse" : "forward", N, frames, vectors, schedule_value, gap_percent, hold_percent);

    checking = 1'b0;
    checked = 0;
    errors = 0;
    frame_errors = 0;
    reset_n = 1'b0;
    clk_enable = 1'b1;
    in_valid = 1'b0;
    in_re = '0;
    in_im = '0;
    schedule = (2*STAGES)'(schedule_value);
    repeat (3) @(posedge clk);
    #1 reset_n = 1'b1;

    // Cut a first run short with a reset in mid-traffic
    if (reset_after > 0) begin
      feed(reset_after, element, cycles);
      reset_n = 1'b0;
      @(posedge clk);
      #1 reset_n = 1'b1;
      $display("tb_fft: reset after %0d cycles and %0d elements, feeding again", cycles, element);
    end

    // Feed from the first cycle after reset and check every output
    checking = 1'b1;
    feed(8 * (frames + FLUSH_FRAMES) * N, element, cycles);
    clk_enable = 1'b1;
    in_valid = 1'b0;
    repeat (4) @(posedge clk);

    if (checked != frames * N) begin
      $display("tb_fft: only %0d of %0d outputs seen", checked, frames * N);
      errors++;
    end
    $display("tb_fft: %0d elements in %0d cycles", element, cycles);
    if (errors != 0)
      $fatal(1, "tb_fft: FAIL, %0d mismatches", errors);
    $display("tb_fft: PASS, %0d frames bit-exact", frames);
    $finish;
  end

endmodule
