// FT232H pin registers

module capraia_usb_io (
  input  logic       clk_usb,
  input  logic       usb_reset_n,

  inout  wire  [7:0] usb_data,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output wire        usb_rd_n,
  output wire        usb_wr_n,
  output wire        usb_oe_n,
  output wire        usb_siwu_n,

  output logic [7:0] data_in,
  output logic       rxf_n_in,
  output logic       txe_n_in,
  input  logic [7:0] data_out,
  input  logic       drive,
  input  logic       rd_n,
  input  logic       wr_n,
  input  logic       oe_n,
  input  logic       siwu_n
);

  // Delay every FT232H output into an IO register. The FT232H can change
  // them about 1 ns after CLKOUT, earlier than CLKOUT reaches the register
  // through the clock tree, and the zero-hold delay removes that hold
  // requirement. Only the rising-edge half of each IDDRX1F is used.
  logic [9:0] pins;
  logic [9:0] delayed;
  logic [9:0] captured;
  logic [9:0] unused_falling;

  assign pins = {usb_txe_n, usb_rxf_n, usb_data};

  for (genvar index = 0; index < 10; index++) begin : g_input
    DELAYG #(
      .DEL_MODE  ("SCLK_ZEROHOLD"),
      .DEL_VALUE (0)
    ) u_delay (
      .A (pins[index]),
      .Z (delayed[index])
    );

    IDDRX1F u_register (
      .D    (delayed[index]),
      .SCLK (clk_usb),
      .RST  (1'b0),
      .Q0   (captured[index]),
      .Q1   (unused_falling[index])
    );
  end

  assign data_in = captured[7:0];
  assign rxf_n_in = captured[8];
  assign txe_n_in = captured[9];

  // Register every output in its IO cell. The output registers start at 0,
  // which would assert the active-low strobes, so the pins stay off (and
  // pulled up) until the first clock edge after the reset has loaded them.
  logic [11:0] outputs;
  logic [11:0] registered;
  logic        strobes_on;
  logic        drive_pins;

  assign outputs = {siwu_n, oe_n, wr_n, rd_n, data_out};

  for (genvar index = 0; index < 12; index++) begin : g_output
    ODDRX1F u_register (
      .SCLK (clk_usb),
      .RST  (1'b0),
      .D0   (outputs[index]),
      .D1   (outputs[index]),
      .Q    (registered[index])
    );
  end

  // Enable DATA one cycle late to line up with its IO register
  always_ff @(posedge clk_usb or negedge usb_reset_n) begin
    if (!usb_reset_n) begin
      strobes_on <= 1'b0;
      drive_pins <= 1'b0;
    end else begin
      strobes_on <= 1'b1;
      drive_pins <= drive;
    end
  end

  assign usb_data = drive_pins ? registered[7:0] : 8'hzz;
  assign usb_rd_n = strobes_on ? registered[8] : 1'bz;
  assign usb_wr_n = strobes_on ? registered[9] : 1'bz;
  assign usb_oe_n = strobes_on ? registered[10] : 1'bz;
  assign usb_siwu_n = strobes_on ? registered[11] : 1'bz;

endmodule
