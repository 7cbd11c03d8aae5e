// Reset synchronizer, FPGA body

module capraia_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic reset_n
);

  (* keep *) logic [1:0] stages;

  // Assert at once, release after two clock edges
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n)
      stages <= 2'b00;
    else
      stages <= {stages[0], 1'b1};
  end

  assign reset_n = stages[1];

endmodule
