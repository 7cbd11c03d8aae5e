// ECP5 cell models for the netlist simulation

/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */

// Block RAM. The 18,432 bits are held as 1,024 rows of 18. A narrower port
// addresses the row with ADx13 to ADx4 and a part of it with the lower
// address bits, skipping the ninth bit of each byte below 9 bits, which is
// the layout of the INIT that Yosys gives the block. A 36-bit port uses two
// rows, the low half on the A pins and the high half on the B pins, as the
// Yosys pseudo dual-port mapping does. A read of the word that the other port
// writes in the same cycle returns old or new data in the order the simulator
// runs the two ports.
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter INITVAL_00 = 320'h0;
  parameter INITVAL_01 = 320'h0;
  parameter INITVAL_02 = 320'h0;
  parameter INITVAL_03 = 320'h0;
  parameter INITVAL_04 = 320'h0;
  parameter INITVAL_05 = 320'h0;
  parameter INITVAL_06 = 320'h0;
  parameter INITVAL_07 = 320'h0;
  parameter INITVAL_08 = 320'h0;
  parameter INITVAL_09 = 320'h0;
  parameter INITVAL_0A = 320'h0;
  parameter INITVAL_0B = 320'h0;
  parameter INITVAL_0C = 320'h0;
  parameter INITVAL_0D = 320'h0;
  parameter INITVAL_0E = 320'h0;
  parameter INITVAL_0F = 320'h0;
  parameter INITVAL_10 = 320'h0;
  parameter INITVAL_11 = 320'h0;
  parameter INITVAL_12 = 320'h0;
  parameter INITVAL_13 = 320'h0;
  parameter INITVAL_14 = 320'h0;
  parameter INITVAL_15 = 320'h0;
  parameter INITVAL_16 = 320'h0;
  parameter INITVAL_17 = 320'h0;
  parameter INITVAL_18 = 320'h0;
  parameter INITVAL_19 = 320'h0;
  parameter INITVAL_1A = 320'h0;
  parameter INITVAL_1B = 320'h0;
  parameter INITVAL_1C = 320'h0;
  parameter INITVAL_1D = 320'h0;
  parameter INITVAL_1E = 320'h0;
  parameter INITVAL_1F = 320'h0;
  parameter INITVAL_20 = 320'h0;
  parameter INITVAL_21 = 320'h0;
  parameter INITVAL_22 = 320'h0;
  parameter INITVAL_23 = 320'h0;
  parameter INITVAL_24 = 320'h0;
  parameter INITVAL_25 = 320'h0;
  parameter INITVAL_26 = 320'h0;
  parameter INITVAL_27 = 320'h0;
  parameter INITVAL_28 = 320'h0;
  parameter INITVAL_29 = 320'h0;
  parameter INITVAL_2A = 320'h0;
  parameter INITVAL_2B = 320'h0;
  parameter INITVAL_2C = 320'h0;
  parameter INITVAL_2D = 320'h0;
  parameter INITVAL_2E = 320'h0;
  parameter INITVAL_2F = 320'h0;
  parameter INITVAL_30 = 320'h0;
  parameter INITVAL_31 = 320'h0;
  parameter INITVAL_32 = 320'h0;
  parameter INITVAL_33 = 320'h0;
  parameter INITVAL_34 = 320'h0;
  parameter INITVAL_35 = 320'h0;
  parameter INITVAL_36 = 320'h0;
  parameter INITVAL_37 = 320'h0;
  parameter INITVAL_38 = 320'h0;
  parameter INITVAL_39 = 320'h0;
  parameter INITVAL_3A = 320'h0;
  parameter INITVAL_3B = 320'h0;
  parameter INITVAL_3C = 320'h0;
  parameter INITVAL_3D = 320'h0;
  parameter INITVAL_3E = 320'h0;
  parameter INITVAL_3F = 320'h0;

  localparam logic [20479:0] INIT_ALL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire        clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire        select_a = {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
  wire        select_b = {CSB2, CSB1, CSB0} == decode(CSDECODE_B);

  logic [17:0] rows [1024];
  logic [35:0] read_a;
  logic [35:0] read_b;

  // Chip-select code from its "0bXXX" string
  function automatic logic [2:0] decode(input logic [39:0] text);
    return {text[16], text[8], text[0]};
  endfunction

  // Stop on a mode that this model does not cover
  initial begin
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD %m: output registers (REGMODE) are not modelled");
    if (!(CLKAMUX == "CLKA" || CLKAMUX == "INV") || !(CLKBMUX == "CLKB" || CLKBMUX == "INV"))
      $fatal(1, "DP16KD %m: clock multiplexer setting not modelled");
    if (DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36)
      $fatal(1, "DP16KD %m: a 36-bit read port needs the 36-bit write port");
    for (int row = 0; row < 1024; row++)
      rows[row] = INIT_ALL[row * 20 +: 18];
    read_a = '0;
    read_b = '0;
  end

  // Bit offset of a narrow word inside its row
  function automatic int offset(input logic [13:0] address, input int width);
    case (width)
      9:       return address[3] * 9;
      4:       return address[3] * 9 + address[2] * 4;
      2:       return address[3] * 9 + address[2:1] * 2;
      1:       return address[3] * 9 + address[2:0];
      default: return 0;
    endcase
  endfunction

  function automatic logic [35:0] read_word(input logic [13:0] address, input int width);
    logic [35:0] word = '0;
    if (width == 36)
      word = {rows[{address[13:5], 1'b1}], rows[{address[13:5], 1'b0}]};
    else if (width == 18)
      word[17:0] = rows[address[13:4]];
    else
      for (int k = 0; k < width; k++)
        word[k] = rows[address[13:4]][offset(address, width) + k];
    return word;
  endfunction

  // Write with the byte enables of the 18- and 36-bit modes on the lowest address bits
  task automatic write_word(input logic [13:0] address, input int width, input logic [35:0] data);
    if (width == 36) begin
      for (int k = 0; k < 4; k++)
        if (address[k])
          if (k < 2)
            rows[{address[13:5], 1'b0}][9 * k +: 9] = data[9 * k +: 9];
          else
            rows[{address[13:5], 1'b1}][9 * (k - 2) +: 9] = data[9 * k +: 9];
    end else if (width == 18) begin
      for (int k = 0; k < 2; k++)
        if (address[k])
          rows[address[13:4]][9 * k +: 9] = data[9 * k +: 9];
    end else begin
      for (int k = 0; k < width; k++)
        rows[address[13:4]][offset(address, width) + k] = data[k];
    end
  endtask

  // Port A
  task automatic access_a();
    if (CEA && select_a) begin
      if (WEA) begin
        if (WRITEMODE_A == "READBEFOREWRITE")
          read_a <= read_word(address_a, DATA_WIDTH_A);
        write_word(address_a, DATA_WIDTH_A, {data_in_b, data_in_a});
        if (WRITEMODE_A == "WRITETHROUGH")
          read_a <= read_word(address_a, DATA_WIDTH_A);
      end else begin
        read_a <= read_word(address_a, DATA_WIDTH_A);
      end
    end
  endtask

  // Port B
  task automatic access_b();
    if (CEB && select_b) begin
      if (WEB) begin
        if (WRITEMODE_B == "READBEFOREWRITE")
          read_b <= read_word(address_b, DATA_WIDTH_B);
        write_word(address_b, DATA_WIDTH_B, {18'd0, data_in_b});
        if (WRITEMODE_B == "WRITETHROUGH")
          read_b <= read_word(address_b, DATA_WIDTH_B);
      end else begin
        read_b <= read_word(address_b, DATA_WIDTH_B);
      end
    end
  endtask

  // Clear the output register on reset. A synchronous reset also blocks the write of its cycle.
  if (RESETMODE == "ASYNC") begin : g_async
    always @(posedge clock_a or posedge RSTA)
      if (RSTA)
        read_a <= '0;
      else
        access_a();

    always @(posedge clock_b or posedge RSTB)
      if (RSTB)
        read_b <= '0;
      else
        access_b();
  end else begin : g_sync
    always @(posedge clock_a)
      if (RSTA)
        read_a <= '0;
      else
        access_a();

    always @(posedge clock_b)
      if (RSTB)
        read_b <= '0;
      else
        access_b();
  end

  // Drive a 36-bit read on both sets of pins
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = DATA_WIDTH_B == 36 ? read_b[17:0] : read_a[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = DATA_WIDTH_B == 36 ? read_b[35:18] : read_b[17:0];

endmodule

// Multiplier as Yosys maps it, with every register bypassed
module MULT18X18D (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);
  parameter REG_INPUTA_CLK = "NONE";
  parameter REG_INPUTA_CE = "CE0";
  parameter REG_INPUTA_RST = "RST0";
  parameter REG_INPUTB_CLK = "NONE";
  parameter REG_INPUTB_CE = "CE0";
  parameter REG_INPUTB_RST = "RST0";
  parameter REG_INPUTC_CLK = "NONE";
  parameter REG_INPUTC_CE = "CE0";
  parameter REG_INPUTC_RST = "RST0";
  parameter REG_PIPELINE_CLK = "NONE";
  parameter REG_PIPELINE_CE = "CE0";
  parameter REG_PIPELINE_RST = "RST0";
  parameter REG_OUTPUT_CLK = "NONE";
  parameter REG_OUTPUT_CE = "CE0";
  parameter REG_OUTPUT_RST = "RST0";
  parameter CLK0_DIV = "ENABLED";
  parameter CLK1_DIV = "ENABLED";
  parameter CLK2_DIV = "ENABLED";
  parameter CLK3_DIV = "ENABLED";
  parameter HIGHSPEED_CLK = "NONE";
  parameter GSR = "ENABLED";
  parameter CAS_MATCH_REG = "FALSE";
  parameter SOURCEB_MODE = "B_SHIFT";
  parameter MULT_BYPASS = "DISABLED";
  parameter RESETMODE = "SYNC";

  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire signed [36:0] a_extended = {{19{SIGNEDA & a[17]}}, a};
  wire signed [36:0] b_extended = {{19{SIGNEDB & b[17]}}, b};
  wire signed [73:0] product = a_extended * b_extended;

  // Stop on registers or a shifted source, which Yosys never sets
  initial begin
    if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_INPUTC_CLK != "NONE" ||
        REG_PIPELINE_CLK != "NONE" || REG_OUTPUT_CLK != "NONE" || MULT_BYPASS != "DISABLED")
      $fatal(1, "MULT18X18D %m: registered or bypass mode not modelled");
  end

  always @(SOURCEA or SOURCEB)
    if (SOURCEA !== 1'b0 || SOURCEB !== 1'b0)
      $fatal(1, "MULT18X18D %m: shift-chain sources not modelled");

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product[35:0];
  assign SIGNEDP = SIGNEDA | SIGNEDB;

endmodule

// I/O buffer as in the Yosys model, but without its test of T against z. The
// test makes T a tristate in top-level IO, which this version of Verilator
// rejects. A floating T reads as 0 in two-state simulation, as in the Yosys
// model.
module TRELLIS_IO (
  inout  B,
  input  I,
  input  T,
  output O
);
  parameter DIR = "INPUT";

  if (DIR == "INPUT") begin : g_input
    assign B = 1'bz;
    assign O = B;
  end else if (DIR == "OUTPUT") begin : g_output
    assign B = T ? 1'bz : I;
    assign O = 1'b0;
  end else if (DIR == "BIDIR") begin : g_bidir
    assign B = T ? 1'bz : I;
    assign O = B;
  end else begin : g_unknown
    initial $fatal(1, "TRELLIS_IO %m: unknown DIR %s", DIR);
  end

endmodule

/* verilator lint_on DECLFILENAME */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on WIDTHTRUNC */
