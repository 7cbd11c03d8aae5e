// Engine CAPTURE with an empty slot mask

`timescale 1ns / 1ps

module tb_engine_slotmask;

  import capraia_pkg::*;

  localparam logic [15:0] FIRST_EPOCH = 16'd0;

  localparam string TB_NAME = "engine_slotmask_tb";

  // Slot and window of the positive control
  localparam int          CONTROL_SLOT  = 17;
  localparam logic [31:0] CONTROL_FIRST = -32'sd2097152;
  localparam logic [31:0] CONTROL_CODE  = {5'd0, 11'd16, 5'd0, 11'd700};

  localparam int WATCH_EPOCHS = 4;
  localparam int POLL_CYCLES  = 2000;

  `include "engine_harness.svh"

  // Hashed noise on both bands in every epoch
  function automatic logic [31:0] scramble(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic bit stream_has(input int band, input logic [15:0] epoch);
    return 1'b1;
  endfunction

  function automatic void stream_sample(input int band, input logic [15:0] epoch, input int index,
                                        output logic [7:0] i, output logic [7:0] q);
    logic [31:0] hash;
    hash = scramble((32'(band) * 32'h9E37_79B9) ^ {epoch, 16'(index)});
    i = {hash[7], hash[7:1]};
    q = {hash[15], hash[15:9]};
  endfunction

  // Scheduler and correlator activity, counted in every engine cycle
  int correlator_starts = 0;
  int results_valid = 0;
  int arms = 0;
  int busy_cycles = 0;

  always @(posedge clk) begin
    if (reset_n) begin
      if (dut.correlator_start && dut.correlator_ready)
        correlator_starts++;
      if (dut.result_valid)
        results_valid++;
      if (dut.u_scheduler.capture_arm != '0)
        arms++;
      if (dut.u_scheduler.state != 3'd0)
        busy_cycles++;
    end
  end

  int starts_at;
  int results_at;
  int arms_at;
  int busy_at;
  int captures_at;

  task automatic mark_counts();
    starts_at   = correlator_starts;
    results_at  = results_valid;
    arms_at     = arms;
    busy_at     = busy_cycles;
    captures_at = capture_starts;
  endtask

  // Write CAPTURE at the first epoch allowed, clear of an epoch tick
  task automatic capture_next(output logic [15:0] epoch, output logic [7:0] status);
    logic [31:0] data;
    wait_tick();
    wait_cycles(100);
    read_register(REG_EPOCH, data);
    epoch = data[15:0] + 16'd2;
    access(1'b1, REG_CAPTURE, 32'(epoch), data, status);
  endtask

  // CAPTURE with a mask that names no slot, then watch the queue and the scheduler
  task automatic empty_capture(input bit reacquisition, input logic [31:0] mask);
    string       what = $sformatf("%s, SLOT_MASK 0x%08h", reacquisition ? "reacquisition" : "full search", mask);
    logic [15:0] epoch;
    logic [7:0]  status;
    logic [31:0] data;
    logic [31:0] count;
    logic [31:0] head;
    logic [31:0] highest = '0;
    int          polls = 0;
    int          busy_polls = 0;

    note($sformatf("%s", what));
    write_register(REG_SEARCH_MODE, 32'(reacquisition));
    write_register(REG_REACQ_NUM_BINS, 32'd5);
    write_register(REG_SLOT_MASK, mask);
    expect_register(REG_SLOT_MASK, mask & 32'h0FFF_FFFF);
    mark_counts();

    capture_next(epoch, status);
    check(status == STATUS_OK, $sformatf("%s: CAPTURE %0d answered %0d, expected OK", what, epoch, status));
    note($sformatf("  CAPTURE %0d answered %0d", epoch, status));

    // Poll for four epochs
    repeat (WATCH_EPOCHS * EPOCH_CYCLES / POLL_CYCLES) begin
      wait_cycles(POLL_CYCLES);
      read_register(REG_STATUS, data);
      read_register(REG_RESULT_COUNT, count);
      polls++;
      if (data[6:4] != 3'd0)
        busy_polls++;
      if (count > highest) begin
        highest = count;
        read_register(REG_RESULT_HEAD, head);
        note($sformatf("  RESULT_COUNT rose to %0d, RESULT_HEAD 0x%08h, STATUS 0x%08h", count, head, data));
      end
    end

    read_register(REG_STATUS, data);
    check(highest == 0, $sformatf("%s: RESULT_COUNT rose to %0d", what, highest));
    check(data[6:4] == 3'd0, $sformatf("%s: scheduler state %0d after %0d epochs, expected idle", what, data[6:4],
                                       WATCH_EPOCHS));
    check(correlator_starts == starts_at, $sformatf("%s: the correlator started %0d times", what,
                                                    correlator_starts - starts_at));
    check(results_valid == results_at, $sformatf("%s: the correlator gave %0d results", what,
                                                 results_valid - results_at));
    check(arms == arms_at && capture_starts == captures_at,
          $sformatf("%s: %0d capture arms and %0d capture_start pulses", what, arms - arms_at,
                    capture_starts - captures_at));
    note($sformatf("  %0d polls, %0d out of idle, highest RESULT_COUNT %0d, %0d correlator starts, %0d results",
                   polls, busy_polls, highest, correlator_starts - starts_at, results_valid - results_at));
    note($sformatf("  scheduler out of idle for %0d engine cycles, STATUS 0x%08h at the end", busy_cycles - busy_at,
                   data));
  endtask

  logic [31:0] data;
  logic [15:0] epoch;
  logic [7:0]  status;
  int          failed_before;

  initial begin
    note("reset");
    #1 reset_n = 1'b0;
    wait_cycles(10);
    @(posedge clk);
    #1 reset_n = 1'b1;

    // Let the walk end, then clear TABLE_RESET
    wait_cycles(400);
    write_register(REG_TABLE_STATUS, 32'h1);
    expect_register(REG_TABLE_STATUS, 32'h0);

    note("training both bands");
    train_kick[0]++;
    train_kick[1]++;
    wait_both_running(8 * EPOCH_CYCLES);
    wait_tick();
    wait_tick();
    wait_tick();
    read_register(REG_RESTART_EPOCH, data);
    note($sformatf("both bands running, RESTART_EPOCH 0x%08h, EPOCH %0d", data, epoch_number));

    empty_capture(1'b1, 32'h0000_0000);
    empty_capture(1'b1, 32'hF000_0000);
    empty_capture(1'b0, 32'h0000_0000);
    empty_capture(1'b0, 32'hF000_0000);

    // One slot in reacquisition must give one result
    note($sformatf("positive control: reacquisition of slot %0d over 5 bins", CONTROL_SLOT));
    failed_before = errors;
    write_register(REG_WINDOW_BASE + 12'(2 * CONTROL_SLOT), CONTROL_FIRST);
    write_register(REG_WINDOW_BASE + 12'(2 * CONTROL_SLOT + 1), CONTROL_CODE);
    expect_register(REG_WINDOW_BASE + 12'(2 * CONTROL_SLOT + 1), CONTROL_CODE & 32'h07FF_07FF);
    write_register(REG_SEARCH_MODE, 32'd1);
    write_register(REG_REACQ_NUM_BINS, 32'd5);
    write_register(REG_SLOT_MASK, 32'd1 << CONTROL_SLOT);
    mark_counts();
    capture_next(epoch, status);
    check(status == STATUS_OK, $sformatf("control: CAPTURE %0d answered %0d, expected OK", epoch, status));
    note($sformatf("  CAPTURE %0d answered %0d", epoch, status));
    wait_scheduler(3'd0, 6 * EPOCH_CYCLES, "idle after the control search");
    expect_register(REG_RESULT_COUNT, 32'd1);
    read_register(REG_RESULT_HEAD, data);
    check(data[31:16] == epoch && data[4:0] == 5'(CONTROL_SLOT),
          $sformatf("control: RESULT_HEAD 0x%08h, expected slot %0d at epoch %0d", data, CONTROL_SLOT, epoch));
    note($sformatf("  RESULT_HEAD 0x%08h", data));
    read_register(REG_RESULT_POSITION, data);
    check(data[24], $sformatf("control: RESULT_POSITION 0x%08h without the reacquisition bit", data));
    check(correlator_starts - starts_at == 1 && results_valid - results_at == 1 && arms - arms_at == 1,
          $sformatf("control: %0d correlator starts, %0d results, %0d capture arms, expected one each",
                    correlator_starts - starts_at, results_valid - results_at, arms - arms_at));
    write_register(REG_RESULT_POP, 32'd0);
    expect_register(REG_RESULT_COUNT, 32'd0);
    note($sformatf("  %0d correlator start, %0d result, %0d failures in the control", correlator_starts - starts_at,
                   results_valid - results_at, errors - failed_before));

    $display("%s: %0d checks, %0d failures, %0d cycles", TB_NAME, checks, errors, cycle);
    if (errors != 0)
      $fatal(1, "%s: FAILED", TB_NAME);
    $display("%s: PASSED", TB_NAME);
    $finish;
  end

  initial begin
    #(CLK_PERIOD * 40.0 * EPOCH_CYCLES);
    $fatal(1, "%s: timeout at cycle %0d", TB_NAME, cycle);
  end

endmodule
