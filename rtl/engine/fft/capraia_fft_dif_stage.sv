// Radix-2^2 decimation-in-frequency stage

module capraia_fft_dif_stage #(
  parameter int    POINTS = 2048,
  parameter int    SPAN = 2048,
  parameter int    STAGE = 0,
  parameter int    LATENCY = 0,
  parameter        INIT_FILE = "",
  parameter int    SCHEDULE_WIDTH = 12,
  localparam int   POSITION_BITS = $clog2(POINTS) + 2
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      advance,
  // A stage reads only the position bits that steer its butterflies
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [POSITION_BITS-1:0]  in_position,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [POSITION_BITS-1:0]  out_position,
  input  logic [SCHEDULE_WIDTH-1:0] schedule_in,
  output logic [SCHEDULE_WIDTH-1:0] schedule_out,
  input  logic signed [17:0]        in_re,
  input  logic signed [17:0]        in_im,
  output logic signed [17:0]        out_re,
  output logic signed [17:0]        out_im,
  input  logic                      clear,
  input  logic [1:0]                clear_frame,
  output logic [3:0]                pending
);

  localparam int QUARTER = SPAN / 4;
  localparam int SPAN_BITS = $clog2(SPAN);
  localparam int INDEX_BITS = $clog2(POINTS);
  localparam int SECOND_LATENCY = LATENCY + 2 * QUARTER + 1;
  localparam int RESULT_LATENCY = SECOND_LATENCY + QUARTER + 2;
  localparam int OUT_LATENCY = (SPAN > 4) ? RESULT_LATENCY + capraia_fft_pkg::TWIDDLE_LATENCY : RESULT_LATENCY;

  // Add and subtract elements half a span apart
  logic                 first_upper;
  logic signed [18:0]   first_held_re;
  logic signed [18:0]   first_held_im;
  logic signed [18:0]   first_store_re;
  logic signed [18:0]   first_store_im;
  logic signed [18:0]   first_result_re;
  logic signed [18:0]   first_result_im;
  logic signed [18:0]   first_re;
  logic signed [18:0]   first_im;

  assign first_upper = in_position[SPAN_BITS-1];

  always_comb begin
    if (first_upper) begin
      first_result_re = first_held_re + 19'(in_re);
      first_result_im = first_held_im + 19'(in_im);
      first_store_re = first_held_re - 19'(in_re);
      first_store_im = first_held_im - 19'(in_im);
    end else begin
      first_result_re = first_held_re;
      first_result_im = first_held_im;
      first_store_re = 19'(in_re);
      first_store_im = 19'(in_im);
    end
  end

  capraia_fft_delay #(
    .WIDTH(38),
    .DELAY(2 * QUARTER)
  ) u_first_delay (
    .clk     (clk),
    .reset_n (reset_n),
    .advance (advance),
    .in_data ({first_store_re, first_store_im}),
    .out_data({first_held_re, first_held_im})
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      first_re <= first_result_re;
      first_im <= first_result_im;
    end
  end

  // Add and subtract elements a quarter span apart
  logic [SPAN_BITS-1:0] second_position;
  logic                 second_upper;
  logic                 second_lower_half;
  logic signed [19:0]   second_held_re;
  logic signed [19:0]   second_held_im;
  logic signed [19:0]   operand_re;
  logic signed [19:0]   operand_im;
  logic signed [19:0]   plus_re;
  logic signed [19:0]   plus_im;
  logic signed [19:0]   minus_re;
  logic signed [19:0]   minus_im;
  logic signed [19:0]   second_store_re;
  logic signed [19:0]   second_store_im;
  logic signed [19:0]   second_result_re;
  logic signed [19:0]   second_result_im;
  logic signed [19:0]   raw_re;
  logic signed [19:0]   raw_im;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      second_position <= SPAN_BITS'(capraia_fft_pkg::reset_position(SPAN, SECOND_LATENCY));
    else if (advance)
      second_position <= second_position + 1'b1;
  end

  assign second_upper = second_position[SPAN_BITS-2];
  assign second_lower_half = second_position[SPAN_BITS-1];

  // Quarters 2 and 3 are b0 - j b1 and b0 + j b1, which swap the operands and
  // the imaginary sum and difference instead of negating
  always_comb begin
    operand_re = second_lower_half ? 20'(first_im) : 20'(first_re);
    operand_im = second_lower_half ? 20'(first_re) : 20'(first_im);
    plus_re = second_held_re + operand_re;
    plus_im = second_held_im + operand_im;
    minus_re = second_held_re - operand_re;
    minus_im = second_held_im - operand_im;

    // The difference waits Q advances before its requantization
    if (second_upper) begin
      second_result_re = plus_re;
      second_result_im = second_lower_half ? minus_im : plus_im;
      second_store_re = minus_re;
      second_store_im = second_lower_half ? plus_im : minus_im;
    end else begin
      second_result_re = second_held_re;
      second_result_im = second_held_im;
      second_store_re = 20'(first_re);
      second_store_im = 20'(first_im);
    end
  end

  capraia_fft_delay #(
    .WIDTH(40),
    .DELAY(QUARTER)
  ) u_second_delay (
    .clk     (clk),
    .reset_n (reset_n),
    .advance (advance),
    .in_data ({second_store_re, second_store_im}),
    .out_data({second_held_re, second_held_im})
  );

  // Requantize with this frame's shift, taken with its first element
  logic [INDEX_BITS-1:0] result_position;
  logic                  result_frame_start;
  logic [1:0]            shift;
  logic signed [17:0]    requantized_re;
  logic signed [17:0]    requantized_im;
  logic                  clipped_re;
  logic                  clipped_im;
  logic signed [17:0]    result_re;
  logic signed [17:0]    result_im;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      result_position <= INDEX_BITS'(capraia_fft_pkg::reset_position(POINTS, RESULT_LATENCY));
    else if (advance)
      result_position <= result_position + 1'b1;
  end

  // Register the frame start one element ahead to keep the comparator out of
  // the requantizer path
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      result_frame_start <= capraia_fft_pkg::reset_position(POINTS, RESULT_LATENCY) == POINTS - 1;
    else if (advance)
      result_frame_start <= result_position == INDEX_BITS'(POINTS - 2);
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      schedule_out <= '0;
    else if (advance && result_frame_start)
      schedule_out <= schedule_in;
  end

  assign shift = result_frame_start ? schedule_in[2*STAGE +: 2] : schedule_out[2*STAGE +: 2];

  always_ff @(posedge clk) begin
    if (advance) begin
      raw_re <= second_result_re;
      raw_im <= second_result_im;
    end
  end

  always_comb begin
    {clipped_re, requantized_re} = capraia_fft_pkg::requantize(raw_re, shift);
    {clipped_im, requantized_im} = capraia_fft_pkg::requantize(raw_im, shift);
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      result_re <= requantized_re;
      result_im <= requantized_im;
    end
  end

  // Multiply by the twiddles, except at span 4
  logic entering_clipped;

  if (SPAN > 4) begin : g_twiddle

    logic result_clipped;

    always_ff @(posedge clk) begin
      if (advance)
        result_clipped <= clipped_re || clipped_im;
    end

    capraia_fft_twiddle #(
      .SPAN     (SPAN),
      .LATENCY  (RESULT_LATENCY),
      .CONJUGATE(1'b0),
      .INIT_FILE(INIT_FILE)
    ) u_twiddle (
      .clk        (clk),
      .reset_n    (reset_n),
      .advance    (advance),
      .position   (result_position[SPAN_BITS-1:0]),
      .in_re      (result_re),
      .in_im      (result_im),
      .in_clipped (result_clipped),
      .out_re     (out_re),
      .out_im     (out_im),
      .clipped    (entering_clipped)
    );

  end else begin : g_no_twiddle

    assign out_re = result_re;
    assign out_im = result_im;
    assign entering_clipped = clipped_re || clipped_im;

  end

  // Count output positions and record saturations per frame
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      out_position <= POSITION_BITS'(capraia_fft_pkg::reset_position(4 * POINTS, OUT_LATENCY));
    else if (advance)
      out_position <= out_position + 1'b1;
  end

  capraia_fft_frame_flag #(
    .POINTS (POINTS),
    .LATENCY(OUT_LATENCY)
  ) u_flag (
    .clk        (clk),
    .reset_n    (reset_n),
    .advance    (advance),
    .position   (out_position),
    .saturated  (entering_clipped),
    .clear      (clear),
    .clear_frame(clear_frame),
    .pending    (pending)
  );

endmodule
