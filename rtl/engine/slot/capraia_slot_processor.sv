// Slot NCO, mixer and Farrow resampler

`include "capraia_defines.svh"

module capraia_slot_processor
  import capraia_pkg::SLOT_ENABLES;
  import capraia_pkg::SLOT_RESTARTS;
#(
  parameter int    BAND = 0,
  parameter        NCO_FILE = {`CAPRAIA_GEN_DIR, "/slot_nco.mem"}
) (
  input  logic                clk,
  // Equal copies: sequencer and position ring, phase ring, frequency ring,
  // stages 1 to 4, stages 5 to 9
  input  logic [SLOT_ENABLES-1:0]  clk_enable,
  input  logic                reset_n,
  // Equal copies: sequencer and datapath, phase ring, frequency ring
  input  logic [SLOT_RESTARTS-1:0] restart,
  input  logic [13:0][31:0]   freq,
  input  logic [13:0][31:0]   bias_phase,
  input  logic [13:0][13:0]   bias_delay,
  input  logic                channel_ready,
  output logic                channel_read,
  output logic [3:0]          channel_slot,
  input  logic [35:0]         channel_data,
  output logic                channel_release,
  output logic                out_valid,
  output logic [3:0]          out_slot,
  output logic [26:0]         out_index,
  output logic signed [13:0]  out_re,
  output logic signed [13:0]  out_im,
  output logic                mixer_overflow,
  output logic                farrow_overflow
);

  localparam int SLOTS = 14;
  localparam int STEP = (BAND == capraia_pkg::BAND_L1) ? capraia_pkg::RESAMPLE_STEP_L1
                                                       : capraia_pkg::RESAMPLE_STEP_L2;
  localparam int MIX_SHIFT = capraia_tables_pkg::SLOT_MIX_SHIFT;
  localparam int FRACTION_BITS = capraia_tables_pkg::FARROW_FRACTION_BITS;

  logic ce;
  logic ce_phase;
  logic ce_freq;
  logic ce_mix;
  logic ce_farrow;
  logic restart_seq;
  logic restart_phase;
  logic restart_freq;

  assign ce            = clk_enable[0];
  assign ce_phase      = clk_enable[1];
  assign ce_freq       = clk_enable[2];
  assign ce_mix        = clk_enable[3];
  assign ce_farrow     = clk_enable[4];
  assign restart_seq   = restart[0];
  assign restart_phase = restart[1];
  assign restart_freq  = restart[2];

  // Per-slot state rings. The phase and frequency rings turn once per block
  // during the mixes, the position ring once per block during the outputs,
  // so element 0 always belongs to the slot being served.
  typedef struct packed {
    logic [2:0]  skip;
    logic [11:0] fraction;
    logic [26:0] index;
  } position_t;

  logic [SLOTS-1:0][31:0] phase_ring;
  logic [SLOTS-1:0][31:0] freq_ring;
  position_t [SLOTS-1:0]  position_ring;
  position_t              position_head;
  logic                   rotate_mix;
  logic                   rotate_position;

  // Sequencer
  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_MIX,
    SEQ_FARROW
  } sequence_t;

  sequence_t   state;
  logic [3:0]  mix_slot;
  logic [3:0]  farrow_slot;
  logic [1:0]  block_phase;
  logic [1:0]  history_depth;
  logic        issue_mix;
  logic        issue_farrow;
  logic [12:0] fraction_sum;
  logic        slot_done;
  logic        block_done;
  logic        mix_done;

  assign issue_mix = ce && !restart_seq && state == SEQ_MIX;
  assign fraction_sum = {1'b0, position_ring[0].fraction} + 13'(STEP);
  assign issue_farrow = ce && !restart_seq && state == SEQ_FARROW && position_ring[0].skip == '0;
  assign slot_done = state == SEQ_FARROW && (position_ring[0].skip != '0 || fraction_sum[12]);
  assign block_done = slot_done && farrow_slot == 4'(SLOTS - 1);
  assign mix_done = state == SEQ_MIX && mix_slot == 4'(SLOTS - 1);
  assign rotate_mix = issue_mix;
  assign rotate_position = ce && !restart_seq && slot_done;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state         <= SEQ_IDLE;
      mix_slot      <= '0;
      farrow_slot   <= '0;
      block_phase   <= '0;
      history_depth <= '0;
    end else if (ce) begin
      if (restart_seq) begin
        state         <= SEQ_IDLE;
        mix_slot      <= '0;
        farrow_slot   <= '0;
        block_phase   <= '0;
        history_depth <= '0;
      end else begin
        unique case (state)
          SEQ_IDLE:
            if (channel_ready) begin
              state    <= SEQ_MIX;
              mix_slot <= '0;
            end
          SEQ_MIX:
            if (mix_done) begin
              state       <= SEQ_FARROW;
              farrow_slot <= '0;
            end else begin
              mix_slot <= mix_slot + 4'd1;
            end
          SEQ_FARROW:
            if (block_done) begin
              state       <= sequence_t'(channel_ready ? SEQ_MIX : SEQ_IDLE);
              mix_slot    <= '0;
              block_phase <= block_phase + 2'd1;
              if (history_depth != 2'd3)
                history_depth <= history_depth + 2'd1;
            end else if (slot_done) begin
              farrow_slot <= farrow_slot + 4'd1;
            end
          default:
            state <= SEQ_IDLE;
        endcase
      end
    end
  end

  // NCO phase: one adder, loaded with the bias phase at the restart. Each
  // ring takes its own copies of the enable and the restart.
  always_ff @(posedge clk) begin
    if (ce_phase) begin
      if (restart_phase) begin
        phase_ring <= bias_phase;
      end else if (rotate_mix) begin
        for (int k = 0; k < SLOTS - 1; k++)
          phase_ring[k] <= phase_ring[k+1];
        phase_ring[SLOTS-1] <= phase_ring[0] + freq_ring[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ce_freq) begin
      if (restart_freq) begin
        freq_ring <= freq;
      end else if (rotate_mix) begin
        for (int k = 0; k < SLOTS - 1; k++)
          freq_ring[k] <= freq_ring[k+1];
        freq_ring[SLOTS-1] <= freq_ring[0];
      end
    end
  end

  // Output position: j K + DELAY relative to the block, one 12-bit adder.
  // Output j is due in the block that brings w[n0 + 2], so a slot first
  // waits (DELAY >> 12) + 2 blocks.
  always_comb begin
    position_head = position_ring[0];
    if (position_ring[0].skip != '0) begin
      position_head.skip = position_ring[0].skip - 3'd1;
    end else begin
      position_head.fraction = fraction_sum[11:0];
      position_head.index = position_ring[0].index + 27'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      if (restart_seq) begin
        // Load whole elements, because Icarus 13 selects no member or bit
        // range of an element picked by the loop index.
        for (int k = 0; k < SLOTS; k++)
          position_ring[k] <= {3'(bias_delay[k] >> 12) + 3'd2, 12'(bias_delay[k]), 27'd0};
      end else if (rotate_position) begin
        for (int k = 0; k < SLOTS - 1; k++)
          position_ring[k] <= position_ring[k+1];
        position_ring[SLOTS-1] <= position_head;
      end else if (issue_farrow) begin
        position_ring[0] <= position_head;
      end
    end
  end

  // Channel samples come from the selection buffer one cycle after the read
  logic [35:0] nco_data;
  logic [27:0] history_data [4];
  logic        history_write;
  logic [1:0]  history_write_bank;
  logic [3:0]  history_write_slot;
  logic [27:0] history_write_data;

  assign channel_read = issue_mix;
  assign channel_slot = mix_slot;
  assign channel_release = issue_mix && mix_done;

  capraia_rom #(
    .WIDTH    (36),
    .DEPTH    (1024),
    .INIT_FILE(NCO_FILE)
  ) u_nco (
    .clk         (clk),
    .read_enable (issue_mix),
    .read_address(phase_ring[0][31:22]),
    .read_data   (nco_data)
  );

  // Mixed samples w[n] of every slot, bank n mod 4. The mixer writes slot i
  // five cycles after its issue, and the outputs of slot i read no earlier
  // than the fourteenth cycle, so no read meets its own write.
  for (genvar b = 0; b < 4; b++) begin : g_history
    capraia_ram_1r1w #(
      .WIDTH(28),
      .DEPTH(16)
    ) u_history (
      .clk          (clk),
      .write_enable (ce && history_write && history_write_bank == 2'(b)),
      .write_address(history_write_slot),
      .write_data   (history_write_data),
      .read_enable  (issue_farrow),
      .read_address (farrow_slot),
      .read_data    (history_data[b])
    );
  end

  // Stage 1: memory outputs
  logic        s1_valid;
  logic        s1_mix;
  logic [3:0]  s1_slot;
  logic [11:0] s1_mu;
  logic [26:0] s1_index;
  logic [1:0]  s1_phase;
  logic [1:0]  s1_depth;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      s1_valid <= 1'b0;
    else if (ce_mix)
      s1_valid <= !restart_seq && (issue_mix || issue_farrow);
  end

  always_ff @(posedge clk) begin
    if (ce_mix) begin
      s1_mix   <= state == SEQ_MIX;
      s1_slot  <= (state == SEQ_MIX) ? mix_slot : farrow_slot;
      s1_mu    <= position_ring[0].fraction;
      s1_index <= position_ring[0].index;
      s1_phase <= block_phase;
      s1_depth <= history_depth;
    end
  end

  // Farrow coefficients of the doubled Catmull-Rom matrix, written as shifts
  // and adds so that synthesis keeps the multipliers for the products
  function automatic logic signed [17:0] farrow_c1(input logic signed [13:0] x_m1, input logic signed [13:0] x_1);
    return 18'(x_1) - 18'(x_m1);
  endfunction

  function automatic logic signed [17:0] farrow_c2(input logic signed [13:0] x_m1, input logic signed [13:0] x_0,
                                                   input logic signed [13:0] x_1, input logic signed [13:0] x_2);
    return (18'(x_m1) <<< 1) - (18'(x_0) <<< 2) - 18'(x_0) + (18'(x_1) <<< 2) - 18'(x_2);
  endfunction

  function automatic logic signed [17:0] farrow_c3(input logic signed [13:0] x_m1, input logic signed [13:0] x_0,
                                                   input logic signed [13:0] x_1, input logic signed [13:0] x_2);
    return (18'(x_0) <<< 1) + 18'(x_0) - (18'(x_1) <<< 1) - 18'(x_1) - 18'(x_m1) + 18'(x_2);
  endfunction

  // Farrow taps w[n-3] .. w[n], zero before index zero
  logic signed [13:0] x_re [4];
  logic signed [13:0] x_im [4];
  logic signed [17:0] c1_re;
  logic signed [17:0] c1_im;
  logic signed [17:0] c2_re;
  logic signed [17:0] c2_im;
  logic signed [17:0] c3_re;
  logic signed [17:0] c3_im;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [27:0] word;
      word = history_data[2'(s1_phase - 2'(3 - k))];
      if (k == 3 || s1_depth >= 2'(3 - k)) begin
        x_re[k] = word[27:14];
        x_im[k] = word[13:0];
      end else begin
        x_re[k] = '0;
        x_im[k] = '0;
      end
    end
    c1_re = farrow_c1(x_re[0], x_re[2]);
    c1_im = farrow_c1(x_im[0], x_im[2]);
    c2_re = farrow_c2(x_re[0], x_re[1], x_re[2], x_re[3]);
    c2_im = farrow_c2(x_im[0], x_im[1], x_im[2], x_im[3]);
    c3_re = farrow_c3(x_re[0], x_re[1], x_re[2], x_re[3]);
    c3_im = farrow_c3(x_im[0], x_im[1], x_im[2], x_im[3]);
  end

  // Stage 2: operands of the shared multipliers. A mix uses all four,
  // an output uses two for c3 mu.
  logic               s2_valid;
  logic               s2_mix;
  logic [3:0]         s2_slot;
  logic [11:0]        s2_mu;
  logic [26:0]        s2_index;
  logic [1:0]         s2_phase;
  logic signed [17:0] s2_a [4];
  logic signed [17:0] s2_b [4];
  logic signed [17:0] s2_c1_re;
  logic signed [17:0] s2_c1_im;
  logic signed [17:0] s2_c2_re;
  logic signed [17:0] s2_c2_im;
  logic signed [13:0] s2_x0_re;
  logic signed [13:0] s2_x0_im;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      s2_valid <= 1'b0;
    else if (ce_mix)
      s2_valid <= s1_valid && !restart_seq;
  end

  always_ff @(posedge clk) begin
    if (ce_mix) begin
      s2_mix   <= s1_mix;
      s2_slot  <= s1_slot;
      s2_mu    <= s1_mu;
      s2_index <= s1_index;
      s2_phase <= s1_phase;
      if (s1_mix) begin
        s2_a[0] <= channel_data[35:18];
        s2_b[0] <= nco_data[35:18];
        s2_a[1] <= channel_data[17:0];
        s2_b[1] <= nco_data[17:0];
      end else begin
        s2_a[0] <= c3_re;
        s2_b[0] <= 18'(s1_mu);
        s2_a[1] <= c3_im;
        s2_b[1] <= 18'(s1_mu);
      end
      s2_a[2] <= channel_data[17:0];
      s2_b[2] <= nco_data[35:18];
      s2_a[3] <= channel_data[35:18];
      s2_b[3] <= nco_data[17:0];
      s2_c1_re <= c1_re;
      s2_c1_im <= c1_im;
      s2_c2_re <= c2_re;
      s2_c2_im <= c2_im;
      s2_x0_re <= x_re[1];
      s2_x0_im <= x_im[1];
    end
  end

  // Stage 3: multipliers A
  logic               s3_valid;
  logic               s3_mix;
  logic [3:0]         s3_slot;
  logic [11:0]        s3_mu;
  logic [26:0]        s3_index;
  logic [1:0]         s3_phase;
  logic signed [35:0] s3_product [4];
  logic signed [17:0] s3_c1_re;
  logic signed [17:0] s3_c1_im;
  logic signed [17:0] s3_c2_re;
  logic signed [17:0] s3_c2_im;
  logic signed [13:0] s3_x0_re;
  logic signed [13:0] s3_x0_im;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      s3_valid <= 1'b0;
    else if (ce_mix)
      s3_valid <= s2_valid && !restart_seq;
  end

  always_ff @(posedge clk) begin
    if (ce_mix) begin
      s3_mix   <= s2_mix;
      s3_slot  <= s2_slot;
      s3_mu    <= s2_mu;
      s3_index <= s2_index;
      s3_phase <= s2_phase;
      for (int k = 0; k < 4; k++)
        s3_product[k] <= s2_a[k] * s2_b[k];
      s3_c1_re <= s2_c1_re;
      s3_c1_im <= s2_c1_im;
      s3_c2_re <= s2_c2_re;
      s3_c2_im <= s2_c2_im;
      s3_x0_re <= s2_x0_re;
      s3_x0_im <= s2_x0_im;
    end
  end

  // Stage 4: mixer sums, c2 + rnd(c3 mu). The Farrow products, sums and
  // roundings below are sized to their bounds for s14 taps and never clip;
  // both sums fit s18, so each product takes one 18 x 18 multiplier.
  logic signed [18:0] t3_re;
  logic signed [18:0] t3_im;
  logic [5:0]         unused_clipped;

  capraia_round_saturate #(.INPUT_WIDTH(30), .SHIFT(FRACTION_BITS), .OUTPUT_WIDTH(19)) u_t3_re (
    .value(s3_product[0][29:0]), .result(t3_re), .clipped(unused_clipped[0]));
  capraia_round_saturate #(.INPUT_WIDTH(30), .SHIFT(FRACTION_BITS), .OUTPUT_WIDTH(19)) u_t3_im (
    .value(s3_product[1][29:0]), .result(t3_im), .clipped(unused_clipped[1]));

  logic               s4_valid;
  logic               s4_mix;
  logic [3:0]         s4_slot;
  logic [11:0]        s4_mu;
  logic [26:0]        s4_index;
  logic [1:0]         s4_phase;
  logic signed [36:0] s4_sum_re;
  logic signed [36:0] s4_sum_im;
  logic signed [17:0] s4_s_re;
  logic signed [17:0] s4_s_im;
  logic signed [17:0] s4_c1_re;
  logic signed [17:0] s4_c1_im;
  logic signed [13:0] s4_x0_re;
  logic signed [13:0] s4_x0_im;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      s4_valid <= 1'b0;
    else if (ce_mix)
      s4_valid <= s3_valid && !restart_seq;
  end

  always_ff @(posedge clk) begin
    if (ce_mix) begin
      s4_mix    <= s3_mix;
      s4_slot   <= s3_slot;
      s4_mu     <= s3_mu;
      s4_index  <= s3_index;
      s4_phase  <= s3_phase;
      s4_sum_re <= 37'(s3_product[0]) + 37'(s3_product[1]);
      s4_sum_im <= 37'(s3_product[2]) - 37'(s3_product[3]);
      s4_s_re   <= 18'(19'(s3_c2_re) + t3_re);
      s4_s_im   <= 18'(19'(s3_c2_im) + t3_im);
      s4_c1_re  <= s3_c1_re;
      s4_c1_im  <= s3_c1_im;
      s4_x0_re  <= s3_x0_re;
      s4_x0_im  <= s3_x0_im;
    end
  end

  // Stage 5: mixer requantization, multipliers B
  logic signed [13:0] w_re;
  logic signed [13:0] w_im;
  logic               w_clipped_re;
  logic               w_clipped_im;

  capraia_round_saturate #(.INPUT_WIDTH(37), .SHIFT(MIX_SHIFT), .OUTPUT_WIDTH(14)) u_w_re (
    .value(s4_sum_re), .result(w_re), .clipped(w_clipped_re));
  capraia_round_saturate #(.INPUT_WIDTH(37), .SHIFT(MIX_SHIFT), .OUTPUT_WIDTH(14)) u_w_im (
    .value(s4_sum_im), .result(w_im), .clipped(w_clipped_im));

  logic               s5_valid;
  logic [3:0]         s5_slot;
  logic [11:0]        s5_mu;
  logic [26:0]        s5_index;
  logic signed [29:0] s5_product_re;
  logic signed [29:0] s5_product_im;
  logic signed [17:0] s5_c1_re;
  logic signed [17:0] s5_c1_im;
  logic signed [13:0] s5_x0_re;
  logic signed [13:0] s5_x0_im;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s5_valid       <= 1'b0;
      history_write  <= 1'b0;
      mixer_overflow <= 1'b0;
    end else if (ce_farrow) begin
      s5_valid       <= s4_valid && !s4_mix && !restart_seq;
      history_write  <= s4_valid && s4_mix && !restart_seq;
      mixer_overflow <= s4_valid && s4_mix && !restart_seq && (w_clipped_re || w_clipped_im);
    end
  end

  always_ff @(posedge clk) begin
    if (ce_farrow) begin
      history_write_bank <= s4_phase;
      history_write_slot <= s4_slot;
      history_write_data <= {w_re, w_im};
      s5_slot       <= s4_slot;
      s5_mu         <= s4_mu;
      s5_index      <= s4_index;
      s5_product_re <= 30'(s4_s_re * $signed({1'b0, s4_mu}));
      s5_product_im <= 30'(s4_s_im * $signed({1'b0, s4_mu}));
      s5_c1_re      <= s4_c1_re;
      s5_c1_im      <= s4_c1_im;
      s5_x0_re      <= s4_x0_re;
      s5_x0_im      <= s4_x0_im;
    end
  end

  // Stage 6: c1 + rnd((c2 + t3) mu)
  logic signed [18:0] t2_re;
  logic signed [18:0] t2_im;

  capraia_round_saturate #(.INPUT_WIDTH(30), .SHIFT(FRACTION_BITS), .OUTPUT_WIDTH(19)) u_t2_re (
    .value(s5_product_re), .result(t2_re), .clipped(unused_clipped[2]));
  capraia_round_saturate #(.INPUT_WIDTH(30), .SHIFT(FRACTION_BITS), .OUTPUT_WIDTH(19)) u_t2_im (
    .value(s5_product_im), .result(t2_im), .clipped(unused_clipped[3]));

  logic               s6_valid;
  logic [3:0]         s6_slot;
  logic [11:0]        s6_mu;
  logic [26:0]        s6_index;
  logic signed [17:0] s6_s_re;
  logic signed [17:0] s6_s_im;
  logic signed [13:0] s6_x0_re;
  logic signed [13:0] s6_x0_im;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      s6_valid <= 1'b0;
    else if (ce_farrow)
      s6_valid <= s5_valid && !restart_seq;
  end

  always_ff @(posedge clk) begin
    if (ce_farrow) begin
      s6_slot  <= s5_slot;
      s6_mu    <= s5_mu;
      s6_index <= s5_index;
      s6_s_re  <= 18'(19'(s5_c1_re) + t2_re);
      s6_s_im  <= 18'(19'(s5_c1_im) + t2_im);
      s6_x0_re <= s5_x0_re;
      s6_x0_im <= s5_x0_im;
    end
  end

  // Stage 7: multipliers C
  logic               s7_valid;
  logic [3:0]         s7_slot;
  logic [26:0]        s7_index;
  logic signed [29:0] s7_product_re;
  logic signed [29:0] s7_product_im;
  logic signed [13:0] s7_x0_re;
  logic signed [13:0] s7_x0_im;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      s7_valid <= 1'b0;
    else if (ce_farrow)
      s7_valid <= s6_valid && !restart_seq;
  end

  always_ff @(posedge clk) begin
    if (ce_farrow) begin
      s7_slot       <= s6_slot;
      s7_index      <= s6_index;
      s7_product_re <= 30'(s6_s_re * $signed({1'b0, s6_mu}));
      s7_product_im <= 30'(s6_s_im * $signed({1'b0, s6_mu}));
      s7_x0_re      <= s6_x0_re;
      s7_x0_im      <= s6_x0_im;
    end
  end

  // Stage 8: 2 x_0 + rnd((c1 + t2) mu)
  logic signed [18:0] t1_re;
  logic signed [18:0] t1_im;

  capraia_round_saturate #(.INPUT_WIDTH(30), .SHIFT(FRACTION_BITS), .OUTPUT_WIDTH(19)) u_t1_re (
    .value(s7_product_re), .result(t1_re), .clipped(unused_clipped[4]));
  capraia_round_saturate #(.INPUT_WIDTH(30), .SHIFT(FRACTION_BITS), .OUTPUT_WIDTH(19)) u_t1_im (
    .value(s7_product_im), .result(t1_im), .clipped(unused_clipped[5]));

  logic               s8_valid;
  logic [3:0]         s8_slot;
  logic [26:0]        s8_index;
  logic signed [19:0] s8_v_re;
  logic signed [19:0] s8_v_im;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      s8_valid <= 1'b0;
    else if (ce_farrow)
      s8_valid <= s7_valid && !restart_seq;
  end

  always_ff @(posedge clk) begin
    if (ce_farrow) begin
      s8_slot  <= s7_slot;
      s8_index <= s7_index;
      s8_v_re  <= (20'(s7_x0_re) <<< 1) + 20'(t1_re);
      s8_v_im  <= (20'(s7_x0_im) <<< 1) + 20'(t1_im);
    end
  end

  // Stage 9: y = sat(rnd(v, 1), 14)
  logic signed [13:0] y_re;
  logic signed [13:0] y_im;
  logic               y_clipped_re;
  logic               y_clipped_im;

  capraia_round_saturate #(.INPUT_WIDTH(20), .SHIFT(1), .OUTPUT_WIDTH(14)) u_y_re (
    .value(s8_v_re), .result(y_re), .clipped(y_clipped_re));
  capraia_round_saturate #(.INPUT_WIDTH(20), .SHIFT(1), .OUTPUT_WIDTH(14)) u_y_im (
    .value(s8_v_im), .result(y_im), .clipped(y_clipped_im));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid       <= 1'b0;
      farrow_overflow <= 1'b0;
    end else if (ce_farrow) begin
      out_valid       <= s8_valid && !restart_seq;
      farrow_overflow <= s8_valid && !restart_seq && (y_clipped_re || y_clipped_im);
    end
  end

  always_ff @(posedge clk) begin
    if (ce_farrow) begin
      out_slot  <= s8_slot;
      out_index <= s8_index;
      out_re    <= y_re;
      out_im    <= y_im;
    end
  end

endmodule
