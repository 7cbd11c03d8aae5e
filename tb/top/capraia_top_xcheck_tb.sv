// Four-state run of the top level

`timescale 1ns / 1ps

module capraia_top_xcheck_tb;

  localparam real RESET_US = 1.0;
  localparam real TRAINED_BY_US = 200.0;

  // Board clocks, front ends sending the training word
  logic clk_ref = 1'b0;
  logic reset_button_n = 1'b1;
  logic fe_l1_clock = 1'b0;
  logic fe_l2_clock = 1'b0;
  logic [3:0] fe_l1_data = 4'b0000;
  logic [3:0] fe_l2_data = 4'b0000;

  always #50 clk_ref = ~clk_ref;

  // Place every front-end edge from its own count, because a repeated 1 ps rounding of the half
  // period would drift the 72 MHz clock by 64 ppm against the reference
  longint l1_edges = 0;
  longint l2_edges = 0;

  initial begin
    forever begin
      l1_edges++;
      #(l1_edges * 500.0 / 72.0 - $realtime) fe_l1_clock = ~fe_l1_clock;
    end
  end

  initial begin
    forever begin
      l2_edges++;
      #(l2_edges * 500.0 / 56.0 - $realtime) fe_l2_clock = ~fe_l2_clock;
    end
  end

  // Send I = 0x5C, Q = 0xA3 in the front-end framing, the first bit of each nibble centred on a
  // rising edge. Each bit is set a quarter period after the edge before its own.
  localparam logic [15:0] TRAINING_WORD = 16'h5CA3;

  function automatic logic [3:0] bits_of(input int position);
    logic [3:0] bits;
    for (int pair = 0; pair < 4; pair++)
      bits[pair] = TRAINING_WORD[15 - 4 * pair - position];
    return bits;
  endfunction

  initial begin
    forever begin
      for (int position = 0; position < 4; position++) begin
        @(fe_l1_clock);
        #(500.0 / 144.0) fe_l1_data = bits_of((position + 1) % 4);
      end
    end
  end

  initial begin
    forever begin
      for (int position = 0; position < 4; position++) begin
        @(fe_l2_clock);
        #(500.0 / 112.0) fe_l2_data = bits_of((position + 1) % 4);
      end
    end
  end

  // Prototype
  wire         fe_l1_training_request;
  wire         fe_l2_training_request;
  logic        usb_clkout = 1'b0;
  wire  [7:0]  usb_data;
  logic        usb_rxf_n = 1'b1;
  logic        usb_txe_n = 1'b1;
  wire         usb_rd_n;
  wire         usb_wr_n;
  wire         usb_oe_n;
  wire         usb_siwu_n;
  wire  [3:0]  led;
  wire         trigger_out;
  wire         sdram_clk;
  wire         sdram_cke;
  wire         sdram_cs_n;
  wire         sdram_ras_n;
  wire         sdram_cas_n;
  wire         sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [31:0] sdram_dq;
  wire  [3:0]  sdram_dqm;
  wire  [3:0]  usb_strobes_pins;

  // Pull the FT232H strobes up as their I/O cells do (PULLMODE=UP), since they are undriven while the
  // USB domain is in reset. Icarus merges an output port with the net outside it, so the pins pass
  // through a continuous assignment to get a net that can take a pull-up.
  assign {usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n} = usb_strobes_pins;
  pullup (usb_rd_n);
  pullup (usb_wr_n);
  pullup (usb_oe_n);
  pullup (usb_siwu_n);

  capraia_top dut (
    .clk_ref_pin            (clk_ref),
    .reset_button_n         (reset_button_n),
    .fe_l1_clock            (fe_l1_clock),
    .fe_l1_data             (fe_l1_data),
    .fe_l1_training_request (fe_l1_training_request),
    .fe_l2_clock            (fe_l2_clock),
    .fe_l2_data             (fe_l2_data),
    .fe_l2_training_request (fe_l2_training_request),
    .usb_clkout             (usb_clkout),
    .usb_data               (usb_data),
    .usb_rxf_n              (usb_rxf_n),
    .usb_txe_n              (usb_txe_n),
    .usb_rd_n               (usb_strobes_pins[3]),
    .usb_wr_n               (usb_strobes_pins[2]),
    .usb_oe_n               (usb_strobes_pins[1]),
    .usb_siwu_n             (usb_strobes_pins[0]),
    .led                    (led),
    .trigger_out            (trigger_out),
    .sdram_clk              (sdram_clk),
    .sdram_cke              (sdram_cke),
    .sdram_cs_n             (sdram_cs_n),
    .sdram_ras_n            (sdram_ras_n),
    .sdram_cas_n            (sdram_cas_n),
    .sdram_we_n             (sdram_we_n),
    .sdram_ba               (sdram_ba),
    .sdram_a                (sdram_a),
    .sdram_dq               (sdram_dq),
    .sdram_dqm              (sdram_dqm)
  );

  xcheck_sdram sdram (
    .clk   (sdram_clk),
    .cke   (sdram_cke),
    .cs_n  (sdram_cs_n),
    .ras_n (sdram_ras_n),
    .cas_n (sdram_cas_n),
    .we_n  (sdram_we_n),
    .ba    (sdram_ba),
    .a     (sdram_a),
    .dqm   (sdram_dqm),
    .dq    (sdram_dq)
  );

  // Results
  real run_us = 60.0;
  int  passed = 0;
  int  failed = 0;
  bit  finished = 1'b0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("xcheck: FAIL %s at %0.3f us", what, $realtime / 1000.0);
    end
  endfunction

  // Plant an unknown with +PLANT=control (one control output) or +PLANT=sdram (one word that the
  // SDRAM returns), or a wrong slot and an unknown mode bit in the first reacquisition result with
  // +PLANT=result, to show that the checks see it
  string plant = "";

  // The FT232H and the SDRAM are stand-ins, because Icarus 13 cannot run tb/models/ft232h_model.sv
  // (a parameter as $urandom seed, tasks with queue arguments) or tb/models/sdram_model.sv
  // (associative arrays). They report bus conflicts and unknown values but check no interface
  // timing, which the Verilator top-level tests do.
  //
  // USB FIFO, board side. Request bytes wait in a ring until the bridge reads them with RD#, and
  // response bytes are taken whenever WR# is low, since TXE# stays low.
  localparam real USB_OUTPUT_DELAY = 5.0;

  logic [7:0]  request_bytes [256];
  int          request_head = 0;
  int          request_tail = 0;
  logic [7:0]  response_bytes [4096];
  int          response_head = 0;
  int          response_tail = 0;
  logic [7:0]  usb_drive = 8'h00;
  logic        usb_oe_previous_n = 1'b1;
  int          usb_errors = 0;
  int          usb_unknown_bytes = 0;

  always #(500.0 / 60.0) usb_clkout = ~usb_clkout;

  assign usb_data = usb_oe_n ? 8'hzz : usb_drive;

  always @(posedge usb_clkout) begin
    if (usb_rd_n === 1'b0 && usb_oe_previous_n !== 1'b0) begin
      usb_errors++;
      $display("xcheck: FAIL RD# low without OE# low at the edge before, %0.3f us", $realtime / 1000.0);
    end
    if (usb_wr_n === 1'b0 && usb_oe_n === 1'b0) begin
      usb_errors++;
      $display("xcheck: FAIL WR# low while OE# is low, %0.3f us", $realtime / 1000.0);
    end
    if (usb_oe_n === 1'b0 && usb_data !== usb_drive) begin
      usb_errors++;
      $display("xcheck: FAIL USB data bus reads %b while the FIFO drives %02x, %0.3f us", usb_data, usb_drive,
               $realtime / 1000.0);
    end

    if (usb_rd_n === 1'b0 && usb_oe_n === 1'b0 && !usb_rxf_n)
      request_head = (request_head + 1) % 256;
    if (usb_wr_n === 1'b0 && !usb_txe_n) begin
      if ($isunknown(usb_data))
        usb_unknown_bytes++;
      response_bytes[response_tail] = usb_data;
      response_tail = (response_tail + 1) % 4096;
      if (response_tail == response_head) begin
        usb_errors++;
        $display("xcheck: FAIL USB response ring overrun");
      end
    end
    usb_oe_previous_n = usb_oe_n;

    // Drive an unknown while no byte waits, so that a read without RXF# low shows
    #(USB_OUTPUT_DELAY);
    usb_rxf_n = request_head == request_tail;
    usb_txe_n = 1'b0;
    usb_drive = usb_rxf_n ? 8'hxx : request_bytes[request_head];
  end

  // Host side
  localparam real RESPONSE_TIMEOUT_US = 2000.0;

  bit response_timed_out = 1'b0;

  task automatic usb_send(input logic [7:0] value);
    request_bytes[request_tail] = value;
    request_tail = (request_tail + 1) % 256;
  endtask

  task automatic usb_take(output logic [7:0] value);
    realtime limit;
    limit = response_timed_out ? $realtime : $realtime + RESPONSE_TIMEOUT_US * 1000.0;
    while (response_head == response_tail && $realtime < limit)
      @(posedge usb_clkout);
    if (response_head == response_tail) begin
      value = 8'hxx;
      if (!response_timed_out) begin
        response_timed_out = 1'b1;
        check(1'b0, "a response byte within 2 ms");
      end
    end else begin
      value = response_bytes[response_head];
      response_head = (response_head + 1) % 4096;
    end
  endtask

  task automatic usb_take_word(output logic [31:0] value);
    logic [7:0] part;
    for (int index = 0; index < 4; index++) begin
      usb_take(part);
      value[8 * index +: 8] = part;
    end
  endtask

  // Check the sync and command bytes of a response
  task automatic take_header(input logic [7:0] command, input string what);
    logic [7:0] sync;
    logic [7:0] echo;
    usb_take(sync);
    usb_take(echo);
    check(sync === 8'h5A && echo === command,
          $sformatf("%s: response header %02x %02x, expected 5a %02x", what, sync, echo, command));
  endtask

  task automatic host_write(input logic [11:0] address, input logic [31:0] value);
    logic [7:0] status;
    string      what;
    what = $sformatf("WRITE 0x%03x", address);
    usb_send(8'hA5);
    usb_send(8'h01);
    usb_send(address[7:0]);
    usb_send({4'd0, address[11:8]});
    for (int index = 0; index < 4; index++)
      usb_send(value[8 * index +: 8]);
    take_header(8'h01, what);
    usb_take(status);
    check(status === 8'h00, $sformatf("%s: status %02x", what, status));
  endtask

  task automatic host_read(input logic [11:0] address, output logic [31:0] value, input string name = "");
    logic [7:0] status;
    string      what;
    // Choose the name with if and else, because Icarus 13 returns an empty string from a
    // conditional operator on strings
    if (name == "")
      what = $sformatf("READ 0x%03x", address);
    else
      what = {"READ ", name};
    usb_send(8'hA5);
    usb_send(8'h02);
    usb_send(address[7:0]);
    usb_send({4'd0, address[11:8]});
    take_header(8'h02, what);
    usb_take(status);
    usb_take_word(value);
    check(status === 8'h00, $sformatf("%s: status %02x", what, status));
    check(!$isunknown(value), $sformatf("%s: data %08x has unknown bits", what, value));
  endtask

  task automatic host_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    host_read(address, value);
    check(value === expected, $sformatf("%s reads %08x, expected %08x", name, value, expected));
  endtask

  // Every control output, in a fixed order for the report
  wire [35:0] controls = {fe_l1_training_request, fe_l2_training_request, usb_rd_n, usb_wr_n,
                          usb_oe_n, usb_siwu_n, led, trigger_out, sdram_clk, sdram_cke, sdram_cs_n,
                          sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm};

  string names [36] = '{
    "fe_l1_training_request", "fe_l2_training_request", "usb_rd_n", "usb_wr_n", "usb_oe_n",
    "usb_siwu_n", "led[3]", "led[2]", "led[1]", "led[0]", "trigger_out", "sdram_clk", "sdram_cke",
    "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n", "sdram_ba[1]", "sdram_ba[0]",
    "sdram_a[12]", "sdram_a[11]", "sdram_a[10]", "sdram_a[9]", "sdram_a[8]", "sdram_a[7]",
    "sdram_a[6]", "sdram_a[5]", "sdram_a[4]", "sdram_a[3]", "sdram_a[2]", "sdram_a[1]",
    "sdram_a[0]", "sdram_dqm[3]", "sdram_dqm[2]", "sdram_dqm[1]", "sdram_dqm[0]"};

  bit          checking = 1'b0;
  int          changes = 0;
  logic [35:0] reported = '0;

  // Report each control output the first time it is unknown
  task automatic check_outputs();
    for (int bit_index = 0; bit_index < $bits(controls); bit_index++)
      if ($isunknown(controls[bit_index]) && !reported[bit_index]) begin
        reported[bit_index] = 1'b1;
        failed++;
        $display("xcheck: FAIL %s is %b at %0.3f us", names[35 - bit_index], controls[bit_index],
                 $realtime / 1000.0);
      end
  endtask

  // Check at every change, so that a short unknown pulse is seen too
  always @(controls) begin
    if (checking) begin
      changes++;
      check_outputs();
    end
  end

  // Report progress in simulated time, flushing because make reads the output through a pipe
  initial begin
    forever begin
      #20000;
      if ($rtoi($realtime) % 100000 == 0)
        $display("xcheck: %0.0f us, training requests %b%b, LEDs %b, %0d output changes, %0d failed so far",
                 $realtime / 1000.0, fe_l1_training_request, fe_l2_training_request, led, changes, failed);
      $fflush();
    end
  end

  // Note the time of every engine epoch tick
  realtime epoch_tick_time = -1.0;

  always @(posedge dut.epoch_tick)
    epoch_tick_time = $realtime;

  // Host registers
  localparam logic [11:0] ADDRESS_ID                 = 12'h000;
  localparam logic [11:0] ADDRESS_VERSION            = 12'h001;
  localparam logic [11:0] ADDRESS_STATUS             = 12'h003;
  localparam logic [11:0] ADDRESS_EPOCH              = 12'h004;
  localparam logic [11:0] ADDRESS_SCRATCH            = 12'h009;
  localparam logic [11:0] ADDRESS_LINK_L1            = 12'h030;
  localparam logic [11:0] ADDRESS_LINK_L2            = 12'h032;
  localparam logic [11:0] ADDRESS_TRACE_CONTROL      = 12'h050;
  localparam logic [11:0] ADDRESS_TRACE_STATUS       = 12'h051;
  localparam logic [11:0] ADDRESS_TRACE_TRIGGER_MASK = 12'h052;
  localparam logic [11:0] ADDRESS_TRACE_POST_LENGTH  = 12'h053;
  localparam logic [11:0] ADDRESS_TRACE_STOP_L1      = 12'h054;
  localparam logic [11:0] ADDRESS_BIN_MAP            = 12'h180;
  localparam logic [11:0] ADDRESS_CAPTURE            = 12'h010;
  localparam logic [11:0] ADDRESS_SLOT_MASK          = 12'h011;
  localparam logic [11:0] ADDRESS_CAPTURE_EPOCH      = 12'h01A;
  localparam logic [11:0] ADDRESS_REACQ_NUM_BINS     = 12'h01C;
  localparam logic [11:0] ADDRESS_REACQ_DOPPLER_STEP = 12'h01D;
  localparam logic [11:0] ADDRESS_TABLE_STATUS       = 12'h01E;
  localparam logic [11:0] ADDRESS_SEARCH_MODE        = 12'h01F;
  localparam logic [11:0] ADDRESS_RESULT_COUNT       = 12'h020;
  localparam logic [11:0] ADDRESS_RESULT_HEAD        = 12'h021;
  localparam logic [11:0] ADDRESS_RESULT_PEAK        = 12'h022;
  localparam logic [11:0] ADDRESS_RESULT_POSITION    = 12'h023;
  localparam logic [11:0] ADDRESS_RESULT_NOISE_LO    = 12'h024;
  localparam logic [11:0] ADDRESS_RESULT_NOISE_HI    = 12'h025;
  localparam logic [11:0] ADDRESS_RESULT_POP         = 12'h026;
  localparam logic [11:0] ADDRESS_WINDOW_BASE        = 12'h240;

  // Register traffic once both receivers have trained
  task automatic register_phase();
    logic [31:0] value;
    realtime     limit;

    while ({fe_l1_training_request, fe_l2_training_request} !== 2'b00 && $realtime < TRAINED_BY_US * 1000.0)
      #1000;
    $display("xcheck: register reads and writes over USB from %0.3f us", $realtime / 1000.0);
    host_expect(ADDRESS_ID, 32'h4341_5051, "ID");
    host_expect(ADDRESS_VERSION, 32'h0001_0000, "VERSION");
    host_write(ADDRESS_SCRATCH, 32'hC35A_0FF0);
    host_expect(ADDRESS_SCRATCH, 32'hC35A_0FF0, "SCRATCH");
    host_write(ADDRESS_SCRATCH, 32'h3CA5_F00F);
    host_expect(ADDRESS_SCRATCH, 32'h3CA5_F00F, "SCRATCH");
    host_read(ADDRESS_STATUS, value);
    check(value[9:8] === 2'b11, $sformatf("STATUS %08x shows both links trained", value));
    host_read(ADDRESS_LINK_L1, value);
    check(value[0] === 1'b1, $sformatf("LINK_L1 %08x shows the link trained", value));
    host_read(ADDRESS_LINK_L2, value);
    check(value[0] === 1'b1, $sformatf("LINK_L2 %08x shows the link trained", value));
    host_read(ADDRESS_EPOCH, value);

    // Slot 5 of each band sits in bin 58 after reset
    host_expect(ADDRESS_BIN_MAP + 12'd5, 32'd58, "bin map of L1 slot 5");
    host_expect(ADDRESS_BIN_MAP + 12'd19, 32'd58, "bin map of L2 slot 5");

    // Wait for the SDRAM to be set up
    limit = $realtime + 400000.0;
    do begin
      #10000;
      host_read(ADDRESS_TRACE_STATUS, value);
    end while (value[16] !== 1'b1 && $realtime < limit);
    check(value[16] === 1'b1, $sformatf("TRACE_STATUS %08x shows the SDRAM set up", value));
    $display("xcheck: SDRAM set up by %0.3f us", $realtime / 1000.0);
  endtask

  // Record both bands across an epoch edge. The host trigger falls 12 us before the edge, and L2
  // needs 21 us for its 300 words after it, so both rings hold an epoch header.
  localparam int POST_WORDS = 300;
  localparam logic [31:0] SAMPLE_PAIR = {TRAINING_WORD, TRAINING_WORD};

  logic [31:0] stop_pointer [2];

  task automatic record_phase();
    logic [31:0] value;
    realtime     edge_time;
    realtime     limit;

    // Read the epoch while waiting for an engine epoch tick
    while (epoch_tick_time < 0.0) begin
      host_read(ADDRESS_EPOCH, value);
      #50000;
    end
    edge_time = epoch_tick_time + 1.0e6;
    while (edge_time < $realtime + 30000.0)
      edge_time += 1.0e6;
    $display("xcheck: epoch tick at %0.3f us, recording around the next one", epoch_tick_time / 1000.0);

    #(edge_time - 25000.0 - $realtime);
    host_write(ADDRESS_TRACE_TRIGGER_MASK, 32'h0);
    host_write(ADDRESS_TRACE_POST_LENGTH, 32'(POST_WORDS));
    host_write(ADDRESS_TRACE_CONTROL, 32'h1);
    #(edge_time - 12000.0 - $realtime);
    host_read(ADDRESS_TRACE_STATUS, value);
    check(value[2:0] === 3'd2, $sformatf("TRACE_STATUS %08x shows recording before the trigger", value));
    host_write(ADDRESS_TRACE_CONTROL, 32'h2);
    $display("xcheck: recording from %0.3f us, host trigger at %0.3f us", (edge_time - 25000.0) / 1000.0,
             $realtime / 1000.0);

    // Allow an epoch and a little more, because a band ends its stream only
    // after the check of the mark that follows its last stored sample
    limit = $realtime + 1300000.0;
    do begin
      #5000;
      host_read(ADDRESS_TRACE_STATUS, value);
    end while (value[2:0] !== 3'd5 && $realtime < limit);
    check(value[2:0] === 3'd5 && value[7:3] === 5'b00000 && value[12:8] === 5'b00001,
          $sformatf("TRACE_STATUS %08x shows stopped by the host trigger, no wrap, overflow or abort", value));
    for (int index = 0; index < 4; index++) begin
      host_read(ADDRESS_TRACE_STOP_L1 + 12'(index), value);
      if (index < 2)
        stop_pointer[index] = value;
    end
    $display("xcheck: stopped by %0.3f us, stop pointers %06x %06x", $realtime / 1000.0, stop_pointer[0],
             stop_pointer[1]);
  endtask

  // Dump a ring from its start to the stop pointer and walk its headers back from the stop
  // pointer. Every header is 0xE in its top bits with the band's bit and a count of the words
  // since the header before, and word B has no unknown bit. Every sample is the training word.
  // Header types and the fields of word B are not checked.
  function automatic logic [31:0] ring_base(input int band);
    return band == 0 ? 32'h000000 : 32'h900000;
  endfunction

  logic [31:0] dump_words [4096];

  task automatic dump_band(input int band);
    logic [7:0]  status;
    logic [31:0] value;
    logic [31:0] start;
    logic [31:0] length_word;
    longint      length;
    longint      position;
    longint      count;
    int          unknown_words;
    int          memory_mismatches;
    int          bad_samples;
    int          headers;
    bit          chain_ok;
    string       name;

    name = band == 0 ? "L1" : "L2";
    start = ring_base(band);
    length = longint'(stop_pointer[band][23:0]) - longint'(start);
    if ($isunknown(stop_pointer[band]) || length < 2 || length > 4096) begin
      check(1'b0, $sformatf("%s stop pointer %08x inside the first 4,096 words of its ring", name,
                            stop_pointer[band]));
      return;
    end

    $display("xcheck: dumping %0d words of the %s ring", length, name);
    usb_send(8'hA5);
    usb_send(8'h04);
    length_word = 32'(length);
    for (int index = 0; index < 4; index++)
      usb_send(start[8 * index +: 8]);
    for (int index = 0; index < 4; index++)
      usb_send(length_word[8 * index +: 8]);
    take_header(8'h04, $sformatf("TRACE_DUMP %s", name));
    usb_take(status);
    check(status === 8'h00, $sformatf("TRACE_DUMP %s: first status %02x", name, status));
    if (status !== 8'h00)
      return;

    unknown_words = 0;
    memory_mismatches = 0;
    for (longint index = 0; index < length; index++) begin
      usb_take_word(value);
      dump_words[index] = value;
      if ($isunknown(value))
        unknown_words++;
      if (value !== sdram.memory[start + index])
        memory_mismatches++;
    end
    usb_take(status);
    check(status === 8'h00, $sformatf("TRACE_DUMP %s: second status %02x", name, status));
    check(unknown_words == 0, $sformatf("%s dump: %0d words with unknown bits", name, unknown_words));
    check(memory_mismatches == 0, $sformatf("%s dump: %0d words differ from the SDRAM", name, memory_mismatches));

    position = length;
    headers = 0;
    bad_samples = 0;
    chain_ok = 1'b1;
    while (chain_ok && position >= 2) begin
      logic [31:0] word_a;
      logic [31:0] word_b;
      word_a = dump_words[position - 2];
      word_b = dump_words[position - 1];
      count = longint'(word_a[23:0]);
      if (word_a[31:28] !== 4'hE || word_a[24] !== 1'(band) || $isunknown(word_b) || count > position - 2) begin
        chain_ok = 1'b0;
        $display("xcheck: %s header expected at word %0d, found %08x %08x", name, position - 2, word_a, word_b);
      end else begin
        headers++;
        for (longint index = position - 2 - count; index < position - 2; index++)
          if (index == position - 3 && word_a[25]) begin
            if (dump_words[index] !== {16'h0, TRAINING_WORD})
              bad_samples++;
          end else if (dump_words[index] !== SAMPLE_PAIR) begin
            bad_samples++;
          end
        position = position - 2 - count;
      end
    end
    check(chain_ok && position == 0, $sformatf("%s headers chain from the stop pointer to the ring start", name));
    check(headers >= 3, $sformatf("%s ring holds %0d headers, at least epoch, trigger and stop", name, headers));
    check(bad_samples == 0, $sformatf("%s dump: %0d sample words differ from the training word", name,
                                      bad_samples));
    $display("xcheck: %s dump of %0d words, %0d headers, %0d unknown words", name, length, headers, unknown_words);
  endtask

  // Bands running after their restart
  task automatic running_phase();
    logic [31:0] value;
    realtime     limit;
    limit = $realtime + 1.0e6;
    do begin
      #20000;
      host_read(ADDRESS_STATUS, value);
    end while (!(value[1:0] === 2'd2 && value[3:2] === 2'd2) && $realtime < limit);
    check(value[1:0] === 2'd2 && value[3:2] === 2'd2, $sformatf("STATUS %08x shows both bands running", value));
    host_read(ADDRESS_EPOCH, value);
    host_expect(ADDRESS_SCRATCH, 32'h3CA5_F00F, "SCRATCH while the bands run");
    $display("xcheck: both bands running by %0.3f us, epoch %0d", $realtime / 1000.0, value[15:0]);
  endtask

  // Reacquisition of slot 5 of each band over one bin at 0 Hz. Both windows hold 17 cells, and the
  // L2 window runs through tau = 0. The front ends send only the training word, so the snapshots
  // hold a constant and the peak values are not compared with the model.
  localparam int          REACQ_SLOTS = 2;
  localparam int          HALF_WIDTH = 8;
  localparam int          ENGINE_CYCLES_PER_SLOT = 3 * 2048;
  localparam logic [31:0] STEP_500_HZ = 32'd1048576;

  int    reacq_slot [REACQ_SLOTS] = '{5, 19};
  int    reacq_centre [REACQ_SLOTS] = '{100, 2044};

  function automatic logic [31:0] window_code(input int slot_index);
    return {5'd0, 11'(HALF_WIDTH), 5'd0, 11'(reacq_centre[slot_index])};
  endfunction

  task automatic reacq_phase();
    logic [31:0] value;
    logic [31:0] head;
    logic [31:0] peak;
    logic [31:0] position;
    logic [31:0] noise_low;
    logic [31:0] noise_high;
    logic [31:0] slot_mask;
    realtime     limit;
    realtime     capture_time;
    int          epoch;
    int          state;
    int          count;
    int          centre;
    int          tau;
    int          distance;
    string       slot_name;

    $display("xcheck: %0d passed, %0d failed, %0d output changes before the reacquisition", passed, failed,
             changes);
    $display("xcheck: reacquisition of slots %0d and %0d from %0.3f us", reacq_slot[0], reacq_slot[1],
             $realtime / 1000.0);

    // Clear TABLE_RESET once the walk after the reset has ended
    limit = $realtime + 100000.0;
    do
      host_read(ADDRESS_TABLE_STATUS, value, "TABLE_STATUS");
    while (value[1] !== 1'b0 && $realtime < limit);
    check(value === 32'h1, $sformatf("TABLE_STATUS %08x shows TABLE_RESET set and the walk ended", value));
    host_write(ADDRESS_TABLE_STATUS, 32'h1);
    host_expect(ADDRESS_TABLE_STATUS, 32'h0, "TABLE_STATUS after TABLE_RESET is cleared");

    // Write the search registers and both windows
    slot_mask = '0;
    for (int index = 0; index < REACQ_SLOTS; index++)
      slot_mask[reacq_slot[index]] = 1'b1;
    host_write(ADDRESS_SLOT_MASK, slot_mask);
    host_write(ADDRESS_REACQ_NUM_BINS, 32'd1);
    host_write(ADDRESS_REACQ_DOPPLER_STEP, STEP_500_HZ);
    host_write(ADDRESS_SEARCH_MODE, 32'd1);
    for (int index = 0; index < REACQ_SLOTS; index++) begin
      host_write(ADDRESS_WINDOW_BASE + 12'(2 * reacq_slot[index]), 32'd0);
      host_write(ADDRESS_WINDOW_BASE + 12'(2 * reacq_slot[index] + 1), window_code(index));
    end

    // Read every setting back
    host_expect(ADDRESS_SLOT_MASK, slot_mask, "SLOT_MASK");
    host_expect(ADDRESS_REACQ_NUM_BINS, 32'd1, "REACQ_NUM_BINS");
    host_expect(ADDRESS_REACQ_DOPPLER_STEP, STEP_500_HZ, "REACQ_DOPPLER_STEP");
    host_expect(ADDRESS_SEARCH_MODE, 32'd1, "SEARCH_MODE");
    for (int index = 0; index < REACQ_SLOTS; index++) begin
      slot_name = $sformatf("slot %0d", reacq_slot[index]);
      host_expect(ADDRESS_WINDOW_BASE + 12'(2 * reacq_slot[index]), 32'd0, {"WINDOW_FIRST of ", slot_name});
      host_expect(ADDRESS_WINDOW_BASE + 12'(2 * reacq_slot[index] + 1), window_code(index),
                  {"WINDOW_CODE of ", slot_name});
    end

    // Capture two epochs ahead. A read late in an epoch waits for the next tick, so that the
    // CAPTURE reaches the engine in the epoch that was read.
    if ($realtime - epoch_tick_time > 900000.0)
      #(epoch_tick_time + 1.02e6 - $realtime);
    host_read(ADDRESS_EPOCH, value, "EPOCH");
    epoch = int'(value[15:0]) + 2;
    host_write(ADDRESS_CAPTURE, 32'(epoch));
    capture_time = $realtime;
    host_expect(ADDRESS_CAPTURE_EPOCH, 32'(epoch), "CAPTURE_EPOCH");
    $display("xcheck: CAPTURE %0d written at %0.3f us", epoch, capture_time / 1000.0);

    // Wait for both results, reporting each scheduler state. The limit is two epochs of lead, one
    // of waiting, three of snapshot and the search with half of it again as margin.
    limit = capture_time + 6.0e6 + 1.5 * REACQ_SLOTS * ENGINE_CYCLES_PER_SLOT * 1000.0 / 54.0;
    state = -1;
    do begin
      #20000;
      host_read(ADDRESS_STATUS, value, "STATUS");
      if (int'(value[6:4]) != state) begin
        state = int'(value[6:4]);
        $display("xcheck: scheduler state %0d at %0.3f us", state, $realtime / 1000.0);
      end
      host_read(ADDRESS_RESULT_COUNT, value, "RESULT_COUNT");
      count = int'(value[5:0]);
    end while (count < REACQ_SLOTS && $realtime < limit);
    check(count == REACQ_SLOTS, $sformatf("RESULT_COUNT reads %0d of %0d results by %0.3f us", count, REACQ_SLOTS,
                                          $realtime / 1000.0));
    $display("xcheck: %0d results %0.3f us after the CAPTURE write", count, ($realtime - capture_time) / 1000.0);

    // Read every word of each result, in search order, and pop it. Each word has its own variable,
    // because Icarus 13 crashes on an element of an automatic array passed as a task output.
    for (int index = 0; index < REACQ_SLOTS && index < count; index++) begin
      slot_name = $sformatf("slot %0d", reacq_slot[index]);
      host_read(ADDRESS_RESULT_HEAD, head, {"RESULT_HEAD of ", slot_name});
      host_read(ADDRESS_RESULT_PEAK, peak, {"RESULT_PEAK of ", slot_name});
      host_read(ADDRESS_RESULT_POSITION, position, {"RESULT_POSITION of ", slot_name});
      host_read(ADDRESS_RESULT_NOISE_LO, noise_low, {"RESULT_NOISE_LO of ", slot_name});
      host_read(ADDRESS_RESULT_NOISE_HI, noise_high, {"RESULT_NOISE_HI of ", slot_name});
      $display("xcheck: %s result %08x %08x %08x %08x %08x", slot_name, head, peak, position, noise_low, noise_high);
      check(head[4:0] === 5'(reacq_slot[index]) && head[31:16] === 16'(epoch),
            $sformatf("RESULT_HEAD %08x of %s names its slot and epoch %0d", head, slot_name, epoch));
      check(position[24] === 1'b1, $sformatf("RESULT_POSITION %08x of %s has the reacquisition bit", position,
                                             slot_name));
      check(position[21:16] === 6'd0 && position[26:25] === 2'b11,
            $sformatf("RESULT_POSITION %08x of %s shows bin 0, the first and last bin", position, slot_name));

      // Check that the peak lies inside its window, with an edge flag exactly on c - w or c + w
      centre = reacq_centre[index];
      tau = int'(position[10:0]);
      distance = (tau - centre + 2048) % 2048;
      check(distance <= HALF_WIDTH || distance >= 2048 - HALF_WIDTH,
            $sformatf("RESULT_POSITION %08x of %s has its code phase inside %0d +- %0d", position, slot_name, centre,
                      HALF_WIDTH));
      check(position[27] === 1'(distance == 2048 - HALF_WIDTH) && position[28] === 1'(distance == HALF_WIDTH),
            $sformatf("RESULT_POSITION %08x of %s has its code window edge flags", position, slot_name));
      host_write(ADDRESS_RESULT_POP, 32'd0);
    end

    host_expect(ADDRESS_RESULT_COUNT, 32'd0, "RESULT_COUNT after the pops");
    host_read(ADDRESS_STATUS, value, "STATUS");
    check(value[7:4] === 4'd0, $sformatf("STATUS %08x shows the scheduler idle and the queue empty", value));
    $display("xcheck: reacquisition read back by %0.3f us", $realtime / 1000.0);
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("PLANT=%s", plant));
    if (plant != "")
      $display("xcheck: planting an unknown, +PLANT=%s", plant);
    register_phase();
    record_phase();
    dump_band(0);
    dump_band(1);
    running_phase();
    reacq_phase();
    finished = 1'b1;
  end

  // End a planted run at its first failure. A planted result runs on, so that every result check
  // shows.
  always @(failed) begin
    if (plant != "" && plant != "result" && failed != 0) begin
      $display("%0d passed, %0d failed", passed, failed);
      $fatal(1, "four-state run failed on the planted unknown");
    end
  end

  initial begin
    #1;
    if (plant == "control") begin
      #50000 force fe_l1_training_request = 1'bx;
      #20 release fe_l1_training_request;
    end
  end

  initial begin
    #1;
    if (plant == "sdram") begin
      wait (sdram.reads > 0 && stop_pointer[1] !== 32'bx);
      sdram.plant_read = 1'b1;
    end
  end

  // Flip the slot field in the first RESULT_HEAD and make the mode bit of the first RESULT_POSITION
  // unknown on the register bus. The whole word is forced, because Icarus 13 cannot force a bit
  // select, and the engine holds it while it acknowledges.
  logic [31:0] planted_word;

  initial begin
    #1;
    if (plant == "result") begin
      for (int word = 0; word < 2; word++) begin
        do
          @(posedge dut.reg_acknowledge);
        while (dut.reg_write !== 1'b0 ||
               dut.reg_address !== (word == 0 ? ADDRESS_RESULT_HEAD : ADDRESS_RESULT_POSITION));
        planted_word = dut.reg_read_data;
        if (word == 0)
          planted_word[0] = ~planted_word[0];
        else
          planted_word[24] = 1'bx;
        force dut.reg_read_data = planted_word;
        @(negedge dut.reg_acknowledge);
        release dut.reg_read_data;
      end
    end
  end

  // Hold the button from just after time zero, because an initial value makes no edge and the
  // asynchronous resets would otherwise wait for a clock edge
  initial begin
    if ($value$plusargs("RUN_US=%f", run_us))
      $display("xcheck: run length %0.1f us from +RUN_US", run_us);
    $display("xcheck: reset button low from 1 ns to %0.1f us, checks every control output change to %0.1f us",
             RESET_US, run_us);
    #1 reset_button_n = 1'b0;
    #(RESET_US * 1000.0 - 1.0) reset_button_n = 1'b1;
    checking = 1'b1;
    check_outputs();

    #(run_us * 1000.0 - RESET_US * 1000.0);
    if (!finished) begin
      $display("xcheck: waiting for the host sequence to finish");
      while (!finished && $realtime < (run_us + 3000.0) * 1000.0)
        #10000;
    end
    checking = 1'b0;
    check(finished, "host sequence finished");
    $display("xcheck: %0d changes of %0d control outputs after the reset", changes, $bits(controls));
    $display("xcheck: training requests %b %b, LEDs %b at the end", fe_l1_training_request, fe_l2_training_request, led);

    // Fail a run that never left reset, since it shows nothing
    $display("xcheck: domain resets engine %b, USB %b, SDRAM %b, front ends %b at the end", dut.engine_reset_n,
             dut.usb_reset_n, dut.sdram_reset_n, dut.fe_reset_n);
    check({dut.engine_reset_n, dut.usb_reset_n, dut.sdram_reset_n, dut.fe_reset_n} === 5'b11111,
          "every clock domain out of reset");

    // Both receivers train in about 110 us, so a longer run must end with both requests low
    if (run_us >= TRAINED_BY_US)
      check({fe_l1_training_request, fe_l2_training_request} === 2'b00, "both receivers trained");

    check(usb_errors == 0 && usb_unknown_bytes == 0,
          $sformatf("USB FIFO: %0d bus errors, %0d unknown response bytes", usb_errors, usb_unknown_bytes));
    check(sdram.errors == 0 && sdram.unknown_writes == 0,
          $sformatf("SDRAM: %0d errors, %0d writes with unknown data", sdram.errors, sdram.unknown_writes));
    $display("xcheck: SDRAM %0d writes, %0d reads, %0d refreshes", sdram.writes, sdram.reads, sdram.refreshes);

    for (int bit_index = 0; bit_index < $bits(controls); bit_index++)
      if (!reported[bit_index])
        passed++;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "four-state run failed");
    $finish;
  end

endmodule

// SDRAM stand-in, four banks of 32 bits. Read data follow the timing of
// tb/models/sdram_model.sv at CAS latency 3: the bus is unknown from tOH
// after an edge until tAC, so a capture outside the valid window takes an
// unknown. Words never written read as unknown.
module xcheck_sdram #(
  parameter int ROWS = 8192
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq
);

  localparam real BOARD_DELAY = 4.0;
  localparam real T_AC = 5.4;
  localparam real T_OH = 2.7;
  localparam real CONTENTION_DELAY = 0.2;

  logic [31:0] memory [0:ROWS * 2048 - 1];
  logic [12:0] open_row [4];
  logic [31:0] due_value [8];
  bit          due [8];
  logic [3:0]  mask_at [4];
  longint      edge_number = 0;
  logic [31:0] drive_value = '0;
  bit          driving = 1'b0;
  bit          plant_read = 1'b0;

  int errors = 0;
  int unknown_writes = 0;
  int writes = 0;
  int reads = 0;
  int refreshes = 0;

  assign dq = driving ? drive_value : 32'hzzzz_zzzz;

  function automatic int word_address(input logic [1:0] bank, input logic [8:0] column);
    return int'(open_row[bank]) * 2048 + int'(bank) * 512 + int'(column);
  endfunction

  // Take a command, then present read data. DQM masks the word two edges
  // after it is sampled.
  always @(posedge clk) begin
    int          address;
    bit          present_now;
    bit          present_next;
    bit          masked_next;
    logic [31:0] next_value;

    edge_number++;
    mask_at[edge_number % 4] = dqm;
    if (cke === 1'b1 && cs_n === 1'b0) begin
      // Test each pin group alone, because Icarus 13 reports a concatenation of these ports as
      // unknown when no bit is
      if ($isunknown(ras_n) || $isunknown(cas_n) || $isunknown(we_n) || $isunknown(ba) || $isunknown(a)) begin
        errors++;
        $display("xcheck: FAIL SDRAM command %b%b%b, bank %b, address %b at %0.3f us", ras_n, cas_n, we_n, ba, a,
                 $realtime / 1000.0);
      end else begin
        case ({ras_n, cas_n, we_n})
          3'b000: begin
            if (a[6:4] != 3'd3) begin
              errors++;
              $display("xcheck: FAIL SDRAM mode word %04x, the stand-in has CAS latency 3 only", a);
            end
          end
          3'b001: refreshes++;
          3'b011: open_row[ba] = a;
          3'b100: begin
            address = word_address(ba, a[8:0]);
            for (int lane = 0; lane < 4; lane++)
              if (dqm[lane] === 1'b0)
                memory[address][8 * lane +: 8] = dq[8 * lane +: 8];
            if ($isunknown(dq) || $isunknown(dqm))
              unknown_writes++;
            writes++;
          end
          3'b101: begin
            address = word_address(ba, a[8:0]);
            due_value[(edge_number + 3) % 8] = memory[address];
            if (plant_read) begin
              due_value[(edge_number + 3) % 8][0] = 1'bx;
              plant_read = 1'b0;
            end
            due[(edge_number + 3) % 8] = 1'b1;
            reads++;
          end
          default: ;
        endcase
      end
    end

    present_now = due[edge_number % 8];
    present_next = due[(edge_number + 1) % 8];
    next_value = due_value[(edge_number + 1) % 8];
    masked_next = mask_at[(edge_number + 3) % 4] !== 4'b0000;
    due[edge_number % 8] = 1'b0;
    if (present_now || present_next) begin
      #(BOARD_DELAY + T_OH);
      driving = present_next && !masked_next;
      drive_value = 32'hxxxx_xxxx;
      #(T_AC - T_OH);
      if (driving) begin
        drive_value = next_value;
        #(CONTENTION_DELAY);
        if (dq !== drive_value) begin
          errors++;
          $display("xcheck: FAIL SDRAM data bus reads %08x while the stand-in drives %08x at %0.3f us", dq,
                   drive_value, $realtime / 1000.0);
        end
      end
    end
  end

endmodule
