// Snapshot unit

module capraia_snapshot_unit (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        write_enable,
  input  logic [12:0] write_address,
  input  logic [7:0]  write_data,
  input  logic        read_enable,
  input  logic [12:0] read_address,
  output logic [7:0]  read_data
);

  // Register both ports next to the memory. Each register loads only when
  // its own unit is addressed, which also keeps synthesis from merging the
  // copies of all units back into one register with the whole fan-out.
  logic        unit_write;
  logic [12:0] unit_write_address;
  logic [7:0]  unit_write_data;
  logic        unit_read;
  logic [12:0] unit_read_address;
  logic        read_taken;
  logic [7:0]  memory_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      unit_write <= 1'b0;
      unit_read  <= 1'b0;
      read_taken <= 1'b0;
    end else begin
      unit_write <= write_enable;
      unit_read  <= read_enable;
      read_taken <= unit_read;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      unit_write_address <= write_address;
      unit_write_data    <= write_data;
    end
    if (read_enable)
      unit_read_address <= read_address;
  end

  // The memory must never read the word it writes in the same cycle. The
  // engine never captures and searches one slot at once, so the read that
  // would collide is dropped and returns the previous word.
  logic collision;
  assign collision = unit_write && unit_write_address == unit_read_address;

  capraia_ram_1r1w #(
    .WIDTH(8),
    .DEPTH(capraia_pkg::SNAPSHOT_DEPTH)
  ) u_memory (
    .clk          (clk),
    .write_enable (unit_write),
    .write_address(unit_write_address),
    .write_data   (unit_write_data),
    .read_enable  (unit_read && !collision),
    .read_address (unit_read_address),
    .read_data    (memory_data)
  );

  // Only the addressed unit drives its share of the read tree
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      read_data <= '0;
    else
      read_data <= read_taken ? memory_data : '0;
  end

endmodule
