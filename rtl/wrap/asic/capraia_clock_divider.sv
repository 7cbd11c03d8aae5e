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

  // Divided clock rises with the source edge at which the FPGA body's enable is high
  assign clk_out    = phase;
  assign clk_enable = 1'b1;

endmodule
