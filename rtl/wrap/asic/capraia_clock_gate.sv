// Clock gate wrapper, ASIC body

module capraia_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out,
  output logic clk_enable
);

  logic enable_latched;

  // Latch the enable while the clock is low
  always_latch begin
    if (!clk_in)
      enable_latched = enable | test_enable;
  end

  assign clk_out    = clk_in & enable_latched;
  assign clk_enable = 1'b1;

endmodule
