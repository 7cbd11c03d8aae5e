// Convergent rounding and saturation

module capraia_round_saturate #(
  parameter int INPUT_WIDTH = 29,
  parameter int SHIFT = 8,
  parameter int OUTPUT_WIDTH = 18
) (
  input  logic signed [INPUT_WIDTH-1:0]  value,
  output logic signed [OUTPUT_WIDTH-1:0] result,
  output logic                           clipped
);

  localparam int ROUNDED_WIDTH = INPUT_WIDTH - SHIFT + 1;

  logic signed [ROUNDED_WIDTH-1:0] rounded;

  // Round half to even
  if (SHIFT == 0) begin : g_exact
    assign rounded = ROUNDED_WIDTH'(value);
  end else begin : g_round
    logic signed [INPUT_WIDTH-SHIFT-1:0] quotient;
    logic                                sticky;
    logic                                up;

    assign quotient = value[INPUT_WIDTH-1:SHIFT];
    if (SHIFT > 1) begin : g_sticky
      assign sticky = |value[SHIFT-2:0];
    end else begin : g_no_sticky
      assign sticky = 1'b0;
    end
    assign up = value[SHIFT-1] && (sticky || quotient[0]);
    assign rounded = ROUNDED_WIDTH'(quotient) + ROUNDED_WIDTH'(up);
  end

  // Saturate, or only sign-extend when the result cannot clip
  if (OUTPUT_WIDTH >= ROUNDED_WIDTH) begin : g_wide
    assign result = OUTPUT_WIDTH'(rounded);
    assign clipped = 1'b0;
  end else begin : g_saturate
    localparam logic signed [ROUNDED_WIDTH-1:0] HIGH = ROUNDED_WIDTH'((64'sd1 <<< (OUTPUT_WIDTH - 1)) - 64'sd1);
    localparam logic signed [ROUNDED_WIDTH-1:0] LOW = ROUNDED_WIDTH'(-(64'sd1 <<< (OUTPUT_WIDTH - 1)));

    always_comb begin
      if (rounded > HIGH) begin
        result = HIGH[OUTPUT_WIDTH-1:0];
        clipped = 1'b1;
      end else if (rounded < LOW) begin
        result = LOW[OUTPUT_WIDTH-1:0];
        clipped = 1'b1;
      end else begin
        result = rounded[OUTPUT_WIDTH-1:0];
        clipped = 1'b0;
      end
    end
  end

endmodule
