// Streaming inverse FFT, radix-2^2 decimation in time

`include "capraia_defines.svh"

module capraia_fft_dit_inv #(
  parameter int    N = 2048,
  parameter        TWIDDLE_PREFIX = "corr_twiddle_s",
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

  capraia_fft_core #(
    .N             (N),
    .INVERSE       (1'b1),
    .TWIDDLE_PREFIX(TWIDDLE_PREFIX),
    .COPIES        (COPIES)
  ) u_core (
    .clk       (clk),
    .clk_enable(clk_enable),
    .reset_n   (reset_n),
    .in_valid  (in_valid),
    .in_re     (in_re),
    .in_im     (in_im),
    .schedule  (schedule),
    .out_valid (out_valid),
    .out_re    (out_re),
    .out_im    (out_im),
    .out_index (out_index),
    .overflow  (overflow)
  );

endmodule
