`timescale 1ps/1ps
/* verilator lint_off UNUSEDPARAM */
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire  B,
  input  logic I,
  input  logic T,
  output logic O
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
