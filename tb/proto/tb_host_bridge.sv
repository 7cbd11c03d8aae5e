// Host bridge testbench

module tb_host_bridge
  import capraia_pkg::*;
;

  timeunit 1ns;
  timeprecision 1fs;

  localparam real ENGINE_PERIOD = 1000.0 / 54.0;

  // Cycles from the time-out to the answer's first write strobe at the pin:
  // two through the input register to byte_valid, one to load the answer,
  // one into the transmitter, four to turn the bus round and one through the
  // output register. The figure was read from a run and is checked exactly,
  // so a time-out one cycle off fails.
  localparam longint TIMEOUT_LATENCY = 9;

  // NOT_READY during an engine reset: the same path as the time-out, plus
  // the request's last byte taken, the start, the refusal and the answer
  // handed to the parser. Read from a run and checked exactly.
  localparam longint NOT_READY_LATENCY = 13;

  // Last clk_usb edge after the release of the engine domain reset at which
  // a started access may still be answered NOT_READY: two edges through the
  // bridge's reset synchronizer, two through the ready synchronizer and one
  // for a release that meets the first edge
  localparam int NOT_READY_WINDOW = 5;

  // A soft reset holds the engine from 2 to 11 clk_engine cycles after the
  // register file ends the write's handshake, and the bridge sees its end
  // NOT_READY_WINDOW clk_usb cycles later. The bridge ends the write's
  // access at least two clk_usb edges after the handshake, so the next
  // access is served if it starts more than this many clk_usb cycles after.
  localparam int SOFT_RESET_CYCLES = 16;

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
  logic        dump_request_valid;
  logic        dump_request_ready;
  logic [23:0] dump_address;
  logic [24:0] dump_length;
  logic        dump_response_valid;
  logic        dump_response_accepted;
  logic        dump_link_up;
  logic        dump_busy;
  logic        dump_valid;
  logic [31:0] dump_data;
  logic        dump_take;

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

  // Trace dump port stand-in. The word at address a is dump_pattern(a). A
  // dump can be refused, cut short as by a clk_sdram reset, or its request
  // dropped once as by a clk_sdram reset during the handshake, which also
  // takes the port down for 40 cycles.
  function automatic logic [31:0] dump_pattern(input logic [23:0] address);
    return {address[7:0] ^ 8'h5C, address};
  endfunction

  bit          dump_refuse = 1'b0;
  bit          dump_drop_request = 1'b0;
  int          dump_cut_after = -1;
  int          dump_gap_percent = 0;
  int          dump_requests = 0;
  bit          port_asked;
  int          port_wait;
  logic [23:0] port_next;
  logic [24:0] port_left;
  int          port_sent;
  bit          word_ready;
  bit          port_down;

  assign dump_link_up = !port_down;
  assign dump_request_ready = usb_reset_n && !port_asked && !dump_busy && port_wait == 0;
  assign dump_valid = dump_busy && port_left != '0 && word_ready;
  assign dump_data = dump_valid ? dump_pattern(port_next) : 32'hxxxx_xxxx;

  always @(posedge usb_clkout or negedge usb_reset_n) begin
    if (!usb_reset_n) begin
      dump_response_valid <= 1'b0;
      dump_response_accepted <= 1'b0;
      dump_busy <= 1'b0;
      port_asked <= 1'b0;
      port_wait <= 0;
      port_left <= '0;
      port_sent <= 0;
      word_ready <= 1'b0;
      port_down <= 1'b0;
    end else begin
      dump_response_valid <= 1'b0;
      word_ready <= $urandom_range(99) >= dump_gap_percent;
      if (port_wait > 0)
        port_wait <= port_wait - 1;
      else
        port_down <= 1'b0;

      if (dump_request_valid && dump_request_ready) begin
        dump_requests++;
        if (dump_drop_request) begin
          dump_drop_request = 1'b0;
          port_wait <= 40;
          port_down <= 1'b1;
        end else begin
          port_asked <= 1'b1;
          port_wait <= 8;
          port_next <= dump_address;
          port_left <= dump_length;
          port_sent <= 0;
        end
      end else if (port_asked && port_wait == 0) begin
        port_asked <= 1'b0;
        dump_response_valid <= 1'b1;
        dump_response_accepted <= !dump_refuse;
        dump_busy <= !dump_refuse && port_left != '0;
      end

      if (dump_take) begin
        if (!dump_valid)
          fail("dump_take without a dump word");
        port_next <= port_next + 24'd1;
        port_left <= port_left - 25'd1;
        port_sent <= port_sent + 1;
        if (port_left == 25'd1)
          dump_busy <= 1'b0;
      end else if (dump_busy && port_sent == dump_cut_after) begin
        dump_busy <= 1'b0;
        dump_cut_after = -1;
      end
    end
  end

  // Register stub: the engine stand-in
  logic [1:0] unused_running;
  logic [1:0] unused_retrain;
  logic       unused_align;
  logic [2:0] unused_align_cycles;
  logic       unused_soft_reset;
  logic [3:0] unused_leds;
  logic       unused_trigger;
  logic        unused_select;
  logic        unused_write;
  logic [3:0]  unused_address;
  logic [31:0] unused_write_data;
  logic        unused_capture_start;
  logic [1:0]       unused_trace_running;
  logic [1:0]       unused_trace_indexed;
  logic [1:0][5:0]  unused_trace_causes;
  logic [1:0][15:0] unused_trace_mark_right;
  logic [1:0][15:0] unused_trace_restart_epoch;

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
    .external_select      (unused_select),
    .external_write       (unused_write),
    .external_address     (unused_address),
    .external_write_data  (unused_write_data),
    .external_read_data   (32'h0),
    .external_error       (1'b1),
    .capture_start        (unused_capture_start),
    .soft_reset           (unused_soft_reset),
    .status_leds          (unused_leds),
    .trigger              (unused_trigger),
    .trace_running        (unused_trace_running),
    .trace_indexed        (unused_trace_indexed),
    .trace_causes         (unused_trace_causes),
    .trace_mark_right     (unused_trace_mark_right),
    .trace_restart_epoch  (unused_trace_restart_epoch)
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

  // Clock cycles at the pins: the last byte the FT232H handed over and the
  // first write strobe after it
  longint usb_cycle = 0;
  longint last_byte_cycle = 0;
  longint first_write_cycle = 0;

  always @(posedge usb_clkout) begin
    usb_cycle <= usb_cycle + 1;
    if (usb_rd_n === 1'b0 && usb_oe_n === 1'b0 && usb_rxf_n === 1'b0)
      last_byte_cycle <= usb_cycle;
    if (usb_wr_n === 1'b0 && first_write_cycle <= last_byte_cycle)
      first_write_cycle <= usb_cycle;
  end

  // No strobe may be active while the bridge is in reset
  always @(posedge usb_clkout) begin
    if (!usb_reset_n && (!usb_rd_n || !usb_wr_n || !usb_oe_n || drive))
      fail("FT232H strobe or DATA driven during the usb reset");
  end

  // Bridge access starts, counted in clk_usb edges from the release of the
  // engine domain reset (1 is the first edge after it)
  int usb_edges = 0;
  int release_edge = 0;
  int start_edge = 0;
  bit start_taken = 1'b0;
  int write_done_edge = 0;

  always @(posedge usb_clkout) begin
    usb_edges++;
    if (u_bridge.access_start && !start_taken) begin
      start_edge = usb_edges;
      start_taken = 1'b1;
    end
    if (u_bridge.access_done && u_bridge.command == HOST_WRITE)
      write_done_edge = usb_edges;
  end

  always @(posedge engine_reset_n)
    release_edge = usb_edges;

  // Engine accesses since the engine reset was last released
  int accesses_at_release = 0;

  always @(posedge engine_reset_n)
    accesses_at_release = accesses;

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
    u_ft232h.send_bytes(request);
    check_response(expected, what);
  endtask

  task automatic check_response(logic [7:0] expected [$], string what);
    logic [7:0] value;
    logic       ok;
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

  // TRACE_DUMP with its two status bytes; cut is the number of words the
  // port delivers before it ends the dump early, or -1
  task automatic check_dump(logic [31:0] start, logic [31:0] length, logic [7:0] first_status, int cut,
                            string what, output realtime first_byte, output realtime last_byte);
    logic [7:0]  value;
    logic        ok;
    logic [31:0] word;
    logic [7:0]  final_status;
    int          wrong = 0;
    u_ft232h.send_bytes('{8'hA5, 8'h04, start[7:0], start[15:8], start[23:16], start[31:24],
                          length[7:0], length[15:8], length[23:16], length[31:24]});
    u_ft232h.receive_byte(value, 100000, ok);
    if (!ok || value !== 8'h5A) begin
      fail($sformatf("%s: sync %02h (ok %b)", what, value, ok));
      return;
    end
    u_ft232h.receive_byte(value, 100000, ok);
    if (!ok || value !== 8'h04) begin
      fail($sformatf("%s: command %02h (ok %b)", what, value, ok));
      return;
    end
    u_ft232h.receive_byte(value, 100000, ok);
    if (!ok || value !== first_status) begin
      fail($sformatf("%s: first status %02h (ok %b), expected %02h", what, value, ok, first_status));
      return;
    end
    responses++;
    if (first_status != STATUS_OK) begin
      $display("%t  ok    %s", $realtime, what);
      return;
    end
    for (int index = 0; index < int'(length); index++) begin
      for (int part = 0; part < 4; part++) begin
        u_ft232h.receive_byte(value, 100000, ok);
        if (!ok) begin
          fail($sformatf("%s: word %0d missing", what, index));
          return;
        end
        if (index == 0 && part == 0)
          first_byte = $realtime;
        word[8 * part +: 8] = value;
      end
      if (word !== ((cut < 0 || index < cut) ? dump_pattern(24'(start + 32'(index))) : 32'h0))
        wrong++;
    end
    last_byte = $realtime;
    u_ft232h.receive_byte(final_status, 100000, ok);
    if (!ok || final_status !== ((cut >= 0 && cut < int'(length)) ? STATUS_ABORTED : STATUS_OK) || wrong != 0)
      fail($sformatf("%s: %0d wrong words, final status %02h (ok %b)", what, wrong, final_status, ok));
    else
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
    check_raw('{8'hA5, 8'h02, 8'hA5, 8'h00}, '{8'h5A, 8'h02, STATUS_ADDRESS, 8'h00, 8'h00, 8'h00, 8'h00},
              "sync byte inside a request taken as its address");

    // Trace dumps
    begin
      realtime first_byte;
      realtime last_byte;
      realtime repeat_start;
      int      requests_before;

      check_dump(32'h0000_0000, 32'd0, STATUS_OK, -1, "TRACE_DUMP of zero words", first_byte, last_byte);
      check_dump(32'hFFFF_FFFC, 32'd10, STATUS_OK, -1, "TRACE_DUMP of 10 words, start taken modulo 2^24",
                 first_byte, last_byte);
      check_dump(32'h0000_0100, 32'h0100_0001, STATUS_ADDRESS, -1, "TRACE_DUMP of 16,777,217 words answered ADDRESS",
                 first_byte, last_byte);
      dump_refuse = 1'b1;
      check_dump(32'h0000_0100, 32'h0100_0000, STATUS_BUSY, -1, "TRACE_DUMP of 16,777,216 words refused with BUSY",
                 first_byte, last_byte);
      dump_refuse = 1'b0;
      dump_gap_percent = 40;
      dump_cut_after = 7;
      check_dump(32'h0012_3400, 32'd20, STATUS_OK, 7, "TRACE_DUMP cut after 7 of 20 words, rest zero, ABORTED",
                 first_byte, last_byte);
      dump_cut_after = 0;
      check_dump(32'h0012_3400, 32'd3, STATUS_OK, 0, "TRACE_DUMP cut before its first word", first_byte, last_byte);
      requests_before = dump_requests;
      dump_drop_request = 1'b1;
      check_dump(32'h0000_7000, 32'd5, STATUS_NOT_READY, -1,
                 "TRACE_DUMP request dropped by the port answered NOT_READY", first_byte, last_byte);
      if (dump_requests != requests_before + 1)
        fail($sformatf("%0d dump requests for one dropped", dump_requests - requests_before));
      dump_gap_percent = 0;

      // Throughput of a dump and of READ_REPEAT over the same link
      check_dump(32'h0040_0000, 32'd4000, STATUS_OK, -1, "TRACE_DUMP of 4,000 words", first_byte, last_byte);
      $display("%t  ok    dump rate %.3f M words/s (%.2f clk_usb cycles per byte)", $realtime,
               3999.0 / (last_byte - first_byte) * 1.0e3,
               (last_byte - first_byte) / 15999.0 / u_ft232h.CLOCK_PERIOD_NS);
      check_write(REG_SCRATCH, 32'h0F0F_F0F0, STATUS_OK);
      repeat_start = $realtime;
      check_repeat(REG_SCRATCH, 1000, 32'h0F0F_F0F0, STATUS_OK);
      $display("%t  ok    READ_REPEAT rate %.3f M words/s", $realtime, 1000.0 / ($realtime - repeat_start) * 1.0e3);
    end

    // Request time-out, with a byte that comes just in time first
    begin
      logic [7:0] value;
      logic       ok;
      u_ft232h.send_bytes('{8'hA5, 8'h02});
      #(65000 * u_ft232h.CLOCK_PERIOD_NS * 1ns);
      check_raw('{8'h09, 8'h00}, '{8'h5A, 8'h02, STATUS_OK, 8'hF0, 8'hF0, 8'h0F, 8'h0F},
                "READ with a gap of 65,000 cycles before its address served");

      u_ft232h.send_bytes('{8'hA5, 8'h02, 8'h09});
      u_ft232h.receive_byte(value, 65000, ok);
      if (ok)
        fail($sformatf("byte %02h before the time-out", value));
      check_response('{8'h5A, 8'h02, STATUS_TIMEOUT}, "READ missing its last byte answered 5A 02 06");

      // Measure the time-out at the pins
      $display("%t  ok    first answer byte strobed %0d clk_usb cycles after the last request byte", $realtime,
               first_write_cycle - last_byte_cycle);
      if (first_write_cycle - last_byte_cycle != 64'd65536 + TIMEOUT_LATENCY)
        fail($sformatf("time-out answer %0d cycles after the last byte, expected %0d",
                       first_write_cycle - last_byte_cycle, 64'd65536 + TIMEOUT_LATENCY));

      u_ft232h.send_bytes('{8'hA5});
      check_response('{8'h5A, 8'h00, STATUS_TIMEOUT}, "sync byte alone answered 5A 00 06");
      check_read(REG_SCRATCH, 32'h0F0F_F0F0, STATUS_OK);
      $display("%t  ok    request after a time-out served", $realtime);
    end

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

    // Engine reset alone in the middle of READ_REPEAT of VERSION: the words
    // read before it, then zeros, NOT_READY and no access after the reset.
    // VERSION keeps its value through the reset, so a word read after it
    // shows only in the status and the access count.
    begin
      logic [31:0] values [$];
      logic [7:0]  status;
      int          kept;
      int          cleared;
      bit          ordered;
      int          errors_before;
      errors_before = errors;
      fork
        u_ft232h.read_repeat({4'h0, REG_VERSION}, 16'd400, values, status);
        begin
          #(30us);
          @(posedge clk_engine);
          #1 engine_async_reset_n = 1'b0;
          #(300ns) engine_async_reset_n = 1'b1;
        end
      join
      responses++;
      kept = 0;
      cleared = 0;
      ordered = 1'b1;
      foreach (values[index]) begin
        if (values[index] === 32'h0)
          cleared++;
        else if (values[index] !== VERSION_VALUE || cleared != 0)
          ordered = 1'b0;
        else
          kept++;
      end
      if (status !== STATUS_NOT_READY)
        fail($sformatf("READ_REPEAT %03h x 400 across an engine reset: status %02h, expected %02h",
                       REG_VERSION, status, STATUS_NOT_READY));
      if (values.size() != 400 || !ordered || kept == 0 || cleared == 0)
        fail($sformatf("READ_REPEAT %03h across an engine reset: %0d words, %0d of %08h then %0d zeros, ordered %0d, expected %08h up to the reset and zeros after it",
                       REG_VERSION, values.size(), kept, VERSION_VALUE, cleared, ordered, VERSION_VALUE));
      if (accesses != accesses_at_release)
        fail($sformatf("READ_REPEAT %03h went on with %0d accesses after the engine reset",
                       REG_VERSION, accesses - accesses_at_release));
      if (errors == errors_before)
        $display("%t  ok    engine reset during READ_REPEAT of VERSION: %0d words, then %0d zeros and NOT_READY",
                 $realtime, kept, cleared);
    end
    check_read(REG_SCRATCH, 32'h0, STATUS_OK);

    // Send a READ as the engine reset begins and hold the reset for 2 us.
    // Where the access starts, against the release, decides what may answer
    // it: NOT_READY alone during the reset, either answer up to
    // NOT_READY_WINDOW edges after the release, the register later.
    begin
      logic [31:0] value;
      logic [7:0]  status;
      longint      latency;
      bit          answered_in_reset;
      int          edge_after;
      int          accesses_before;
      bit          refused;
      bit          served;
      string       landing;
      string       allowed;
      string       answered;
      @(posedge clk_engine);
      #1 engine_async_reset_n = 1'b0;
      accesses_before = accesses;
      start_taken = 1'b0;
      fork
        begin
          u_ft232h.read_register({4'h0, REG_ID}, value, status);
          answered_in_reset = engine_reset_n === 1'b0;
          latency = first_write_cycle - last_byte_cycle;
        end
        #(2us) engine_async_reset_n = 1'b1;
      join
      responses++;
      wait (engine_reset_n === 1'b1);
      #1 edge_after = start_edge - release_edge;
      refused = status === STATUS_NOT_READY && value === 32'h0 && latency == NOT_READY_LATENCY
                && accesses == accesses_before && (answered_in_reset || edge_after > 0);
      served = status === STATUS_OK && value === ID_VALUE && !answered_in_reset;
      if (edge_after <= 0)
        landing = $sformatf("%0d clk_usb edges before the end of an engine reset", 1 - edge_after);
      else
        landing = $sformatf("on clk_usb edge %0d after the end of an engine reset", edge_after);
      if (edge_after <= 0)
        allowed = $sformatf("00000000 status 04 %0d cycles after the request, during the reset, with no access",
                            NOT_READY_LATENCY);
      else if (edge_after <= NOT_READY_WINDOW)
        allowed = $sformatf("00000000 status 04 %0d cycles after the request with no access, or %08h status 00",
                            NOT_READY_LATENCY, ID_VALUE);
      else
        allowed = $sformatf("%08h status 00", ID_VALUE);
      if (answered_in_reset)
        answered = "during the reset";
      else
        answered = "after the reset";
      if (!start_taken)
        fail("READ 000 during an engine reset: the bridge started no access");
      else if (!((edge_after <= NOT_READY_WINDOW && refused) || (edge_after > 0 && served)))
        fail($sformatf("READ 000 started %s: %08h status %02h %0d cycles after the request, %s, register accesses %0d, expected %s",
                       landing, value, status, latency, answered, accesses - accesses_before, allowed));
      else
        $display("%t  ok    READ started %s: status %02h %0d cycles after the request, %s",
                 $realtime, landing, status, latency, answered);
    end

    sequence_basic("after the resets");

    // Hold the engine in reset: every register access is refused at once,
    // reaches no register and leaves the bridge free for the next request.
    // The reset ends after 20 us, so an access that waits for it is answered
    // late and fails.
    begin
      realtime first_byte;
      realtime last_byte;
      int      accesses_before;
      int      errors_before;
      errors_before = errors;
      $display("%t  engine held in reset", $realtime);
      check_write(REG_SCRATCH, 32'h5EED_0001, STATUS_OK);
      @(posedge clk_engine);
      #1 engine_async_reset_n = 1'b0;
      fork
        begin
          #(1us);
          accesses_before = accesses;
          check_read(REG_ID, 32'h0, STATUS_NOT_READY);
          if (first_write_cycle - last_byte_cycle != NOT_READY_LATENCY)
            fail($sformatf("NOT_READY %0d clk_usb cycles after the last request byte, expected %0d",
                           first_write_cycle - last_byte_cycle, NOT_READY_LATENCY));
          check_write(REG_SCRATCH, 32'hBAD0_0002, STATUS_NOT_READY);
          check_repeat(REG_SCRATCH, 6, 32'h0, STATUS_NOT_READY);
          check_dump(32'h0000_0200, 32'd4, STATUS_OK, -1, "TRACE_DUMP served while the engine is held in reset",
                     first_byte, last_byte);
          $display("%t  ok    four dump words sent in %0.1f ns", $realtime, (last_byte - first_byte) / 1ns);
          check_read(REG_VERSION, 32'h0, STATUS_NOT_READY);
          if (engine_reset_n !== 1'b0)
            fail("the accesses were answered only after the engine reset");
          if (accesses != accesses_before)
            fail($sformatf("%0d register accesses reached the engine for requests sent during its reset",
                           accesses - accesses_before));
        end
        #(20us) engine_async_reset_n = 1'b1;
      join
      #(1us);
      check_read(REG_SCRATCH, 32'h0, STATUS_OK);
      if (accesses != accesses_at_release + 1)
        fail($sformatf("%0d engine accesses after the reset for one request", accesses - accesses_at_release));
      if (errors == errors_before)
        $display("%t  ok    engine held in reset: NOT_READY %0d clk_usb cycles after the request, next request served",
               $realtime, NOT_READY_LATENCY);
    end

    /* verilator lint_off ZERODLY */
    // Reset the engine at every point of a read's and of a write's handshake,
    // with a reset of one clk_engine cycle and one of 400 ns. The answer is
    // the register's value or NOT_READY, the request is never performed after
    // the reset, and the next request is served.
    begin
      int outcome [2][2][2];
      int errors_before;
      errors_before = errors;
      foreach (outcome[write, acknowledged, served])
        outcome[write][acknowledged][served] = 0;
      $display("%t  engine reset during a register access", $realtime);
      for (int trial = 0; trial < 280; trial++) begin
        bit          write;
        realtime     delay;
        realtime     length;
        logic [31:0] value;
        logic [31:0] answer;
        logic [7:0]  status;
        bit          acknowledged;
        int          accesses_before;
        write = trial % 2 == 1;
        length = (trial / 2) % 2 == 0 ? 1ns : 400ns;
        delay = real'(trial / 4) * 6.7ns;
        value = 32'hC0DE_0000 + 32'(trial);
        check_write(REG_SCRATCH, write ? 32'h0 : value, STATUS_OK);
        accesses_before = accesses;
        fork
          if (write)
            u_ft232h.write_register({4'h0, REG_SCRATCH}, value, status);
          else
            u_ft232h.read_register({4'h0, REG_SCRATCH}, answer, status);
          begin
            @(posedge u_bridge.request_usb);
            #(delay);
            acknowledged = accesses != accesses_before;
            engine_async_reset_n = 1'b0;
            #(length) engine_async_reset_n = 1'b1;
          end
        join
        responses++;
        #(1us);
        if (status == STATUS_OK && (write || answer === value))
          outcome[write][acknowledged][1]++;
        else if (status == STATUS_NOT_READY && (write || answer === 32'h0))
          outcome[write][acknowledged][0]++;
        else
          fail($sformatf("%s %0.1f ns into the handshake, reset of %0.0f ns: status %02h, data %08h",
                         write ? "WRITE" : "READ", delay / 1ns, length / 1ns, status, write ? value : answer));
        if (accesses != accesses_at_release)
          fail($sformatf("%s %0.1f ns into the handshake, reset of %0.0f ns: performed after the reset",
                         write ? "WRITE" : "READ", delay / 1ns, length / 1ns));
        check_read(REG_SCRATCH, 32'h0, STATUS_OK);
      end
      foreach (outcome[write]) begin
        string kind;
        kind = write != 0 ? "WRITE" : "READ";
        $display("%t  %s  %s during a reset: before the engine's acknowledge %0d NOT_READY, %0d OK; after it %0d NOT_READY, %0d OK",
                 $realtime, errors == errors_before ? "ok  " : "seen", kind, outcome[write][0][0], outcome[write][0][1],
                 outcome[write][1][0], outcome[write][1][1]);
        if (outcome[write][0][1] != 0)
          fail("an access that the reset met before the engine's acknowledge was answered OK");
        if (outcome[write][0][0] == 0 || outcome[write][1][0] == 0 || outcome[write][1][1] == 0)
          fail("the resets did not meet every part of the handshake");
      end
    end

    // Start an access at each clk_usb edge around the release of an engine
    // reset. The request's last byte is sent at a swept time against the
    // release, so the bridge starts the access before, in and after the
    // window in which it may still answer NOT_READY.
    begin
      int first_served;
      int last_refused;
      bit first_edge;
      int errors_before;
      errors_before = errors;
      first_served = 1000;
      last_refused = -1000;
      first_edge = 1'b0;
      $display("%t  access at the end of an engine reset", $realtime);
      for (int trial = 0; trial < 48; trial++) begin
        logic [31:0] value;
        logic [7:0]  status;
        int          edge_after;
        engine_async_reset_n = 1'b0;
        #(500ns);
        u_ft232h.send_bytes('{HOST_REQUEST_SYNC, HOST_READ, REG_ID[7:0]});
        #(500ns);
        start_taken = 1'b0;
        fork
          begin
            logic ok;
            u_ft232h.send_bytes('{{4'h0, REG_ID[11:8]}});
            u_ft232h.expect_byte(HOST_RESPONSE_SYNC, "sync", ok);
            if (ok)
              u_ft232h.expect_byte(HOST_READ, "command", ok);
            if (ok)
              u_ft232h.take_byte("status", status, ok);
            if (ok)
              u_ft232h.take_word("data", value, ok);
            if (!ok)
              status = 8'hFF;
          end
          #(real'(trial) * 5.3ns) engine_async_reset_n = 1'b1;
        join
        responses++;
        edge_after = start_edge - release_edge;
        if (status == STATUS_OK && value === ID_VALUE) begin
          if (edge_after < first_served)
            first_served = edge_after;
        end else if (status == STATUS_NOT_READY && value === 32'h0) begin
          if (edge_after > last_refused)
            last_refused = edge_after;
          if (edge_after > NOT_READY_WINDOW)
            fail($sformatf("READ started %0d clk_usb edges after the reset answered NOT_READY", edge_after));
        end else begin
          fail($sformatf("READ started %0d clk_usb edges after the reset: status %02h, data %08h",
                         edge_after, status, value));
        end
        if (edge_after == 1)
          first_edge = 1'b1;
        #(1us);
        check_read(REG_ID, ID_VALUE, STATUS_OK);
      end
      $display("%t  %s  READ at the end of an engine reset: NOT_READY up to edge %0d, OK from edge %0d (window %0d)",
               $realtime, errors == errors_before ? "ok  " : "seen", last_refused, first_served, NOT_READY_WINDOW);
      if (!first_edge || last_refused < 1 || first_served > NOT_READY_WINDOW + 1)
        fail("the sweep did not start an access on the first edge after the reset and on both sides of the window");
    end

    /* verilator lint_on ZERODLY */

    // Reset the engine in the middle of READ_REPEAT: the words before the
    // reset, then zeros, status NOT_READY, and no access after the reset
    begin
      logic [31:0] values [$];
      logic [7:0]  status;
      int          kept;
      int          cleared;
      bit          ordered;
      int          errors_before;
      errors_before = errors;
      $display("%t  engine reset during READ_REPEAT", $realtime);
      check_write(REG_SCRATCH, 32'h7E57_0005, STATUS_OK);
      fork
        u_ft232h.read_repeat({4'h0, REG_SCRATCH}, 16'd300, values, status);
        begin
          #(30us);
          @(posedge clk_engine);
          #1 engine_async_reset_n = 1'b0;
          #(300ns) engine_async_reset_n = 1'b1;
        end
      join
      responses++;
      kept = 0;
      cleared = 0;
      ordered = 1'b1;
      foreach (values[index]) begin
        if (values[index] === 32'h0)
          cleared++;
        else if (values[index] !== 32'h7E57_0005 || cleared != 0)
          ordered = 1'b0;
        else
          kept++;
      end
      if (status !== STATUS_NOT_READY || !ordered || kept == 0 || cleared == 0 || values.size() != 300)
        fail($sformatf("READ_REPEAT across an engine reset: status %02h, %0d words kept, %0d cleared, ordered %0d",
                       status, kept, cleared, ordered));
      if (accesses != accesses_at_release)
        fail($sformatf("READ_REPEAT went on with %0d accesses after the reset", accesses - accesses_at_release));
      check_read(REG_SCRATCH, 32'h0, STATUS_OK);
      if (errors == errors_before)
        $display("%t  ok    READ_REPEAT across an engine reset: %0d words, then %0d zeros and NOT_READY",
                 $realtime, kept, cleared);
    end

    // A request queued behind a WRITE starts too late to meet a soft reset
    // sent by that WRITE
    begin
      logic [7:0] expected [$];
      start_taken = 1'b1;
      u_ft232h.send_bytes('{HOST_REQUEST_SYNC, HOST_WRITE, REG_SCRATCH[7:0], {4'h0, REG_SCRATCH[11:8]},
                            8'h11, 8'h22, 8'h33, 8'h44, HOST_REQUEST_SYNC, HOST_READ, REG_SCRATCH[7:0]});
      wait (u_bridge.parse_state == u_bridge.PARSE_ACCESS);
      wait (u_bridge.parse_state == u_bridge.PARSE_RESPOND);
      start_taken = 1'b0;
      u_ft232h.send_bytes('{{4'h0, REG_SCRATCH[11:8]}});
      expected = '{HOST_RESPONSE_SYNC, HOST_WRITE, STATUS_OK,
                   HOST_RESPONSE_SYNC, HOST_READ, STATUS_OK, 8'h11, 8'h22, 8'h33, 8'h44};
      check_response(expected, "WRITE with a READ queued behind it");
      if (start_edge - write_done_edge <= SOFT_RESET_CYCLES)
        fail($sformatf("next access %0d clk_usb cycles after a WRITE, within a soft reset",
                       start_edge - write_done_edge));
      else
        $display("%t  ok    next access starts %0d clk_usb cycles after a WRITE ends, soft reset window %0d",
                 $realtime, start_edge - write_done_edge, SOFT_RESET_CYCLES);
    end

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
