// Clock gate wrapper, FPGA body

module capraia_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out,
  output logic clk_enable
);

  // Keep the source clock and return the enable, so every engine path is
  // timed in one clock
  assign clk_out    = clk_in;
  assign clk_enable = enable | test_enable;

endmodule
