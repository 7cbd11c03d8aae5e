// Power and its requantization

module capraia_corr_power #(
  parameter int META_WIDTH = 24,
  parameter int READ_WIDTH = 11
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  in_valid,
  input  logic [META_WIDTH-1:0] in_meta,
  input  logic [4:0]            in_shift,
  input  logic signed [17:0]    in_re,
  input  logic signed [17:0]    in_im,
  output logic                  out_valid,
  output logic [META_WIDTH-1:0] out_meta,
  output logic [23:0]           out_power,
  output logic                  out_clipped,
  output logic                  read_valid,
  output logic [READ_WIDTH-1:0] read_meta
);

  localparam int STEPS = 6;

  // Carry valid, frame data and shift beside the arithmetic
  logic                  valid_taps [STEPS];
  logic [META_WIDTH-1:0] meta_taps [STEPS];
  logic [4:0]            shift_taps [3];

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

  always_ff @(posedge clk) begin
    shift_taps[0] <= in_shift;
    shift_taps[1] <= shift_taps[0];
    shift_taps[2] <= shift_taps[1];
  end

  assign out_valid = valid_taps[STEPS-1];
  assign out_meta = meta_taps[STEPS-1];

  // Issue the accumulator read one step ahead of the power
  assign read_valid = valid_taps[STEPS-2];
  assign read_meta = meta_taps[STEPS-2][READ_WIDTH-1:0];

  // Register multiplier operands
  logic signed [17:0] data_re;
  logic signed [17:0] data_im;

  always_ff @(posedge clk) begin
    data_re <= in_re;
    data_im <= in_im;
  end

  // Square
  logic signed [35:0] square_re;
  logic signed [35:0] square_im;

  always_ff @(posedge clk) begin
    square_re <= data_re * data_re;
    square_im <= data_im * data_im;
  end

  // Add the squares, at most 2^35
  logic [35:0] energy;

  always_ff @(posedge clk) begin
    energy <= 36'(square_re) + 36'(square_im);
  end

  // Convergent rounding: keep energy >> shift and round up above half, or at
  // half when the kept part is odd
  logic [4:0]  shift;
  logic [35:0] below_half;
  logic [35:0] kept;
  logic        round_up;

  assign shift = shift_taps[2];

  always_comb begin
    for (int i = 0; i < 36; i++)
      below_half[i] = i + 1 < int'(shift);
  end

  always_ff @(posedge clk) begin
    kept <= energy >> shift;
    round_up <= shift != 5'd0 && energy[6'(shift) - 6'd1]
             && (energy[{1'b0, shift}] || (energy & below_half) != '0);
  end

  // Round, then saturate to u24
  logic [24:0] rounded;
  logic        over;

  always_ff @(posedge clk) begin
    rounded <= {1'b0, kept[23:0]} + 25'(round_up);
    over <= kept[35:24] != '0;
  end

  always_ff @(posedge clk) begin
    out_clipped <= over || rounded[24];
    out_power <= (over || rounded[24]) ? 24'hFFFFFF : rounded[23:0];
  end

endmodule
