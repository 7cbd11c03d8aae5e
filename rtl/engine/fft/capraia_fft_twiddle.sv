// FFT twiddle multiplier

module capraia_fft_twiddle #(
  parameter int    SPAN = 2048,
  parameter int    LATENCY = 0,
  parameter bit    CONJUGATE = 1'b0,
  parameter        INIT_FILE = "",
  localparam int   SPAN_BITS = $clog2(SPAN)
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 advance,
  input  logic [SPAN_BITS-1:0] position,
  input  logic signed [17:0]   in_re,
  input  logic signed [17:0]   in_im,
  input  logic                 in_clipped,
  output logic signed [17:0]   out_re,
  output logic signed [17:0]   out_im,
  output logic                 clipped
);

  localparam int QUARTER = SPAN / 4;
  localparam int QUARTER_BITS = $clog2(QUARTER);
  localparam int START_POSITION = capraia_fft_pkg::reset_position(SPAN, LATENCY);
  localparam int START_QUARTER = START_POSITION / QUARTER;
  localparam int START_EXPONENT = (START_POSITION % QUARTER) * ((START_QUARTER % 2) * 2 + START_QUARTER / 2);

  // Step the exponent n r(q) of the element at the input, r = (0, 2, 1, 3)
  logic [SPAN_BITS-1:0] exponent;
  logic [SPAN_BITS-1:0] exponent_next;
  logic [1:0]           quarter;

  assign quarter = position[SPAN_BITS-1 -: 2];

  always_comb begin
    exponent_next = exponent;
    if (advance) begin
      if (position[QUARTER_BITS-1:0] == QUARTER_BITS'(QUARTER - 1))
        exponent_next = '0;
      else
        exponent_next = exponent + SPAN_BITS'({quarter[0], quarter[1]});
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      exponent <= SPAN_BITS'(START_EXPONENT);
    else
      exponent <= exponent_next;
  end

  // Address the ROM with the next exponent so that its registered output
  // always belongs to the element now at the input
  localparam bit QUARTER_TABLE = capraia_fft_pkg::quarter_table(SPAN);
  localparam int TABLE_DEPTH = QUARTER_TABLE ? QUARTER : SPAN;
  localparam int TABLE_BITS = $clog2(TABLE_DEPTH);

  logic [35:0]        twiddle;
  logic signed [17:0] table_re;
  logic signed [17:0] table_im;

  capraia_rom #(
    .WIDTH    (36),
    .DEPTH    (TABLE_DEPTH),
    .INIT_FILE(INIT_FILE)
  ) u_rom (
    .clk         (clk),
    .read_enable (1'b1),
    .read_address(exponent_next[TABLE_BITS-1:0]),
    .read_data   (twiddle)
  );

  // Rotate the quarter table by -j for each quadrant of the exponent. The
  // exponent stays below 3 SPAN / 4, so quadrant 3 never occurs. A twiddle
  // part is at most 2^16 in magnitude, so its negation cannot overflow.
  if (QUARTER_TABLE) begin : g_rotate

    logic [1:0]  exponent_quadrant;
    logic        negate_re;
    logic        negate_im;
    logic [17:0] inverted_re;
    logic [17:0] inverted_im;

    assign exponent_quadrant = exponent[SPAN_BITS-1 -: 2];
    assign negate_re = exponent_quadrant[1];
    assign negate_im = exponent_quadrant != 2'd0;

    // Negate as invert and increment, so that the swap and the inversion share a LUT
    assign inverted_re = (exponent_quadrant[0] ? twiddle[17:0] : twiddle[35:18]) ^ {18{negate_re}};
    assign inverted_im = (exponent_quadrant[0] ? twiddle[35:18] : twiddle[17:0]) ^ {18{negate_im}};
    assign table_re = inverted_re + 18'(negate_re);
    assign table_im = inverted_im + 18'(negate_im);

  end else begin : g_direct

    assign table_re = twiddle[35:18];
    assign table_im = twiddle[17:0];

  end

  // Register multiplier operands
  logic signed [17:0] data_re;
  logic signed [17:0] data_im;
  logic signed [17:0] twiddle_re;
  logic signed [17:0] twiddle_im;
  logic [2:0]         clipped_taps;

  always_ff @(posedge clk) begin
    if (advance) begin
      data_re <= in_re;
      data_im <= in_im;
      twiddle_re <= table_re;
      twiddle_im <= table_im;
      clipped_taps <= {clipped_taps[1:0], in_clipped};
    end
  end

  logic signed [35:0] sum_re;
  logic signed [35:0] sum_im;
  logic               negate_re;

  if (SPAN == 8) begin : g_eighth

    // At span 8 the imaginary part needs only the two products below. At odd
    // m both twiddle parts have the same magnitude, so the real part is made
    // of the same products, negated at m = 1. At even m the twiddle is 1 or
    // -j and the real part is the data itself. This holds only while the
    // table has exactly 2^16 and -j 2^16 at m = 0 and 2, as generated.
    logic [1:0]         data_exponent;
    logic signed [35:0] product_ri;
    logic signed [35:0] product_ir;
    logic signed [17:0] direct;
    logic               odd;
    logic               negate;

    always_ff @(posedge clk) begin
      if (advance)
        data_exponent <= exponent[1:0];
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        product_ri <= data_re * twiddle_im;
        product_ir <= data_im * twiddle_re;
      end
    end

    // Select the data and the sign of the real part
    always_ff @(posedge clk) begin
      if (advance) begin
        direct <= data_exponent[1] ? data_im : data_re;
        odd <= data_exponent[0];
        negate <= data_exponent[0] ? !data_exponent[1] : CONJUGATE && data_exponent[1];
      end
    end

    // Combine products, or place the data at even m
    always_ff @(posedge clk) begin
      if (advance) begin
        negate_re <= negate;
        if (CONJUGATE) begin
          sum_re <= odd ? product_ri + product_ir : {{2{direct[17]}}, direct, 16'd0};
          sum_im <= product_ir - product_ri;
        end else begin
          sum_re <= odd ? product_ri - product_ir : {{2{direct[17]}}, direct, 16'd0};
          sum_im <= product_ri + product_ir;
        end
      end
    end

  end else begin : g_general

    // Multiply
    logic signed [35:0] product_rr;
    logic signed [35:0] product_ii;
    logic signed [35:0] product_ri;
    logic signed [35:0] product_ir;

    always_ff @(posedge clk) begin
      if (advance) begin
        product_rr <= data_re * twiddle_re;
        product_ii <= data_im * twiddle_im;
        product_ri <= data_re * twiddle_im;
        product_ir <= data_im * twiddle_re;
      end
    end

    // Combine products, conjugating the twiddle for the inverse. A twiddle is at
    // most 2^16 in magnitude, so every sum fits 36 bits.
    always_ff @(posedge clk) begin
      if (advance) begin
        if (CONJUGATE) begin
          sum_re <= product_rr + product_ii;
          sum_im <= product_ir - product_ri;
        end else begin
          sum_re <= product_rr - product_ii;
          sum_im <= product_ri + product_ir;
        end
      end
    end

    assign negate_re = 1'b0;

  end

  // Round and saturate
  logic signed [17:0] rounded_re;
  logic signed [17:0] rounded_im;
  logic               clipped_re;
  logic               clipped_im;

  capraia_fft_round #(.WIDTH(36), .SHIFT(16)) u_round_re (
    .value  (sum_re),
    .negate (negate_re),
    .result (rounded_re),
    .clipped(clipped_re)
  );

  capraia_fft_round #(.WIDTH(36), .SHIFT(16)) u_round_im (
    .value  (sum_im),
    .negate (1'b0),
    .result (rounded_im),
    .clipped(clipped_im)
  );

  // Flag the element entering the output register
  assign clipped = clipped_taps[2] || clipped_re || clipped_im;

  always_ff @(posedge clk) begin
    if (advance) begin
      out_re <= rounded_re;
      out_im <= rounded_im;
    end
  end

endmodule
