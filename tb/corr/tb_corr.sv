// Correlator testbench against model vectors

module tb_corr #(
  parameter int SNAP_READ_LATENCY = 4
);

  localparam int PERIOD = 2048;
  localparam int SNAPSHOT = 3 * PERIOD;

  // Stream offsets from a snapshot request, in cycles
  localparam int MIX_DELAY = SNAP_READ_LATENCY + 3;
  localparam int FORWARD_DELAY = MIX_DELAY + capraia_fft_pkg::fft_latency(PERIOD, 1'b0);
  localparam int PRODUCT_DELAY = FORWARD_DELAY + 5;
  localparam int INVERSE_DELAY = PRODUCT_DELAY + capraia_fft_pkg::fft_latency(PERIOD, 1'b1);
  localparam int POWER_DELAY = INVERSE_DELAY + 6;
  localparam int CELL_DELAY = POWER_DELAY + 1;

  logic        clk;
  logic        reset_n;
  logic        start;
  logic        ready;
  logic [4:0]  start_slot;
  logic [5:0]  num_bins;
  logic [31:0] doppler_first;
  logic [31:0] doppler_step;
  logic [4:0]  pow_shift;
  logic [11:0] sched_fwd;
  logic [11:0] sched_inv;
  logic        reacq;
  logic [31:0] reacq_step;
  logic [31:0] window_word;
  logic        window_code_load;
  logic        window_first_load;
  logic        window_clear;
  logic        snap_read_enable;
  logic [4:0]  snap_read_slot;
  logic [12:0] snap_read_address;
  logic [7:0]  snap_read_data;
  logic        result_valid;
  logic [4:0]  result_slot;
  logic [25:0] result_peak;
  logic [10:0] result_phase;
  logic [5:0]  result_bin;
  logic [47:0] result_noise;
  logic [7:0]  result_flags;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  result_window;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  fwd_overflow;
  logic        code_overflow;
  logic [5:0]  inv_overflow;
  logic        power_overflow;
  logic        busy;

  // Full search only
  assign reacq = 1'b0;
  assign reacq_step = '0;
  assign window_word = '0;
  assign window_code_load = 1'b0;
  assign window_first_load = 1'b0;
  assign window_clear = 1'b0;

  capraia_correlator #(.SNAP_READ_LATENCY(SNAP_READ_LATENCY)) u_dut (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Cycle count since reset, advanced on every rising edge
  int cycle;

  initial begin
    cycle = -1;
    forever begin
      @(posedge clk);
      if (reset_n)
        cycle++;
    end
  end

  // Two cases searched back to back as slots A and B
  typedef struct {
    string dir;
    int    slot;
    int    cfg_bins;
    int    cfg_first;
    int    cfg_step;
    int    cfg_pow_shift;
    int    cfg_sched_fwd;
    int    cfg_sched_inv;
    int    result [5];
  } case_t;

  case_t case_list [2];
  int    snapshot [2][SNAPSHOT];
  int    mix_re [$];
  int    mix_im [$];
  int    forward_re [$];
  int    forward_im [$];
  int    product_re [$];
  int    product_im [$];
  int    inverse_re [$];
  int    inverse_im [$];
  int    power_value [$];
  int    final_cell [$];
  int    total_frames;
  int    errors;

  function automatic int open_vector(string dir, string name);
    int fd;
    fd = $fopen({dir, "/", name}, "r");
    if (fd == 0)
      $fatal(1, "tb_corr: cannot open %s/%s", dir, name);
    return fd;
  endfunction

  task automatic read_pairs(string dir, string name, int expected, ref int re [$], ref int im [$]);
    int fd;
    int a;
    int b;
    int lines;
    fd = open_vector(dir, name);
    lines = 0;
    while ($fscanf(fd, "%d %d\n", a, b) == 2) begin
      re.push_back(a);
      im.push_back(b);
      lines++;
    end
    $fclose(fd);
    if (lines != expected)
      $fatal(1, "tb_corr: %s/%s has %0d lines, expected %0d", dir, name, lines, expected);
  endtask

  task automatic read_values(string dir, string name, int expected, ref int values [$]);
    int fd;
    int a;
    int lines;
    fd = open_vector(dir, name);
    lines = 0;
    while ($fscanf(fd, "%d\n", a) == 1) begin
      values.push_back(a);
      lines++;
    end
    $fclose(fd);
    if (lines != expected)
      $fatal(1, "tb_corr: %s/%s has %0d lines, expected %0d", dir, name, lines, expected);
  endtask

  task automatic load_case(int index);
    int    fd;
    string name;
    int    value;
    int    re [$];
    int    im [$];
    int    frames;
    string dir;

    dir = case_list[index].dir;
    fd = open_vector(dir, "cfg.txt");
    case_list[index].cfg_bins = -1;
    while ($fscanf(fd, "%s %d\n", name, value) == 2) begin
      case (name)
        "num_bins": case_list[index].cfg_bins = int'(value);
        "dop_first": case_list[index].cfg_first = int'(value);
        "dop_step": case_list[index].cfg_step = int'(value);
        "pow_shift": case_list[index].cfg_pow_shift = int'(value);
        "sched_fwd": case_list[index].cfg_sched_fwd = int'(value);
        "sched_inv": case_list[index].cfg_sched_inv = int'(value);
        default: $fatal(1, "tb_corr: unknown setting %s in %s/cfg.txt", name, dir);
      endcase
    end
    $fclose(fd);
    if (case_list[index].cfg_bins < 1 || case_list[index].cfg_bins > 63)
      $fatal(1, "tb_corr: %s/cfg.txt has no usable num_bins", dir);
    frames = 3 * case_list[index].cfg_bins;

    read_pairs(dir, "snapshot.txt", SNAPSHOT, re, im);
    for (int n = 0; n < SNAPSHOT; n++)
      snapshot[index][n] = ((re[n] & 15) << 4) | (im[n] & 15);
    read_pairs(dir, "mix.txt", frames * PERIOD, mix_re, mix_im);
    read_pairs(dir, "fwd.txt", frames * PERIOD, forward_re, forward_im);
    read_pairs(dir, "prod.txt", frames * PERIOD, product_re, product_im);
    read_pairs(dir, "inv.txt", frames * PERIOD, inverse_re, inverse_im);
    read_values(dir, "pow.txt", frames * PERIOD, power_value);
    read_values(dir, "acc.txt", case_list[index].cfg_bins * PERIOD, final_cell);

    fd = open_vector(dir, "result.txt");
    begin
      longint noise;
      if ($fscanf(fd, "%d %d %d %d %d\n", case_list[index].result[0], case_list[index].result[1],
                  case_list[index].result[2], noise, case_list[index].result[4]) != 5)
        $fatal(1, "tb_corr: %s/result.txt must hold peak phase bin noise flags", dir);
      expected_noise[index] = noise;
    end
    $fclose(fd);
    total_frames += frames;
    $display("tb_corr: case %0d from %s as slot %0d, %0d bins, schedules 0x%03h 0x%03h, power shift %0d",
             index, dir, case_list[index].slot, case_list[index].cfg_bins, case_list[index].cfg_sched_fwd,
             case_list[index].cfg_sched_inv, case_list[index].cfg_pow_shift);
  endtask

  longint expected_noise [2];

  // Snapshot memories of both slots behind a fixed-latency read pipeline
  logic [7:0] read_pipe [SNAP_READ_LATENCY];

  always @(posedge clk) begin
    logic [7:0] word;
    word = 8'hA5;
    if (snap_read_enable) begin
      if (snap_read_slot == 5'(case_list[0].slot))
        word = 8'(snapshot[0][snap_read_address]);
      else if (snap_read_slot == 5'(case_list[1].slot))
        word = 8'(snapshot[1][snap_read_address]);
    end
    read_pipe[0] <= word;
    for (int i = 1; i < SNAP_READ_LATENCY; i++)
      read_pipe[i] <= read_pipe[i-1];
  end

  assign snap_read_data = read_pipe[SNAP_READ_LATENCY-1];

  // Monitors ignore a first run that a reset cuts short
  bit live;

  // Requests must cover both snapshots in order with no idle cycle
  int     first_read;
  int     last_read;
  int     reads;

  initial begin
    int total;
    int frame;
    int position;
    bit which;
    reads = 0;
    first_read = -1;
    forever begin
      @(negedge clk);
      if (live && snap_read_enable) begin
        total = 3 * PERIOD * (case_list[0].cfg_bins + case_list[1].cfg_bins);
        if (reads == 0)
          first_read = cycle;
        else if (cycle != last_read + 1) begin
          errors++;
          $display("tb_corr: read gap from cycle %0d to %0d", last_read, cycle);
        end
        frame = reads / PERIOD;
        position = reads % PERIOD;
        which = frame >= 3 * case_list[0].cfg_bins;
        if (reads >= total || snap_read_slot != 5'(case_list[which].slot)
            || snap_read_address != 13'((frame % 3) * PERIOD + position)) begin
          errors++;
          if (errors < 10)
            $display("tb_corr: read %0d is slot %0d address %0d", reads, snap_read_slot, snap_read_address);
        end
        last_read = cycle;
        reads++;
      end
    end
  end

  // Compare one stream with its model values, starting DELAY cycles after the first request
  typedef enum int {MIX, FORWARD, PRODUCT, INVERSE} stream_t;

  function automatic void sample(stream_t stream, logic [10:0] position, output logic valid,
                                 output logic signed [17:0] re, output logic signed [17:0] im);
    case (stream)
      MIX: begin
        valid = 1'b1;
        re = u_dut.mix_re;
        im = u_dut.mix_im;
      end
      FORWARD: begin
        valid = u_dut.forward_valid && u_dut.forward_index == position;
        re = u_dut.forward_re;
        im = u_dut.forward_im;
      end
      PRODUCT: begin
        valid = u_dut.product_valid;
        re = u_dut.product_re;
        im = u_dut.product_im;
      end
      default: begin
        valid = u_dut.inverse_valid && u_dut.inverse_index == position;
        re = u_dut.inverse_re;
        im = u_dut.inverse_im;
      end
    endcase
  endfunction

  task automatic check_pairs(string label, stream_t stream, int delay, ref int expected_re [$],
                             ref int expected_im [$]);
    int                 count;
    int                 mismatches;
    logic               valid;
    logic signed [17:0] re;
    logic signed [17:0] im;
    count = expected_re.size();
    mismatches = 0;
    wait (first_read >= 0);
    while (cycle < first_read + delay)
      @(negedge clk);
    for (int k = 0; k < count; k++) begin
      sample(stream, 11'(k % PERIOD), valid, re, im);
      if (!valid || re != 18'(expected_re[k]) || im != 18'(expected_im[k])) begin
        mismatches++;
        if (mismatches <= 5)
          $display("tb_corr: %s element %0d (frame %0d) is (%0d, %0d) valid %0d, model (%0d, %0d)", label, k,
                   k / PERIOD, re, im, valid, expected_re[k], expected_im[k]);
      end
      if (k % PERIOD == PERIOD - 1 && (k / PERIOD) % 3 == 2)
        $display("tb_corr: %s frames up to %0d checked, %0d mismatches", label, k / PERIOD, mismatches);
      @(negedge clk);
    end
    errors += mismatches;
  endtask

  task automatic check_power();
    int mismatches;
    mismatches = 0;
    wait (first_read >= 0);
    while (cycle < first_read + POWER_DELAY)
      @(negedge clk);
    for (int k = 0; k < total_frames * PERIOD; k++) begin
      if (!u_dut.power_valid || u_dut.power != 24'(power_value[k])) begin
        mismatches++;
        if (mismatches <= 5)
          $display("tb_corr: power element %0d is %0d, model %0d", k, u_dut.power, power_value[k]);
      end
      @(negedge clk);
    end
    $display("tb_corr: power checked, %0d mismatches", mismatches);
    errors += mismatches;
  endtask

  // Final accumulator cells appear during period 2 of each bin
  task automatic check_cells();
    int mismatches;
    int frame;
    int cells;
    mismatches = 0;
    cells = 0;
    wait (first_read >= 0);
    while (cycle < first_read + CELL_DELAY)
      @(negedge clk);
    for (int k = 0; k < total_frames * PERIOD; k++) begin
      frame = k / PERIOD;
      if (frame % 3 == 2) begin
        if (u_dut.cell_sum != 26'(final_cell[cells])) begin
          mismatches++;
          if (mismatches <= 5)
            $display("tb_corr: accumulator cell %0d is %0d, model %0d", cells, u_dut.cell_sum, final_cell[cells]);
        end
        cells++;
      end
      @(negedge clk);
    end
    $display("tb_corr: %0d final accumulator cells checked, %0d mismatches", cells, mismatches);
    errors += mismatches;
  endtask

  // Saturation pulses seen over the whole run
  logic [3:0] pulses_seen;

  initial begin
    pulses_seen = '0;
    forever begin
      @(negedge clk);
      if (live)
        pulses_seen |= {power_overflow, inv_overflow != '0, code_overflow, fwd_overflow != '0};
    end
  end

  // Results in slot order, the second one 3 x bins x 2,048 cycles after the first
  int     results;
  int     result_cycle [2];

  initial begin
    results = 0;
    forever begin
      @(negedge clk);
      if (live && result_valid) begin
        if (results >= 2) begin
          errors++;
          $display("tb_corr: unexpected result for slot %0d", result_slot);
        end else begin
          result_cycle[results] = cycle;
          if (result_slot != 5'(case_list[results].slot) || result_peak != 26'(case_list[results].result[0])
              || result_phase != 11'(case_list[results].result[1]) || result_bin != 6'(case_list[results].result[2])
              || result_noise != 48'(expected_noise[results]) || result_flags != 8'(case_list[results].result[4])) begin
            errors++;
            $display("tb_corr: result %0d MISMATCH: slot %0d peak %0d phase %0d bin %0d noise %0d flags 0x%0h",
                     results, result_slot, result_peak, result_phase, result_bin, result_noise, result_flags);
            $display("tb_corr:   model slot %0d peak %0d phase %0d bin %0d noise %0d flags 0x%0h",
                     case_list[results].slot, case_list[results].result[0], case_list[results].result[1],
                     case_list[results].result[2], expected_noise[results], case_list[results].result[4]);
          end else begin
            $display("tb_corr: result %0d matches: slot %0d peak %0d phase %0d bin %0d noise %0d flags 0x%0h",
                     results, result_slot, result_peak, result_phase, result_bin, result_noise, result_flags);
          end
        end
        results++;
      end
    end
  end

  task automatic issue_start(bit index);
    start_slot = 5'(case_list[index].slot);
    num_bins = 6'(case_list[index].cfg_bins);
    doppler_first = 32'(case_list[index].cfg_first);
    doppler_step = 32'(case_list[index].cfg_step);
    pow_shift = 5'(case_list[index].cfg_pow_shift);
    sched_fwd = 12'(case_list[index].cfg_sched_fwd);
    sched_inv = 12'(case_list[index].cfg_sched_inv);
    start = 1'b1;
    do
      @(posedge clk);
    while (!ready);
    #1;
    start = 1'b0;
    start_slot = 'x;
    num_bins = 'x;
    doppler_first = 'x;
    doppler_step = 'x;
    pow_shift = 'x;
    sched_fwd = 'x;
    sched_inv = 'x;
    $display("tb_corr: start of slot %0d accepted at cycle %0d", case_list[index].slot, cycle);
  endtask

  initial begin
    int delay;
    int reset_after;
    int expected_cycles;

    errors = 0;
    total_frames = 0;
    if (!$value$plusargs("case_a=%s", case_list[0].dir) || !$value$plusargs("case_b=%s", case_list[1].dir))
      $fatal(1, "tb_corr: +case_a=DIR and +case_b=DIR are required");
    if (!$value$plusargs("slot_a=%d", case_list[0].slot))
      case_list[0].slot = 3;
    if (!$value$plusargs("slot_b=%d", case_list[1].slot))
      case_list[1].slot = 20;
    if (!$value$plusargs("delay=%d", delay))
      delay = 1234;
    if (!$value$plusargs("reset_after=%d", reset_after))
      reset_after = 0;
    load_case(0);
    load_case(1);

    live = 1'b0;
    reset_n = 1'b0;
    start = 1'b0;
    repeat (3) @(posedge clk);
    #1 reset_n = 1'b1;

    // Cut a first search short with a reset in mid-traffic
    if (reset_after > 0) begin
      issue_start(0);
      issue_start(1);
      repeat (reset_after) @(posedge clk);
      #1 reset_n = 1'b0;
      @(posedge clk);
      #1 reset_n = 1'b1;
      $display("tb_corr: reset in mid-search, %0d cycles after the second start", reset_after);
    end
    live = 1'b1;
    if (!ready || busy)
      $fatal(1, "tb_corr: not ready and idle after reset");

    // Start A from idle, then hold B's start until it is taken
    repeat (delay) @(posedge clk);
    #1;
    issue_start(0);
    issue_start(1);

    fork
      check_pairs("mix", MIX, MIX_DELAY, mix_re, mix_im);
      check_pairs("forward", FORWARD, FORWARD_DELAY, forward_re, forward_im);
      check_pairs("product", PRODUCT, PRODUCT_DELAY, product_re, product_im);
      check_pairs("inverse", INVERSE, INVERSE_DELAY, inverse_re, inverse_im);
      check_power();
      check_cells();
    join

    repeat (20) @(posedge clk);
    #1;

    expected_cycles = 3 * PERIOD * (case_list[0].cfg_bins + case_list[1].cfg_bins);
    $display("tb_corr: %0d requests from cycle %0d to %0d, expected %0d without gaps", reads, first_read, last_read,
             expected_cycles);
    if (reads != expected_cycles || last_read - first_read + 1 != expected_cycles) begin
      errors++;
      $display("tb_corr: request count or span is wrong");
    end
    if (results != 2) begin
      errors++;
      $display("tb_corr: %0d results, expected 2", results);
    end else begin
      $display("tb_corr: results at cycles %0d and %0d, %0d cycles apart, first %0d cycles after its last request",
               result_cycle[0], result_cycle[1], result_cycle[1] - result_cycle[0],
               result_cycle[0] - (first_read + 3 * PERIOD * case_list[0].cfg_bins - 1));
      if (result_cycle[1] - result_cycle[0] != 3 * PERIOD * case_list[1].cfg_bins) begin
        errors++;
        $display("tb_corr: second result is not 3 x %0d x 2048 cycles after the first", case_list[1].cfg_bins);
      end
    end
    if (pulses_seen != 4'(case_list[0].result[4] | case_list[1].result[4])) begin
      errors++;
      $display("tb_corr: saturation pulses 0x%0h disagree with the result flags", pulses_seen);
    end
    if (busy || !ready) begin
      errors++;
      $display("tb_corr: still busy or not ready after both results");
    end

    if (errors != 0)
      $fatal(1, "tb_corr: FAIL, %0d errors", errors);
    $display("tb_corr: PASS, %0d frames bit-exact over two back-to-back slots", total_frames);
    $finish;
  end

  // Watchdog
  initial begin
    repeat (1000000) @(posedge clk);
    $fatal(1, "tb_corr: FAIL, timeout");
  end

endmodule
