// Streaming FFT stage chain

`include "capraia_defines.svh"

module capraia_fft_core #(
  parameter int    N = 2048,
  parameter bit    INVERSE = 1'b0,
  parameter        TWIDDLE_PREFIX = "corr_twiddle_s",
  // Equal copies of the enable and the input valid: stage s takes copy
  // min(s, COPIES - 1), the input counter copy 0 and the output copy COPIES - 1
  parameter int    COPIES = 1,
  localparam int   STAGES = capraia_fft_pkg::stage_count(N)
) (
  input  logic                   clk,
  input  logic [COPIES-1:0]      clk_enable,
  input  logic                   reset_n,
  input  logic [COPIES-1:0]      in_valid,
  input  logic signed [17:0]     in_re,
  input  logic signed [17:0]     in_im,
  input  logic [2*STAGES-1:0]    schedule,
  output logic                   out_valid,
  output logic signed [17:0]     out_re,
  output logic signed [17:0]     out_im,
  output logic [$clog2(N)-1:0]   out_index,
  output logic [STAGES-1:0]      overflow
);

  localparam int INDEX_BITS = $clog2(N);
  localparam int POSITION_BITS = INDEX_BITS + 2;
  localparam int SCHEDULE_WIDTH = 2 * STAGES;

  if (N != 64 && N != 2048) begin : g_bad_size
    $error("capraia_fft_core supports N = 64 and N = 2048 only");
  end

  logic [COPIES-1:0] advance_copy;
  logic              advance;
  logic              output_advance;

  assign advance_copy = clk_enable & in_valid;
  assign advance = advance_copy[0];
  assign output_advance = advance_copy[COPIES-1];

  // Sample the schedule with the first element of every frame
  logic [POSITION_BITS-1:0]  input_position;
  logic [SCHEDULE_WIDTH-1:0] schedule_held;
  logic [SCHEDULE_WIDTH-1:0] schedule_frame;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_position <= '0;
      schedule_held <= '0;
    end else if (advance) begin
      input_position <= input_position + 1'b1;
      schedule_held <= schedule_frame;
    end
  end

  assign schedule_frame = (input_position[INDEX_BITS-1:0] == '0) ? schedule : schedule_held;

  // Chain the stages, each counting the position of its output element
  logic signed [17:0]        stage_re [STAGES+1];
  logic signed [17:0]        stage_im [STAGES+1];
  logic [POSITION_BITS-1:0]  stage_position [STAGES+1];
  logic [SCHEDULE_WIDTH-1:0] stage_schedule [STAGES+1];
  logic [3:0]                stage_pending [STAGES];
  logic                      frame_complete;
  logic [1:0]                clear_frame;

  assign stage_re[0] = in_re;
  assign stage_im[0] = in_im;
  assign stage_position[0] = input_position;
  assign stage_schedule[0] = schedule_frame;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage

    localparam int SPAN = capraia_fft_pkg::stage_span(N, s, INVERSE);
    localparam int COPY = (s < COPIES) ? s : COPIES - 1;
    localparam int STAGE_LATENCY = capraia_fft_pkg::stage_input_latency(N, s, INVERSE);
    localparam int TABLE = capraia_fft_pkg::twiddle_index(N, SPAN);
    localparam bit QUARTER = capraia_fft_pkg::quarter_table(SPAN);
    localparam logic [7:0] TABLE_DIGIT = 8'(48 + TABLE);

    // Size the suffix to its own length, because a NUL byte inside the name would end it
    localparam int SUFFIX_BITS = QUARTER ? 96 : 32;
    localparam logic [SUFFIX_BITS-1:0] TABLE_SUFFIX = SUFFIX_BITS'(QUARTER ? 96'("_quarter.mem") : 96'(".mem"));
    localparam TABLE_FILE = {`CAPRAIA_GEN_DIR, "/", TWIDDLE_PREFIX, TABLE_DIGIT, TABLE_SUFFIX};

    if (SPAN == 2) begin : g_radix2
      capraia_fft_radix2_stage #(
        .POINTS        (N),
        .STAGE         (s),
        .LATENCY       (STAGE_LATENCY),
        .SCHEDULE_WIDTH(SCHEDULE_WIDTH)
      ) u_stage (
        .clk         (clk),
        .reset_n     (reset_n),
        .advance     (advance_copy[COPY]),
        .in_position (stage_position[s]),
        .out_position(stage_position[s+1]),
        .schedule_in (stage_schedule[s]),
        .schedule_out(stage_schedule[s+1]),
        .in_re       (stage_re[s]),
        .in_im       (stage_im[s]),
        .out_re      (stage_re[s+1]),
        .out_im      (stage_im[s+1]),
        .clear       (frame_complete),
        .clear_frame (clear_frame),
        .pending     (stage_pending[s])
      );
    end else if (INVERSE) begin : g_dit
      capraia_fft_dit_stage #(
        .POINTS        (N),
        .SPAN          (SPAN),
        .STAGE         (s),
        .LATENCY       (STAGE_LATENCY),
        .INIT_FILE     (TABLE_FILE),
        .SCHEDULE_WIDTH(SCHEDULE_WIDTH)
      ) u_stage (
        .clk         (clk),
        .reset_n     (reset_n),
        .advance     (advance_copy[COPY]),
        .in_position (stage_position[s]),
        .out_position(stage_position[s+1]),
        .schedule_in (stage_schedule[s]),
        .schedule_out(stage_schedule[s+1]),
        .in_re       (stage_re[s]),
        .in_im       (stage_im[s]),
        .out_re      (stage_re[s+1]),
        .out_im      (stage_im[s+1]),
        .clear       (frame_complete),
        .clear_frame (clear_frame),
        .pending     (stage_pending[s])
      );
    end else begin : g_dif
      capraia_fft_dif_stage #(
        .POINTS        (N),
        .SPAN          (SPAN),
        .STAGE         (s),
        .LATENCY       (STAGE_LATENCY),
        .INIT_FILE     (TABLE_FILE),
        .SCHEDULE_WIDTH(SCHEDULE_WIDTH)
      ) u_stage (
        .clk         (clk),
        .reset_n     (reset_n),
        .advance     (advance_copy[COPY]),
        .in_position (stage_position[s]),
        .out_position(stage_position[s+1]),
        .schedule_in (stage_schedule[s]),
        .schedule_out(stage_schedule[s+1]),
        .in_re       (stage_re[s]),
        .in_im       (stage_im[s]),
        .out_re      (stage_re[s+1]),
        .out_im      (stage_im[s+1]),
        .clear       (frame_complete),
        .clear_frame (clear_frame),
        .pending     (stage_pending[s])
      );
    end

  end

  assign out_re = stage_re[STAGES];
  assign out_im = stage_im[STAGES];

  // Track the output element from the last stage's position
  logic [POSITION_BITS-1:0] output_position;
  logic                     output_primed;

  assign output_position = stage_position[STAGES];
  assign out_index = output_position[INDEX_BITS-1:0];

  // Close a frame as its last element enters the output register
  assign frame_complete = output_advance && output_position[INDEX_BITS-1:0] == INDEX_BITS'(N - 2);
  assign clear_frame = output_position[POSITION_BITS-1 -: 2];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      output_primed <= 1'b0;
    else if (output_advance && output_position == '1)
      output_primed <= 1'b1;
  end

  // Report each stage's saturations with the last element of the frame
  logic [STAGES-1:0] frame_overflow;

  always_comb begin
    for (int s = 0; s < STAGES; s++)
      frame_overflow[s] = stage_pending[s][clear_frame];
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      overflow <= '0;
    end else if (clk_enable[COPIES-1]) begin
      out_valid <= output_advance && (output_primed || output_position == '1);
      overflow <= frame_complete ? frame_overflow : '0;
    end
  end

  logic unused;
  assign unused = ^stage_schedule[STAGES];

endmodule
