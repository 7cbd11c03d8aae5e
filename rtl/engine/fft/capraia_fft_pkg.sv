// FFT stage layout and requantization

package capraia_fft_pkg;

  localparam int TWIDDLE_LATENCY = 4;

  function automatic int stage_count(input int points);
    return ($clog2(points) + 1) / 2;
  endfunction

  // Span of a stage in processing order
  function automatic int stage_span(input int points, input int stage, input bit inverse);
    int order;
    order = inverse ? stage_count(points) - 1 - stage : stage;
    return points >> (2 * order);
  endfunction

  // Index of the twiddle table that holds a span
  function automatic int twiddle_index(input int points, input int span);
    return ($clog2(points) - $clog2(span)) / 2;
  endfunction

  // Stages of span 128 and more read the first quarter of their twiddle table
  function automatic bit quarter_table(input int span);
    return span >= 128;
  endfunction

  // Butterfly delays plus the registers around them
  function automatic int stage_latency(input int span);
    if (span == 2)
      return 3;
    if (span == 4)
      return 3 * (span / 4) + 3;
    return 3 * (span / 4) + 3 + TWIDDLE_LATENCY;
  endfunction

  // Advances from the FFT input to the input of a stage
  function automatic int stage_input_latency(input int points, input int stage, input bit inverse);
    int total;
    total = 0;
    for (int s = 0; s < stage; s++)
      total += stage_latency(stage_span(points, s, inverse));
    return total;
  endfunction

  function automatic int fft_latency(input int points, input bit inverse);
    return stage_input_latency(points, stage_count(points), inverse);
  endfunction

  // Position counter value at reset for a point LATENCY advances behind the input
  function automatic int reset_position(input int modulus, input int latency);
    return (modulus - (latency % modulus)) % modulus;
  endfunction

  // Butterfly result to s18 with convergent rounding, shift 3 acting as 2.
  // The clip flag is returned above the value, because Icarus 13 takes no
  // output argument in a function.
  function automatic logic [18:0] requantize(input logic signed [19:0] value, input logic [1:0] shift);
    logic signed [19:0] kept;
    logic               round_up;
    logic signed [19:0] rounded;
    logic               clipped;
    unique case (shift)
      2'd0: begin
        kept = value;
        round_up = 1'b0;
      end
      2'd1: begin
        kept = value >>> 1;
        round_up = value[0] && value[1];
      end
      default: begin
        kept = value >>> 2;
        round_up = value[1] && (value[0] || value[2]);
      end
    endcase
    rounded = kept + $signed({19'd0, round_up});
    clipped = rounded[19:17] != {3{rounded[17]}};
    return {clipped, clipped ? {rounded[19], {17{!rounded[19]}}} : rounded[17:0]};
  endfunction

endpackage
