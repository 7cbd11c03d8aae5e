// Two-port RAM wrapper, FPGA body

module capraia_ram_1r1w #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2048,
  parameter int ADDR_WIDTH = $clog2(DEPTH),
  parameter bit BLOCK = 1'b0
) (
  input  logic                  clk,
  input  logic                  write_enable,
  input  logic [ADDR_WIDTH-1:0] write_address,
  input  logic [WIDTH-1:0]      write_data,
  input  logic                  read_enable,
  input  logic [ADDR_WIDTH-1:0] read_address,
  output logic [WIDTH-1:0]      read_data
);

  if (BLOCK) begin : g_block
    // Force a block RAM and drop the synthesis bypass that keeps old data on
    // a read of the address being written. A small memory would otherwise
    // go to LUT RAM or carry about 40 LUTs and 70 flops of bypass.
    (* ram_style = "block", no_rw_check *)
    logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge clk) begin
      if (write_enable)
        memory[write_address] <= write_data;
    end

    always_ff @(posedge clk) begin
      if (read_enable)
        read_data <= memory[read_address];
    end
  end else begin : g_auto
    logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge clk) begin
      if (write_enable)
        memory[write_address] <= write_data;
    end

    // Callers never read the address written in the same cycle
    always_ff @(posedge clk) begin
      if (read_enable)
        read_data <= memory[read_address];
    end
  end

endmodule
