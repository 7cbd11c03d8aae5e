// Two-port RAM wrapper, ASIC body

module capraia_ram_1r1w #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2048,
  parameter int ADDR_WIDTH = $clog2(DEPTH),
  // Placement hint for the FPGA body only
  /* verilator lint_off UNUSEDPARAM */
  parameter bit BLOCK = 1'b0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                  clk,
  input  logic                  write_enable,
  input  logic [ADDR_WIDTH-1:0] write_address,
  input  logic [WIDTH-1:0]      write_data,
  input  logic                  read_enable,
  input  logic [ADDR_WIDTH-1:0] read_address,
  output logic [WIDTH-1:0]      read_data
);

  // Behavioural stand-in for a 1R1W macro with a registered read port.
  // A read of the address written in the same cycle returns X, as the macro
  // does not define it.
  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clk) begin
    if (write_enable)
      memory[write_address] <= write_data;
    if (read_enable)
      read_data <= (write_enable && write_address == read_address) ? 'x : memory[read_address];
  end

endmodule
