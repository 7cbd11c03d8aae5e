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
  input  logic        clock_loss,

  input  logic        record,
  input  logic        trigger,
  input  logic        stop,
  input  logic [23:0] post_length,
  output logic        done,
  output logic        overflow,

  output logic        entry_write,
  output logic [35:0] entry,
  input  logic        entry_full
);

  localparam logic [1:0] TYPE_GAP     = 2'd0;
  localparam logic [1:0] TYPE_EPOCH   = 2'd1;
  localparam logic [1:0] TYPE_TRIGGER = 2'd2;
  localparam logic [1:0] TYPE_STOP    = 2'd3;
  localparam int QUIET_WIDTH = $clog2(STALL_CYCLES) + 1;

  logic [15:0] sample;
  logic [15:0] pending_sample;
  logic        pending_valid;
  logic [15:0] spare_sample;
  logic        spare_valid;
  logic        gap_pending;
  logic        epoch_owed;
  logic [15:0] epoch_number_previous;
  logic        trigger_pending;
  logic        stop_pending;
  logic        triggered;
  logic [23:0] post_count;
  logic [QUIET_WIDTH-1:0] quiet_cycles;
  logic        post_reached;
  logic        active;
  logic        taking;
  logic        arriving;
  logic        slot_used;
  logic        word_write;
  logic        flush_valid;
  logic [15:0] flush_sample;

  assign sample = {sample_i, sample_q};

  // Stop taking samples once the post-trigger words are in
  assign post_reached = triggered && post_count == post_length;
  assign active = record && !done;
  assign taking = active && !post_reached;
  assign arriving = taking && sample_valid;

  // A header written in a free slot carries the sample still waiting for its pair
  assign flush_valid = arriving || pending_valid;
  assign flush_sample = arriving ? sample : pending_sample;

  // Choose this cycle's entry. An epoch header owed after a gap header and
  // the sample word behind it come first, so every entry keeps stream order.
  always_comb begin
    entry_write = 1'b0;
    entry = '0;
    slot_used = 1'b1;
    word_write = 1'b0;
    if (!active) begin
      slot_used = 1'b0;
    end else if (epoch_owed) begin
      entry_write = 1'b1;
      entry = {1'b1, TYPE_EPOCH, 1'b0, sample_epoch_number, 16'h0000};
    end else if (spare_valid) begin
      entry_write = 1'b1;
      word_write = 1'b1;
      entry = {1'b0, 2'b00, 1'b0, spare_sample, pending_sample};
    end else if (arriving && gap_pending) begin
      entry_write = 1'b1;
      entry = {1'b1, TYPE_GAP, pending_valid, epoch_number_previous, pending_sample};
    end else if (arriving && sample_epoch) begin
      entry_write = 1'b1;
      entry = {1'b1, TYPE_EPOCH, pending_valid, sample_epoch_number, pending_sample};
    end else if (arriving && pending_valid) begin
      entry_write = 1'b1;
      word_write = 1'b1;
      entry = {1'b0, 2'b00, 1'b0, sample, pending_sample};
    end else begin
      slot_used = 1'b0;
      if (trigger_pending) begin
        entry_write = 1'b1;
        entry = {1'b1, TYPE_TRIGGER, flush_valid, sample_epoch_number, flush_sample};
      end else if (stop_pending || post_reached) begin
        entry_write = 1'b1;
        entry = {1'b1, TYPE_STOP, flush_valid, sample_epoch_number, flush_sample};
      end
    end
  end

  // Keep the epoch of the latest mark ahead of a gap header, because the
  // first sample after the gap can bring a new mark with it
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      epoch_number_previous <= '0;
    else
      epoch_number_previous <= sample_epoch_number;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending_sample <= '0;
      pending_valid <= 1'b0;
      spare_sample <= '0;
      spare_valid <= 1'b0;
      gap_pending <= 1'b0;
      epoch_owed <= 1'b0;
      trigger_pending <= 1'b0;
      stop_pending <= 1'b0;
      triggered <= 1'b0;
      post_count <= '0;
      quiet_cycles <= '0;
      done <= 1'b0;
    end else if (!record) begin
      pending_valid <= 1'b0;
      spare_valid <= 1'b0;
      gap_pending <= 1'b0;
      epoch_owed <= 1'b0;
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
      if (epoch_owed) begin
        epoch_owed <= 1'b0;
        if (arriving) begin
          spare_sample <= sample;
          spare_valid <= 1'b1;
        end
      end else if (spare_valid) begin
        spare_valid <= 1'b0;
        pending_sample <= sample;
        pending_valid <= arriving;
      end else if (arriving) begin
        if (gap_pending || sample_epoch || !pending_valid) begin
          pending_sample <= sample;
          pending_valid <= 1'b1;
        end else begin
          pending_valid <= 1'b0;
        end
        if (gap_pending) begin
          gap_pending <= 1'b0;
          epoch_owed <= sample_epoch;
        end
      end

      // Owe a gap header from a clock loss until the band delivers again
      if (clock_loss)
        gap_pending <= 1'b1;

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
      if (triggered && word_write)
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
