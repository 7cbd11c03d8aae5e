// Product sum to s18 with convergent rounding

module capraia_fft_round #(
  parameter int WIDTH = 36,
  parameter int SHIFT = 16
) (
  input  logic signed [WIDTH-1:0] value,
  input  logic                    negate,
  output logic signed [17:0]      result,
  output logic                    clipped
);

  localparam int KEPT = WIDTH - SHIFT;

  logic                round_up;
  logic signed [KEPT:0] rounded;

  // Round up above half, and at exactly half when the kept part is odd
  assign round_up = value[SHIFT-1] && (value[SHIFT] || value[SHIFT-2:0] != '0);

  // Negate after rounding as invert and increment, which is exact because
  // ties to even round -x to exactly the negative of x
  assign rounded = ((KEPT + 1)'($signed(value[WIDTH-1:SHIFT])) ^ {(KEPT + 1){negate}})
                 + $signed({{KEPT{1'b0}}, round_up ^ negate});

  assign clipped = rounded[KEPT:17] != {(KEPT - 16){rounded[17]}};
  assign result = clipped ? {rounded[KEPT], {17{!rounded[KEPT]}}} : rounded[17:0];

endmodule
