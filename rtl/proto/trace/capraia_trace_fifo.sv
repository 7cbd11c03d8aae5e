// Trace clock-crossing FIFO

module capraia_trace_fifo #(
  parameter int WIDTH = 35,
  parameter int DEPTH = 512,
  parameter int ADDRESS_WIDTH = $clog2(DEPTH),
  parameter int LEVEL_WIDTH = ADDRESS_WIDTH + 2
) (
  input  logic                   write_clk,
  input  logic                   write_domain_reset_n,
  output logic                   write_reset_n,
  output logic                   write_ready,
  input  logic                   write_enable,
  input  logic [WIDTH-1:0]       write_data,
  output logic                   full,
  output logic [ADDRESS_WIDTH:0] write_level,

  input  logic                   read_clk,
  input  logic                   read_domain_reset_n,
  output logic                   read_reset_n,
  output logic                   read_ready,
  output logic                   read_valid,
  output logic [WIDTH-1:0]       read_data,
  input  logic                   read_take,
  output logic [LEVEL_WIDTH-1:0] read_level
);

  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;

  function automatic logic [POINTER_WIDTH-1:0] to_gray(logic [POINTER_WIDTH-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] from_gray(logic [POINTER_WIDTH-1:0] value);
    logic [POINTER_WIDTH-1:0] binary;
    binary[POINTER_WIDTH-1] = value[POINTER_WIDTH-1];
    for (int bit_index = POINTER_WIDTH - 2; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index+1] ^ value[bit_index];
    return binary;
  endfunction

  // Reset both sides together, release each on its own clock
  logic unit_reset_n;

  assign unit_reset_n = write_domain_reset_n & read_domain_reset_n;

  capraia_reset_sync u_write_reset (
    .clk           (write_clk),
    .async_reset_n (unit_reset_n),
    .reset_n       (write_reset_n)
  );

  capraia_reset_sync u_read_reset (
    .clk           (read_clk),
    .async_reset_n (unit_reset_n),
    .reset_n       (read_reset_n)
  );

  // Exchange ready levels so that neither side moves before both are out of reset
  logic write_side_up;
  logic read_side_up;
  logic read_side_seen;
  logic write_side_seen;

  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n)
      write_side_up <= 1'b0;
    else
      write_side_up <= 1'b1;
  end

  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n)
      read_side_up <= 1'b0;
    else
      read_side_up <= 1'b1;
  end

  capraia_sync2 u_read_side_sync (
    .clk      (write_clk),
    .reset_n  (write_reset_n),
    .data_in  (read_side_up),
    .data_out (read_side_seen)
  );

  capraia_sync2 u_write_side_sync (
    .clk      (read_clk),
    .reset_n  (read_reset_n),
    .data_in  (write_side_up),
    .data_out (write_side_seen)
  );

  assign write_ready = write_side_up & read_side_seen;
  assign read_ready = read_side_up & write_side_seen;

  // Write side
  logic [WIDTH-1:0]         memory [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_gray_seen;
  logic                     write_accept;

  capraia_sync2 #(.WIDTH(POINTER_WIDTH)) u_read_pointer_sync (
    .clk      (write_clk),
    .reset_n  (write_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  assign full = write_gray == {~read_gray_seen[POINTER_WIDTH-1:POINTER_WIDTH-2],
                               read_gray_seen[POINTER_WIDTH-3:0]};
  assign write_accept = write_enable && write_ready && !full;

  always_ff @(posedge write_clk) begin
    if (write_accept)
      memory[write_pointer[ADDRESS_WIDTH-1:0]] <= write_data;
  end

  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= to_gray(write_pointer + 1'b1);
    end
  end

  // Count the entries written and not yet read. The count lags by a cycle,
  // so a write in progress is not in it yet.
  logic [POINTER_WIDTH-1:0] read_pointer_seen;

  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      read_pointer_seen <= '0;
      write_level <= '0;
    end else begin
      read_pointer_seen <= from_gray(read_gray_seen);
      write_level <= write_pointer - read_pointer_seen;
    end
  end

  // Read side. The RAM feeds a small prefetch buffer, so that read_data
  // comes from fabric flops and read_take does not reach the RAM address.
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_gray_seen;
  logic [POINTER_WIDTH-1:0] write_pointer_seen;
  logic [POINTER_WIDTH-1:0] ram_entries;
  logic                     empty;
  logic                     ram_read;
  logic                     ram_pending;
  logic [WIDTH-1:0]         ram_data;
  logic [WIDTH-1:0]         prefetch [4];
  logic [1:0]               prefetch_head;
  logic [1:0]               prefetch_tail;
  logic [2:0]               prefetch_count;
  logic                     take;

  capraia_sync2 #(.WIDTH(POINTER_WIDTH)) u_write_pointer_sync (
    .clk      (read_clk),
    .reset_n  (read_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

  assign empty = read_pointer == write_pointer_seen;
  assign ram_entries = write_pointer_seen - read_pointer;

  // Keep at most three entries buffered or on their way
  assign ram_read = read_ready && !empty && (prefetch_count + 3'(ram_pending)) <= 3'd2;
  assign read_valid = prefetch_count != '0;
  assign read_data = prefetch[prefetch_head];
  assign take = read_take && read_valid;

  always_ff @(posedge read_clk) begin
    if (ram_read)
      ram_data <= memory[read_pointer[ADDRESS_WIDTH-1:0]];
  end

  always_ff @(posedge read_clk) begin
    if (ram_pending)
      prefetch[prefetch_tail] <= ram_data;
  end

  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      ram_pending <= 1'b0;
      prefetch_head <= '0;
      prefetch_tail <= '0;
      prefetch_count <= '0;
    end else begin
      ram_pending <= ram_read;
      if (ram_read) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray <= to_gray(read_pointer + 1'b1);
      end
      if (ram_pending)
        prefetch_tail <= prefetch_tail + 2'd1;
      if (take)
        prefetch_head <= prefetch_head + 2'd1;
      prefetch_count <= prefetch_count + 3'(ram_pending) - 3'(take);
    end
  end

  // Count the entries still to come out. The count never exceeds the true
  // one, because a write seen in this cycle is added only in the next.
  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      write_pointer_seen <= '0;
      read_level <= '0;
    end else begin
      write_pointer_seen <= from_gray(write_gray_seen);
      read_level <= LEVEL_WIDTH'(ram_entries) + LEVEL_WIDTH'(prefetch_count)
                    + LEVEL_WIDTH'(ram_pending) - LEVEL_WIDTH'(take);
    end
  end

endmodule
