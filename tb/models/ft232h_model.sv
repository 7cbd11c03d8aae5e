// FT232H synchronous 245 FIFO model

/* verilator lint_off ZERODLY */
/* verilator lint_off BLKSEQ */
// The host side is a set of tasks, and status 8'hFF from them means no or a malformed response.
// The FPGA leaves RD#, WR#, OE# and SIWU# undriven until its USB domain leaves reset, so the
// testbench must pull those nets up as the board does.
module ft232h_model #(
  parameter real CLOCK_PERIOD_NS = 1000.0 / 60.0,
  parameter real OUTPUT_DELAY_NS = 5.0,
  parameter int  STALL_PERCENT = 0,
  parameter int  TX_DEPTH = 1024,
  parameter int  SEED = 1
) (
  output logic       clkout,
  inout  wire  [7:0] data,
  output logic       rxf_n,
  output logic       txe_n,
  input  logic       rd_n,
  input  logic       wr_n,
  input  logic       oe_n,
  input  logic       siwu_n
);

  timeunit 1ns;
  timeprecision 1fs;

  localparam int RESPONSE_TIMEOUT = 100000;

  logic [7:0] receive_queue [$];
  logic [7:0] transmit_queue [$];
  logic [7:0] bus_value;
  logic       oe_previous_n;
  int         error_count;
  int         siwu_count;
  int         bytes_to_device;
  int         bytes_from_device;
  int         stall_percent;

  assign data = oe_n ? 8'hzz : bus_value;

  initial begin
    void'($urandom(SEED));
    clkout = 1'b0;
    rxf_n = 1'b1;
    txe_n = 1'b1;
    bus_value = 8'h00;
    oe_previous_n = 1'b1;
    error_count = 0;
    siwu_count = 0;
    bytes_to_device = 0;
    bytes_from_device = 0;
    stall_percent = STALL_PERCENT;
    forever begin
      #(CLOCK_PERIOD_NS / 2.0);
      clkout = ~clkout;
    end
  end

  // Transfer at the edge, then update the outputs. RD# low without OE# low at the edge before,
  // WR# low with OE# low and bus contention count as errors. STALL_PERCENT (or stall_percent
  // during a run) holds RXF# or TXE# high in that share of cycles.
  always @(posedge clkout) begin
    logic stall_receive;
    logic stall_transmit;

    if (!rd_n && oe_previous_n) begin
      error_count++;
      $error("ft232h_model: RD# low without OE# low at the previous edge");
    end
    if (!wr_n && !oe_n) begin
      error_count++;
      $error("ft232h_model: WR# low while OE# is low");
    end
    if (!oe_n && data !== bus_value) begin
      error_count++;
      $error("ft232h_model: DATA contention, driving %02h, bus %02h", bus_value, data);
    end

    if (!rd_n && !oe_n && !rxf_n) begin
      void'(receive_queue.pop_front());
      bytes_to_device++;
    end
    if (!wr_n && !txe_n) begin
      transmit_queue.push_back(data);
      bytes_from_device++;
    end
    if (!siwu_n)
      siwu_count++;
    oe_previous_n = oe_n;

    stall_receive = int'($urandom % 100) < stall_percent;
    stall_transmit = int'($urandom % 100) < stall_percent;
    #(OUTPUT_DELAY_NS);
    rxf_n = receive_queue.size() == 0 || stall_receive;
    txe_n = transmit_queue.size() >= TX_DEPTH || stall_transmit;
    bus_value = receive_queue.size() != 0 ? receive_queue[0] : 8'h00;
  end

  // Host side
  task automatic send_bytes(input logic [7:0] bytes [$]);
    foreach (bytes[index])
      receive_queue.push_back(bytes[index]);
  endtask

  task automatic flush();
    receive_queue.delete();
    transmit_queue.delete();
  endtask

  task automatic receive_byte(output logic [7:0] value, input int timeout_cycles, output logic ok);
    int waited;
    waited = 0;
    while (transmit_queue.size() == 0 && waited < timeout_cycles) begin
      @(posedge clkout);
      waited++;
    end
    ok = transmit_queue.size() != 0;
    value = ok ? transmit_queue.pop_front() : 8'h00;
  endtask

  // Take a byte of a response, counting a timeout or a mismatch as an error
  task automatic expect_byte(input logic [7:0] expected, input string what, output logic ok);
    logic [7:0] value;
    receive_byte(value, RESPONSE_TIMEOUT, ok);
    if (!ok) begin
      error_count++;
      $error("ft232h_model: no response byte (%s)", what);
    end else if (value !== expected) begin
      ok = 1'b0;
      error_count++;
      $error("ft232h_model: response %s is %02h, expected %02h", what, value, expected);
    end
  endtask

  task automatic take_byte(input string what, output logic [7:0] value, output logic ok);
    receive_byte(value, RESPONSE_TIMEOUT, ok);
    if (!ok) begin
      error_count++;
      $error("ft232h_model: no response byte (%s)", what);
    end
  endtask

  task automatic take_word(input string what, output logic [31:0] value, output logic ok);
    logic [7:0] part;
    logic       part_ok;
    ok = 1'b1;
    value = '0;
    for (int index = 0; index < 4; index++) begin
      take_byte(what, part, part_ok);
      ok &= part_ok;
      value[8*index +: 8] = part;
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value,
                                output logic [7:0] status);
    logic ok;
    send_bytes('{8'hA5, 8'h01, address[7:0], address[15:8],
                 value[7:0], value[15:8], value[23:16], value[31:24]});
    status = 8'hFF;
    expect_byte(8'h5A, "sync", ok);
    if (ok)
      expect_byte(8'h01, "command", ok);
    if (ok)
      take_byte("status", status, ok);
    if (!ok)
      status = 8'hFF;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value,
                               output logic [7:0] status);
    logic ok;
    send_bytes('{8'hA5, 8'h02, address[7:0], address[15:8]});
    status = 8'hFF;
    value = '0;
    expect_byte(8'h5A, "sync", ok);
    if (ok)
      expect_byte(8'h02, "command", ok);
    if (ok)
      take_byte("status", status, ok);
    if (ok)
      take_word("data", value, ok);
    if (!ok)
      status = 8'hFF;
  endtask

  task automatic read_repeat(input logic [15:0] address, input logic [15:0] count,
                             output logic [31:0] values [$], output logic [7:0] status);
    logic        ok;
    logic [31:0] value;
    values.delete();
    send_bytes('{8'hA5, 8'h03, address[7:0], address[15:8], count[7:0], count[15:8]});
    status = 8'hFF;
    expect_byte(8'h5A, "sync", ok);
    if (ok)
      expect_byte(8'h03, "command", ok);
    for (int index = 0; ok && index < int'(count); index++) begin
      take_word("data", value, ok);
      values.push_back(value);
    end
    if (ok)
      take_byte("status", status, ok);
    if (!ok)
      status = 8'hFF;
  endtask

  task automatic trace_dump(input logic [31:0] start, input logic [31:0] length,
                            output logic [7:0] status);
    logic ok;
    send_bytes('{8'hA5, 8'h04, start[7:0], start[15:8], start[23:16], start[31:24],
                 length[7:0], length[15:8], length[23:16], length[31:24]});
    status = 8'hFF;
    expect_byte(8'h5A, "sync", ok);
    if (ok)
      expect_byte(8'h04, "command", ok);
    if (ok)
      take_byte("status", status, ok);
    if (!ok)
      status = 8'hFF;
  endtask

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on BLKSEQ */
