// ROM wrapper, FPGA body

module capraia_rom #(
  parameter int    WIDTH = 18,
  parameter int    DEPTH = 1024,
  // Untyped, because Icarus 13 cannot take a concatenation of strings into a string parameter
  parameter        INIT_FILE = "",
  parameter int    ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  read_enable,
  input  logic [ADDR_WIDTH-1:0] read_address,
  output logic [WIDTH-1:0]      read_data
);

  logic [WIDTH-1:0] memory [DEPTH];

  initial $readmemh(INIT_FILE, memory);

  always_ff @(posedge clk) begin
    if (read_enable)
      read_data <= memory[read_address];
  end

endmodule
