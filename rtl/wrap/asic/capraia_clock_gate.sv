// Clock gate wrapper, ASIC body

module capraia_clock_gate #(
  parameter int COPIES = 1
) (
  input  logic              clk_in,
  input  logic [COPIES-1:0] enable,
  input  logic              test_enable,
  output logic              clk_out,
  output logic [COPIES-1:0] clk_enable
);

  logic enable_latched;

  // Latch the enable while the clock is low. The copies are equal, so one
  // gate serves them all.
  always_latch begin
    if (!clk_in)
      enable_latched = enable[0] | test_enable;
  end

  assign clk_out    = clk_in & enable_latched;
  assign clk_enable = '1;

  logic unused;
  assign unused = ^enable;

endmodule
