// Reference epoch counter

module capraia_epoch_counter (
  input  logic        clk_ref,
  output logic        epoch_level,
  output logic        epoch_early_level,
  output logic        group_marker,
  output logic        reference_toggle,
  output logic [15:0] epoch_number,

  input  logic        clk_engine,
  input  logic        engine_reset_n,
  input  logic        align_request,
  input  logic [2:0]  align_cycles,
  output logic        epoch_tick,
  output logic [15:0] engine_epoch_number
);

  localparam int EPOCH_LENGTH = 10000;
  localparam int GROUP_LENGTH = 5;

  // Configuration sets every clk_ref register, as this domain has no reset
  logic [13:0] count = '0;
  logic [13:0] last_count = 14'(EPOCH_LENGTH - 1);
  logic [2:0]  group_count = '0;
  logic [4:0]  extra_pending = '0;
  logic [2:0]  extra_cycles = '0;
  logic        extra_requested = 1'b0;
  logic [2:0]  align_seen = '0;
  logic        align_taken = 1'b0;

  logic        align_toggle;
  logic [4:0]  align_hold;

  initial begin
    epoch_level = 1'b0;
    epoch_early_level = 1'b0;
    group_marker = 1'b0;
    reference_toggle = 1'b0;
    epoch_number = '0;
  end

  // Hold an alignment request as a toggle and a count with one bit per value.
  // Both clear with the engine reset that clears the request, so a reset in
  // the request's cycle leaves nothing of it. A clear reaches clk_ref with no
  // bit set, which is dropped there, and a clear under the sampling edge can
  // only lose the one set bit, never make another count.
  always_ff @(posedge clk_engine or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      align_toggle <= 1'b0;
      align_hold <= '0;
    end else if (align_request) begin
      align_toggle <= ~align_toggle;
      align_hold <= 5'b00001 << (align_cycles > 3'd4 ? 3'd4 : align_cycles);
    end
  end

  // Take the count into clk_ref, where align_hold is stable by then, and
  // decode it a cycle later, after any flop caught in a clear has settled
  always_ff @(posedge clk_ref) begin
    align_seen <= {align_seen[1:0], align_toggle};
    align_taken <= align_seen[2] != align_seen[1];
    if (align_seen[2] != align_seen[1])
      extra_pending <= align_hold;

    if (align_taken && extra_pending != '0) begin
      extra_cycles <= {extra_pending[4], extra_pending[3] | extra_pending[2],
                       extra_pending[3] | extra_pending[1]};
      extra_requested <= 1'b1;
    end else if (count == last_count) begin
      extra_requested <= 1'b0;
    end
  end

  // Count the epoch and mark its edges
  always_ff @(posedge clk_ref) begin
    reference_toggle <= ~reference_toggle;

    if (count == last_count) begin
      count <= '0;
      group_count <= '0;
      epoch_level <= ~epoch_level;
      group_marker <= ~group_marker;
      epoch_number <= epoch_number + 16'd1;
      last_count <= extra_requested ? 14'(EPOCH_LENGTH - 1) + 14'(extra_cycles)
                                    : 14'(EPOCH_LENGTH - 1);
    end else begin
      count <= count + 14'd1;
      if (group_count == 3'(GROUP_LENGTH - 1)) begin
        group_count <= '0;
        group_marker <= ~group_marker;
      end else begin
        group_count <= group_count + 3'd1;
      end
    end

    if (count + 14'd1 == last_count)
      epoch_early_level <= ~epoch_early_level;
  end

  // Bring the epoch into clk_engine
  logic       epoch_level_engine;
  logic       epoch_level_previous;
  logic [1:0] settle_count;
  logic       primed;

  capraia_sync2 u_epoch_sync (
    .clk      (clk_engine),
    .reset_n  (engine_reset_n),
    .data_in  (epoch_level),
    .data_out (epoch_level_engine)
  );

  // Ignore the synchronizer until it has refilled after a reset, so that a
  // reset never shows as an epoch
  assign primed = settle_count == 2'd3;

  // epoch_number changed at the same reference edge as epoch_level and is
  // sampled two engine cycles later, so its paths need only a bounded delay
  always_ff @(posedge clk_engine or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      epoch_level_previous <= 1'b0;
      settle_count <= '0;
      epoch_tick <= 1'b0;
      engine_epoch_number <= '0;
    end else begin
      if (!primed)
        settle_count <= settle_count + 2'd1;
      epoch_level_previous <= epoch_level_engine;
      epoch_tick <= primed && epoch_level_engine != epoch_level_previous;
      if (primed && epoch_level_engine != epoch_level_previous)
        engine_epoch_number <= epoch_number;
    end
  end

endmodule
