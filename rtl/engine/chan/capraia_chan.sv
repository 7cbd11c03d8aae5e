// Polyphase channelizer

`include "capraia_defines.svh"

module capraia_chan
  import capraia_pkg::CHAN_ENABLES;
#(
  parameter PROTOTYPE_FILE = {`CAPRAIA_GEN_DIR, "/chan_proto_branch.mem"}
) (
  input  logic               clk,
  // Equal copies: control, filter, FFT stages 0 to 2, FFT output
  input  logic [CHAN_ENABLES-1:0] clk_enable,
  input  logic               reset_n,
  input  logic               restart,
  input  logic               in_valid,
  input  logic signed [7:0]  in_i,
  input  logic signed [7:0]  in_q,
  input  logic [5:0]         sched,
  output logic               out_valid,
  output logic [5:0]         out_index,
  output logic signed [17:0] out_re,
  output logic signed [17:0] out_im,
  output logic [2:0]         fft_overflow
);

  // The filter datapath takes its own copy of the enable
  logic ce;
  logic ce_filter;

  assign ce = clk_enable[0];
  assign ce_filter = clk_enable[1];

  localparam int TAPS = 8;
  localparam int FIR_SHIFT = capraia_tables_pkg::CHAN_FIR_SHIFT;
  localparam int SUM_WIDTH = 18 + FIR_SHIFT;

  logic       accept;
  logic [5:0] sched_latched;

  assign accept = ce && in_valid && !restart;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      sched_latched <= '0;
    else if (ce && restart)
      sched_latched <= sched;
  end

  // Input blocks, double-buffered
  logic       in_bank;
  logic [5:0] in_position;
  logic       block_complete;

  assign block_complete = accept && in_position == 6'd63;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_bank     <= 1'b0;
      in_position <= '0;
    end else if (ce) begin
      if (restart) begin
        in_bank     <= 1'b0;
        in_position <= '0;
      end else if (accept) begin
        in_position <= in_position + 6'd1;
        if (in_position == 6'd63)
          in_bank <= !in_bank;
      end
    end
  end

  // Branch pass: p = 0..63 reads position 63 - p of the block and of the
  // seven blocks before it. The pass starts in the cycle after the last
  // sample of its block, because at one sample per cycle the next block but
  // one writes position 0 of the same bank 64 cycles later. A block of input
  // takes at least 64 cycles, so a pass always ends before the next starts.
  logic       pass_active;
  logic       pass_bank;
  logic [5:0] pass_branch;
  logic [2:0] blocks_seen;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pass_active <= 1'b0;
      pass_bank   <= 1'b0;
      pass_branch <= '0;
      blocks_seen <= '0;
    end else if (ce) begin
      if (restart) begin
        pass_active <= 1'b0;
        pass_branch <= '0;
        blocks_seen <= '0;
      end else begin
        if (pass_active && pass_branch == 6'd63 && blocks_seen != 3'd7)
          blocks_seen <= blocks_seen + 3'd1;

        if (block_complete) begin
          pass_active <= 1'b1;
          pass_bank   <= in_bank;
          pass_branch <= '0;
        end else if (pass_active) begin
          pass_branch <= pass_branch + 6'd1;
          if (pass_branch == 6'd63)
            pass_active <= 1'b0;
        end
      end
    end
  end

  logic [5:0] pass_position;
  assign pass_position = ~pass_branch;

  // Memories: newest block, seven older blocks, branch coefficients. The
  // memories are split so that the oldest lane and the input banks fit in
  // LUT RAM and the six middle lanes in three block RAMs.
  logic [1:0][15:0]       bank_data;
  logic [15:0]            newest_data;
  logic [16*(TAPS-2)-1:0] middle_read;
  logic [15:0]            oldest_read;
  logic [16*(TAPS-1)-1:0] history_read;
  logic [18*TAPS-1:0]     coefficients;
  logic                   read_valid;
  logic                   read_bank;
  logic [5:0]             read_position;
  logic [TAPS-1:1]        lane_valid;

  for (genvar b = 0; b < 2; b++) begin : g_input_bank
    capraia_ram_1r1w #(
      .WIDTH(16),
      .DEPTH(64)
    ) u_input_bank (
      .clk          (clk),
      .write_enable (accept && in_bank == 1'(b)),
      .write_address(in_position),
      .write_data   ({in_i, in_q}),
      .read_enable  (ce && pass_active && pass_bank == 1'(b)),
      .read_address (pass_position),
      .read_data    (bank_data[b])
    );
  end

  assign newest_data = bank_data[read_bank];

  // Each pass shifts every position one block older. The write of position
  // q lands one cycle after its read, while the read has moved to q - 1.
  capraia_ram_1r1w #(
    .WIDTH(16 * (TAPS - 2)),
    .DEPTH(64)
  ) u_history (
    .clk          (clk),
    .write_enable (ce && read_valid),
    .write_address(read_position),
    .write_data   ({middle_read[16*(TAPS-3)-1:0], newest_data}),
    .read_enable  (ce && pass_active),
    .read_address (pass_position),
    .read_data    (middle_read)
  );

  capraia_ram_1r1w #(
    .WIDTH(16),
    .DEPTH(64)
  ) u_oldest (
    .clk          (clk),
    .write_enable (ce && read_valid),
    .write_address(read_position),
    .write_data   (middle_read[16*(TAPS-2)-1 -: 16]),
    .read_enable  (ce && pass_active),
    .read_address (pass_position),
    .read_data    (oldest_read)
  );

  assign history_read = {oldest_read, middle_read};

  capraia_rom #(
    .WIDTH    (18 * TAPS),
    .DEPTH    (64),
    .INIT_FILE(PROTOTYPE_FILE)
  ) u_prototype (
    .clk         (clk),
    .read_enable (ce && pass_active),
    .read_address(pass_branch),
    .read_data   (coefficients)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      read_valid <= 1'b0;
    else if (ce)
      read_valid <= pass_active && !restart;
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      read_bank     <= pass_bank;
      read_position <= pass_position;
      for (int t = 1; t < TAPS; t++)
        lane_valid[t] <= blocks_seen >= 3'(t);
    end
  end

  // Register the taps and coefficients, zeroing taps that reach back before
  // index zero. A block RAM's clock-to-out is over 4 ns, too much to place in
  // front of a multiplier.
  logic signed [7:0]  tap_i [TAPS];
  logic signed [7:0]  tap_q [TAPS];
  logic signed [17:0] tap_h [TAPS];
  logic [3:0]         fir_valid;

  always_ff @(posedge clk) begin
    if (ce_filter) begin
      tap_i[0] <= newest_data[15:8];
      tap_q[0] <= newest_data[7:0];
      for (int t = 1; t < TAPS; t++) begin
        tap_i[t] <= lane_valid[t] ? history_read[16*(t-1)+8 +: 8] : 8'sd0;
        tap_q[t] <= lane_valid[t] ? history_read[16*(t-1) +: 8] : 8'sd0;
      end
      for (int t = 0; t < TAPS; t++)
        tap_h[t] <= coefficients[18*t +: 18];
    end
  end

  // Multiply
  logic signed [25:0] product_i [TAPS];
  logic signed [25:0] product_q [TAPS];

  always_ff @(posedge clk) begin
    if (ce_filter) begin
      for (int t = 0; t < TAPS; t++) begin
        product_i[t] <= tap_i[t] * tap_h[t];
        product_q[t] <= tap_q[t] * tap_h[t];
      end
    end
  end

  // Sum the branch in two registered levels. The prototype keeps every
  // partial and whole branch sum of s8 input below 2^25 - 128, so the sums
  // are exact in SUM_WIDTH bits and the rounded branch always fits s18.
  logic signed [SUM_WIDTH-1:0] half_i [2];
  logic signed [SUM_WIDTH-1:0] half_q [2];
  logic signed [SUM_WIDTH-1:0] branch_i;
  logic signed [SUM_WIDTH-1:0] branch_q;

  always_ff @(posedge clk) begin
    if (ce_filter) begin
      for (int h = 0; h < 2; h++) begin
        half_i[h] <= SUM_WIDTH'(product_i[4*h]) + SUM_WIDTH'(product_i[4*h+1]) + SUM_WIDTH'(product_i[4*h+2]) +
                     SUM_WIDTH'(product_i[4*h+3]);
        half_q[h] <= SUM_WIDTH'(product_q[4*h]) + SUM_WIDTH'(product_q[4*h+1]) + SUM_WIDTH'(product_q[4*h+2]) +
                     SUM_WIDTH'(product_q[4*h+3]);
      end
      branch_i <= half_i[0] + half_i[1];
      branch_q <= half_q[0] + half_q[1];
    end
  end

  // Round half to even to s18
  logic               round_up_i;
  logic               round_up_q;
  logic signed [17:0] fir_i;
  logic signed [17:0] fir_q;
  logic               fir_out_valid;

  assign round_up_i = branch_i[FIR_SHIFT-1] && (|branch_i[FIR_SHIFT-2:0] || branch_i[FIR_SHIFT]);
  assign round_up_q = branch_q[FIR_SHIFT-1] && (|branch_q[FIR_SHIFT-2:0] || branch_q[FIR_SHIFT]);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fir_valid     <= '0;
      fir_out_valid <= 1'b0;
    end else if (ce) begin
      if (restart) begin
        fir_valid     <= '0;
        fir_out_valid <= 1'b0;
      end else begin
        fir_valid     <= {fir_valid[2:0], read_valid};
        fir_out_valid <= fir_valid[3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ce_filter) begin
      fir_i <= branch_i[SUM_WIDTH-1:FIR_SHIFT] + 18'(round_up_i);
      fir_q <= branch_q[SUM_WIDTH-1:FIR_SHIFT] + 18'(round_up_q);
    end
  end

  // Frame alignment of the FFT across a restart. The FFT only advances on
  // valid input, so a frame cut by the restart is completed with zeros and
  // the frames still inside it are dropped at its output.
  logic [5:0]  fed_position;
  logic [5:0]  fed_next;
  logic [2:0]  frames_fed;
  logic [2:0]  frames_fed_next;
  logic [2:0]  frames_out;
  logic [2:0]  frames_out_next;
  logic [5:0]  flush_remaining;
  logic [2:0]  frames_to_drop;
  logic        fft_in_valid;
  logic [17:0] fft_in_re;
  logic [17:0] fft_in_im;
  logic        fft_out_valid;
  logic [5:0]  fft_out_index;
  logic [17:0] fft_out_re;
  logic [17:0] fft_out_im;
  logic [2:0]  fft_overflow_pulse;
  logic        frame_end;

  assign fft_in_valid = fir_out_valid || flush_remaining != '0;
  assign fft_in_re = fir_out_valid ? fir_i : '0;
  assign fft_in_im = fir_out_valid ? fir_q : '0;
  assign frame_end = fft_out_valid && fft_out_index == 6'd63;

  assign fed_next = fed_position + 6'(fft_in_valid);
  assign frames_fed_next = frames_fed + 3'(fft_in_valid && fed_position == 6'd63);
  assign frames_out_next = frames_out + 3'(frame_end);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fed_position    <= '0;
      frames_fed      <= '0;
      frames_out      <= '0;
      flush_remaining <= '0;
      frames_to_drop  <= '0;
    end else if (ce) begin
      fed_position <= fed_next;
      frames_fed   <= frames_fed_next;
      frames_out   <= frames_out_next;

      if (restart) begin
        flush_remaining <= -fed_next;
        frames_to_drop  <= frames_fed_next - frames_out_next + 3'(fed_next != '0);
      end else begin
        if (flush_remaining != '0)
          flush_remaining <= flush_remaining - 6'd1;
        if (frame_end && frames_to_drop != '0)
          frames_to_drop <= frames_to_drop - 3'd1;
      end
    end
  end

  capraia_fft_dif #(
    .N             (64),
    .TWIDDLE_PREFIX("chan_twiddle_s"),
    .COPIES        (4)
  ) u_fft (
    .clk       (clk),
    .clk_enable(clk_enable[2 +: 4]),
    .reset_n   (reset_n),
    .in_valid  ({4{fft_in_valid}}),
    .in_re     (fft_in_re),
    .in_im     (fft_in_im),
    .schedule  (sched_latched),
    .out_valid (fft_out_valid),
    .out_re    (fft_out_re),
    .out_im    (fft_out_im),
    .out_index (fft_out_index),
    .overflow  (fft_overflow_pulse)
  );

  // Register the frames that belong to this run
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid    <= 1'b0;
      fft_overflow <= '0;
    end else if (ce) begin
      out_valid    <= fft_out_valid && frames_to_drop == '0 && !restart;
      fft_overflow <= (frames_to_drop == '0 && !restart) ? fft_overflow_pulse : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      out_index <= fft_out_index;
      out_re    <= fft_out_re;
      out_im    <= fft_out_im;
    end
  end

endmodule
