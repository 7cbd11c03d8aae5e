// Band datapath

module capraia_band
  import capraia_pkg::*;
#(
  parameter int BAND = 0
) (
  input  logic                clk,
  input  logic                reset_n,
  // Equal copies, one per group of flip-flops (capraia_pkg)
  input  logic [BAND_ENABLES-1:0]  clk_enable,
  input  logic [BAND_RESTARTS-1:0] restart,
  input  logic                in_valid,
  input  logic signed [7:0]   in_i,
  input  logic signed [7:0]   in_q,
  input  logic [5:0]          sched_chan,
  input  logic [13:0][5:0]    bin_map,
  input  logic [13:0][31:0]   freq,
  input  logic [13:0][31:0]   bias_phase,
  input  logic [13:0][13:0]   bias_delay,
  input  logic                capture_arm,
  input  logic [15:0]         capture_offset,
  input  logic [13:0]         capture_mask,
  input  logic                capture_abort,
  output logic                capturing,
  output logic                capture_done,
  output logic                snap_write_enable,
  output logic [3:0]          snap_write_slot,
  output logic [12:0]         snap_write_address,
  output logic signed [13:0]  snap_write_re,
  output logic signed [13:0]  snap_write_im,
  output logic [2:0]          fft_overflow,
  output logic                mixer_overflow,
  output logic                farrow_overflow
);

  logic               write_enable;
  logic               done;
  logic [2:0]         fft_clipped;
  logic               mixer_clipped;
  logic               farrow_clipped;
  logic               channel_valid;
  logic [5:0]         channel_index;
  logic signed [17:0] channel_re;
  logic signed [17:0] channel_im;
  logic               channel_ready;
  logic               channel_read;
  logic [3:0]         channel_slot;
  logic [35:0]        channel_data;
  logic               channel_release;
  logic               slot_valid;
  logic [3:0]         slot_number;
  logic [26:0]        slot_index;
  logic signed [13:0] slot_re;
  logic signed [13:0] slot_im;

  capraia_chan u_chan (
    .clk         (clk),
    .clk_enable  (clk_enable[0 +: CHAN_ENABLES]),
    .reset_n     (reset_n),
    .restart     (restart[BAND_RESTART_CHAN]),
    .in_valid    (in_valid),
    .in_i        (in_i),
    .in_q        (in_q),
    .sched       (sched_chan),
    .out_valid   (channel_valid),
    .out_index   (channel_index),
    .out_re      (channel_re),
    .out_im      (channel_im),
    .fft_overflow(fft_clipped)
  );

  capraia_chan_select u_select (
    .clk          (clk),
    .clk_enable   (clk_enable[BAND_ENABLE_SELECT]),
    .reset_n      (reset_n),
    .restart      (restart[BAND_RESTART_SELECT]),
    .bin_map      (bin_map),
    .in_valid     (channel_valid),
    .in_index     (channel_index),
    .in_re        (channel_re),
    .in_im        (channel_im),
    .frame_ready  (channel_ready),
    .read_enable  (channel_read),
    .read_slot    (channel_slot),
    .read_data    (channel_data),
    .frame_release(channel_release)
  );

  capraia_slot_processor #(
    .BAND(BAND)
  ) u_slot (
    .clk            (clk),
    .clk_enable     (clk_enable[BAND_ENABLE_SLOT +: SLOT_ENABLES]),
    .reset_n        (reset_n),
    .restart        (restart[BAND_RESTART_SLOT +: SLOT_RESTARTS]),
    .freq           (freq),
    .bias_phase     (bias_phase),
    .bias_delay     (bias_delay),
    .channel_ready  (channel_ready),
    .channel_read   (channel_read),
    .channel_slot   (channel_slot),
    .channel_data   (channel_data),
    .channel_release(channel_release),
    .out_valid      (slot_valid),
    .out_slot       (slot_number),
    .out_index      (slot_index),
    .out_re         (slot_re),
    .out_im         (slot_im),
    .mixer_overflow (mixer_clipped),
    .farrow_overflow(farrow_clipped)
  );

  capraia_capture u_capture (
    .clk               (clk),
    .clk_enable        (clk_enable[BAND_ENABLE_CAPTURE]),
    .reset_n           (reset_n),
    .restart           (restart[BAND_RESTART_CAPTURE]),
    .capture_arm       (capture_arm),
    .capture_offset    (capture_offset),
    .capture_mask      (capture_mask),
    .capture_abort     (capture_abort),
    .sample_valid      (slot_valid),
    .sample_slot       (slot_number),
    .sample_index      (slot_index),
    .sample_re         (slot_re),
    .sample_im         (slot_im),
    .capturing         (capturing),
    .capture_done      (done),
    .snap_write_enable (write_enable),
    .snap_write_slot   (snap_write_slot),
    .snap_write_address(snap_write_address),
    .snap_write_re     (snap_write_re),
    .snap_write_im     (snap_write_im)
  );

  // Pulses leave the gated domain, so each lasts exactly one enabled cycle
  logic output_enable;

  assign output_enable = clk_enable[BAND_ENABLE_CAPTURE];
  assign snap_write_enable = write_enable && output_enable;
  assign capture_done = done && output_enable;
  assign fft_overflow = fft_clipped & {3{output_enable}};
  assign mixer_overflow = mixer_clipped && output_enable;
  assign farrow_overflow = farrow_clipped && output_enable;

endmodule
