// ECP5 I/O cell models

/* verilator lint_off DECLFILENAME */
// Drive the pad from I while T is low
module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
/* verilator lint_on DECLFILENAME */
