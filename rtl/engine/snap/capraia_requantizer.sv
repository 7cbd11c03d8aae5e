// Snapshot requantizer

module capraia_requantizer (
  input  logic               clk,
  input  logic signed [13:0] value,
  input  logic [3:0]         gain,
  output logic signed [3:0]  result,
  output logic               clipped
);

  logic signed [15:0] extended;
  logic signed [15:0] quotient;
  logic [15:0]        below_mask;
  logic [15:0]        sticky_mask;
  logic               round_bit;
  logic               sticky;
  logic signed [15:0] held_quotient;
  logic               held_round_up;
  logic signed [15:0] rounded;

  // Shift and pick the increment, half to even at bit gain
  always_comb begin
    extended    = 16'(value);
    quotient    = extended >>> gain;
    below_mask  = (16'd1 << gain) - 16'd1;
    sticky_mask = below_mask >> 1;
    round_bit   = |(extended & (below_mask ^ sticky_mask));
    sticky      = |(extended & sticky_mask);
  end

  // Register the shift ahead of the rounding adder, because the gain select,
  // shift, adder and saturation together did not fit one engine cycle
  always_ff @(posedge clk) begin
    held_quotient <= quotient;
    held_round_up <= round_bit && (sticky || quotient[0]);
  end

  assign rounded = held_quotient + 16'(held_round_up);

  // Saturate to -8 .. 7
  always_comb begin
    if (rounded > 16'sd7) begin
      result  = 4'sd7;
      clipped = 1'b1;
    end else if (rounded < -16'sd8) begin
      result  = -4'sd8;
      clipped = 1'b1;
    end else begin
      result  = rounded[3:0];
      clipped = 1'b0;
    end
  end

endmodule
