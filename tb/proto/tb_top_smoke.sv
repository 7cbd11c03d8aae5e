// Prototype top-level smoke test

module tb_top_smoke
  import capraia_pkg::*;
;

  timeunit 1ns;
  timeprecision 1fs;

  logic clk_ref = 1'b0;
  always #50 clk_ref = ~clk_ref;

  logic reset_button_n = 1'b1;

  // Front ends
  logic       fe_l1_clock;
  logic [3:0] fe_l1_data;
  logic       fe_l1_training_request;
  logic       fe_l2_clock;
  logic [3:0] fe_l2_data;
  logic       fe_l2_training_request;
  longint     l1_number;
  longint     l2_number;
  longint     l1_edges;
  longint     l2_edges;
  logic [7:0] l1_i;
  logic [7:0] l1_q;
  logic [7:0] l2_i;
  logic [7:0] l2_q;
  logic       l1_training;
  logic       l2_training;

  fe_model #(.FORWARDED_CYCLES(36), .FRAMING(0), .PAIR_SKEW_PS('{300, -200, 0, 800})) u_fe_l1 (
    .clk_ref          (clk_ref),
    .training_request (fe_l1_training_request),
    .enable           (1'b1),
    .drop_pulse       (1'b0),
    .phase_ns         (2.5),
    .clock_p          (fe_l1_clock),
    .data_p           (fe_l1_data),
    .sample_number    (l1_number),
    .sample_i         (l1_i),
    .sample_q         (l1_q),
    .training         (l1_training),
    .reference_edges  (l1_edges)
  );

  fe_model #(.FORWARDED_CYCLES(28), .FRAMING(1), .PAIR_SKEW_PS('{-600, 0, 400, 100})) u_fe_l2 (
    .clk_ref          (clk_ref),
    .training_request (fe_l2_training_request),
    .enable           (1'b1),
    .drop_pulse       (1'b0),
    .phase_ns         (9.0),
    .clock_p          (fe_l2_clock),
    .data_p           (fe_l2_data),
    .sample_number    (l2_number),
    .sample_i         (l2_i),
    .sample_q         (l2_q),
    .training         (l2_training),
    .reference_edges  (l2_edges)
  );

  // FT232H with the board pull-ups on its strobes
  logic       usb_clkout;
  wire  [7:0] usb_data;
  logic       usb_rxf_n;
  logic       usb_txe_n;
  wire        usb_rd_n;
  wire        usb_wr_n;
  wire        usb_oe_n;
  wire        usb_siwu_n;

  pullup (usb_rd_n);
  pullup (usb_wr_n);
  pullup (usb_oe_n);
  pullup (usb_siwu_n);

  ft232h_model u_ft232h (
    .clkout (usb_clkout),
    .data   (usb_data),
    .rxf_n  (usb_rxf_n),
    .txe_n  (usb_txe_n),
    .rd_n   (usb_rd_n),
    .wr_n   (usb_wr_n),
    .oe_n   (usb_oe_n),
    .siwu_n (usb_siwu_n)
  );

  // SDRAM
  logic [3:0]  led;
  logic        trigger_out;
  logic        sdram_clk;
  logic        sdram_cke;
  logic        sdram_cs_n;
  logic        sdram_ras_n;
  logic        sdram_cas_n;
  logic        sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  wire  [31:0] sdram_dq;
  logic [3:0]  sdram_dqm;

  capraia_top u_top (
    .clk_ref_pin (clk_ref),
    .*
  );

  sdram_model u_sdram (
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

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("%t  FAIL  %s", $realtime, message);
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] value);
    logic [7:0] status;
    u_ft232h.read_register({4'h0, address}, value, status);
    if (status !== STATUS_OK)
      fail($sformatf("READ %03h status %02h", address, status));
  endtask

  task automatic write(logic [11:0] address, logic [31:0] value);
    logic [7:0] status;
    u_ft232h.write_register({4'h0, address}, value, status);
    if (status !== STATUS_OK)
      fail($sformatf("WRITE %03h status %02h", address, status));
  endtask

  // Count SDRAM clock edges and triggers
  int sdram_clock_edges = 0;
  int triggers = 0;

  always @(posedge trigger_out)
    triggers++;

  always @(posedge sdram_clk)
    sdram_clock_edges++;

  initial begin
    logic [31:0] value;
    logic [31:0] sum_before [2];
    int          waited;

    $timeformat(-9, 1, " ns", 12);
    $display("tb_top_smoke: start");
    #1 reset_button_n = 1'b0;
    #(2us) reset_button_n = 1'b1;

    // Host access through the whole USB path
    read(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID %08h", value));
    else
      $display("%t  ok    ID read over USB", $realtime);

    // Both bands train
    waited = 0;
    do begin
      #(20us);
      read(REG_STATUS, value);
      waited++;
    end while (value[9:8] != 2'b11 && waited < 30);
    if (value[9:8] != 2'b11)
      fail($sformatf("bands not trained, STATUS %08h", value));
    else
      $display("%t  ok    both bands trained", $realtime);
    if (led[1:0] != 2'b11 || led[3] != u_top.epoch_number[9] || l1_training || l2_training)
      fail("LEDs or front ends do not show the trained links");
    if (l1_number < 1000 || l2_number < 1000 || led[2] === 1'bx)
      fail("front ends not running");
    if ({l1_i, l1_q} != 16'(l1_number) || {l2_i, l2_q} != 16'(l2_number) || l1_edges != l2_edges)
      fail("front-end models out of step");
    triggers = 0;
    read(REG_LINK_L1, value);
    $display("%t  ok    LINK_L1 %08h", $realtime, value);
    read(REG_LINK_L2, value);
    $display("%t  ok    LINK_L2 %08h", $realtime, value);

    // Samples reach the engine and epochs are counted
    read(12'h0F0, sum_before[0]);
    read(12'h0F1, sum_before[1]);
    #(1.2ms);
    read(12'h0F0, value);
    if (value == sum_before[0])
      fail("no L1 samples at the engine");
    read(12'h0F1, value);
    if (value == sum_before[1])
      fail("no L2 samples at the engine");
    read(REG_EPOCH, value);
    if (value[15:0] == 16'd0)
      fail("epoch number did not advance");
    else
      $display("%t  ok    samples at the engine, epoch %0d", $realtime, value[15:0]);
    read(REG_EVENTS, value);
    if (value[2:0] != 3'b000 || value[10:8] != 3'b000)
      fail($sformatf("EVENTS %08h", value));

    if (triggers != 0)
      fail($sformatf("%0d trigger pulses after training", triggers));
    if (sdram_clock_edges < 1000)
      fail("SDRAM clock not running");

    // Record a short trace through the register window and dump its end
    read(REG_EXTERNAL_BASE + 12'h1, value);
    if (!value[16])
      fail($sformatf("SDRAM not set up, TRACE_STATUS %08h", value));
    write(REG_EXTERNAL_BASE + 12'h3, 32'd256);
    write(REG_EXTERNAL_BASE + 12'h0, 32'd1);
    #(50us);
    write(REG_EXTERNAL_BASE + 12'h0, 32'd2);
    waited = 0;
    do begin
      #(10us);
      read(REG_EXTERNAL_BASE + 12'h1, value);
      waited++;
    end while (value[2:0] != 3'd5 && waited < 20);
    if (value[2:0] != 3'd5)
      fail($sformatf("trace did not stop, TRACE_STATUS %08h", value));
    else
      $display("%t  ok    trace recorded and stopped, TRACE_STATUS %08h", $realtime, value);
    begin
      logic [31:0] stop;
      logic [7:0]  status;
      logic [31:0] word;
      logic        ok;
      int          differ;
      read(REG_EXTERNAL_BASE + 12'h4, stop);
      u_ft232h.trace_dump(stop - 32'd8, 32'd8, status);
      if (status !== STATUS_OK)
        fail($sformatf("TRACE_DUMP status %02h", status));
      differ = 0;
      for (int index = 0; index < 8; index++) begin
        automatic int address = int'(stop) - 8 + index;
        u_ft232h.take_word("dump word", word, ok);
        if (!ok || word !== u_sdram.peek((address >> 9) & 3, address >> 11, address & 511))
          differ++;
        if (index == 6 && (word[31:28] != 4'hE || word[27:26] != 2'd3 || word[24] != 1'b0))
          fail($sformatf("no L1 stop header before TRACE_STOP_L1, word %08h", word));
      end
      u_ft232h.take_byte("dump status", status, ok);
      if (differ != 0 || status !== STATUS_OK)
        fail($sformatf("dump: %0d words differ from the SDRAM, final status %02h", differ, status));
      else
        $display("%t  ok    8 words dumped over USB match the SDRAM", $realtime);
    end
    if (u_sdram.error_count != 0)
      fail($sformatf("%0d SDRAM timing errors", u_sdram.error_count));
    if (u_ft232h.error_count != 0)
      fail($sformatf("%0d FT232H protocol errors", u_ft232h.error_count));
    $display("tb_top_smoke: %0d errors", errors);
    if (errors != 0)
      $fatal(1, "tb_top_smoke: FAILED");
    $display("tb_top_smoke: PASSED");
    $finish;
  end

  initial begin
    #(5ms);
    $fatal(1, "tb_top_smoke: timeout");
  end

endmodule
