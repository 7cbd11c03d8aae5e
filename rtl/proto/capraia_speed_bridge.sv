// Speed bridge from a forwarded clock into clk_engine

module capraia_speed_bridge (
  input  logic        clk_fe,
  input  logic        fe_reset_n,
  input  logic        sample_valid,
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,
  input  logic        sample_epoch,
  input  logic [15:0] sample_epoch_number,

  input  logic        trained,
  input  logic        training_request,
  input  logic        slip,
  input  logic        margin_low,
  input  logic        capture_changed,
  input  logic        capture_falling,
  input  logic        capture_early,
  input  logic [7:0]  margin,
  input  logic [5:0]  epoch_cycle,
  input  logic [6:0]  tap_pair0,
  output logic        retrain,

  input  logic        clk_engine,
  input  logic        engine_reset_n,
  input  logic        band_running,
  input  logic        retrain_request,
  output logic        out_valid,
  output logic [7:0]  out_i,
  output logic [7:0]  out_q,
  output logic        out_epoch,
  output logic [15:0] out_epoch_number,

  output logic        link_trained,
  output logic        link_clock_lost,
  output logic        link_overflow,
  output logic        link_slip,
  output logic        link_margin_low,
  output logic        link_capture_changed,
  output logic [31:0] link_status
);

  localparam int DEPTH = 16;
  localparam int POINTER_WIDTH = 5;
  localparam int WATCHDOG_CYCLES = 32;

  function automatic logic [POINTER_WIDTH-1:0] to_gray(logic [POINTER_WIDTH-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // Reset both sides together, release each on its own clock
  logic unit_reset_n;
  logic write_reset_n;
  logic read_reset_n;

  assign unit_reset_n = fe_reset_n & engine_reset_n;

  capraia_reset_sync u_write_reset (
    .clk           (clk_fe),
    .async_reset_n (unit_reset_n),
    .reset_n       (write_reset_n)
  );

  capraia_reset_sync u_read_reset (
    .clk           (clk_engine),
    .async_reset_n (unit_reset_n),
    .reset_n       (read_reset_n)
  );

  // Exchange ready levels so neither side moves until both are out of reset
  logic write_ready;
  logic read_ready;
  logic write_ready_seen;
  logic read_ready_seen;

  always_ff @(posedge clk_fe or negedge write_reset_n) begin
    if (!write_reset_n)
      write_ready <= 1'b0;
    else
      write_ready <= 1'b1;
  end

  always_ff @(posedge clk_engine or negedge read_reset_n) begin
    if (!read_reset_n)
      read_ready <= 1'b0;
    else
      read_ready <= 1'b1;
  end

  capraia_sync2 u_read_ready_sync (
    .clk      (clk_fe),
    .reset_n  (write_reset_n),
    .data_in  (read_ready),
    .data_out (read_ready_seen)
  );

  capraia_sync2 u_write_ready_sync (
    .clk      (clk_engine),
    .reset_n  (read_reset_n),
    .data_in  (write_ready),
    .data_out (write_ready_seen)
  );

  // Write side
  logic [16:0] memory [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_gray_seen;
  logic [POINTER_WIDTH-1:0] write_gray_seen;
  logic running_seen;
  logic write_enable;
  logic full;
  logic overflow_sticky;

  // Take the band running level through two flops, so that every write-side
  // flop and the RAM write see the band stop at the same clk_fe edge. While
  // the forwarded clock is stopped the copy keeps its old level, and the read
  // side drops what that lets through after the clock returns.
  capraia_sync2 u_running_sync (
    .clk      (clk_fe),
    .reset_n  (write_reset_n),
    .data_in  (band_running),
    .data_out (running_seen)
  );

  capraia_sync2 #(.WIDTH(POINTER_WIDTH)) u_read_pointer_sync (
    .clk      (clk_fe),
    .reset_n  (write_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  assign full = write_gray == {~read_gray_seen[POINTER_WIDTH-1:POINTER_WIDTH-2],
                               read_gray_seen[POINTER_WIDTH-3:0]};
  assign write_enable = sample_valid && write_ready && read_ready_seen && running_seen;

  always_ff @(posedge clk_fe) begin
    if (write_enable && !full)
      memory[write_pointer[POINTER_WIDTH-2:0]] <= {sample_epoch, sample_i, sample_q};
  end

  always_ff @(posedge clk_fe or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      overflow_sticky <= 1'b0;
    end else begin
      if (write_enable && !full) begin
        write_pointer <= write_pointer + 1'b1;
        write_gray <= to_gray(write_pointer + 1'b1);
      end
      if (write_enable && full)
        overflow_sticky <= 1'b1;
      else if (!running_seen)
        overflow_sticky <= 1'b0;
    end
  end

  // Read side, one sample per cycle whenever one is there
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic empty;
  logic [16:0] entry;
  logic stale;

  // Drop the entries written after a clock loss held the band, until the
  // band runs again. The FIFO has drained before the watchdog fires, so
  // only samples written after the forwarded clock returns are dropped.
  always_ff @(posedge clk_engine or negedge read_reset_n) begin
    if (!read_reset_n)
      stale <= 1'b0;
    else
      stale <= !band_running && (stale || link_clock_lost);
  end

  capraia_sync2 #(.WIDTH(POINTER_WIDTH)) u_write_pointer_sync (
    .clk      (clk_engine),
    .reset_n  (read_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

  assign empty = read_gray == write_gray_seen;
  assign entry = memory[read_pointer[POINTER_WIDTH-2:0]];

  // sample_epoch_number is held for a millisecond and was written before
  // the entry that carries its mark, so it is taken with that entry
  always_ff @(posedge clk_engine or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      out_valid <= 1'b0;
      out_epoch <= 1'b0;
      out_i <= '0;
      out_q <= '0;
      out_epoch_number <= '0;
    end else begin
      out_valid <= 1'b0;
      out_epoch <= 1'b0;
      if (!empty && read_ready && write_ready_seen) begin
        out_valid <= !stale;
        out_epoch <= entry[16] && !stale;
        out_i <= entry[15:8];
        out_q <= entry[7:0];
        if (entry[16] && !stale)
          out_epoch_number <= sample_epoch_number;
        read_pointer <= read_pointer + 1'b1;
        read_gray <= to_gray(read_pointer + 1'b1);
      end
    end
  end

  // Clock watchdog: a toggle every two forwarded cycles must reach clk_engine
  logic [1:0] alive_count = '0;
  logic       alive_seen;
  logic       alive_previous;
  logic [5:0] quiet_cycles;

  always_ff @(posedge clk_fe)
    alive_count <= alive_count + 2'd1;

  capraia_sync2 u_alive_sync (
    .clk      (clk_engine),
    .reset_n  (engine_reset_n),
    .data_in  (alive_count[1]),
    .data_out (alive_seen)
  );

  always_ff @(posedge clk_engine or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      alive_previous <= 1'b0;
      quiet_cycles <= '0;
      link_clock_lost <= 1'b0;
    end else begin
      alive_previous <= alive_seen;
      if (alive_seen != alive_previous)
        quiet_cycles <= '0;
      else if (quiet_cycles != 6'(WATCHDOG_CYCLES))
        quiet_cycles <= quiet_cycles + 6'd1;
      link_clock_lost <= quiet_cycles == 6'(WATCHDOG_CYCLES);
    end
  end

  // Carry events into clk_engine as toggles. The toggles have no reset, so a
  // reset of one side never shows as an event on the other.
  logic [2:0] event_toggle = '0;
  logic [2:0] event_seen;
  logic [2:0] event_previous = '0;

  always_ff @(posedge clk_fe)
    event_toggle <= event_toggle ^ {capture_changed, margin_low, slip};

  capraia_sync2 #(.WIDTH(3)) u_event_sync (
    .clk      (clk_engine),
    .reset_n  (1'b1),
    .data_in  (event_toggle),
    .data_out (event_seen)
  );

  always_ff @(posedge clk_engine)
    event_previous <= event_seen;

  always_ff @(posedge clk_engine or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      link_slip <= 1'b0;
      link_margin_low <= 1'b0;
      link_capture_changed <= 1'b0;
    end else begin
      link_slip <= event_seen[0] != event_previous[0];
      link_margin_low <= event_seen[1] != event_previous[1];
      link_capture_changed <= event_seen[2] != event_previous[2];
    end
  end

  // Overflow as a pulse on the rise of the synchronized sticky flag
  logic overflow_seen;
  logic overflow_previous;

  capraia_sync2 u_overflow_sync (
    .clk      (clk_engine),
    .reset_n  (engine_reset_n),
    .data_in  (overflow_sticky),
    .data_out (overflow_seen)
  );

  always_ff @(posedge clk_engine or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      overflow_previous <= 1'b0;
      link_overflow <= 1'b0;
    end else begin
      overflow_previous <= overflow_seen;
      link_overflow <= overflow_seen && !overflow_previous;
    end
  end

  // Receiver status. The fields change at most once per reference group of
  // 36 or 28 forwarded cycles, far slower than the toggle takes to arrive.
  logic [22:0] status_fe;
  logic [22:0] status_held = '0;
  logic        status_toggle = 1'b0;
  logic        status_seen;
  logic        status_previous = 1'b0;
  logic [22:0] status_engine = '0;
  logic [1:0]  levels_seen;

  assign status_fe = {capture_early, capture_falling, margin, epoch_cycle, tap_pair0};

  always_ff @(posedge clk_fe) begin
    if (status_fe != status_held) begin
      status_held <= status_fe;
      status_toggle <= ~status_toggle;
    end
  end

  capraia_sync2 u_status_sync (
    .clk      (clk_engine),
    .reset_n  (1'b1),
    .data_in  (status_toggle),
    .data_out (status_seen)
  );

  always_ff @(posedge clk_engine) begin
    status_previous <= status_seen;
    if (status_seen != status_previous)
      status_engine <= status_held;
  end

  capraia_sync2 #(.WIDTH(2)) u_level_sync (
    .clk      (clk_engine),
    .reset_n  (engine_reset_n),
    .data_in  ({training_request, trained}),
    .data_out (levels_seen)
  );

  assign link_trained = levels_seen[0];
  assign link_status = {1'b0, status_engine[6:0], 5'b00000, status_engine[22], status_engine[12:7],
                        status_engine[20:13], status_engine[21], levels_seen[1], ~link_clock_lost,
                        levels_seen[0]};

  // Retrain request into the forwarded-clock domain
  logic retrain_toggle = 1'b0;
  logic retrain_seen;
  logic retrain_previous = 1'b0;
  logic retrain_pulse = 1'b0;

  always_ff @(posedge clk_engine) begin
    if (retrain_request)
      retrain_toggle <= ~retrain_toggle;
  end

  capraia_sync2 u_retrain_sync (
    .clk      (clk_fe),
    .reset_n  (1'b1),
    .data_in  (retrain_toggle),
    .data_out (retrain_seen)
  );

  always_ff @(posedge clk_fe) begin
    retrain_previous <= retrain_seen;
    retrain_pulse <= retrain_seen != retrain_previous;
  end

  assign retrain = retrain_pulse;

endmodule
