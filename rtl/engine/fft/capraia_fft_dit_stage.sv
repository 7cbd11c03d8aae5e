// Radix-2^2 decimation-in-time inverse stage

module capraia_fft_dit_stage #(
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
  localparam int FIRST_LATENCY = (SPAN > 4) ? LATENCY + capraia_fft_pkg::TWIDDLE_LATENCY : LATENCY;
  localparam int SECOND_LATENCY = FIRST_LATENCY + QUARTER + 1;
  localparam int OUT_LATENCY = SECOND_LATENCY + 2 * QUARTER + 2;

  // Multiply by the conjugate twiddles, except at span 4
  logic signed [17:0]       twiddled_re;
  logic signed [17:0]       twiddled_im;
  logic [POSITION_BITS-1:0] first_position;
  logic [3:0]               twiddle_pending;

  if (SPAN > 4) begin : g_twiddle

    logic twiddle_clipped;

    capraia_fft_twiddle #(
      .SPAN     (SPAN),
      .LATENCY  (LATENCY),
      .CONJUGATE(1'b1),
      .INIT_FILE(INIT_FILE)
    ) u_twiddle (
      .clk        (clk),
      .reset_n    (reset_n),
      .advance    (advance),
      .position   (in_position[SPAN_BITS-1:0]),
      .in_re      (in_re),
      .in_im      (in_im),
      .in_clipped (1'b0),
      .out_re     (twiddled_re),
      .out_im     (twiddled_im),
      .clipped    (twiddle_clipped)
    );

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n)
        first_position <= POSITION_BITS'(capraia_fft_pkg::reset_position(4 * POINTS, FIRST_LATENCY));
      else if (advance)
        first_position <= first_position + 1'b1;
    end

    // The butterflies mix only elements of one frame, so a twiddle saturation
    // is charged to the frame of the twiddled element
    capraia_fft_frame_flag #(
      .POINTS (POINTS),
      .LATENCY(FIRST_LATENCY)
    ) u_twiddle_flag (
      .clk        (clk),
      .reset_n    (reset_n),
      .advance    (advance),
      .position   (first_position),
      .saturated  (twiddle_clipped),
      .clear      (clear),
      .clear_frame(clear_frame),
      .pending    (twiddle_pending)
    );

  end else begin : g_no_twiddle

    assign twiddled_re = in_re;
    assign twiddled_im = in_im;
    assign first_position = in_position;
    assign twiddle_pending = '0;

  end

  // Add and subtract elements a quarter span apart
  logic               first_upper;
  logic               first_lower_half;
  logic signed [18:0] first_held_re;
  logic signed [18:0] first_held_im;
  logic signed [18:0] first_store_re;
  logic signed [18:0] first_store_im;
  logic signed [18:0] first_result_re;
  logic signed [18:0] first_result_im;
  logic signed [18:0] first_re;
  logic signed [18:0] first_im;

  assign first_upper = first_position[SPAN_BITS-2];
  assign first_lower_half = first_position[SPAN_BITS-1];

  // The lower half stores j (g2 - g3), with the real part as g3 - g2
  always_comb begin
    if (first_upper) begin
      first_result_re = first_held_re + 19'(twiddled_re);
      first_result_im = first_held_im + 19'(twiddled_im);
      if (first_lower_half) begin
        first_store_re = 19'(twiddled_im) - first_held_im;
        first_store_im = first_held_re - 19'(twiddled_re);
      end else begin
        first_store_re = first_held_re - 19'(twiddled_re);
        first_store_im = first_held_im - 19'(twiddled_im);
      end
    end else begin
      first_result_re = first_held_re;
      first_result_im = first_held_im;
      first_store_re = 19'(twiddled_re);
      first_store_im = 19'(twiddled_im);
    end
  end

  capraia_fft_delay #(
    .WIDTH(38),
    .DELAY(QUARTER)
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

  // Add and subtract elements half a span apart
  logic [SPAN_BITS-1:0] second_position;
  logic                 second_upper;
  logic signed [19:0]   second_held_re;
  logic signed [19:0]   second_held_im;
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

  assign second_upper = second_position[SPAN_BITS-1];

  // The difference waits 2Q advances before its requantization
  always_comb begin
    if (second_upper) begin
      second_result_re = second_held_re + 20'(first_re);
      second_result_im = second_held_im + 20'(first_im);
      second_store_re = second_held_re - 20'(first_re);
      second_store_im = second_held_im - 20'(first_im);
    end else begin
      second_result_re = second_held_re;
      second_result_im = second_held_im;
      second_store_re = 20'(first_re);
      second_store_im = 20'(first_im);
    end
  end

  capraia_fft_delay #(
    .WIDTH(40),
    .DELAY(2 * QUARTER)
  ) u_second_delay (
    .clk     (clk),
    .reset_n (reset_n),
    .advance (advance),
    .in_data ({second_store_re, second_store_im}),
    .out_data({second_held_re, second_held_im})
  );

  // Requantize with this frame's shift, taken with its first element
  logic               result_frame_start;
  logic [1:0]         shift;
  logic signed [17:0] requantized_re;
  logic signed [17:0] requantized_im;
  logic               clipped_re;
  logic               clipped_im;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      out_position <= POSITION_BITS'(capraia_fft_pkg::reset_position(4 * POINTS, OUT_LATENCY));
    else if (advance)
      out_position <= out_position + 1'b1;
  end

  // Register the frame start one element ahead to keep the comparator out of
  // the requantizer path
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      result_frame_start <= capraia_fft_pkg::reset_position(POINTS, OUT_LATENCY) % POINTS == POINTS - 1;
    else if (advance)
      result_frame_start <= out_position[INDEX_BITS-1:0] == INDEX_BITS'(POINTS - 2);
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
      out_re <= requantized_re;
      out_im <= requantized_im;
    end
  end

  logic [3:0] butterfly_pending;

  capraia_fft_frame_flag #(
    .POINTS (POINTS),
    .LATENCY(OUT_LATENCY)
  ) u_butterfly_flag (
    .clk        (clk),
    .reset_n    (reset_n),
    .advance    (advance),
    .position   (out_position),
    .saturated  (clipped_re || clipped_im),
    .clear      (clear),
    .clear_frame(clear_frame),
    .pending    (butterfly_pending)
  );

  assign pending = butterfly_pending | twiddle_pending;

endmodule
