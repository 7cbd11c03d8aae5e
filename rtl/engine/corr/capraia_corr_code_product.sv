// Product with the conjugate code spectrum

`include "capraia_defines.svh"

module capraia_corr_code_product #(
  parameter int META_WIDTH = 14,
  parameter int VALID_COPIES = 1
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  in_valid,
  input  logic [10:0]           in_index,
  input  logic [META_WIDTH-1:0] in_meta,
  input  logic signed [17:0]    in_re,
  input  logic signed [17:0]    in_im,
  output logic                  out_valid,
  output logic [VALID_COPIES-1:0] out_valid_copy,
  output logic [META_WIDTH-1:0] out_meta,
  output logic [META_WIDTH-1:0] early_meta,
  output logic signed [17:0]    out_re,
  output logic signed [17:0]    out_im,
  output logic                  out_clipped
);

  localparam int STEPS = 5;

  // Carry valid and frame data beside the arithmetic
  logic                  valid_taps [STEPS];
  logic [META_WIDTH-1:0] meta_taps [STEPS];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < STEPS; i++)
        valid_taps[i] <= 1'b0;
    end else begin
      valid_taps[0] <= in_valid;
      for (int i = 1; i < STEPS; i++)
        valid_taps[i] <= valid_taps[i-1];
    end
  end

  always_ff @(posedge clk) begin
    meta_taps[0] <= in_meta;
    for (int i = 1; i < STEPS; i++)
      meta_taps[i] <= meta_taps[i-1];
  end

  assign out_valid = valid_taps[STEPS-1];

  // Equal copies of the output valid, each kept by synthesis, for a consumer
  // that spreads the valid over thousands of flip-flops
  for (genvar k = 0; k < VALID_COPIES; k++) begin : g_valid_copy
    (* keep *) always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n)
        out_valid_copy[k] <= 1'b0;
      else
        out_valid_copy[k] <= valid_taps[STEPS-2];
    end
  end

  assign out_meta = meta_taps[STEPS-1];

  // Give the frame data one cycle ahead, for registered look-ups
  assign early_meta = meta_taps[STEPS-2];

  // Read the half spectrum at bin k = bitrev(in_index). A bin above 1,024 reads
  // conj(C[2048 - k]), and word 0 holds the real C[0] and C[1024].
  logic [10:0] bin;
  logic [9:0]  half_address;
  logic [35:0] spectrum;
  logic        spectrum_conjugate;
  logic        spectrum_real;
  logic        spectrum_nyquist;

  always_comb begin
    for (int i = 0; i < 11; i++)
      bin[i] = in_index[10-i];
  end

  assign half_address = (bin[9:0] ^ {10{bin[10]}}) + 10'(bin[10]);

  capraia_rom #(
    .WIDTH    (36),
    .DEPTH    (1024),
    .INIT_FILE({`CAPRAIA_GEN_DIR, "/code_spectrum_half.mem"})
  ) u_spectrum (
    .clk         (clk),
    .read_enable (1'b1),
    .read_address(half_address),
    .read_data   (spectrum)
  );

  always_ff @(posedge clk) begin
    spectrum_conjugate <= bin[10] && bin[9:0] != '0;
    spectrum_real <= bin[9:0] == '0;
    spectrum_nyquist <= bin == 11'd1024;
  end

  // Conjugate as invert and increment, and clear the imaginary part of the real bins
  logic [17:0] inverted_im;

  assign inverted_im = (spectrum[17:0] ^ {18{spectrum_conjugate}}) & {18{!spectrum_real}};

  logic signed [17:0] held_re;
  logic signed [17:0] held_im;

  always_ff @(posedge clk) begin
    held_re <= in_re;
    held_im <= in_im;
  end

  // Register multiplier operands
  logic signed [17:0] data_re;
  logic signed [17:0] data_im;
  logic signed [17:0] code_re;
  logic signed [17:0] code_im;

  always_ff @(posedge clk) begin
    data_re <= held_re;
    data_im <= held_im;
    code_re <= spectrum_nyquist ? spectrum[17:0] : spectrum[35:18];
    code_im <= inverted_im + 18'(spectrum_conjugate);
  end

  // Multiply
  logic signed [35:0] product_rr;
  logic signed [35:0] product_ii;
  logic signed [35:0] product_ir;
  logic signed [35:0] product_ri;

  always_ff @(posedge clk) begin
    product_rr <= data_re * code_re;
    product_ii <= data_im * code_im;
    product_ir <= data_im * code_re;
    product_ri <= data_re * code_im;
  end

  // Combine as X * conj(C)
  logic signed [36:0] sum_re;
  logic signed [36:0] sum_im;

  always_ff @(posedge clk) begin
    sum_re <= 37'(product_rr) + 37'(product_ii);
    sum_im <= 37'(product_ir) - 37'(product_ri);
  end

  // Round and saturate
  logic signed [17:0] rounded_re;
  logic signed [17:0] rounded_im;
  logic               clipped_re;
  logic               clipped_im;

  capraia_fft_round #(.WIDTH(37), .SHIFT(17)) u_round_re (
    .value  (sum_re),
    .negate (1'b0),
    .result (rounded_re),
    .clipped(clipped_re)
  );

  capraia_fft_round #(.WIDTH(37), .SHIFT(17)) u_round_im (
    .value  (sum_im),
    .negate (1'b0),
    .result (rounded_im),
    .clipped(clipped_im)
  );

  always_ff @(posedge clk) begin
    out_re <= rounded_re;
    out_im <= rounded_im;
    out_clipped <= clipped_re || clipped_im;
  end

endmodule
