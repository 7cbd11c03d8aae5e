// Top-level testbench

`timescale 1ns / 1fs

// The trace memory has 8 rows unless the build sets TRACE_ROWS, so that both
// trace rings wrap within about 0.5 ms at full rate
module capraia_top_tb #(
  parameter int TRACE_ROWS = 8
);
  import capraia_pkg::*;

  localparam realtime ENGINE_PERIOD = 1000.0ns / 54.0;
  localparam realtime USB_PERIOD = 1000.0ns / 60.0;
  localparam realtime REFERENCE_PERIOD = 100ns;
  localparam int      FE_SAMPLE_WORDS = 1 << 21;

  // Run options. A run starts in its case directory, where the front-end models read
  // fe_L1.hex and fe_L2.hex.
  string test_name = "short";
  real   timeout_ms = 60.0;

  // Results
  int passed_count = 0;
  int failed_count = 0;

  // Flush after every line, because make reads the output through a pipe
  function automatic void note(input string text);
    $display("[%9.3f ms] %s", $realtime / 1ms, text);
    $fflush();
  endfunction

  function automatic void check(input bit condition, input string name, input string detail);
    if (condition) begin
      passed_count++;
      $display("[%9.3f ms] PASS %s", $realtime / 1ms, name);
    end else begin
      failed_count++;
      $display("[%9.3f ms] FAIL %s: %s", $realtime / 1ms, name, detail);
    end
    $fflush();
  endfunction

  function automatic void finish_run();
    $display("%0d passed, %0d failed", passed_count, failed_count);
    $fflush();
    if (failed_count != 0 || passed_count == 0)
      $fatal(1, "test %s failed", test_name);
    $finish;
  endfunction

  function automatic void abort_run(input string reason);
    failed_count++;
    $display("[%9.3f ms] FAIL %s", $realtime / 1ms, reason);
    finish_run();
  endfunction

  // Board reference and reset button
  logic clk_ref = 1'b0;
  logic reset_button_n = 1'b0;

  // Rise on whole multiples of 100 ns from 100 ns, so epoch edge e falls at e ms
  initial begin
    forever begin
      #(REFERENCE_PERIOD / 2) clk_ref = 1'b0;
      #(REFERENCE_PERIOD / 2) clk_ref = 1'b1;
    end
  end

  // Reference as the front ends see it. With +FE_REFERENCE_DELAY=n they see it from edge n, so
  // each epoch edge falls n reference cycles earlier in their groups.
  int   fe_reference_delay = 0;
  logic fe_reference_on = 1'b0;
  wire  clk_ref_fe = clk_ref & fe_reference_on;

  initial begin
    void'($value$plusargs("FE_REFERENCE_DELAY=%d", fe_reference_delay));
    #(REFERENCE_PERIOD * fe_reference_delay + 75ns) fe_reference_on = 1'b1;
  end

  // Reference of a front end that runs 50 ppm fast
  logic clk_ref_fast = 1'b0;
  real  drift_ppm = 50.0;

  initial begin
    forever begin
      #(REFERENCE_PERIOD / 2 / (1.0 + drift_ppm * 1e-6)) clk_ref_fast = 1'b0;
      #(REFERENCE_PERIOD / 2 / (1.0 + drift_ppm * 1e-6)) clk_ref_fast = 1'b1;
    end
  end

  // Front ends
  logic        fe_l1_clock;
  logic [3:0]  fe_l1_data;
  logic        fe_l1_training_request;
  logic        fe_l2_clock;
  logic [3:0]  fe_l2_data;
  logic        fe_l2_training_request;
  logic [1:0]  fe_drifting = '0;
  logic [1:0]  fe_enable = '1;
  logic [1:0]  fe_drop = '0;
  real         fe_phase_ns [2];
  longint      fe_number [2];
  logic [7:0]  fe_i [2];
  logic [7:0]  fe_q [2];
  logic [1:0]  fe_training;
  longint      fe_edges [2];

  fe_model #(
    .FORWARDED_CYCLES (36),
    .SAMPLE_FILE      ("fe_L1.hex"),
    .SAMPLE_COUNT     (FE_SAMPLE_WORDS),
    .PAIR_SKEW_PS     ('{120, -80, 250, 0}),
    .SEED             (11)
  ) fe_l1 (
    .clk_ref          (fe_drifting[0] ? clk_ref_fast : clk_ref_fe),
    .training_request (fe_l1_training_request),
    .enable           (fe_enable[0]),
    .drop_pulse       (fe_drop[0]),
    .phase_ns         (fe_phase_ns[0]),
    .clock_p          (fe_l1_clock),
    .data_p           (fe_l1_data),
    .sample_number    (fe_number[0]),
    .sample_i         (fe_i[0]),
    .sample_q         (fe_q[0]),
    .training         (fe_training[0]),
    .reference_edges  (fe_edges[0])
  );

  fe_model #(
    .FORWARDED_CYCLES (28),
    .SAMPLE_FILE      ("fe_L2.hex"),
    .SAMPLE_COUNT     (FE_SAMPLE_WORDS),
    .PAIR_SKEW_PS     ('{-150, 60, 0, 200}),
    .SEED             (12)
  ) fe_l2 (
    .clk_ref          (clk_ref_fe),
    .training_request (fe_l2_training_request),
    .enable           (fe_enable[1]),
    .drop_pulse       (fe_drop[1]),
    .phase_ns         (fe_phase_ns[1]),
    .clock_p          (fe_l2_clock),
    .data_p           (fe_l2_data),
    .sample_number    (fe_number[1]),
    .sample_i         (fe_i[1]),
    .sample_q         (fe_q[1]),
    .training         (fe_training[1]),
    .reference_edges  (fe_edges[1])
  );

  // USB FIFO, with the board's pull-ups on the strobes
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

  ft232h_model usb (
    .clkout (usb_clkout),
    .data   (usb_data),
    .rxf_n  (usb_rxf_n),
    .txe_n  (usb_txe_n),
    .rd_n   (usb_rd_n),
    .wr_n   (usb_wr_n),
    .oe_n   (usb_oe_n),
    .siwu_n (usb_siwu_n)
  );

  // Prototype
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

  // The synthesized netlist has no parameters and keeps the default trace size
`ifdef CAPRAIA_NETLIST
  capraia_top dut (
`else
  capraia_top #(
    .TRACE_ROWS (TRACE_ROWS)
  ) dut (
`endif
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

  // SDRAM on the SDRAM pins
  sdram_model sdram (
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

  `include "top_host.svh"
  `include "top_scenario.svh"
  `include "top_stimulus.svh"
  `include "top_tests.svh"
  `include "top_netlist.svh"
`ifndef CAPRAIA_NETLIST
  `include "top_reacq.svh"
  `include "top_wrap.svh"
  `include "top_trace.svh"
  `include "top_trace_breaks.svh"
  `include "top_trigger.svh"
`endif

  // Run watchdog
  initial begin
    void'($value$plusargs("TIMEOUT_MS=%f", timeout_ms));
    #(timeout_ms * 1ms);
    abort_run($sformatf("time-out after %0.1f ms of simulated time", timeout_ms));
  end

  // Test selection
  initial begin
    case_t base;
    case_t after;
    int stall_percent;
    void'($value$plusargs("TEST=%s", test_name));
    if ($value$plusargs("USB_STALL=%d", stall_percent)) begin
      usb.stall_percent = stall_percent;
      note($sformatf("FT232H model stalls in %0d%% of its cycles", stall_percent));
    end
    fe_drifting[0] = test_name == "drift";
    note($sformatf("test %s", test_name));
    load_meta(".", base);
    $fclose(open_file("fe_L1.hex"));
    $fclose(open_file("fe_L2.hex"));
    fe_phase_ns[0] = base.phase_ns[0];
    fe_phase_ns[1] = base.phase_ns[1];
    place_epoch_edge();
    load_samples(".", BAND_L1);
    load_samples(".", BAND_L2);
    start_sample_monitors(base);

    #(1us);
    reset_button_n = 1'b1;

    after.directory = "";
    case (test_name)
      "short", "full": run_base(base, SEARCH_QUIET);
      "netlist_smoke": begin
        logic [31:0] link[2];
        run_base(base, SEARCH_QUIET);
        read_links(link);
        check(link[0][0] && link[1][0], "both links trained",
              $sformatf("LINK_L1 0x%08x, LINK_L2 0x%08x", link[0], link[1]));
        netlist_reacquire(base);
      end
      "busy":         run_base(base, SEARCH_BUSY_PROBE);
      "late":         test_late_capture(base);
      "settings":     test_settings(base, after);
      "l1_reset":     test_l1_reset(base, after);
      "soft_reset":   test_soft_reset(base, after);
      "clock_stop":   test_clock_stop(base, after);
      "clock_loss":   test_clock_loss(base, after);
      "lost_pulse":   test_lost_pulse(base, after);
      "drift":        test_drift(base);
      "first_access": test_first_access(base);
`ifndef CAPRAIA_NETLIST
      "trace_record", "trace_long", "trace_triggers", "trace_clock_loss", "trace_overflow", "trace_meet",
      "trace_resets", "trace_dump_reset", "trace_full": run_trace_test(base);
      "trigger_clip": run_trigger_test(base);
`endif
      "epoch_calibrate", "epoch_align", "epoch_unaligned", "epoch_phase", "protocol", "clip_count",
      "overflow_channel", "overflow_correlator": run_added_test(base);
`ifndef CAPRAIA_NETLIST
      default:
        if (is_reacq_test(test_name))
          run_reacq_test(base);
        else if (is_break_test(test_name))
          run_break_test(base);
        else if (is_wrap_test(test_name))
          run_wrap_test(base);
        else
          abort_run($sformatf("unknown test %s", test_name));
`else
      default:        abort_run($sformatf("unknown test %s", test_name));
`endif
    endcase
    if (after.directory != "")
      recapture(after);
    if (test_name == "full")
      check(search_time < 200ms, "search within 0.2 s of prototype time",
            $sformatf("%0.3f ms", search_time / 1ms));
    check_sample_monitors();
    check(usb.error_count == 0, "FT232H bus protocol", $sformatf("%0d errors", usb.error_count));
    check(sdram.error_count == 0, "SDRAM timing and protocol", $sformatf("%0d errors", sdram.error_count));
    finish_run();
  end

endmodule
