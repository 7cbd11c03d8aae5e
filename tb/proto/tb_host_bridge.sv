// Host bridge testbench

module tb_host_bridge
  import capraia_pkg::*;
;

  timeunit 1ns;
  timeprecision 1fs;

  localparam real ENGINE_PERIOD = 1000.0 / 54.0;

  logic clk_engine = 1'b0;
  always #(ENGINE_PERIOD / 2.0) clk_engine = ~clk_engine;

  // FT232H and its pins
  wire  [7:0] usb_data;
  logic       usb_clkout;
  logic       usb_rxf_n;
  logic       usb_txe_n;
  wire        usb_rd_n;
  wire        usb_wr_n;
  wire        usb_oe_n;
  wire        usb_siwu_n;

  // Board pull-ups hold the strobes inactive while the FPGA leaves them off
  pullup (usb_rd_n);
  pullup (usb_wr_n);
  pullup (usb_oe_n);
  pullup (usb_siwu_n);

  ft232h_model #(.OUTPUT_DELAY_NS(1.0 + 6.0 * 0.5)) u_ft232h (
    .clkout (usb_clkout),
    .data   (usb_data),
    .rxf_n  (usb_rxf_n),
    .txe_n  (usb_txe_n),
    .rd_n   (usb_rd_n),
    .wr_n   (usb_wr_n),
    .oe_n   (usb_oe_n),
    .siwu_n (usb_siwu_n)
  );

  // Resets
  logic usb_async_reset_n = 1'b1;
  logic engine_async_reset_n = 1'b1;
  logic usb_reset_n;
  logic engine_reset_n;

  capraia_reset_sync u_usb_reset (
    .clk           (usb_clkout),
    .async_reset_n (usb_async_reset_n),
    .reset_n       (usb_reset_n)
  );

  capraia_reset_sync u_engine_reset (
    .clk           (clk_engine),
    .async_reset_n (engine_async_reset_n),
    .reset_n       (engine_reset_n)
  );

  // Bridge
  logic [7:0]  data_in;
  logic        rxf_n_in;
  logic        txe_n_in;
  logic [7:0]  data_out;
  logic        drive;
  logic        rd_n;
  logic        wr_n;
  logic        oe_n;
  logic        siwu_n;
  logic        cfg_clk;
  logic        cfg_enable;
  logic        reg_request;
  logic        reg_write;
  logic [11:0] reg_address;
  logic [31:0] reg_write_data;
  logic        reg_acknowledge;
  logic [31:0] reg_read_data;
  logic [7:0]  reg_status;

  capraia_usb_io u_usb_io (
    .clk_usb    (usb_clkout),
    .usb_reset_n (usb_reset_n),
    .usb_data   (usb_data),
    .usb_rxf_n  (usb_rxf_n),
    .usb_txe_n  (usb_txe_n),
    .usb_rd_n   (usb_rd_n),
    .usb_wr_n   (usb_wr_n),
    .usb_oe_n   (usb_oe_n),
    .usb_siwu_n (usb_siwu_n),
    .data_in    (data_in),
    .rxf_n_in   (rxf_n_in),
    .txe_n_in   (txe_n_in),
    .data_out   (data_out),
    .drive      (drive),
    .rd_n       (rd_n),
    .wr_n       (wr_n),
    .oe_n       (oe_n),
    .siwu_n     (siwu_n)
  );

  capraia_host_bridge u_bridge (
    .clk_usb       (usb_clkout),
    .usb_reset_n   (usb_reset_n),
    .cfg_reset_n   (engine_reset_n),
    .rd_strobe_n   (rd_n),
    .wr_strobe_n   (wr_n),
    .oe_strobe_n   (oe_n),
    .siwu_strobe_n (siwu_n),
    .*
  );

  // Register stub: the engine stand-in
  logic [1:0] unused_running;
  logic [1:0] unused_retrain;
  logic       unused_align;
  logic [2:0] unused_align_cycles;
  logic       unused_soft_reset;
  logic [3:0] unused_leds;
  logic       unused_trigger;

  capraia_engine u_engine (
    .clk                  (clk_engine),
    .reset_n              (engine_reset_n),
    .test_enable          (1'b0),
    .sample_valid         ('0),
    .sample_i             ('0),
    .sample_q             ('0),
    .sample_epoch         ('0),
    .sample_epoch_number  ('0),
    .link_trained         ('0),
    .link_clock_lost      ('0),
    .link_overflow        ('0),
    .link_slip            ('0),
    .link_margin_low      ('0),
    .link_capture_changed ('0),
    .link_status          ({32'h2222_0000, 32'h1111_0000}),
    .band_running         (unused_running),
    .retrain_request      (unused_retrain),
    .epoch_tick           (1'b0),
    .epoch_number         (16'h0042),
    .epoch_align_request  (unused_align),
    .epoch_align_cycles   (unused_align_cycles),
    .cfg_clk              (cfg_clk),
    .cfg_enable           (cfg_enable),
    .reg_request          (reg_request),
    .reg_write            (reg_write),
    .reg_address          (reg_address),
    .reg_write_data       (reg_write_data),
    .reg_acknowledge      (reg_acknowledge),
    .reg_read_data        (reg_read_data),
    .reg_status           (reg_status),
    .soft_reset           (unused_soft_reset),
    .status_leds          (unused_leds),
    .trigger              (unused_trigger)
  );

  int errors = 0;
  int responses = 0;
  int accesses = 0;

  task automatic fail(string message);
    errors++;
    $display("%t  FAIL  %s", $realtime, message);
  endtask

  // Count register accesses as the engine sees them
  logic acknowledge_previous = 1'b0;

  always @(posedge clk_engine) begin
    acknowledge_previous <= reg_acknowledge;
    if (reg_acknowledge && !acknowledge_previous)
      accesses++;
  end

  // No strobe may be active while the bridge is in reset
  always @(posedge usb_clkout) begin
    if (!usb_reset_n && (!usb_rd_n || !usb_wr_n || !usb_oe_n || drive))
      fail("FT232H strobe or DATA driven during the usb reset");
  end

  task automatic check_read(logic [11:0] address, logic [31:0] expected, logic [7:0] expected_status);
    logic [31:0] value;
    logic [7:0]  status;
    u_ft232h.read_register({4'h0, address}, value, status);
    responses++;
    if (status !== expected_status || value !== expected)
      fail($sformatf("READ %03h: %08h status %02h, expected %08h status %02h",
                     address, value, status, expected, expected_status));
  endtask

  task automatic check_write(logic [11:0] address, logic [31:0] value, logic [7:0] expected_status);
    logic [7:0] status;
    u_ft232h.write_register({4'h0, address}, value, status);
    responses++;
    if (status !== expected_status)
      fail($sformatf("WRITE %03h: status %02h, expected %02h", address, status, expected_status));
  endtask

  task automatic check_repeat(logic [11:0] address, int count, logic [31:0] expected,
                              logic [7:0] expected_status);
    logic [31:0] values [$];
    logic [7:0]  status;
    u_ft232h.read_repeat({4'h0, address}, 16'(count), values, status);
    responses++;
    if (status !== expected_status)
      fail($sformatf("READ_REPEAT %03h x %0d: status %02h, expected %02h",
                     address, count, status, expected_status));
    if (values.size() != count)
      fail($sformatf("READ_REPEAT %03h: %0d words, expected %0d", address, values.size(), count));
    foreach (values[index])
      if (values[index] !== expected) begin
        fail($sformatf("READ_REPEAT %03h word %0d: %08h, expected %08h",
                       address, index, values[index], expected));
        break;
      end
  endtask

  // Expect a raw response after raw request bytes
  task automatic check_raw(logic [7:0] request [$], logic [7:0] expected [$], string what);
    logic [7:0] value;
    logic       ok;
    u_ft232h.send_bytes(request);
    foreach (expected[index]) begin
      u_ft232h.receive_byte(value, 100000, ok);
      if (!ok || value !== expected[index]) begin
        fail($sformatf("%s: byte %0d is %02h (ok %b), expected %02h", what, index, value, ok,
                       expected[index]));
        return;
      end
    end
    responses++;
    $display("%t  ok    %s", $realtime, what);
  endtask

  task automatic sequence_basic(string label);
    check_read(REG_ID, ID_VALUE, STATUS_OK);
    check_read(REG_VERSION, VERSION_VALUE, STATUS_OK);
    check_write(REG_SCRATCH, 32'h1234_5678, STATUS_OK);
    check_read(REG_SCRATCH, 32'h1234_5678, STATUS_OK);
    check_read(REG_EPOCH, 32'h0000_0042, STATUS_OK);
    check_read(REG_LINK_L2, 32'h2222_0000, STATUS_OK);
    check_read(12'h7FF, 32'h0, STATUS_ADDRESS);
    check_write(REG_ID, 32'h0, STATUS_ADDRESS);
    check_repeat(REG_SCRATCH, 5, 32'h1234_5678, STATUS_OK);
    check_repeat(12'h7FE, 3, 32'h0, STATUS_ADDRESS);
    check_write(REG_SCRATCH, 32'hA5A5_5A5A, STATUS_OK);
    check_repeat(REG_SCRATCH, 300, 32'hA5A5_5A5A, STATUS_OK);
    $display("%t  ok    WRITE, READ and READ_REPEAT %s", $realtime, label);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 12);
    // Give every reset a falling edge, as the configuration would
    #1 usb_async_reset_n = 1'b0;
    engine_async_reset_n = 1'b0;
    $display("tb_host_bridge: start");
    #(200ns);
    usb_async_reset_n = 1'b1;
    engine_async_reset_n = 1'b1;
    #(200ns);

    sequence_basic("without stalls");

    check_raw('{8'hA5, 8'h07}, '{8'h5A, 8'h07, STATUS_COMMAND}, "unknown command answered 03");
    check_raw('{8'h00, 8'hFF, 8'h13, 8'hA5, 8'h02, 8'h01, 8'h00},
              '{8'h5A, 8'h02, STATUS_OK, 8'h00, 8'h00, 8'h01, 8'h00},
              "bytes before the sync byte discarded");
    check_raw('{8'hA5, 8'h04, 8'h00, 8'h00, 8'h00, 8'h00, 8'h10, 8'h00, 8'h00, 8'h00},
              '{8'h5A, 8'h04, STATUS_UNSUPPORTED}, "TRACE_DUMP answered 04");

    u_ft232h.stall_percent = 30;
    sequence_basic("with RXF# and TXE# stalls");
    u_ft232h.stall_percent = 0;

    // Reset the USB side alone in the middle of a long READ_REPEAT, with the
    // next request waiting when the reset ends
    fork
      begin
        logic [31:0] values [$];
        logic [7:0]  status;
        u_ft232h.read_repeat({4'h0, REG_SCRATCH}, 16'd2000, values, status);
        fail($sformatf("READ_REPEAT cut by the usb reset completed, status %02h", status));
      end
      #(20us) usb_async_reset_n = 1'b0;
    join_any
    disable fork;
    #(1us);
    u_ft232h.flush();
    u_ft232h.send_bytes('{8'hA5, 8'h02, 8'h09, 8'h00});
    usb_async_reset_n = 1'b1;
    begin
      logic [7:0] expected [$];
      logic [7:0] value;
      logic       ok;
      expected = '{8'h5A, 8'h02, STATUS_OK, 8'h5A, 8'h5A, 8'hA5, 8'hA5};
      foreach (expected[index]) begin
        u_ft232h.receive_byte(value, 100000, ok);
        if (!ok || value !== expected[index]) begin
          fail($sformatf("first request after the usb reset: byte %0d %02h", index, value));
          break;
        end
      end
      $display("%t  ok    usb reset in mid-traffic, request served after it", $realtime);
    end

    // Engine reset alone in the middle of READ_REPEAT, then a request whose
    // access comes in the first cycle after the reset ends
    fork
      check_repeat(REG_VERSION, 400, VERSION_VALUE, STATUS_OK);
      begin
        #(30us);
        @(posedge clk_engine);
        #1 engine_async_reset_n = 1'b0;
        #(300ns) engine_async_reset_n = 1'b1;
      end
    join
    $display("%t  ok    engine reset during READ_REPEAT", $realtime);
    check_read(REG_SCRATCH, 32'h0, STATUS_OK);

    @(posedge clk_engine);
    #1 engine_async_reset_n = 1'b0;
    fork
      check_read(REG_ID, ID_VALUE, STATUS_OK);
      #(2us) engine_async_reset_n = 1'b1;
    join
    $display("%t  ok    request held through an engine reset", $realtime);

    sequence_basic("after the resets");

    if (u_ft232h.error_count != 0)
      fail($sformatf("FT232H model counted %0d protocol errors", u_ft232h.error_count));
    if (u_ft232h.siwu_count < responses - 2)
      fail($sformatf("SIWU# pulsed %0d times for %0d responses", u_ft232h.siwu_count, responses));
    $display("tb_host_bridge: %0d responses, %0d register accesses, %0d errors",
             responses, accesses, errors);
    if (errors != 0)
      $fatal(1, "tb_host_bridge: FAILED");
    $display("tb_host_bridge: PASSED");
    $finish;
  end

  initial begin
    #(20ms);
    $fatal(1, "tb_host_bridge: timeout");
  end

endmodule
