// Correlator stand-in for the engine testbench

module capraia_correlator #(
  parameter int SNAP_READ_LATENCY = 6
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        start,
  output logic        ready,
  input  logic [4:0]  start_slot,
  input  logic [5:0]  num_bins,
  input  logic [31:0] doppler_first,
  input  logic [31:0] doppler_step,
  input  logic [4:0]  pow_shift,
  input  logic [11:0] sched_fwd,
  input  logic [11:0] sched_inv,
  input  logic        reacq,
  input  logic [31:0] reacq_step,
  input  logic [31:0] window_word,
  input  logic        window_code_load,
  input  logic        window_first_load,
  input  logic        window_clear,
  output logic        snap_read_enable,
  output logic [4:0]  snap_read_slot,
  output logic [12:0] snap_read_address,
  input  logic [7:0]  snap_read_data,
  output logic        result_valid,
  output logic [4:0]  result_slot,
  output logic [25:0] result_peak,
  output logic [10:0] result_phase,
  output logic [5:0]  result_bin,
  output logic [47:0] result_noise,
  output logic [7:0]  result_flags,
  output logic [3:0]  result_window,
  output logic [5:0]  fwd_overflow,
  output logic        code_overflow,
  output logic [5:0]  inv_overflow,
  output logic        power_overflow,
  output logic        busy
);

  // Cycles per slot, short so that searches finish quickly
  localparam int SLOT_CYCLES = 400;

  logic        pending;
  logic [4:0]  pending_slot;
  logic        active;
  logic [4:0]  active_slot;
  int          cycle;
  logic [15:0] sum;
  logic        accept;
  logic        finishing;

  // Accept the next slot while the current one runs, as the real correlator does
  assign ready     = !pending;
  assign busy      = pending || active;
  assign accept    = start && ready;
  assign finishing = active && cycle == SLOT_CYCLES - 1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending          <= 1'b0;
      active           <= 1'b0;
      cycle            <= 0;
      snap_read_enable <= 1'b0;
      result_valid     <= 1'b0;
      power_overflow   <= 1'b0;
    end else begin
      result_valid     <= 1'b0;
      power_overflow   <= 1'b0;
      snap_read_enable <= 1'b0;

      if ((!active || finishing) && (pending || accept)) begin
        active      <= 1'b1;
        active_slot <= pending ? pending_slot : start_slot;
        pending     <= 1'b0;
        cycle       <= 0;
        sum         <= '0;
      end else begin
        if (finishing)
          active <= 1'b0;
        if (accept) begin
          pending      <= 1'b1;
          pending_slot <= start_slot;
        end
        if (active)
          cycle <= cycle + 1;
      end

      if (active) begin
        if (cycle < 8) begin
          snap_read_enable  <= 1'b1;
          snap_read_slot    <= active_slot;
          snap_read_address <= 13'(cycle);
        end
        if (cycle >= SNAP_READ_LATENCY + 1 && cycle < SNAP_READ_LATENCY + 9)
          sum <= sum + 16'(snap_read_data);
        if (finishing) begin
          result_valid   <= 1'b1;
          result_slot    <= active_slot;
          result_peak    <= {5'(active_slot), 5'd0, sum};
          result_phase   <= 11'(active_slot) * 11'd5;
          result_bin     <= num_bins - 6'd1;
          result_noise   <= {doppler_first[15:0], doppler_step[7:0], sched_inv, sched_fwd};
          result_flags   <= {4'd0, pow_shift[3:0]};
          power_overflow <= active_slot == 5'd13;
        end
      end
    end
  end

  assign result_window = '0;
  assign fwd_overflow  = '0;
  assign code_overflow = 1'b0;
  assign inv_overflow  = '0;

endmodule
