// Divide-by-two clock wrapper, FPGA body

module capraia_clock_divider (
  input  logic clk_in,
  input  logic reset_n,
  output logic clk_out,
  output logic clk_enable
);

  logic phase;

  always_ff @(posedge clk_in or negedge reset_n) begin
    if (!reset_n)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  // Keep the source clock; divided-domain flops advance when clk_enable is high
  assign clk_out    = clk_in;
  assign clk_enable = phase;

endmodule
