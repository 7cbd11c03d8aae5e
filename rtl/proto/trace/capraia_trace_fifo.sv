// Trace clock-crossing FIFO

module capraia_trace_fifo #(
  parameter int WIDTH = 35,
  parameter int DEPTH = 512,
  parameter int ADDRESS_WIDTH = $clog2(DEPTH),
  parameter int LEVEL_WIDTH = ADDRESS_WIDTH + 2,
  parameter bit WRITE_SYNC_RESET = 1'b0,
  parameter bit READ_SYNC_RESET = 1'b0
) (
  input  logic                   write_clk,
  input  logic                   write_reset_n,
  output logic                   write_ready,
  input  logic                   write_enable,
  input  logic [WIDTH-1:0]       write_data,
  output logic                   full,
  output logic [ADDRESS_WIDTH:0] write_level,

  input  logic                   read_clk,
  input  logic                   read_reset_n,
  output logic                   read_ready,
  output logic                   read_valid,
  output logic [WIDTH-1:0]       read_data,
  input  logic                   read_take,
  output logic [LEVEL_WIDTH-1:0] read_level
);

  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;
  localparam int SETTLE_CYCLES = 3;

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

  // Split each side's reset into an asynchronous clear and a synchronous
  // one, so that a side whose domain asserts its reset at clock edges takes
  // it at an edge like every other register of that domain. A side with a
  // synchronous reset leaves its synchronizers unreset, so they show the
  // other side's true levels two edges late.
  logic write_clear_n;
  logic write_hold_n;
  logic read_clear_n;
  logic read_hold_n;

  assign write_clear_n = WRITE_SYNC_RESET ? 1'b1 : write_reset_n;
  assign write_hold_n  = WRITE_SYNC_RESET ? write_reset_n : 1'b1;
  assign read_clear_n  = READ_SYNC_RESET ? 1'b1 : read_reset_n;
  assign read_hold_n   = READ_SYNC_RESET ? read_reset_n : 1'b1;

  // Link handshake. Each side is reset by its own domain only and learns of
  // the other side's reset from the other side's up and linked levels, at
  // its own clock edges. A side that goes down, by its reset or because it
  // saw the other side go down, clears its pointers and stays down until it
  // sees the other side unlinked, so neither side misses the other's reset.
  // The pointers pass two registers more than the levels and the registered
  // ready, so a side stops using the other side's pointer no later than the
  // cycle in which a pointer cleared with those levels could reach it. A
  // side takes transfers only after it has seen the other side linked for
  // SETTLE_CYCLES more cycles, by which time its view of the other side's
  // pointer is newer than that side's last clear.
  logic write_up;
  logic write_linked;
  logic read_up;
  logic read_linked;
  logic [1:0] read_side_seen;
  logic [1:0] write_side_seen;

  // Start as if the other side were linked, so that only a real low lets a side rise
  capraia_sync2 #(.WIDTH(2), .RESET_VALUE(2'b10)) u_read_side_sync (
    .clk      (write_clk),
    .reset_n  (write_clear_n),
    .data_in  ({read_linked, read_up}),
    .data_out (read_side_seen)
  );

  capraia_sync2 #(.WIDTH(2), .RESET_VALUE(2'b10)) u_write_side_sync (
    .clk      (read_clk),
    .reset_n  (read_clear_n),
    .data_in  ({write_linked, write_up}),
    .data_out (write_side_seen)
  );

  // Write side
  logic [WIDTH-1:0]         memory [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_gray_seen;
  logic [POINTER_WIDTH-1:0] read_pointer_seen;
  logic [POINTER_WIDTH-1:0] read_gray_late;
  logic [1:0]               write_settle;
  logic                     write_ready_next;
  logic                     write_accept;

  always_ff @(posedge write_clk or negedge write_clear_n) begin
    if (!write_clear_n) begin
      write_up <= 1'b0;
      write_linked <= 1'b0;
    end else if (!write_hold_n) begin
      write_up <= 1'b0;
      write_linked <= 1'b0;
    end else if (!write_up) begin
      write_up <= !read_side_seen[1];
    end else if (!write_linked) begin
      write_linked <= read_side_seen[0];
    end else if (!read_side_seen[0]) begin
      write_up <= 1'b0;
      write_linked <= 1'b0;
    end
  end

  assign write_ready_next = write_linked && read_side_seen == 2'b11 && write_settle == 2'(SETTLE_CYCLES);

  always_ff @(posedge write_clk or negedge write_clear_n) begin
    if (!write_clear_n) begin
      write_settle <= '0;
      write_ready <= 1'b0;
    end else if (!write_hold_n) begin
      write_settle <= '0;
      write_ready <= 1'b0;
    end else begin
      if (!write_linked || read_side_seen != 2'b11)
        write_settle <= '0;
      else if (write_settle != 2'(SETTLE_CYCLES))
        write_settle <= write_settle + 2'd1;
      write_ready <= write_ready_next;
    end
  end

  capraia_sync2 #(.WIDTH(POINTER_WIDTH)) u_read_pointer_sync (
    .clk      (write_clk),
    .reset_n  (write_clear_n),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  // Full from the registered read pointer, two stages behind the ready levels
  assign full = write_pointer == {~read_pointer_seen[POINTER_WIDTH-1], read_pointer_seen[POINTER_WIDTH-2:0]};
  assign write_accept = write_enable && write_ready && !full;

  always_ff @(posedge write_clk) begin
    if (write_accept)
      memory[write_pointer[ADDRESS_WIDTH-1:0]] <= write_data;
  end

  always_ff @(posedge write_clk or negedge write_clear_n) begin
    if (!write_clear_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (!write_hold_n || !write_ready_next) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= to_gray(write_pointer + 1'b1);
    end
  end

  // Count the entries written and not yet read. The count lags by a cycle,
  // so a write in progress is not in it yet. Both pointers are cleared at
  // the edge at which the side stops being ready, so the count falls to
  // zero with them and never takes a pointer that jumped.
  always_ff @(posedge write_clk or negedge write_clear_n) begin
    if (!write_clear_n) begin
      read_gray_late <= '0;
      read_pointer_seen <= '0;
    end else if (!write_hold_n || !write_ready_next) begin
      read_gray_late <= '0;
      read_pointer_seen <= '0;
    end else begin
      read_gray_late <= read_gray_seen;
      read_pointer_seen <= from_gray(read_gray_late);
    end
  end

  always_ff @(posedge write_clk or negedge write_clear_n) begin
    if (!write_clear_n)
      write_level <= '0;
    else if (!write_hold_n)
      write_level <= '0;
    else
      write_level <= write_pointer - read_pointer_seen;
  end

  // Read side. The RAM feeds a small prefetch buffer, so that read_data
  // comes from fabric flops and read_take does not reach the RAM address.
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_gray_seen;
  logic [POINTER_WIDTH-1:0] write_gray_late;
  logic [POINTER_WIDTH-1:0] write_pointer_seen;
  logic [POINTER_WIDTH-1:0] ram_entries;
  logic [1:0]               read_settle;
  logic                     read_ready_next;
  logic                     empty;
  logic                     ram_read;
  logic                     ram_pending;
  logic [WIDTH-1:0]         ram_data;
  logic [WIDTH-1:0]         prefetch [4];
  logic [1:0]               prefetch_head;
  logic [1:0]               prefetch_tail;
  logic [2:0]               prefetch_count;
  logic                     take;

  always_ff @(posedge read_clk or negedge read_clear_n) begin
    if (!read_clear_n) begin
      read_up <= 1'b0;
      read_linked <= 1'b0;
    end else if (!read_hold_n) begin
      read_up <= 1'b0;
      read_linked <= 1'b0;
    end else if (!read_up) begin
      read_up <= !write_side_seen[1];
    end else if (!read_linked) begin
      read_linked <= write_side_seen[0];
    end else if (!write_side_seen[0]) begin
      read_up <= 1'b0;
      read_linked <= 1'b0;
    end
  end

  assign read_ready_next = read_linked && write_side_seen == 2'b11 && read_settle == 2'(SETTLE_CYCLES);

  always_ff @(posedge read_clk or negedge read_clear_n) begin
    if (!read_clear_n) begin
      read_settle <= '0;
      read_ready <= 1'b0;
    end else if (!read_hold_n) begin
      read_settle <= '0;
      read_ready <= 1'b0;
    end else begin
      if (!read_linked || write_side_seen != 2'b11)
        read_settle <= '0;
      else if (read_settle != 2'(SETTLE_CYCLES))
        read_settle <= read_settle + 2'd1;
      read_ready <= read_ready_next;
    end
  end

  capraia_sync2 #(.WIDTH(POINTER_WIDTH)) u_write_pointer_sync (
    .clk      (read_clk),
    .reset_n  (read_clear_n),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

  assign empty = read_pointer == write_pointer_seen;
  assign ram_entries = write_pointer_seen - read_pointer;

  // Keep at most three entries buffered or on their way
  assign ram_read = read_ready && !empty && (prefetch_count + 3'(ram_pending)) <= 3'd2;
  assign read_valid = read_ready && prefetch_count != '0;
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

  always_ff @(posedge read_clk or negedge read_clear_n) begin
    if (!read_clear_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      ram_pending <= 1'b0;
      prefetch_head <= '0;
      prefetch_tail <= '0;
      prefetch_count <= '0;
    end else if (!read_hold_n || !read_ready_next) begin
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
  always_ff @(posedge read_clk or negedge read_clear_n) begin
    if (!read_clear_n) begin
      write_gray_late <= '0;
      write_pointer_seen <= '0;
    end else if (!read_hold_n || !read_ready_next) begin
      write_gray_late <= '0;
      write_pointer_seen <= '0;
    end else begin
      write_gray_late <= write_gray_seen;
      write_pointer_seen <= from_gray(write_gray_late);
    end
  end

  always_ff @(posedge read_clk or negedge read_clear_n) begin
    if (!read_clear_n)
      read_level <= '0;
    else if (!read_hold_n)
      read_level <= '0;
    else
      read_level <= LEVEL_WIDTH'(ram_entries) + LEVEL_WIDTH'(prefetch_count)
                    + LEVEL_WIDTH'(ram_pending) - LEVEL_WIDTH'(take);
  end

endmodule
