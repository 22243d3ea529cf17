// the pad of a bidirectional pin is instantiated so that the bus enable
// flip-flop drives its T input directly, and a few flip-flops are
// instantiated to keep them apart. yosys's cell library has no declaration
// for either, so synthesis reads these and simulation the models in the
// testbench folder
`ifdef SYNTHESIS
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire  B,
  input  logic I,
  input  logic T,
  output logic O
);
endmodule

module TRELLIS_FF #(
  parameter GSR    = "ENABLED",
  parameter CEMUX  = "1",
  parameter CLKMUX = "CLK",
  parameter LSRMUX = "LSR",
  parameter SRMODE = "LSR_OVER_CE",
  parameter REGSET = "RESET"
) (
  input  logic CLK,
  input  logic LSR,
  input  logic CE,
  input  logic DI,
  input  logic M,
  output logic Q
);
endmodule
`endif
