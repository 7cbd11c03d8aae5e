// Engine clock PLL

module capraia_pll_engine (
  input  logic clk_ref,
  output logic clk_engine,
  output logic locked
);

  // Set by hand: VCO 540 MHz with feedback on CLKOP at 270 MHz, and
  // CLKOS = VCO / 10 = 54 MHz exactly (ecppll's own search gives 53.33 MHz)
  logic clk_feedback;

  (* FREQUENCY_PIN_CLKI = "10" *)
  (* FREQUENCY_PIN_CLKOP = "270" *)
  (* FREQUENCY_PIN_CLKOS = "54" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (27),
    .FEEDBK_PATH  ("CLKOP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (2),
    .CLKOP_CPHASE (1),
    .CLKOP_FPHASE (0),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_DIV    (10),
    .CLKOS_CPHASE (9),
    .CLKOS_FPHASE (0)
  ) u_pll (
    .CLKI         (clk_ref),
    .CLKFB        (clk_feedback),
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
    .CLKOP        (clk_feedback),
    .CLKOS        (clk_engine),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

endmodule
