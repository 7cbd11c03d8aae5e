// SDRAM clock PLL

module capraia_pll_sdram (
  input  logic clk_ref,
  output logic clk_sdram,
  output logic clk_sdram_shifted,
  output logic locked
);

  // VCO 600 MHz, CLKOP = CLKOS = 100 MHz. CLKOS is three VCO cycles
  // (180 degrees) later and clocks the SDRAM clock pin.
  (* FREQUENCY_PIN_CLKI = "10" *)
  (* FREQUENCY_PIN_CLKOP = "100" *)
  (* FREQUENCY_PIN_CLKOS = "100" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (10),
    .FEEDBK_PATH  ("CLKOP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (6),
    .CLKOP_CPHASE (5),
    .CLKOP_FPHASE (0),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_DIV    (6),
    .CLKOS_CPHASE (8),
    .CLKOS_FPHASE (0)
  ) u_pll (
    .CLKI         (clk_ref),
    .CLKFB        (clk_sdram),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_sdram),
    .CLKOS        (clk_sdram_shifted),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

endmodule
