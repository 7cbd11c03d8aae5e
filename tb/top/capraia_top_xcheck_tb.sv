// Four-state run after reset

`timescale 1ns / 1ps

module capraia_top_xcheck_tb;

  localparam real RESET_US = 1.0;
  localparam real TRAINED_BY_US = 200.0;

  // Board clocks, front ends sending the training word
  logic clk_ref = 1'b0;
  logic reset_button_n = 1'b1;
  logic fe_l1_clock = 1'b0;
  logic fe_l2_clock = 1'b0;
  logic usb_clkout = 1'b0;
  logic [3:0] fe_l1_data = 4'b0000;
  logic [3:0] fe_l2_data = 4'b0000;

  always #50 clk_ref = ~clk_ref;
  always #(500.0 / 60.0) usb_clkout = ~usb_clkout;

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

  // Prototype with an idle USB FIFO
  wire         fe_l1_training_request;
  wire         fe_l2_training_request;
  wire  [7:0]  usb_data;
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
    .usb_rxf_n              (1'b1),
    .usb_txe_n              (1'b1),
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

  real run_us = 60.0;
  bit  checking = 1'b0;
  int  failed = 0;
  int  changes = 0;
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

  // Report progress in simulated time
  initial begin
    forever begin
      #10000;
      $display("xcheck: %0.0f us, training requests %b%b, LEDs %b, %0d output changes, %0d unknown outputs so far",
               $realtime / 1000.0, fe_l1_training_request, fe_l2_training_request, led, changes, failed);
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
    checking = 1'b0;
    $display("xcheck: %0d changes of %0d control outputs after the reset", changes, $bits(controls));
    $display("xcheck: training requests %b %b, LEDs %b at the end", fe_l1_training_request, fe_l2_training_request, led);

    // Fail a run that never left reset, since it shows nothing
    $display("xcheck: domain resets engine %b, USB %b, SDRAM %b, front ends %b at the end", dut.engine_reset_n,
             dut.usb_reset_n, dut.sdram_reset_n, dut.fe_reset_n);
    if ({dut.engine_reset_n, dut.usb_reset_n, dut.sdram_reset_n, dut.fe_reset_n} !== 5'b11111) begin
      failed++;
      $display("xcheck: FAIL a clock domain is still in reset");
    end

    // Both receivers train in about 110 us, so a longer run must end with both requests low
    if (run_us >= TRAINED_BY_US && {fe_l1_training_request, fe_l2_training_request} !== 2'b00) begin
      failed++;
      $display("xcheck: FAIL a receiver is still training after %0.0f us", run_us);
    end

    $display("%0d passed, %0d failed", $bits(controls) - failed, failed);
    if (failed != 0)
      $fatal(1, "unknown control outputs after reset");
    $finish;
  end

endmodule
