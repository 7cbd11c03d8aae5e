// Radix-2 stage of span 2

module capraia_fft_radix2_stage #(
  parameter int  POINTS = 2048,
  parameter int  STAGE = 0,
  parameter int  LATENCY = 0,
  parameter int  SCHEDULE_WIDTH = 12,
  localparam int POSITION_BITS = $clog2(POINTS) + 2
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

  localparam int INDEX_BITS = $clog2(POINTS);
  localparam int OUT_LATENCY = LATENCY + 3;

  logic               odd;
  logic signed [18:0] held_re;
  logic signed [18:0] held_im;
  logic signed [18:0] result_re;
  logic signed [18:0] result_im;
  logic signed [18:0] raw_re;
  logic signed [18:0] raw_im;
  logic               result_frame_start;
  logic [1:0]         shift;
  logic signed [17:0] requantized_re;
  logic signed [17:0] requantized_im;
  logic               clipped_re;
  logic               clipped_im;

  assign odd = in_position[0];

  // An odd element completes its pair, the difference follows on the next advance
  always_comb begin
    if (odd) begin
      result_re = held_re + 19'(in_re);
      result_im = held_im + 19'(in_im);
    end else begin
      result_re = held_re;
      result_im = held_im;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (odd) begin
        held_re <= held_re - 19'(in_re);
        held_im <= held_im - 19'(in_im);
      end else begin
        held_re <= 19'(in_re);
        held_im <= 19'(in_im);
      end
    end
  end

  // Requantize with this frame's shift, taken with its first element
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
      raw_re <= result_re;
      raw_im <= result_im;
    end
  end

  always_comb begin
    {clipped_re, requantized_re} = capraia_fft_pkg::requantize(20'(raw_re), shift);
    {clipped_im, requantized_im} = capraia_fft_pkg::requantize(20'(raw_im), shift);
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_re <= requantized_re;
      out_im <= requantized_im;
    end
  end

  capraia_fft_frame_flag #(
    .POINTS (POINTS),
    .LATENCY(OUT_LATENCY)
  ) u_flag (
    .clk        (clk),
    .reset_n    (reset_n),
    .advance    (advance),
    .position   (out_position),
    .saturated  (clipped_re || clipped_im),
    .clear      (clear),
    .clear_frame(clear_frame),
    .pending    (pending)
  );

endmodule
