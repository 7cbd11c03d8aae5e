// SDRAM pins held idle

module capraia_sdram_stub (
  input  logic        clk_sdram_shifted,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  inout  wire  [31:0] sdram_dq,
  output logic [3:0]  sdram_dqm
);

  // Forward the shifted clock through an output DDR register
  ODDRX1F u_clock (
    .SCLK (clk_sdram_shifted),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (sdram_clk)
  );

  // Keep the device deselected with its clock disabled
  assign sdram_cke = 1'b0;
  assign sdram_cs_n = 1'b1;
  assign sdram_ras_n = 1'b1;
  assign sdram_cas_n = 1'b1;
  assign sdram_we_n = 1'b1;
  assign sdram_ba = '0;
  assign sdram_a = '0;
  assign sdram_dqm = '1;
  // DQ stays undriven, so its pins are inputs only

endmodule
