// Snapshot array testbench: requantizer and read tree

module tb_snap #(
  parameter int READ_LATENCY = 6
);

  localparam int SLOTS = 28;
  localparam int SLOTS_PER_BAND = 14;
  localparam int DEPTH = 6144;
  localparam int FLAG_LATENCY = 2;

  logic              clk;
  logic              reset_n;
  logic [1:0]        write_enable;
  logic [1:0][3:0]   write_slot;
  logic [1:0][12:0]  write_address;
  logic [1:0][13:0]  write_re;
  logic [1:0][13:0]  write_im;
  logic [27:0][3:0]  gain;
  logic [27:0]       requant_overflow;
  logic [27:0][13:0] clip_count;
  logic              read_enable;
  logic [4:0]        read_slot;
  logic [12:0]       read_address;
  logic [7:0]        read_data;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  capraia_snapshot_array #(
    .READ_LATENCY(READ_LATENCY)
  ) u_dut (
    .*
  );

  // Vectors: gain, y_re, y_im, q_re, q_im, clipped
  string vectors;
  int    row_gain [$];
  int    row_re [$];
  int    row_im [$];
  int    row_byte [$];
  int    row_clipped [$];

  task automatic read_vectors();
    int fd;
    int g;
    int a;
    int b;
    int c;
    int d;
    int e;
    fd = $fopen({vectors, "/requant.txt"}, "r");
    if (fd == 0)
      $fatal(1, "tb_snap: cannot open %s/requant.txt", vectors);
    while ($fscanf(fd, "%d %d %d %d %d %d\n", g, a, b, c, d, e) == 6) begin
      row_gain.push_back(g);
      row_re.push_back(a);
      row_im.push_back(b);
      row_byte.push_back(((c & 15) << 4) | (d & 15));
      row_clipped.push_back(e);
    end
    $fclose(fd);
    if (row_gain.size() == 0)
      $fatal(1, "tb_snap: requant.txt is empty");
  endtask

  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Fills: each slot takes up to 6144 consecutive rows of one gain
  int fill_first [$];
  int fill_count [$];

  task automatic plan_fills();
    int start;
    start = 0;
    while (start < row_gain.size()) begin
      int count;
      count = 0;
      while (count < DEPTH && start + count < row_gain.size() && row_gain[start + count] == row_gain[start])
        count++;
      fill_first.push_back(start);
      fill_count.push_back(count);
      start += count;
    end
  endtask

  // Checkers
  int errors;
  int slot_first [SLOTS];
  int slot_count [SLOTS];
  int read_expected [$];
  int read_valid_at [$];
  int cycle;
  int reads_checked;

  // Cycle count, advanced at the clock edge before any check looks at it
  initial forever begin
    @(posedge clk);
    cycle++;
  end

  // A requantizer flag follows its write by one cycle
  logic [27:0] pulse_at [int];

  initial forever begin
    logic [27:0] expected;
    @(posedge clk);
    #2;
    expected = pulse_at.exists(cycle) ? pulse_at[cycle] : '0;
    if (requant_overflow != expected) begin
      errors++;
      if (errors <= 10)
        $display("tb_snap: cycle %0d requant_overflow 0x%07h, expected 0x%07h", cycle, requant_overflow, expected);
    end
    pulse_at.delete(cycle);
  end

  // Read data exactly READ_LATENCY cycles after each request
  initial forever begin
    @(posedge clk);
    #2;
    if (read_valid_at.size() != 0 && read_valid_at[0] == cycle) begin
      if (read_data != 8'(read_expected[0])) begin
        errors++;
        if (errors <= 10)
          $display("tb_snap: cycle %0d read 0x%02h, expected 0x%02h", cycle, read_data, 8'(read_expected[0]));
      end
      void'(read_valid_at.pop_front());
      void'(read_expected.pop_front());
      reads_checked++;
    end
  end

  // The memories must never see a read of the word written in the same cycle
  for (genvar s = 0; s < SLOTS; s++) begin : g_watch
    initial forever begin
      @(posedge clk);
      if (u_dut.g_unit[s].u_unit.u_memory.write_enable && u_dut.g_unit[s].u_unit.u_memory.read_enable &&
          u_dut.g_unit[s].u_unit.u_memory.write_address == u_dut.g_unit[s].u_unit.u_memory.read_address) begin
        errors++;
        $display("tb_snap: unit %0d read the word it wrote", s);
      end
    end
  end

  // Write one round of fills, both bands at once, slots interleaved
  task automatic write_round(input int round);
    int remaining;
    int next [SLOTS];
    for (int s = 0; s < SLOTS; s++)
      next[s] = 0;
    remaining = 0;
    for (int s = 0; s < SLOTS; s++)
      remaining += slot_count[s];
    while (remaining > 0) begin
      logic [27:0] pulse;
      pulse = '0;
      for (int b = 0; b < 2; b++) begin
        int s;
        write_enable[b] = 1'b0;
        s = SLOTS_PER_BAND * b + int'(next_random() % SLOTS_PER_BAND);
        if ((next_random() % 8) != 0 && next[s] < slot_count[s]) begin
          int row;
          row = slot_first[s] + next[s];
          write_enable[b] = 1'b1;
          write_slot[b] = 4'(s - SLOTS_PER_BAND * b);
          write_address[b] = 13'(next[s]);
          write_re[b] = 14'(row_re[row]);
          write_im[b] = 14'(row_im[row]);
          if (row_clipped[row] != 0)
            pulse[s] = 1'b1;
          next[s]++;
          remaining--;
        end
      end
      pulse_at[cycle + FLAG_LATENCY] = pulse;
      @(posedge clk);
      #1;
    end
    write_enable = '0;
    $display("tb_snap: round %0d written", round);
  endtask

  // Convergent rounding by the gain, then the 4-bit range
  function automatic bit part_clips(input int value, input int shift);
    int quotient;
    int remainder;
    quotient = value >>> shift;
    if (shift > 0) begin
      remainder = value - (quotient <<< shift);
      if (remainder > (1 << (shift - 1)) || (remainder == (1 << (shift - 1)) && quotient[0]))
        quotient++;
    end
    return quotient > 7 || quotient < -8;
  endfunction

  // Each written slot's clip count covers exactly the parts of this round
  task automatic check_clip_counts(input int round);
    for (int s = 0; s < SLOTS; s++) begin
      int expected;
      if (slot_count[s] == 0)
        continue;
      expected = 0;
      for (int a = 0; a < slot_count[s]; a++) begin
        int row;
        row = slot_first[s] + a;
        expected += int'(part_clips(row_re[row], row_gain[row])) + int'(part_clips(row_im[row], row_gain[row]));
      end
      if (int'(clip_count[s]) != expected) begin
        errors++;
        if (errors <= 10)
          $display("tb_snap: round %0d slot %0d clip count %0d, expected %0d", round, s, clip_count[s], expected);
      end
    end
    $display("tb_snap: round %0d clip counts checked", round);
  endtask

  task automatic read(input logic [4:0] s, input int address);
    read_enable = 1'b1;
    read_slot = s;
    read_address = 13'(address);
    read_valid_at.push_back(cycle + READ_LATENCY);
    read_expected.push_back(row_byte[slot_first[s] + address]);
    @(posedge clk);
    #1;
    read_enable = 1'b0;
  endtask

  // Read every written word in random order, back to back or with gaps
  task automatic read_round(input int round, input bit gaps);
    int order [$];
    for (int s = 0; s < SLOTS; s++)
      for (int a = 0; a < slot_count[s]; a++)
        order.push_back(s * DEPTH + a);
    order.shuffle();
    foreach (order[k]) begin
      read(5'(order[k] / DEPTH), order[k] % DEPTH);
      if (gaps && next_random() % 4 == 0)
        @(posedge clk);
    end
    repeat (READ_LATENCY + 2) @(posedge clk);
    #1;
    $display("tb_snap: round %0d, %0d words read %0s", round, order.size(), gaps ? "with gaps" : "back to back");
  endtask

  initial begin
    int rounds;

    if (!$value$plusargs("vectors=%s", vectors))
      $fatal(1, "tb_snap: +vectors=DIR is required");
    if (!$value$plusargs("seed=%d", random_state) || random_state == 0)
      random_state = 1;
    read_vectors();
    plan_fills();
    rounds = (fill_first.size() + SLOTS - 1) / SLOTS;
    $display("tb_snap: %0d samples in %0d fills over %0d rounds of %0d slots, read latency %0d", row_gain.size(),
             fill_first.size(), rounds, SLOTS, READ_LATENCY);

    errors = 0;
    cycle = 0;
    reads_checked = 0;
    reset_n = 1'b0;
    write_enable = '0;
    write_slot = '0;
    write_address = '0;
    write_re = '0;
    write_im = '0;
    gain = '0;
    read_enable = 1'b0;
    read_slot = '0;
    read_address = '0;
    repeat (3) @(posedge clk);
    #1 reset_n = 1'b1;
    @(posedge clk);
    #1;

    for (int round = 0; round < rounds; round++) begin
      for (int s = 0; s < SLOTS; s++) begin
        int fill;
        fill = round * SLOTS + s;
        slot_first[s] = fill < fill_first.size() ? fill_first[fill] : 0;
        slot_count[s] = fill < fill_first.size() ? fill_count[fill] : 0;
        gain[s] = 4'(row_gain[slot_first[s]]);
      end
      write_round(round);
      repeat (4) @(posedge clk);
      #1;
      check_clip_counts(round);
      read_round(round, round % 2 == 1);
    end

    // An isolated read shows its word exactly READ_LATENCY cycles later
    begin
      int address;
      logic [7:0] word;
      address = 0;
      while (row_byte[slot_first[3] + address] == 0)
        address++;
      word = 8'(row_byte[slot_first[3] + address]);
      read(3, address);
      for (int k = 2; k <= READ_LATENCY + 2; k++) begin
        @(posedge clk);
        #2;
        if ((read_data == word) != (k == READ_LATENCY)) begin
          errors++;
          $display("tb_snap: the isolated read shows 0x%02h %0d cycles after the request", read_data, k);
        end
      end
    end

    // A read of the word being written is held back from the memory
    write_enable = 2'b10;
    write_slot[1] = 4'd2;
    write_address[1] = 13'd100;
    write_re[1] = '0;
    write_im[1] = '0;
    read_enable = 1'b1;
    read_slot = 5'd16;
    read_address = 13'd100;
    @(posedge clk);
    #1;
    write_enable = '0;
    read_enable = 1'b0;
    repeat (READ_LATENCY + 2) @(posedge clk);

    if (read_valid_at.size() != 0) begin
      errors++;
      $display("tb_snap: %0d reads were never checked", read_valid_at.size());
    end
    $display("tb_snap: %0d reads checked", reads_checked);
    if (errors != 0)
      $fatal(1, "tb_snap: FAIL, %0d errors", errors);
    $display("tb_snap: PASS");
    $finish;
  end

endmodule
