// ECP5 I/O cells that the Yosys cell library does not declare

(* blackbox *)
module BB (
  input  I,
  input  T,
  output O,
  inout  B
);
endmodule
