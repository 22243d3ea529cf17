// one DP16KD at 512 x 36 with its ports on two clocks. a write fills the
// 18-bit halves of a word picked by its mask, through the byte enables, and a
// read leaves through the output register two edges after its address
module capture_ram (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [1:0]  write_mask,
  input  logic [8:0]  write_address,
  input  logic [35:0] write_data,

  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [35:0] read_data
);

  logic [13:0] address_a, address_b;
  logic [17:0] out_a, out_b;

  logic [17:0] low, high;

  assign address_a = {write_address, 1'b0, {2{write_mask[1]}}, {2{write_mask[0]}}};
  assign low       = write_data[17:0];
  assign high      = write_data[35:18];
  assign address_b = {read_address, 5'b00000};
  assign read_data = {out_b, out_a};

  DP16KD #(
    .DATA_WIDTH_A(36), .DATA_WIDTH_B(36),
    .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
    .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
    .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
    .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
    .CLKAMUX("CLKA"), .CLKBMUX("CLKB"),
    .GSR("DISABLED")
  ) u_ram (
    .DIA17(low[17]), .DIA16(low[16]), .DIA15(low[15]), .DIA14(low[14]),
    .DIA13(low[13]), .DIA12(low[12]), .DIA11(low[11]), .DIA10(low[10]),
    .DIA9(low[9]), .DIA8(low[8]), .DIA7(low[7]), .DIA6(low[6]),
    .DIA5(low[5]), .DIA4(low[4]), .DIA3(low[3]), .DIA2(low[2]),
    .DIA1(low[1]), .DIA0(low[0]),
    .DIB17(high[17]), .DIB16(high[16]), .DIB15(high[15]), .DIB14(high[14]),
    .DIB13(high[13]), .DIB12(high[12]), .DIB11(high[11]), .DIB10(high[10]),
    .DIB9(high[9]), .DIB8(high[8]), .DIB7(high[7]), .DIB6(high[6]),
    .DIB5(high[5]), .DIB4(high[4]), .DIB3(high[3]), .DIB2(high[2]),
    .DIB1(high[1]), .DIB0(high[0]),
    .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]), .ADA10(address_a[10]),
    .ADA9(address_a[9]), .ADA8(address_a[8]), .ADA7(address_a[7]), .ADA6(address_a[6]),
    .ADA5(address_a[5]), .ADA4(address_a[4]), .ADA3(address_a[3]), .ADA2(address_a[2]),
    .ADA1(address_a[1]), .ADA0(address_a[0]),
    .DOA17(out_a[17]), .DOA16(out_a[16]), .DOA15(out_a[15]), .DOA14(out_a[14]), .DOA13(out_a[13]),
    .DOA12(out_a[12]), .DOA11(out_a[11]), .DOA10(out_a[10]), .DOA9(out_a[9]), .DOA8(out_a[8]),
    .DOA7(out_a[7]), .DOA6(out_a[6]), .DOA5(out_a[5]), .DOA4(out_a[4]), .DOA3(out_a[3]),
    .DOA2(out_a[2]), .DOA1(out_a[1]), .DOA0(out_a[0]),
    .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]),
    .ADB9(address_b[9]), .ADB8(address_b[8]), .ADB7(address_b[7]), .ADB6(address_b[6]),
    .ADB5(address_b[5]), .ADB4(address_b[4]), .ADB3(address_b[3]), .ADB2(address_b[2]),
    .ADB1(address_b[1]), .ADB0(address_b[0]),
    .DOB17(out_b[17]), .DOB16(out_b[16]), .DOB15(out_b[15]), .DOB14(out_b[14]), .DOB13(out_b[13]),
    .DOB12(out_b[12]), .DOB11(out_b[11]), .DOB10(out_b[10]), .DOB9(out_b[9]), .DOB8(out_b[8]),
    .DOB7(out_b[7]), .DOB6(out_b[6]), .DOB5(out_b[5]), .DOB4(out_b[4]), .DOB3(out_b[3]),
    .DOB2(out_b[2]), .DOB1(out_b[1]), .DOB0(out_b[0]),
    .CLKA(write_clk), .CEA(write_enable), .WEA(write_enable), .OCEA(1'b1), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .CLKB(read_clk), .CEB(read_enable), .WEB(1'b0), .OCEB(1'b1), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0)
  );

endmodule
