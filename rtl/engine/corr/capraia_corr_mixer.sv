// Doppler NCO table and mixer

`include "capraia_defines.svh"

module capraia_corr_mixer #(
  parameter int SNAP_READ_LATENCY = 4
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               request_active,
  input  logic [9:0]         request_index,
  input  logic [7:0]         snap_read_data,
  output logic signed [17:0] mix_re,
  output logic signed [17:0] mix_im
);

  // Align the table address and the active flag with the returning sample
  logic [9:0] table_address;
  logic       sample_active;

  if (SNAP_READ_LATENCY < 1) begin : g_bad_latency
    $error("capraia_corr_mixer needs SNAP_READ_LATENCY >= 1");
  end

  if (SNAP_READ_LATENCY == 1) begin : g_direct
    assign table_address = request_index;
  end else begin : g_address_delay
    logic [9:0] address_taps [SNAP_READ_LATENCY-1];
    always_ff @(posedge clk) begin
      address_taps[0] <= request_index;
      for (int i = 1; i < SNAP_READ_LATENCY - 1; i++)
        address_taps[i] <= address_taps[i-1];
    end
    assign table_address = address_taps[SNAP_READ_LATENCY-2];
  end

  logic [SNAP_READ_LATENCY-1:0] active_taps;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      active_taps <= '0;
    else
      active_taps <= SNAP_READ_LATENCY'({active_taps, request_active});
  end

  assign sample_active = active_taps[SNAP_READ_LATENCY-1];

  logic [27:0] cos_sin;

  capraia_rom #(
    .WIDTH    (28),
    .DEPTH    (1024),
    .INIT_FILE({`CAPRAIA_GEN_DIR, "/doppler_nco.mem"})
  ) u_table (
    .clk         (clk),
    .read_enable (1'b1),
    .read_address(table_address),
    .read_data   (cos_sin)
  );

  // Register operands, zero outside a searched frame
  logic signed [3:0]  sample_re;
  logic signed [3:0]  sample_im;
  logic signed [13:0] dcos;
  logic signed [13:0] dsin;

  always_ff @(posedge clk) begin
    sample_re <= sample_active ? snap_read_data[7:4] : 4'sd0;
    sample_im <= sample_active ? snap_read_data[3:0] : 4'sd0;
    dcos <= cos_sin[27:14];
    dsin <= cos_sin[13:0];
  end

  // Multiply, then combine exactly
  logic signed [17:0] product_rc;
  logic signed [17:0] product_is;
  logic signed [17:0] product_ic;
  logic signed [17:0] product_rs;

  always_ff @(posedge clk) begin
    product_rc <= sample_re * dcos;
    product_is <= sample_im * dsin;
    product_ic <= sample_im * dcos;
    product_rs <= sample_re * dsin;
  end

  always_ff @(posedge clk) begin
    mix_re <= product_rc + product_is;
    mix_im <= product_ic - product_rs;
  end

endmodule
