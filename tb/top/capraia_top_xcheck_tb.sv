// Four-state run after reset

`timescale 1ns / 1ps

module capraia_top_xcheck_tb;

  localparam real RUN_US = 60.0;
  localparam real CHECK_FROM_US = 5.0;

  // Board clocks, front ends sending the training word
  logic clk_ref = 1'b0;
  logic reset_button_n = 1'b0;
  logic fe_l1_clock = 1'b0;
  logic fe_l2_clock = 1'b0;
  logic usb_clkout = 1'b0;
  logic [3:0] fe_l1_data = 4'b0000;
  logic [3:0] fe_l2_data = 4'b0000;

  always #50 clk_ref = ~clk_ref;
  always #(500.0 / 72.0) fe_l1_clock = ~fe_l1_clock;
  always #(500.0 / 56.0) fe_l2_clock = ~fe_l2_clock;
  always #(500.0 / 60.0) usb_clkout = ~usb_clkout;

  // Send I = 0x5C, Q = 0xA3 in the front-end framing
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
        #(500.0 / 144.0) fe_l1_data = bits_of(position);
      end
    end
  end

  initial begin
    forever begin
      for (int position = 0; position < 4; position++) begin
        @(fe_l2_clock);
        #(500.0 / 112.0) fe_l2_data = bits_of(position);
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
    .usb_rd_n               (usb_rd_n),
    .usb_wr_n               (usb_wr_n),
    .usb_oe_n               (usb_oe_n),
    .usb_siwu_n             (usb_siwu_n),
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

  int failed = 0;
  int samples = 0;
  logic [35:0] reported = '0;

  // Sample the outputs every 10 ns once the reset has ended
  initial begin
    $display("xcheck: reset button low for 1 us, checks from %0.1f us to %0.1f us", CHECK_FROM_US, RUN_US);
    #1000 reset_button_n = 1'b1;
    #((CHECK_FROM_US - 1.0) * 1000.0);
    while ($realtime < RUN_US * 1000.0) begin
      samples++;
      for (int bit_index = 0; bit_index < $bits(controls); bit_index++)
        if (controls[bit_index] !== 1'b0 && controls[bit_index] !== 1'b1 && !reported[bit_index]) begin
          reported[bit_index] = 1'b1;
          failed++;
          $display("xcheck: FAIL %s is %b at %0.3f us", names[35 - bit_index], controls[bit_index],
                   $realtime / 1000.0);
        end
      if (samples % 1000 == 0)
        $display("xcheck: %0.1f us, %0d unknown outputs so far", $realtime / 1000.0, failed);
      #10;
    end
    $display("xcheck: %0d samples of %0d control outputs", samples, $bits(controls));
    $display("%0d passed, %0d failed", $bits(controls) - failed, failed);
    if (failed != 0)
      $fatal(1, "unknown control outputs after reset");
    $finish;
  end

endmodule
