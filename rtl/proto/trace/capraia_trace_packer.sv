// Trace sample packer for one band

module capraia_trace_packer #(
  parameter int STALL_CYCLES = 65536
) (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        sample_valid,
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,
  input  logic        sample_epoch,
  input  logic [15:0] sample_epoch_number,

  input  logic        record,
  input  logic        trigger,
  input  logic        stop,
  input  logic [23:0] post_length,
  output logic        done,
  output logic        overflow,

  output logic        entry_write,
  output logic [34:0] entry,
  input  logic        entry_full
);

  localparam logic [1:0] KIND_SAMPLE  = 2'd0;
  localparam logic [1:0] KIND_EPOCH   = 2'd1;
  localparam logic [1:0] KIND_TRIGGER = 2'd2;
  localparam logic [1:0] KIND_STOP    = 2'd3;

  logic [15:0] sample;
  logic [15:0] pending_sample;
  logic        pending_valid;
  logic        trigger_pending;
  logic        stop_pending;
  logic        triggered;
  logic [23:0] post_count;
  localparam int QUIET_WIDTH = $clog2(STALL_CYCLES) + 1;

  logic [QUIET_WIDTH-1:0] quiet_cycles;
  logic        post_reached;
  logic        taking;
  logic        slot_used;
  logic        flush_valid;
  logic [15:0] flush_sample;

  assign sample = {sample_i, sample_q};

  // Stop taking samples once the post-trigger words are in
  assign post_reached = triggered && post_count == post_length;
  assign taking = record && !done && !post_reached;
  assign slot_used = taking && sample_valid && (sample_epoch || pending_valid);

  // A header written in a free slot carries the sample still waiting for its pair
  assign flush_valid = (taking && sample_valid) || pending_valid;
  assign flush_sample = taking && sample_valid ? sample : pending_sample;

  always_comb begin
    entry_write = 1'b0;
    entry = '0;
    if (slot_used) begin
      entry_write = 1'b1;
      if (sample_epoch)
        entry = {KIND_EPOCH, pending_valid, sample_epoch_number, pending_sample};
      else
        entry = {KIND_SAMPLE, 1'b0, sample, pending_sample};
    end else if (record && !done && trigger_pending) begin
      entry_write = 1'b1;
      entry = {KIND_TRIGGER, flush_valid, sample_epoch_number, flush_sample};
    end else if (record && !done && (stop_pending || post_reached)) begin
      entry_write = 1'b1;
      entry = {KIND_STOP, flush_valid, sample_epoch_number, flush_sample};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending_sample <= '0;
      pending_valid <= 1'b0;
      trigger_pending <= 1'b0;
      stop_pending <= 1'b0;
      triggered <= 1'b0;
      post_count <= '0;
      quiet_cycles <= '0;
      done <= 1'b0;
    end else if (!record) begin
      pending_valid <= 1'b0;
      trigger_pending <= 1'b0;
      stop_pending <= 1'b0;
      triggered <= 1'b0;
      post_count <= '0;
      quiet_cycles <= '0;
      done <= 1'b0;
    end else if (!done) begin
      if (trigger && !triggered)
        trigger_pending <= 1'b1;
      if (stop)
        stop_pending <= 1'b1;

      // Pair the samples
      if (taking && sample_valid) begin
        if (sample_epoch || !pending_valid) begin
          pending_sample <= sample;
          pending_valid <= 1'b1;
        end else begin
          pending_valid <= 1'b0;
        end
      end

      // Insert the trigger or stop header and flush the waiting sample
      if (!slot_used && (trigger_pending || stop_pending || post_reached))
        pending_valid <= 1'b0;
      if (!slot_used && trigger_pending) begin
        trigger_pending <= 1'b0;
        triggered <= 1'b1;
      end else if (!slot_used && (stop_pending || post_reached)) begin
        done <= 1'b1;
      end

      // Count whole sample words after the trigger
      if (triggered && slot_used && !sample_epoch)
        post_count <= post_count + 24'd1;

      // Stop a band that has gone quiet after the trigger
      if (!triggered || sample_valid)
        quiet_cycles <= '0;
      else if (quiet_cycles != QUIET_WIDTH'(STALL_CYCLES))
        quiet_cycles <= quiet_cycles + 1'b1;
      if (quiet_cycles == QUIET_WIDTH'(STALL_CYCLES))
        stop_pending <= 1'b1;
    end
  end

  assign overflow = entry_write && entry_full;

endmodule
