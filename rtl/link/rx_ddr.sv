module rx_ddr (
  input  logic       eclk,
  input  logic       sclk,
  input  logic       gear_rst,
  input  logic [1:0] pad,
  output logic [3:0] pair0_bits,
  output logic [3:0] pair1_bits
);

  logic [3:0] gear0;
  logic [3:0] gear1;
  logic [7:0] capture;

  // q0 holds the earliest bit of the four
  IDDRX2F u_pair0 (
    .D(pad[0]), .SCLK(sclk), .ECLK(eclk), .RST(gear_rst), .ALIGNWD(1'b0),
    .Q0(gear0[0]), .Q1(gear0[1]), .Q2(gear0[2]), .Q3(gear0[3])
  );

  IDDRX2F u_pair1 (
    .D(pad[1]), .SCLK(sclk), .ECLK(eclk), .RST(gear_rst), .ALIGNWD(1'b0),
    .Q0(gear1[0]), .Q1(gear1[1]), .Q2(gear1[2]), .Q3(gear1[3])
  );

  // the floorplan keeps these beside the pins, so the long wire to the link
  // logic runs from one flop to another
  always_ff @(posedge sclk)
    capture <= {gear1, gear0};

  assign pair0_bits = capture[3:0];
  assign pair1_bits = capture[7:4];

endmodule
