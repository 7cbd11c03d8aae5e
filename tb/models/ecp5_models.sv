// ECP5 primitive models
//
// Behavioural simulation models of the ECP5 primitives that the prototype
// instantiates. Synthesis uses the Yosys ECP5 cells instead. Compile with a
// 1 fs time precision (Verilator --timescale 1ns/1fs).
//
//   DCCA     CLKO is CLKI while CE is high
//   IDDRX1F  Q0 is D at a rising edge and Q1 is D at the falling edge after
//            it, both presented on the next rising edge
//   ODDRX1F  D0 and D1 are taken at a rising edge, Q carries D0 while SCLK
//            is high and D1 while it is low
//   DELAYF   Z is A delayed by tap x 25 ps, tap 0 to 127. LOADN low loads
//            DEL_VALUE, a rising edge of MOVE steps the tap up (DIRECTION
//            low) or down, CFLAG is high at the end of the range
//   DELAYG   fixed delay of DEL_VALUE x 25 ps in USER_DEFINED mode, none in
//            the other modes
//   EHXPLLL  outputs locked to CLKI with the exact frequency ratio of the
//            dividers, re-aligned at the first CLKI edge of every group of
//            input cycles that spans a whole number of output cycles.
//            Feedback is internal, so CLKFB is ignored, and the ENCLK*
//            inputs are ignored as in the static divider mode. LOCK rises
//            after LOCK_GROUPS groups.

/* verilator lint_off ZERODLY */
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
module IDDRX1F #(
  parameter        GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic rise_capture;
  logic fall_capture;

  initial begin
    rise_capture = 1'b0;
    fall_capture = 1'b0;
    Q0 = 1'b0;
    Q1 = 1'b0;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_capture <= 1'b0;
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise_capture;
      Q1 <= fall_capture;
      rise_capture <= D;
    end
  end

  always @(negedge SCLK)
    fall_capture <= D;

endmodule


module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  assign CLKO = CLKI & CE;

endmodule


module ODDRX1F #(
  parameter        GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic rise_data;
  logic fall_data;
  logic fall_output;

  initial begin
    rise_data = 1'b0;
    fall_data = 1'b0;
    fall_output = 1'b0;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_data <= 1'b0;
      fall_data <= 1'b0;
    end else begin
      rise_data <= D0;
      fall_data <= D1;
    end
  end

  always @(negedge SCLK)
    fall_output <= fall_data;

  assign Q = SCLK ? rise_data : fall_output;

endmodule


module DELAYF #(
  parameter        DEL_MODE = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  timeunit 1ns;
  timeprecision 1fs;

  localparam real TAP_NS = 0.025;
  localparam int  TAP_MAX = 127;

  int tap;

  initial begin
    tap = DEL_VALUE;
    Z = 1'b0;
  end

  always @(negedge LOADN or posedge MOVE) begin
    if (!LOADN)
      tap <= DEL_VALUE;
    else if (!DIRECTION && tap < TAP_MAX)
      tap <= tap + 1;
    else if (DIRECTION && tap > 0)
      tap <= tap - 1;
  end

  assign CFLAG = DIRECTION ? tap == 0 : tap == TAP_MAX;

  // Pass every edge of A through a queue in arrival order
  realtime due [$];
  logic    pending [$];
  event    arrived;

  always @(A) begin
    due.push_back($realtime + tap * TAP_NS);
    pending.push_back(A);
    -> arrived;
  end

  initial begin
    forever begin
      if (due.size() == 0)
        @(arrived);
      if (due[0] > $realtime)
        #(due[0] - $realtime);
      Z = pending.pop_front();
      void'(due.pop_front());
    end
  end

endmodule


module DELAYG #(
  parameter        DEL_MODE = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);

  timeunit 1ns;
  timeprecision 1fs;

  localparam real DELAY_NS = DEL_MODE == "USER_DEFINED" ? DEL_VALUE * 0.025 : 0.0;

  realtime due [$];
  logic    pending [$];
  event    arrived;

  initial Z = 1'b0;

  always @(A) begin
    due.push_back($realtime + DELAY_NS);
    pending.push_back(A);
    -> arrived;
  end

  initial begin
    forever begin
      if (due.size() == 0)
        @(arrived);
      if (due[0] > $realtime)
        #(due[0] - $realtime);
      Z = pending.pop_front();
      void'(due.pop_front());
    end
  end

endmodule


module EHXPLLL #(
  parameter int    CLKI_DIV = 1,
  parameter int    CLKFB_DIV = 1,
  parameter int    CLKOP_DIV = 8,
  parameter int    CLKOS_DIV = 8,
  parameter int    CLKOS2_DIV = 8,
  parameter int    CLKOS3_DIV = 8,
  parameter        CLKOP_ENABLE = "ENABLED",
  parameter        CLKOS_ENABLE = "DISABLED",
  parameter        CLKOS2_ENABLE = "DISABLED",
  parameter        CLKOS3_ENABLE = "DISABLED",
  parameter int    CLKOP_CPHASE = 0,
  parameter int    CLKOS_CPHASE = 0,
  parameter int    CLKOS2_CPHASE = 0,
  parameter int    CLKOS3_CPHASE = 0,
  parameter int    CLKOP_FPHASE = 0,
  parameter int    CLKOS_FPHASE = 0,
  parameter int    CLKOS2_FPHASE = 0,
  parameter int    CLKOS3_FPHASE = 0,
  parameter        FEEDBK_PATH = "CLKOP",
  parameter        CLKOP_TRIM_POL = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter        CLKOS_TRIM_POL = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter        OUTDIVIDER_MUXA = "DIVA",
  parameter        OUTDIVIDER_MUXB = "DIVB",
  parameter        OUTDIVIDER_MUXC = "DIVC",
  parameter        OUTDIVIDER_MUXD = "DIVD",
  parameter int    PLL_LOCK_MODE = 0,
  parameter int    PLL_LOCK_DELAY = 200,
  parameter        STDBY_ENABLE = "DISABLED",
  parameter        REFIN_RESET = "DISABLED",
  parameter        SYNC_ENABLE = "DISABLED",
  parameter        INT_LOCK_STICKY = "ENABLED",
  parameter        DPHASE_SOURCE = "DISABLED",
  parameter        PLLRST_ENA = "DISABLED",
  parameter        INTFB_WAKE = "DISABLED",
  parameter int    LOCK_GROUPS = 8
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  timeunit 1ns;
  timeprecision 1fs;

  // Feedback divider of the VCO, in VCO cycles per feedback cycle. Compare
  // the path at one width, because Icarus 13 aborts on constant compares of
  // strings of different lengths.
  localparam logic [47:0] FEEDBACK_NAME = 48'(FEEDBK_PATH);
  localparam int FEEDBACK_VCO = FEEDBACK_NAME == 48'("CLKOS") ? CLKOS_DIV :
                                FEEDBACK_NAME == 48'("CLKOS2") ? CLKOS2_DIV :
                                FEEDBACK_NAME == 48'("CLKOS3") ? CLKOS3_DIV : CLKOP_DIV;

  // VCO cycles per CLKI cycle is FEEDBACK_VCO * CLKFB_DIV / CLKI_DIV
  localparam int VCO_NUMERATOR = FEEDBACK_VCO * CLKFB_DIV;

  function automatic int gcd(int first, int second);
    int remainder;
    while (second != 0) begin
      remainder = first % second;
      first = second;
      second = remainder;
    end
    return first;
  endfunction

  // Output cycles per group and input cycles per group for a divider
  function automatic int group_outputs(int divider);
    return VCO_NUMERATOR / gcd(VCO_NUMERATOR, divider * CLKI_DIV);
  endfunction

  function automatic int group_inputs(int divider);
    return divider * CLKI_DIV / gcd(VCO_NUMERATOR, divider * CLKI_DIV);
  endfunction

  // Phase in VCO cycles: CPHASE = DIV - 1 is zero phase, FPHASE is eighths
  function automatic real phase_vco(int divider, int cphase, int fphase);
    real phase;
    phase = real'(cphase - (divider - 1)) + fphase / 8.0;
    while (phase < 0.0)
      phase = phase + divider;
    return phase;
  endfunction

  realtime last_edge;
  real     input_period;
  int      input_edges;
  int      groups_seen;
  logic    running;

  initial begin
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    LOCK = 1'b0;
    last_edge = 0.0;
    input_period = 0.0;
    input_edges = 0;
    groups_seen = 0;
    running = 1'b0;
  end

  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = CLKOP;

  // Run one output for a group of input cycles
  task automatic run_output(int output_index, int cycles, real period, real phase, realtime origin);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(origin + phase + cycle * period - $realtime);
      if (RST)
        return;
      case (output_index)
        0: CLKOP = 1'b1;
        1: CLKOS = 1'b1;
        2: CLKOS2 = 1'b1;
        default: CLKOS3 = 1'b1;
      endcase
      #(period / 2.0);
      case (output_index)
        0: CLKOP = 1'b0;
        1: CLKOS = 1'b0;
        2: CLKOS2 = 1'b0;
        default: CLKOS3 = 1'b0;
      endcase
    end
  endtask

  function automatic real output_period(int divider);
    return input_period * group_inputs(divider) / group_outputs(divider);
  endfunction

  // Count input edges and start every output's groups on them
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      LOCK = 1'b0;
      running = 1'b0;
      input_edges = 0;
      groups_seen = 0;
      last_edge = 0.0;
      input_period = 0.0;
    end else begin
      if (last_edge > 0.0)
        input_period = $realtime - last_edge;
      last_edge = $realtime;
      if (input_period > 0.0) begin
        if (!running) begin
          running = 1'b1;
          input_edges = 0;
        end
        // Fork here and not inside a task. In Icarus 13 a thread forked by an
        // automatic task took arguments of the next call, so CLKOP never ran.
        if (CLKOP_ENABLE == "ENABLED" && input_edges % group_inputs(CLKOP_DIV) == 0)
          fork
            run_output(0, group_outputs(CLKOP_DIV), output_period(CLKOP_DIV),
                       phase_vco(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE) * output_period(CLKOP_DIV) / CLKOP_DIV,
                       $realtime);
          join_none
        if (CLKOS_ENABLE == "ENABLED" && input_edges % group_inputs(CLKOS_DIV) == 0)
          fork
            run_output(1, group_outputs(CLKOS_DIV), output_period(CLKOS_DIV),
                       phase_vco(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE) * output_period(CLKOS_DIV) / CLKOS_DIV,
                       $realtime);
          join_none
        if (CLKOS2_ENABLE == "ENABLED" && input_edges % group_inputs(CLKOS2_DIV) == 0)
          fork
            run_output(2, group_outputs(CLKOS2_DIV), output_period(CLKOS2_DIV),
                       phase_vco(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE) * output_period(CLKOS2_DIV) / CLKOS2_DIV,
                       $realtime);
          join_none
        if (CLKOS3_ENABLE == "ENABLED" && input_edges % group_inputs(CLKOS3_DIV) == 0)
          fork
            run_output(3, group_outputs(CLKOS3_DIV), output_period(CLKOS3_DIV),
                       phase_vco(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE) * output_period(CLKOS3_DIV) / CLKOS3_DIV,
                       $realtime);
          join_none
        if (input_edges % group_inputs(CLKOP_DIV) == 0 && groups_seen < LOCK_GROUPS)
          groups_seen = groups_seen + 1;
        LOCK = groups_seen >= LOCK_GROUPS;
        input_edges = input_edges + 1;
      end
    end
  end

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on DECLFILENAME */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on BLKSEQ */
