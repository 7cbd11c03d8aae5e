// Trace sample packer for one band

module capraia_trace_packer #(
  parameter int STALL_CYCLES = 65536,
  parameter int QUEUE_DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset_n,

  // Sample and band state of the same bridge sample
  input  logic        sample_valid,
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,
  input  logic        sample_epoch,
  input  logic [15:0] sample_epoch_number,
  input  logic        band_running,
  input  logic        band_indexed,
  input  logic [5:0]  band_causes,
  input  logic [15:0] band_mark_right,
  input  logic [15:0] band_restart_epoch,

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
  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int COUNT_WIDTH = POINTER_WIDTH + 1;

  // Gap causes beyond the band's own
  localparam int CAUSE_HELD_AT_START = 6;
  localparam int CAUSE_NO_FINAL_CHECK = 7;

  logic [15:0] sample;
  logic [15:0] pending_sample;
  logic        pending_valid;
  logic [15:0] epoch_number_previous;
  logic        started;
  logic        gap_owed;
  logic [7:0]  gap_causes;
  logic [7:0]  gap_mark;
  logic        trigger_pending;
  logic        triggered;
  logic [23:0] post_count;
  logic [QUIET_WIDTH-1:0] quiet_cycles;
  logic        stopping;
  logic        finish_owed;
  logic        finished;

  logic        active;
  logic        post_reached;
  logic        ending;
  logic        taking;
  logic        arriving;
  logic        stall_reached;
  logic        break_now;
  logic        gap_due;
  logic [7:0]  gap_causes_now;
  logic        finish_now;
  logic        queue_clear;

  assign sample = {sample_i, sample_q};

  // Headers carry the low 8 bits of M and R without its bit 0, which is zero
  logic unused;

  assign unused = ^{band_mark_right[15:8], band_restart_epoch[0]};

  // Stop storing at the post-trigger length, a host stop or the quiet limit
  assign active = record && !done;
  assign post_reached = triggered && post_count == post_length;
  assign ending = stopping || post_reached;
  assign taking = active && !ending;
  assign arriving = taking && sample_valid;
  assign stall_reached = stopping && quiet_cycles == QUIET_WIDTH'(STALL_CYCLES);

  // Owe a gap header from every break, and from the start when the band is
  // not running. Once the end of the stream is decided no cause is taken.
  assign break_now = active && !finish_owed && !finished && band_causes != '0;

  always_comb begin
    gap_causes_now = gap_causes | {2'b00, band_causes};
    gap_due = gap_owed || break_now;
    if (active && !started && !band_running) begin
      gap_causes_now[CAUSE_HELD_AT_START] = 1'b1;
      gap_due = 1'b1;
    end
    if (ending && !finish_owed && !gap_due && band_running && stall_reached) begin
      gap_causes_now[CAUSE_NO_FINAL_CHECK] = 1'b1;
      gap_due = 1'b1;
    end
  end

  // End the stream at the band's next mark check, at a break, at once when
  // the band is not running, or after the stall limit
  assign finish_now = active && ending && !finish_owed && !finished &&
                      (gap_due || !band_running || stall_reached || sample_valid && sample_epoch && band_indexed);

  // Choose this cycle's entries in stream order
  logic        pad_out;
  logic        word_out;
  logic        gap_out;
  logic        epoch_out;
  logic        trigger_out;
  logic        stop_out;
  logic [15:0] pad_sample;
  logic [15:0] header_epoch;
  logic [2:0]  produced;
  logic [2:0][35:0] lane;

  always_comb begin
    pad_out = 1'b0;
    word_out = 1'b0;
    gap_out = 1'b0;
    epoch_out = 1'b0;
    trigger_out = 1'b0;
    stop_out = 1'b0;
    pad_sample = pending_sample;
    header_epoch = sample_epoch_number;

    if (arriving) begin
      gap_out = gap_due;
      epoch_out = sample_epoch;
      pad_out = pending_valid && (gap_due || sample_epoch);
      word_out = pending_valid && !gap_due && !sample_epoch;
      header_epoch = epoch_number_previous;
    end

    // Trigger and stop headers wait for a cycle without other entries, in
    // which the queue writes its last one
    if (active && !finished && queue_clear && !(arriving && (pending_valid || gap_due || sample_epoch))) begin
      if (trigger_pending) begin
        trigger_out = 1'b1;
        pad_out = arriving || pending_valid;
        pad_sample = arriving ? sample : pending_sample;
      end else if (finish_owed || finish_now) begin
        gap_out = gap_due;
        stop_out = 1'b1;
        pad_out = pending_valid;
      end
    end
  end

  // Pack the entries into lanes: a pad word or a sample word first, then up
  // to two headers
  logic [35:0] first_header;
  logic [35:0] second_header;

  always_comb begin
    if (gap_out)
      first_header = {1'b1, TYPE_GAP, pad_out, gap_causes_now, gap_owed ? gap_mark : band_mark_right[7:0],
                      header_epoch};
    else if (epoch_out)
      first_header = {1'b1, TYPE_EPOCH, pad_out, band_restart_epoch[15:1], band_indexed, sample_epoch_number};
    else
      first_header = {1'b1, trigger_out ? TYPE_TRIGGER : TYPE_STOP, pad_out, 16'h0000, sample_epoch_number};

    if (epoch_out)
      second_header = {1'b1, TYPE_EPOCH, 1'b0, band_restart_epoch[15:1], band_indexed, sample_epoch_number};
    else
      second_header = {1'b1, TYPE_STOP, 1'b0, 16'h0000, sample_epoch_number};

    lane[0] = pad_out ? {20'h00000, pad_sample} : word_out ? {4'b0000, sample, pending_sample} : first_header;
    lane[1] = pad_out ? first_header : second_header;
    lane[2] = second_header;
    produced = 3'(pad_out) + 3'(word_out) + 3'(gap_out) + 3'(epoch_out) + 3'(trigger_out) + 3'(stop_out);
  end

  // Output queue. The FIFO takes one entry per cycle, and a pad word, a gap
  // header and an epoch header can fall due with one sample. A sample word
  // comes at most every second cycle, and trigger and stop headers wait for
  // a queue of at most one entry. Searching every sequence of samples, marks
  // and breaks gives at most four entries whenever the samples that bring
  // headers are at least three cycles apart, which only independent breaks
  // meeting by chance can violate.
  logic [QUEUE_DEPTH-1:0][35:0] queue;
  logic [POINTER_WIDTH-1:0]     queue_write;
  logic [POINTER_WIDTH-1:0]     queue_read;
  logic [COUNT_WIDTH-1:0]       queue_count;
  logic [COUNT_WIDTH+1:0]       queue_next;
  logic                         queue_overflow;

  if (QUEUE_DEPTH < 3 || QUEUE_DEPTH != 2 ** POINTER_WIDTH) begin : g_depth_check
    $error("capraia_trace_packer: the queue depth must be a power of two of at least 3");
  end

  assign entry_write = queue_count != '0;
  assign entry = queue[queue_read];
  assign queue_clear = queue_count <= COUNT_WIDTH'(1);
  assign queue_next = (COUNT_WIDTH + 2)'(queue_count) - (COUNT_WIDTH + 2)'(entry_write) + (COUNT_WIDTH + 2)'(produced);
  assign queue_overflow = queue_next > (COUNT_WIDTH + 2)'(QUEUE_DEPTH);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      queue <= '0;
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else if (!record) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (entry_write)
        queue_read <= queue_read + 1'b1;
      queue_count <= queue_overflow ? COUNT_WIDTH'(QUEUE_DEPTH) : COUNT_WIDTH'(queue_next);
      for (int index = 0; index < 3; index++)
        if (index < int'(produced))
          queue[queue_write + POINTER_WIDTH'(index)] <= lane[index];
      queue_write <= queue_write + POINTER_WIDTH'(produced);

      // Entries beyond the depth overwrite the oldest ones, so the stream is
      // lost, which counts as an overflow
`ifndef SYNTHESIS
      if (queue_overflow)
        $error("capraia_trace_packer: %0d entries for a queue of %0d", queue_next, QUEUE_DEPTH);
`endif
    end
  end

  // Keep the epoch of the latest mark ahead of a header, because the sample
  // that follows the header can bring a new mark with it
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
      started <= 1'b0;
      gap_owed <= 1'b0;
      gap_causes <= '0;
      gap_mark <= '0;
      trigger_pending <= 1'b0;
      triggered <= 1'b0;
      post_count <= '0;
      quiet_cycles <= '0;
      stopping <= 1'b0;
      finish_owed <= 1'b0;
      finished <= 1'b0;
      done <= 1'b0;
    end else if (!record) begin
      pending_valid <= 1'b0;
      started <= 1'b0;
      gap_owed <= 1'b0;
      gap_causes <= '0;
      trigger_pending <= 1'b0;
      triggered <= 1'b0;
      post_count <= '0;
      quiet_cycles <= '0;
      stopping <= 1'b0;
      finish_owed <= 1'b0;
      finished <= 1'b0;
      done <= 1'b0;
    end else if (!done) begin
      started <= 1'b1;
      if (trigger && !triggered)
        trigger_pending <= 1'b1;

      // Accumulate the causes and keep M from the first break until the gap header
      if (gap_due) begin
        gap_owed <= 1'b1;
        gap_causes <= gap_causes_now;
        if (!gap_owed)
          gap_mark <= band_mark_right[7:0];
      end
      if (gap_out) begin
        gap_owed <= 1'b0;
        gap_causes <= '0;
      end

      // Pair the samples
      if (arriving) begin
        pending_sample <= sample;
        pending_valid <= !word_out;
      end
      if (trigger_out || stop_out)
        pending_valid <= 1'b0;

      if (trigger_out) begin
        trigger_pending <= 1'b0;
        triggered <= 1'b1;
      end

      // Count whole sample words after the trigger
      if (triggered && word_out)
        post_count <= post_count + 24'd1;

      // Stop storing when the band goes quiet after the trigger, then count
      // the wait for the final mark check
      if (!stopping) begin
        if (!triggered || sample_valid)
          quiet_cycles <= '0;
        else
          quiet_cycles <= quiet_cycles + 1'b1;
        if (stop || post_reached || quiet_cycles == QUIET_WIDTH'(STALL_CYCLES)) begin
          stopping <= 1'b1;
          quiet_cycles <= '0;
        end
      end else if (quiet_cycles != QUIET_WIDTH'(STALL_CYCLES)) begin
        quiet_cycles <= quiet_cycles + 1'b1;
      end

      if (finish_now)
        finish_owed <= 1'b1;
      if (stop_out)
        finished <= 1'b1;
      if (finished && queue_count == COUNT_WIDTH'(entry_write))
        done <= 1'b1;
    end
  end

  // Count an entry lost to a full FIFO or a full queue
  assign overflow = entry_write && entry_full || queue_overflow;

endmodule
