`timescale 1ps/1ps
// D0 leaves at the SCLK rising edge after the one that took it and D1 at
// the falling edge that follows
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic [1:0] held    = '0;
  logic       second  = '0;

  always @(posedge SCLK or posedge RST)
    if (RST) held <= '0;
    else     held <= {D1, D0};

  always @(posedge SCLK or posedge RST)
    if (RST) second <= 1'b0;
    else     second <= held[1];

  always @(posedge SCLK or negedge SCLK or posedge RST)
    if (RST)       Q <= 1'b0;
    else if (SCLK) Q <= held[0];
    else           Q <= second;

endmodule
