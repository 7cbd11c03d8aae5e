// Shared FFT correlator

`include "capraia_defines.svh"

module capraia_correlator #(
  parameter int SNAP_READ_LATENCY = 4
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

  // Cycles from a snapshot request to the forward FFT input
  localparam int LEAD = SNAP_READ_LATENCY + 3;

  if (SNAP_READ_LATENCY < 1 || LEAD >= 2048) begin : g_bad_latency
    $error("capraia_correlator needs SNAP_READ_LATENCY from 1 to 2044");
  end

  typedef struct packed {
    logic       active;
    logic       bank;
    logic [5:0] bin;
    logic [1:0] period;
    logic       last;
  } frame_t;

  // Keep two configuration banks, one for the slot in flight and one for the next
  logic [4:0]  bank_slot [2];
  logic [5:0]  bank_last_bin [2];
  logic [31:0] bank_first [2];
  logic [31:0] bank_step [2];
  logic [4:0]  bank_pow_shift [2];
  logic [11:0] bank_sched_fwd [2];
  logic [11:0] bank_sched_inv [2];
  logic [3:0]  bank_flags [2];
  logic        bank_reacq [2];
  logic        bank_whole [2];
  logic [10:0] bank_centre [2];
  logic [9:0]  bank_half_width [2];
  logic [1:0]  bank_busy;
  logic        start_bank;
  logic        pending;
  logic        pending_bank;
  logic        accept;
  logic        finish;
  logic        finish_bank;

  assign ready = !pending && !bank_busy[start_bank];
  assign accept = start && ready;
  assign busy = |bank_busy;

  // Queue the window table entries of the next two reacquisition starts, in
  // the order of the starts. The scheduler loads the code word, then the
  // first increment, which completes an entry.
  logic [31:0] staged_first [2];
  logic [10:0] staged_centre [2];
  logic [10:0] staged_half_width [2];
  logic        stage_write;
  logic        stage_read;

  always_ff @(posedge clk) begin
    if (window_first_load)
      staged_first[stage_write] <= window_word;
    if (window_code_load) begin
      staged_centre[stage_write] <= window_word[10:0];
      staged_half_width[stage_write] <= window_word[26:16];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_write <= 1'b0;
      stage_read <= 1'b0;
    end else if (window_clear) begin
      stage_write <= 1'b0;
      stage_read <= 1'b0;
    end else begin
      if (window_first_load)
        stage_write <= !stage_write;
      if (accept && reacq)
        stage_read <= !stage_read;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      bank_slot[start_bank] <= start_slot;
      bank_last_bin[start_bank] <= num_bins - 6'd1;
      bank_first[start_bank] <= reacq ? staged_first[stage_read] : doppler_first;
      bank_step[start_bank] <= reacq ? reacq_step : doppler_step;
      bank_pow_shift[start_bank] <= pow_shift;
      bank_sched_fwd[start_bank] <= sched_fwd;
      bank_sched_inv[start_bank] <= sched_inv;
      bank_reacq[start_bank] <= reacq;
      bank_whole[start_bank] <= !reacq || staged_half_width[stage_read][10];
      bank_centre[start_bank] <= staged_centre[stage_read];
      bank_half_width[start_bank] <= staged_half_width[stage_read][9:0];
    end
  end

  // Issue one request per cycle on a fixed 2,048-cycle frame grid
  logic [10:0] phase;
  logic [1:0]  frame_id;
  frame_t      current;
  frame_t      next_frame;
  frame_t      ring [4];
  logic        frame_end;
  logic        begin_slot;
  logic [31:0] theta;
  logic [31:0] increment;
  logic [11:0] frame_sched_fwd;
  logic [4:0]  read_slot;

  assign frame_end = (phase == 11'd2047);

  always_comb begin
    next_frame = '0;
    begin_slot = 1'b0;
    if (current.active && !current.last) begin
      next_frame.active = 1'b1;
      next_frame.bank = current.bank;
      if (current.period == 2'd2) begin
        next_frame.bin = current.bin + 6'd1;
        next_frame.period = 2'd0;
      end else begin
        next_frame.bin = current.bin;
        next_frame.period = current.period + 2'd1;
      end
    end else if (pending) begin
      next_frame.active = 1'b1;
      next_frame.bank = pending_bank;
      begin_slot = 1'b1;
    end
    next_frame.last = next_frame.active && next_frame.period == 2'd2
                   && next_frame.bin == bank_last_bin[next_frame.bank];
  end

  // The request phase starts ahead by LEAD so that frames line up with the FFT
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= 11'(LEAD);
      frame_id <= '0;
      current <= '0;
      for (int i = 0; i < 4; i++)
        ring[i] <= '0;
      frame_sched_fwd <= '0;
      read_slot <= '0;
    end else begin
      phase <= phase + 11'd1;
      if (frame_end) begin
        frame_id <= frame_id + 2'd1;
        current <= next_frame;
        ring[frame_id + 2'd1] <= next_frame;
        frame_sched_fwd <= next_frame.active ? bank_sched_fwd[next_frame.bank] : '0;
        if (next_frame.active)
          read_slot <= bank_slot[next_frame.bank];
      end
    end
  end

  // Step the Doppler phase, continuous over the three periods of a bin
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      theta <= '0;
      increment <= '0;
    end else begin
      if (frame_end && begin_slot)
        increment <= bank_first[next_frame.bank];
      else if (frame_end && next_frame.active && next_frame.period == 2'd0)
        increment <= increment + bank_step[current.bank];

      if (frame_end && next_frame.period == 2'd0)
        theta <= '0;
      else
        theta <= theta + increment;
    end
  end

  assign snap_read_enable = current.active;
  assign snap_read_slot = read_slot;
  assign snap_read_address = {current.period, phase};

  // Start and release slots
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_busy <= '0;
      start_bank <= 1'b0;
      pending <= 1'b0;
      pending_bank <= 1'b0;
    end else begin
      if (accept) begin
        bank_busy[start_bank] <= 1'b1;
        start_bank <= !start_bank;
        pending <= 1'b1;
        pending_bank <= start_bank;
      end else if (frame_end && begin_slot) begin
        pending <= 1'b0;
      end
      if (finish)
        bank_busy[finish_bank] <= 1'b0;
    end
  end

  // Mix with the Doppler NCO
  logic signed [17:0] mix_re;
  logic signed [17:0] mix_im;

  capraia_corr_mixer #(
    .SNAP_READ_LATENCY(SNAP_READ_LATENCY)
  ) u_mixer (
    .clk           (clk),
    .reset_n       (reset_n),
    .request_active(current.active),
    .request_index (theta[31:22]),
    .snap_read_data(snap_read_data),
    .mix_re        (mix_re),
    .mix_im        (mix_im)
  );

  // Transform forward, fed on every cycle
  logic               forward_valid;
  logic signed [17:0] forward_re;
  logic signed [17:0] forward_im;
  logic [10:0]        forward_index;
  logic [5:0]         forward_overflow;
  logic [1:0]         forward_frame;
  logic               forward_active;
  logic               forward_bank;

  capraia_fft_dif #(
    .N             (2048),
    .TWIDDLE_PREFIX("corr_twiddle_s")
  ) u_forward (
    .clk       (clk),
    .clk_enable(1'b1),
    .reset_n   (reset_n),
    .in_valid  (1'b1),
    .in_re     (mix_re),
    .in_im     (mix_im),
    .schedule  (frame_sched_fwd),
    .out_valid (forward_valid),
    .out_re    (forward_re),
    .out_im    (forward_im),
    .out_index (forward_index),
    .overflow  (forward_overflow)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      forward_frame <= '0;
    else if (forward_valid && forward_index == 11'd2047)
      forward_frame <= forward_frame + 2'd1;
  end

  // Read ring elements whole, because Icarus 13 selects no member of an
  // element picked by a signal. Only the active and bank bits are used.
  /* verilator lint_off UNUSEDSIGNAL */
  frame_t forward_desc;
  frame_t product_desc;
  frame_t early_desc;
  /* verilator lint_on UNUSEDSIGNAL */

  assign forward_desc = ring[forward_frame];
  assign forward_active = forward_desc.active;
  assign forward_bank = forward_desc.bank;

  // Multiply by the conjugate code spectrum
  logic               product_valid;
  logic [1:0]         product_frame;
  logic [1:0]         product_early_frame;
  logic signed [17:0] product_re;
  logic signed [17:0] product_im;
  logic               product_clipped;
  logic               product_active;
  logic               product_bank;

  // The inverse FFT takes one copy of the valid per stage and one for its output
  localparam int INVERSE_COPIES = 7;
  logic [INVERSE_COPIES-1:0] product_valid_copy;

  capraia_corr_code_product #(
    .META_WIDTH  (2),
    .VALID_COPIES(INVERSE_COPIES)
  ) u_code_product (
    .clk           (clk),
    .reset_n       (reset_n),
    .in_valid      (forward_valid),
    .in_index      (forward_index),
    .in_meta       (forward_frame),
    .in_re         (forward_re),
    .in_im         (forward_im),
    .out_valid     (product_valid),
    .out_valid_copy(product_valid_copy),
    .out_meta      (product_frame),
    .early_meta    (product_early_frame),
    .out_re        (product_re),
    .out_im        (product_im),
    .out_clipped   (product_clipped)
  );

  assign product_desc = ring[product_frame];
  assign product_active = product_desc.active;
  assign product_bank = product_desc.bank;

  // Transform back, starting with the first forward output
  logic               inverse_valid;
  logic signed [17:0] inverse_re;
  logic signed [17:0] inverse_im;
  logic [10:0]        inverse_index;
  logic [5:0]         inverse_overflow;
  logic [11:0]        inverse_schedule;
  logic [1:0]         inverse_frame;
  frame_t             inverse_desc;

  // Look the schedule up a cycle early so that it leaves a register
  assign early_desc = ring[product_early_frame];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      inverse_schedule <= '0;
    else if (early_desc.active)
      inverse_schedule <= bank_sched_inv[early_desc.bank];
    else
      inverse_schedule <= '0;
  end

  capraia_fft_dit_inv #(
    .N             (2048),
    .TWIDDLE_PREFIX("corr_twiddle_s"),
    .COPIES        (INVERSE_COPIES)
  ) u_inverse (
    .clk       (clk),
    .clk_enable('1),
    .reset_n   (reset_n),
    .in_valid  (product_valid_copy),
    .in_re     (product_re),
    .in_im     (product_im),
    .schedule  (inverse_schedule),
    .out_valid (inverse_valid),
    .out_re    (inverse_re),
    .out_im    (inverse_im),
    .out_index (inverse_index),
    .overflow  (inverse_overflow)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      inverse_frame <= '0;
    else if (inverse_valid && inverse_index == 11'd2047)
      inverse_frame <= inverse_frame + 2'd1;
  end

  assign inverse_desc = ring[inverse_frame];

  // Take the power, carrying the frame descriptor and code phase alongside
  localparam int POWER_META_WIDTH = $bits(frame_t) + 11;

  logic                        power_valid;
  logic [POWER_META_WIDTH-1:0] power_meta;
  logic [23:0]                 power;
  logic                        power_clipped;
  logic                        read_valid;
  logic [10:0]                 read_phase;
  frame_t                      power_desc;
  logic [10:0]                 power_phase;

  capraia_corr_power #(
    .META_WIDTH(POWER_META_WIDTH)
  ) u_power (
    .clk        (clk),
    .reset_n    (reset_n),
    .in_valid   (inverse_valid),
    .in_meta    ({inverse_desc, inverse_index}),
    .in_shift   (inverse_desc.active ? bank_pow_shift[inverse_desc.bank] : 5'd0),
    .in_re      (inverse_re),
    .in_im      (inverse_im),
    .out_valid  (power_valid),
    .out_meta   (power_meta),
    .out_power  (power),
    .out_clipped(power_clipped),
    .read_valid (read_valid),
    .read_meta  (read_phase)
  );

  assign {power_desc, power_phase} = power_meta;

  // Accumulate, overwriting in period 0
  logic [25:0] accumulated;
  logic [25:0] cell_sum;
  logic        cell_valid;
  frame_t      cell_desc;
  logic [10:0] cell_phase;
  logic        cell_first;

  capraia_ram_1r1w #(
    .WIDTH(26),
    .DEPTH(2048)
  ) u_accumulator (
    .clk          (clk),
    .write_enable (cell_valid && cell_desc.active),
    .write_address(cell_phase),
    .write_data   (cell_sum),
    .read_enable  (read_valid),
    .read_address (read_phase),
    .read_data    (accumulated)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      cell_valid <= 1'b0;
    else
      cell_valid <= power_valid;
  end

  always_ff @(posedge clk) begin
    cell_sum <= (power_desc.period == 2'd0) ? 26'(power) : accumulated + 26'(power);
    cell_desc <= power_desc;
    cell_phase <= power_phase;
    cell_first <= power_desc.bin == 6'd0 && power_phase == 11'd0;
  end

  // Test the code window beside the accumulator, a cycle ahead of the peak
  // compare. The cell is inside when d = (tau - c) mod 2048 is at most w or
  // at least 2048 - w, and on an edge when d = w or 2048 - d = w.
  logic        power_whole;
  logic [10:0] power_above;
  logic [10:0] power_below;
  logic [9:0]  power_half_width;
  logic        cell_in_window;
  logic        cell_at_low;
  logic        cell_at_high;

  assign power_whole      = bank_whole[power_desc.bank];
  assign power_half_width = bank_half_width[power_desc.bank];
  assign power_above      = power_phase - bank_centre[power_desc.bank];
  assign power_below      = bank_centre[power_desc.bank] - power_phase;

  always_ff @(posedge clk) begin
    cell_in_window <= power_whole || power_above <= 11'(power_half_width) || power_below <= 11'(power_half_width);
    cell_at_low    <= !power_whole && power_below == 11'(power_half_width);
    cell_at_high   <= !power_whole && power_above == 11'(power_half_width);
  end

  // Track the peak over the cells inside the window and the noise sum over
  // every cell, both on the final period of every bin. peak_held is the
  // compare's top bit, so the first cell inside the window always wins.
  logic        search_cell;
  logic        peak_held;
  logic [25:0] peak;
  logic [10:0] peak_phase;
  logic [5:0]  peak_bin;
  logic        peak_at_low;
  logic        peak_at_high;
  logic [47:0] noise;

  assign search_cell = cell_valid && cell_desc.active && cell_desc.period == 2'd2;

  // Reset the peak, because a window without the first cell compares it
  // before any load, which a four-state simulator turns into an unknown
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      peak <= '0;
    else if (search_cell && cell_in_window && (cell_first || {1'b1, cell_sum} > {peak_held, peak}))
      peak <= cell_sum;
  end

  always_ff @(posedge clk) begin
    if (search_cell) begin
      noise <= cell_first ? 48'(cell_sum) : noise + 48'(cell_sum);
      if (cell_first)
        peak_held <= cell_in_window;
      else if (cell_in_window)
        peak_held <= 1'b1;
      if (cell_in_window && (cell_first || {1'b1, cell_sum} > {peak_held, peak})) begin
        peak_phase <= cell_phase;
        peak_bin <= cell_desc.bin;
        peak_at_low <= cell_at_low;
        peak_at_high <= cell_at_high;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      finish <= 1'b0;
      finish_bank <= 1'b0;
    end else begin
      finish <= search_cell && cell_desc.last && cell_phase == 11'd2047;
      finish_bank <= cell_desc.bank;
    end
  end

  // Collect saturation flags of the frames in flight, by bank
  logic [1:0] forward_hit;
  logic [1:0] code_hit;
  logic [1:0] inverse_hit;
  logic [1:0] power_hit;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      forward_hit[b] = forward_active && forward_bank == 1'(b) && forward_overflow != '0;
      code_hit[b] = product_valid && product_active && product_bank == 1'(b) && product_clipped;
      inverse_hit[b] = inverse_desc.active && inverse_desc.bank == 1'(b) && inverse_overflow != '0;
      power_hit[b] = power_valid && power_desc.active && power_desc.bank == 1'(b) && power_clipped;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int b = 0; b < 2; b++)
        bank_flags[b] <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (accept && start_bank == 1'(b))
          bank_flags[b] <= '0;
        else
          bank_flags[b] <= bank_flags[b] | {power_hit[b], inverse_hit[b], code_hit[b], forward_hit[b]};
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fwd_overflow <= '0;
      code_overflow <= 1'b0;
      inv_overflow <= '0;
      power_overflow <= 1'b0;
    end else begin
      fwd_overflow <= forward_active ? forward_overflow : '0;
      code_overflow <= |code_hit;
      inv_overflow <= inverse_desc.active ? inverse_overflow : '0;
      power_overflow <= |power_hit;
    end
  end

  // Report a slot after its last cell
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      result_slot <= '0;
      result_peak <= '0;
      result_phase <= '0;
      result_bin <= '0;
      result_noise <= '0;
      result_flags <= '0;
      result_window <= '0;
    end else begin
      result_valid <= finish;
      if (finish) begin
        result_slot <= bank_slot[finish_bank];
        result_peak <= peak;
        result_phase <= peak_phase;
        result_bin <= peak_bin;
        result_noise <= noise;
        result_flags <= {4'd0, bank_flags[finish_bank]};
        result_window <= bank_reacq[finish_bank]
                         ? {peak_at_high, peak_at_low, peak_bin == bank_last_bin[finish_bank], peak_bin == 6'd0}
                         : 4'd0;
      end
    end
  end

endmodule
