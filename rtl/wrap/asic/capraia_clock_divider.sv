// Divide-by-two clock wrapper, ASIC body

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

  // Gate every other source edge through a latch, as the clock gate does, so
  // that the divided clock rises in the same time step as clk_in and its flops
  // sample clk_in signals as they were before that edge, like the FPGA enable
  logic enable_latched;

  always_latch begin
    if (!clk_in)
      enable_latched = phase;
  end

  assign clk_out    = clk_in & enable_latched;
  assign clk_enable = 1'b1;

endmodule
