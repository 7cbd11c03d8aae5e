// Two-flop synchronizer, FPGA body

module capraia_sync2 #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  (* keep *) logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= RESET_VALUE;
      data_out    <= RESET_VALUE;
    end else begin
      first_stage <= data_in;
      data_out    <= first_stage;
    end
  end

endmodule
