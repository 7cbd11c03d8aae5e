// Front-end model

/* verilator lint_off ZERODLY */
// FORWARDED_CYCLES forwarded cycles (36 on L1, 28 on L2) span five reference cycles. Sample n is
// word n mod SAMPLE_COUNT of SAMPLE_FILE ({I, Q}), or n itself without a file, and starts on
// forwarded cycle 2 n + FRAMING counted over all groups. Data change a quarter cycle before
// their clock edge, plus the pair's skew, and carry random bits for UNSTABLE_PS around it.
module fe_model #(
  parameter int    FORWARDED_CYCLES = 36,
  parameter int    FRAMING = 0,
  parameter string SAMPLE_FILE = "",
  parameter int    SAMPLE_COUNT = 1,
  parameter int    PAIR_SKEW_PS [4] = '{0, 0, 0, 0},
  parameter int    UNSTABLE_PS = 300,
  // Above zero, every bit is stable for exactly EYE_PS and random for the rest of it,
  // in place of UNSTABLE_PS
  parameter int    EYE_PS = 0,
  parameter int    SEED = 1
) (
  input  logic       clk_ref,
  input  logic       training_request,
  // Low holds the clock low while data run on, and a rising edge drops the next clock pulse
  input  logic       enable,
  input  logic       drop_pulse,
  // Reference edge of a group to its first forwarded rising edge, read one reference cycle ahead
  input  real        phase_ns,
  output logic       clock_p,
  output logic [3:0] data_p,
  // Sample now on the pins, -1 before the first
  output longint     sample_number,
  output logic [7:0] sample_i,
  output logic [7:0] sample_q,
  output logic       training,
  output longint     reference_edges
);

  timeunit 1ns;
  timeprecision 1fs;

  localparam real REFERENCE_PERIOD = 100.0;
  localparam real PERIOD = 5.0 * REFERENCE_PERIOD / FORWARDED_CYCLES;
  localparam logic [15:0] TRAINING_WORD = 16'h5CA3;

  logic [15:0] samples [SAMPLE_COUNT];
  logic        clock_raw;
  int          drop_requests;
  int          drops_done;
  logic [15:0] current_word;
  longint      cycle_number;

  // Eye and extra pair skew, which a testbench may change at run time. A
  // change takes effect with the next group, so no bit is cut short.
  int          eye_ps = EYE_PS;
  int          skew_adjust_ps [4] = '{0, 0, 0, 0};

  initial begin
    if (SAMPLE_FILE != "")
      $readmemh(SAMPLE_FILE, samples);
    void'($urandom(SEED));
    clock_raw = 1'b0;
    clock_p = 1'b0;
    data_p = 4'b0000;
    drop_requests = 0;
    drops_done = 0;
    sample_number = -1;
    sample_i = 8'h00;
    sample_q = 8'h00;
    training = 1'b0;
    reference_edges = 0;
    current_word = 16'h0000;
    cycle_number = longint'(FORWARDED_CYCLES);
  end

  function automatic logic [15:0] word_of(longint number, logic train);
    if (number < 0)
      return 16'h0000;
    if (train)
      return TRAINING_WORD;
    if (SAMPLE_FILE != "")
      return samples[int'(number % longint'(SAMPLE_COUNT))];
    return number[15:0];
  endfunction

  // Pair p carries I[7:4], I[3:0], Q[7:4], Q[3:0] for p = 0 to 3
  function automatic logic [3:0] nibble_of(logic [15:0] word, logic [1:0] pair);
    case (pair)
      2'd0:    return word[15:12];
      2'd1:    return word[11:8];
      2'd2:    return word[7:4];
      default: return word[3:0];
    endcase
  endfunction

  // Random part of every bit, in ns
  function automatic real unstable_ns();
    if (eye_ps <= 0)
      return UNSTABLE_PS / 1000.0;
    if (eye_ps / 1000.0 >= PERIOD / 2.0)
      return 0.0;
    return PERIOD / 2.0 - eye_ps / 1000.0;
  endfunction

  // Run one pair's bits for a group, two per cycle, in time order
  task automatic run_pair(realtime origin, logic [1:0] pair, real start, logic [2*FORWARDED_CYCLES-1:0] bits,
                          real skew, real unstable);
    real transition;
    for (int index = 0; index < 2 * FORWARDED_CYCLES; index++) begin
      transition = start + index * PERIOD / 2.0 - PERIOD / 4.0 + skew;
      #(transition - unstable / 2.0 - ($realtime - origin));
      data_p[pair] = 1'($urandom);
      #(unstable);
      data_p[pair] = bits[index];
    end
  endtask

  task automatic run_clock(realtime origin, real start);
    #(start);
    for (int cycle = 0; cycle < FORWARDED_CYCLES; cycle++) begin
      clock_raw = 1'b1;
      #(PERIOD / 2.0);
      clock_raw = 1'b0;
      if (cycle < FORWARDED_CYCLES - 1)
        #(start + (cycle + 1) * PERIOD - ($realtime - origin));
    end
  endtask

  task automatic run_samples(realtime origin, real start, logic [FORWARDED_CYCLES-1:0] starts,
                             logic [FORWARDED_CYCLES-1:0][15:0] words,
                             logic [FORWARDED_CYCLES-1:0] trains,
                             longint first_number);
    longint number;
    number = first_number;
    for (int cycle = 0; cycle < FORWARDED_CYCLES; cycle++) begin
      if (starts[cycle]) begin
        #(start + cycle * PERIOD - ($realtime - origin));
        sample_number = number;
        sample_i = words[cycle][15:8];
        sample_q = words[cycle][7:0];
        training = trains[cycle];
        number++;
      end
    end
  endtask

  task automatic launch_pair(realtime origin, logic [1:0] pair, real start, logic [2*FORWARDED_CYCLES-1:0] bits,
                             real skew, real unstable);
    fork
      run_pair(origin, pair, start, bits, skew, unstable);
    join_none
  endtask

  // Build a group's bits and start its processes
  task automatic send_group(real start);
    logic [3:0][2*FORWARDED_CYCLES-1:0] bits;
    logic [FORWARDED_CYCLES-1:0] starts;
    logic [FORWARDED_CYCLES-1:0][15:0] words;
    logic [FORWARDED_CYCLES-1:0] trains;
    longint first_number;
    longint number;
    logic   have_first;
    realtime origin;
    logic [3:0] nibble;
    int half;
    first_number = 0;
    have_first = 1'b0;
    starts = '0;
    trains = '0;
    words = '0;
    for (int cycle = 0; cycle < FORWARDED_CYCLES; cycle++) begin
      number = (cycle_number - longint'(FRAMING)) >>> 1;
      half = int'((cycle_number - longint'(FRAMING)) & 1);
      if (half == 0) begin
        current_word = word_of(number, training_request);
        starts[cycle] = 1'b1;
        words[cycle] = current_word;
        trains[cycle] = (number >= 0) && training_request;
        if (!have_first)
          first_number = number;
        have_first = 1'b1;
      end
      for (int pair = 0; pair < 4; pair++) begin
        nibble = nibble_of(current_word, 2'(pair));
        bits[pair][2*cycle]   = half == 0 ? nibble[3] : nibble[1];
        bits[pair][2*cycle+1] = half == 0 ? nibble[2] : nibble[0];
      end
      cycle_number++;
    end
    origin = $realtime;
    fork
      run_clock(origin, start);
      run_samples(origin, start, starts, words, trains, first_number);
    join_none
    for (int pair = 0; pair < 4; pair++)
      launch_pair(origin, 2'(pair), start, bits[pair], (PAIR_SKEW_PS[pair] + skew_adjust_ps[pair]) / 1000.0,
                  unstable_ns());
  endtask

  // Count reference edges and schedule the next group one edge early. Forwarded cycle c of
  // group g rises phase_ns plus c periods after reference edge 5 g, so the model never drifts.
  always @(posedge clk_ref) begin
    reference_edges <= reference_edges + 1;
    if (reference_edges % 5 == 4)
      send_group(REFERENCE_PERIOD + phase_ns);
  end

  // Gate the forwarded clock
  always @(posedge drop_pulse)
    drop_requests <= drop_requests + 1;

  always @(clock_raw) begin
    if (clock_raw) begin
      if (drop_requests != drops_done && enable)
        drops_done <= drops_done + 1;
      else if (enable)
        clock_p <= 1'b1;
    end else begin
      clock_p <= 1'b0;
    end
  end

endmodule
/* verilator lint_on ZERODLY */
