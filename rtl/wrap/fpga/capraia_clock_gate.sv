// Clock gate wrapper, FPGA body

module capraia_clock_gate #(
  parameter int COPIES = 1
) (
  input  logic              clk_in,
  input  logic [COPIES-1:0] enable,
  input  logic              test_enable,
  output logic              clk_out,
  output logic [COPIES-1:0] clk_enable
);

  // Keep the source clock and return the enable, so every engine path is
  // timed in one clock. Each copy of the enable stays a net of its own.
  assign clk_out    = clk_in;
  assign clk_enable = enable | {COPIES{test_enable}};

endmodule
