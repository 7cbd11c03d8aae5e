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

  // Read the first quadrant of the table and keep the quadrant for the sample
  logic [27:0] cos_sin;
  logic [1:0]  quadrant;

  capraia_rom #(
    .WIDTH    (28),
    .DEPTH    (256),
    .INIT_FILE({`CAPRAIA_GEN_DIR, "/doppler_nco_quarter.mem"})
  ) u_table (
    .clk         (clk),
    .read_enable (1'b1),
    .read_address(table_address[7:0]),
    .read_data   (cos_sin)
  );

  always_ff @(posedge clk)
    quadrant <= table_address[9:8];

  // Rotate the sample by -j per quadrant instead of the table, which is exact.
  // The sample widens to 5 bits because -(-8) is 8.
  logic signed [4:0] snap_re;
  logic signed [4:0] snap_im;
  logic              negate_re;
  logic              negate_im;
  logic [4:0]        inverted_re;
  logic [4:0]        inverted_im;

  // Zero the sample outside a searched frame
  assign snap_re = sample_active ? 5'(signed'(snap_read_data[7:4])) : 5'sd0;
  assign snap_im = sample_active ? 5'(signed'(snap_read_data[3:0])) : 5'sd0;

  assign negate_re = quadrant[1];
  assign negate_im = quadrant[1] ^ quadrant[0];
  assign inverted_re = (quadrant[0] ? snap_im : snap_re) ^ {5{negate_re}};
  assign inverted_im = (quadrant[0] ? snap_re : snap_im) ^ {5{negate_im}};

  // Register operands and their sums for three products
  logic signed [4:0]  sample_re;
  logic signed [4:0]  sample_im;
  logic signed [5:0]  sample_sum;
  logic signed [13:0] dcos;
  logic signed [14:0] cos_minus_sin;
  logic signed [14:0] cos_plus_sin;
  logic signed [4:0]  rotated_re;
  logic signed [4:0]  rotated_im;

  assign rotated_re = inverted_re + 5'(negate_re);
  assign rotated_im = inverted_im + 5'(negate_im);

  always_ff @(posedge clk) begin
    sample_re <= rotated_re;
    sample_im <= rotated_im;
    sample_sum <= 6'(rotated_re) + 6'(rotated_im);
    dcos <= cos_sin[27:14];
    cos_minus_sin <= 15'(signed'(cos_sin[27:14])) - 15'(signed'(cos_sin[13:0]));
    cos_plus_sin <= 15'(signed'(cos_sin[27:14])) + 15'(signed'(cos_sin[13:0]));
  end

  // Multiply, then combine as (re + j im)(cos - j sin). The sums are exact
  // modulo 2^18, the width of the results.
  logic signed [17:0] cos_by_sum;
  logic signed [17:0] im_by_difference;
  logic signed [17:0] re_by_sum;

  always_ff @(posedge clk) begin
    cos_by_sum <= 18'(sample_sum * dcos);
    im_by_difference <= 18'(sample_im * cos_minus_sin);
    re_by_sum <= 18'(sample_re * cos_plus_sin);
  end

  always_ff @(posedge clk) begin
    mix_re <= cos_by_sum - im_by_difference;
    mix_im <= cos_by_sum - re_by_sum;
  end

endmodule
