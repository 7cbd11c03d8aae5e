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
  logic [15:0] gap_epoch;

  always_comb begin
    pad_out = 1'b0;
    word_out = 1'b0;
    gap_out = 1'b0;
    epoch_out = 1'b0;
    trigger_out = 1'b0;
    stop_out = 1'b0;
    gap_epoch = sample_epoch_number;

    if (arriving) begin
      gap_out = gap_due;
      epoch_out = sample_epoch;
      pad_out = pending_valid && (gap_due || sample_epoch);
      word_out = pending_valid && !gap_due && !sample_epoch;
      gap_epoch = epoch_number_previous;
    end

    // Trigger and stop headers wait for a cycle without other entries, in
    // which the queue writes its last one
    if (active && !finished && queue_clear && !(arriving && (pending_valid || gap_due || sample_epoch))) begin
      if (trigger_pending) begin
        trigger_out = 1'b1;
        pad_out = arriving || pending_valid;
      end else if (finish_owed || finish_now) begin
        gap_out = gap_due;
        stop_out = 1'b1;
        pad_out = pending_valid;
      end
    end
  end

  // A pad word holds the waiting sample, or for a trigger header the sample
  // that arrives with it when none waits
  assign pad_sample = pending_valid ? pending_sample : sample;

  // Entry kinds. Bit 0 of a pad, sample word or gap kind names its data
  // register. Trigger and stop headers share one kind.
  localparam logic [2:0] KIND_PAD     = 3'b000;
  localparam logic [2:0] KIND_WORD    = 3'b010;
  localparam logic [2:0] KIND_GAP     = 3'b100;
  localparam logic [2:0] KIND_EPOCH   = 3'b110;
  localparam logic [2:0] KIND_CLOSING = 3'b111;

  // Entry data, each register loaded by its own kinds only. Pad and sample
  // words alternate between two registers, because a word can fall due while
  // the last one is still queued behind a pad word and two headers. A pad
  // word uses the lower half. Gap headers alternate too, so that breaks on
  // neighbouring samples each keep their header.
  logic [1:0][31:0] sample_held;
  logic             sample_select;
  logic [1:0][31:0] gap_held;
  logic             gap_select;
  logic [31:0]      epoch_held;
  logic [15:0]      closing_epoch;
  logic             closing_stop;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_held <= '0;
      sample_select <= 1'b0;
      gap_held <= '0;
      gap_select <= 1'b0;
      epoch_held <= '0;
      closing_epoch <= '0;
      closing_stop <= 1'b0;
    end else begin
      if (pad_out || word_out) begin
        sample_held[sample_select] <= {sample, pad_sample};
        sample_select <= !sample_select;
      end
      if (gap_out) begin
        gap_held[gap_select] <= {gap_causes_now, gap_owed ? gap_mark : band_mark_right[7:0], gap_epoch};
        gap_select <= !gap_select;
      end
      if (epoch_out)
        epoch_held <= {band_restart_epoch[15:1], band_indexed, sample_epoch_number};
      if (trigger_out || stop_out) begin
        closing_epoch <= sample_epoch_number;
        closing_stop <= stop_out;
      end
    end
  end

  // Queue of entry kinds, head in slot 0, with a valid bit per slot. The
  // FIFO takes one entry per cycle, and a pad word, a gap header and an
  // epoch header can fall due with one sample. A sample word takes two
  // samples, and trigger and stop headers wait for a queue of at most one
  // entry. Searching every sequence of samples, marks, breaks, trigger and
  // end gives at most three entries in the queue, and no data register
  // loaded again while its entry is queued, whenever the samples that bring
  // headers are at least four cycles apart. Two of them may come closer if
  // at most one has a mark and both are six cycles from any other, so only
  // breaks meeting by chance can overrun the queue or a register.
  logic [QUEUE_DEPTH-1:0][2:0] kinds;
  logic [QUEUE_DEPTH-1:0]      queued_valid;
  logic [QUEUE_DEPTH-1:0]      tail;
  logic                        sample_out;
  logic                        header_out;
  logic [2:0]                  sample_kind;
  logic [2:0]                  header_kind;
  logic [QUEUE_DEPTH-1:0]      sample_here;
  logic [QUEUE_DEPTH-1:0]      gap_here;
  logic [QUEUE_DEPTH-1:0]      header_here;
  logic                        queue_overflow;
  logic                        pad_before;

  if (QUEUE_DEPTH < 3) begin : g_depth_check
    $error("capraia_trace_packer: the queue depth must be at least 3");
  end

  assign entry_write = queued_valid[0];
  assign queue_clear = !queued_valid[1];
  assign sample_out = pad_out || word_out;
  assign header_out = epoch_out || trigger_out || stop_out;
  assign sample_kind = {1'b0, word_out, sample_select};
  assign header_kind = epoch_out ? KIND_EPOCH : KIND_CLOSING;

  // Place this cycle's entries behind those that stay. The valid bits fill
  // from slot 0, so the first free slot after the head leaves is the last
  // valid one.
  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++)
      tail[slot] = slot == 0 ? !queued_valid[1]
                             : queued_valid[slot] && (slot == QUEUE_DEPTH - 1 || !queued_valid[(slot + 1) % QUEUE_DEPTH]);

    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      sample_here[slot] = sample_out && tail[slot];
      gap_here[slot] = gap_out && (sample_out ? slot >= 1 && tail[(slot + QUEUE_DEPTH - 1) % QUEUE_DEPTH] : tail[slot]);
      case ({sample_out, gap_out})
        2'b00:   header_here[slot] = header_out && tail[slot];
        2'b11:   header_here[slot] = header_out && slot >= 2 && tail[(slot + QUEUE_DEPTH - 2) % QUEUE_DEPTH];
        default: header_here[slot] = header_out && slot >= 1 && tail[(slot + QUEUE_DEPTH - 1) % QUEUE_DEPTH];
      endcase
    end

    queue_overflow = gap_out && sample_out && tail[QUEUE_DEPTH - 1] ||
                     header_out && (sample_out || gap_out) && tail[QUEUE_DEPTH - 1] ||
                     header_out && sample_out && gap_out && tail[QUEUE_DEPTH - 2];
  end

  // Count a data register loaded while its entry is still queued as an
  // overflow, like an entry beyond the depth. The head leaves this cycle.
  logic [7:0] queued;
  logic       overwrite;

  always_comb begin
    queued = '0;
    for (int slot = 1; slot < QUEUE_DEPTH; slot++)
      if (queued_valid[slot])
        queued[kinds[slot]] = 1'b1;
  end

  assign overwrite = sample_out && (queued[{KIND_PAD[2:1], sample_select}] || queued[{KIND_WORD[2:1], sample_select}]) ||
                     gap_out && queued[{KIND_GAP[2:1], gap_select}] || epoch_out && queued[KIND_EPOCH] ||
                     (trigger_out || stop_out) && queued[KIND_CLOSING];

  // Shift every cycle, since an empty queue has no valid slot to lose
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      kinds <= '0;
      queued_valid <= '0;
      pad_before <= 1'b0;
    end else if (!record) begin
      queued_valid <= '0;
      pad_before <= 1'b0;
    end else begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        kinds[slot] <= slot == QUEUE_DEPTH - 1 ? kinds[slot] : kinds[(slot + 1) % QUEUE_DEPTH];
        queued_valid[slot] <= slot != QUEUE_DEPTH - 1 && queued_valid[(slot + 1) % QUEUE_DEPTH] ||
                              sample_here[slot] || gap_here[slot] || header_here[slot];
        if (sample_here[slot])
          kinds[slot] <= sample_kind;
        if (gap_here[slot])
          kinds[slot] <= {KIND_GAP[2:1], gap_select};
        if (header_here[slot])
          kinds[slot] <= header_kind;
      end

      // Mark the header that follows a pad word
      if (entry_write)
        pad_before <= kinds[0][2:1] == KIND_PAD[2:1];

      // Report a lost entry. Kinds beyond the depth are dropped, and a data
      // register loaded again while its entry is queued corrupts that entry.
`ifndef SYNTHESIS
      if (queue_overflow)
        $error("capraia_trace_packer: entries beyond a queue of %0d (kinds %b, valid %b)", QUEUE_DEPTH,
               kinds, queued_valid);
      if (overwrite)
        $error("capraia_trace_packer: data register of a queued entry loaded again (kinds %b, valid %b)",
               kinds, queued_valid);
`endif
    end
  end

  // Build the head entry from its kind's register. Each pair is selected
  // first, because Icarus 13 refuses a variable index followed by a
  // part-select in this process.
  logic [31:0] sample_head;
  logic [31:0] gap_head;

  assign sample_head = kinds[0][0] ? sample_held[1] : sample_held[0];
  assign gap_head = kinds[0][0] ? gap_held[1] : gap_held[0];

  always_comb begin
    case (kinds[0][2:1])
      KIND_PAD[2:1]:  entry = {20'h00000, sample_head[15:0]};
      KIND_WORD[2:1]: entry = {4'h0, sample_head};
      KIND_GAP[2:1]:  entry = {1'b1, TYPE_GAP, pad_before, gap_head};
      default:        entry = kinds[0][0] ? {1'b1, closing_stop ? TYPE_STOP : TYPE_TRIGGER, pad_before, 16'h0000, closing_epoch}
                                          : {1'b1, TYPE_EPOCH, pad_before, epoch_held};
    endcase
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
      if (finished && !queued_valid[1])
        done <= 1'b1;
    end
  end

  // Count an entry lost to a full FIFO, a full queue or an overwritten register
  assign overflow = entry_write && entry_full || queue_overflow || overwrite;

endmodule
