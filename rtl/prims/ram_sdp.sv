// A '0 as wide as a whole memory is longer than Verilator's replication limit, which is
// harmless. Verilator also inlines the wrapper into its user and then takes the names inside the
// functions below for hiding the user's signals.
/* verilator lint_off WIDTHCONCAT */
/* verilator lint_off VARHIDDEN */
module ram_sdp #(
  parameter int                     WIDTH  = 36,
  parameter int                     DEPTH  = 512,
  parameter logic [WIDTH*DEPTH-1:0] INIT   = '0,
  parameter bit                     OUTREG = 1,
  localparam int                    AW     = $clog2(DEPTH)
) (
  input  logic             clk,

  input  logic             write_enable,
  input  logic [AW-1:0]    write_address,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_enable,
  input  logic [AW-1:0]    read_address,
  input  logic             output_enable,
  output logic [WIDTH-1:0] read_data
);

  // Each DP16KD is used at 512x36, 1024x18 or 2048x9, whichever needs the fewest blocks and,
  // among those, the fewest rows. The 1, 2 and 4-bit shapes lose the parity bits and are not
  // offered.
  function automatic int blocks(input int port);
    return ((DEPTH + 18432 / port - 1) / (18432 / port)) * ((WIDTH + port - 1) / port);
  endfunction

  function automatic int rows(input int port);
    return (DEPTH + 18432 / port - 1) / (18432 / port);
  endfunction

  function automatic int best_port();
    int port;
    port = 36;
    for (int candidate = 18; candidate >= 9; candidate /= 2)
      if (blocks(candidate) < blocks(port) || (blocks(candidate) == blocks(port) && rows(candidate) < rows(port)))
        port = candidate;
    return port;
  endfunction

  localparam int PORT       = best_port();
  localparam int TILE_DEPTH = 18432 / PORT;
  localparam int TILE_AW    = $clog2(TILE_DEPTH);
  localparam int ROWS       = rows(PORT);
  localparam int COLUMNS    = (WIDTH + PORT - 1) / PORT;
  localparam int ROW_AW     = ROWS > 1 ? $clog2(ROWS) : 1;

  // left untyped, because Icarus takes no string localparam from a conditional
  localparam REGMODE = OUTREG ? "OUTREG" : "NOREG";

  // Initial contents of one tile, as sixty-four INITVAL words of sixteen 18-bit units in 20-bit
  // fields. A 36-bit word fills two units, low half first, and a 9-bit word half a unit.
  function automatic logic [35:0] tile_word(input int row, input int column, input int index);
    logic [COLUMNS*PORT-1:0] word;
    int address;
    address = row * TILE_DEPTH + index;
    if (address >= DEPTH) return '0;
    word = (COLUMNS*PORT)'(INIT[address * WIDTH +: WIDTH]);
    return 36'(word[column * PORT +: PORT]);
  endfunction

  function automatic logic [20479:0] tile_init(input int row, input int column);
    logic [20479:0] image;
    logic [17:0]    unit;
    image = '0;
    if (!(|INIT)) return image;
    for (int group = 0; group < 64; group++)
      for (int field = 0; field < 16; field++) begin
        case (PORT)
          36:      unit = 18'(tile_word(row, column, 8 * group + field / 2) >> (18 * (field % 2)));
          18:      unit = 18'(tile_word(row, column, 16 * group + field));
          default: unit = {9'(tile_word(row, column, 32 * group + 2 * field + 1)),
                           9'(tile_word(row, column, 32 * group + 2 * field))};
        endcase
        image[320 * group + 20 * field +: 18] = unit;
      end
    return image;
  endfunction

  // address split and read row
  logic [TILE_AW-1:0] write_word, read_word;
  logic [ROW_AW-1:0]  write_row, read_row, read_row_q, read_row_qq;

  if (ROWS > 1) begin : g_rows
    assign write_word = write_address[TILE_AW-1:0];
    assign read_word  = read_address[TILE_AW-1:0];
    assign write_row  = ROW_AW'(write_address[AW-1:TILE_AW]);
    assign read_row   = ROW_AW'(read_address[AW-1:TILE_AW]);
  end else begin : g_row
    assign write_word = TILE_AW'(write_address);
    assign read_word  = TILE_AW'(read_address);
    assign write_row  = '0;
    assign read_row   = '0;
  end

`ifndef SYNTHESIS
  // the device returns undefined data for a read of the word being written
  always @(posedge clk)
    if (write_enable && read_enable && write_address == read_address)
      $error("%m: address %0d read and written in one cycle", read_address);
`endif

  // the row of the word in each read stage picks the tile outputs
  always_ff @(posedge clk) begin
    if (read_enable) read_row_q <= read_row;
    if (output_enable) read_row_qq <= read_row_q;
  end

  logic [COLUMNS*PORT-1:0] write_wide;
  logic [COLUMNS*PORT-1:0] row_data [ROWS];

  assign write_wide = (COLUMNS*PORT)'(write_data);
  assign read_data  = WIDTH'(row_data[OUTREG ? read_row_qq : read_row_q]);

  for (genvar r = 0; r < ROWS; r++) begin : g_row_tiles
    for (genvar c = 0; c < COLUMNS; c++) begin : g_tile
      localparam logic [20479:0] TILE_INIT = tile_init(r, c);

      logic        write_tile, read_tile;
      logic [35:0] data;
      logic [17:0] data_a, data_b, out_a, out_b;
      logic [13:0] address_a, address_b;

      assign write_tile = write_enable && write_row == ROW_AW'(r);
      assign read_tile  = read_enable && read_row == ROW_AW'(r);
      assign data       = 36'(write_wide[c * PORT +: PORT]);

      // A writes and B reads. At 36 bits A takes the word on both data buses, with its four
      // byte enables on ADA[3:0], and B gives it back on {DOB, DOA}; at 18 bits the two byte
      // enables sit on ADA[1:0].
      assign data_a    = data[17:0];
      assign data_b    = PORT == 36 ? data[35:18] : '0;
      assign address_a = PORT == 36 ? {9'(write_word), 5'b01111}
                       : PORT == 18 ? {10'(write_word), 4'b0011} : {11'(write_word), 3'b000};
      assign address_b = 14'(read_word) << (14 - TILE_AW);
      assign row_data[r][c * PORT +: PORT] = PORT'(PORT == 36 ? {out_b, out_a} : {18'd0, out_b});

      DP16KD #(
        .DATA_WIDTH_A(PORT), .DATA_WIDTH_B(PORT),
        .REGMODE_A(PORT == 36 ? REGMODE : "NOREG"), .REGMODE_B(REGMODE),
        .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
        .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
        .CLKAMUX("CLKA"), .CLKBMUX("CLKB"),
        .GSR("DISABLED"),
        .INITVAL_00(TILE_INIT[0 * 320 +: 320]), .INITVAL_01(TILE_INIT[1 * 320 +: 320]), .INITVAL_02(TILE_INIT[2 * 320 +: 320]),
        .INITVAL_03(TILE_INIT[3 * 320 +: 320]), .INITVAL_04(TILE_INIT[4 * 320 +: 320]), .INITVAL_05(TILE_INIT[5 * 320 +: 320]),
        .INITVAL_06(TILE_INIT[6 * 320 +: 320]), .INITVAL_07(TILE_INIT[7 * 320 +: 320]), .INITVAL_08(TILE_INIT[8 * 320 +: 320]),
        .INITVAL_09(TILE_INIT[9 * 320 +: 320]), .INITVAL_0A(TILE_INIT[10 * 320 +: 320]), .INITVAL_0B(TILE_INIT[11 * 320 +: 320]),
        .INITVAL_0C(TILE_INIT[12 * 320 +: 320]), .INITVAL_0D(TILE_INIT[13 * 320 +: 320]), .INITVAL_0E(TILE_INIT[14 * 320 +: 320]),
        .INITVAL_0F(TILE_INIT[15 * 320 +: 320]), .INITVAL_10(TILE_INIT[16 * 320 +: 320]), .INITVAL_11(TILE_INIT[17 * 320 +: 320]),
        .INITVAL_12(TILE_INIT[18 * 320 +: 320]), .INITVAL_13(TILE_INIT[19 * 320 +: 320]), .INITVAL_14(TILE_INIT[20 * 320 +: 320]),
        .INITVAL_15(TILE_INIT[21 * 320 +: 320]), .INITVAL_16(TILE_INIT[22 * 320 +: 320]), .INITVAL_17(TILE_INIT[23 * 320 +: 320]),
        .INITVAL_18(TILE_INIT[24 * 320 +: 320]), .INITVAL_19(TILE_INIT[25 * 320 +: 320]), .INITVAL_1A(TILE_INIT[26 * 320 +: 320]),
        .INITVAL_1B(TILE_INIT[27 * 320 +: 320]), .INITVAL_1C(TILE_INIT[28 * 320 +: 320]), .INITVAL_1D(TILE_INIT[29 * 320 +: 320]),
        .INITVAL_1E(TILE_INIT[30 * 320 +: 320]), .INITVAL_1F(TILE_INIT[31 * 320 +: 320]), .INITVAL_20(TILE_INIT[32 * 320 +: 320]),
        .INITVAL_21(TILE_INIT[33 * 320 +: 320]), .INITVAL_22(TILE_INIT[34 * 320 +: 320]), .INITVAL_23(TILE_INIT[35 * 320 +: 320]),
        .INITVAL_24(TILE_INIT[36 * 320 +: 320]), .INITVAL_25(TILE_INIT[37 * 320 +: 320]), .INITVAL_26(TILE_INIT[38 * 320 +: 320]),
        .INITVAL_27(TILE_INIT[39 * 320 +: 320]), .INITVAL_28(TILE_INIT[40 * 320 +: 320]), .INITVAL_29(TILE_INIT[41 * 320 +: 320]),
        .INITVAL_2A(TILE_INIT[42 * 320 +: 320]), .INITVAL_2B(TILE_INIT[43 * 320 +: 320]), .INITVAL_2C(TILE_INIT[44 * 320 +: 320]),
        .INITVAL_2D(TILE_INIT[45 * 320 +: 320]), .INITVAL_2E(TILE_INIT[46 * 320 +: 320]), .INITVAL_2F(TILE_INIT[47 * 320 +: 320]),
        .INITVAL_30(TILE_INIT[48 * 320 +: 320]), .INITVAL_31(TILE_INIT[49 * 320 +: 320]), .INITVAL_32(TILE_INIT[50 * 320 +: 320]),
        .INITVAL_33(TILE_INIT[51 * 320 +: 320]), .INITVAL_34(TILE_INIT[52 * 320 +: 320]), .INITVAL_35(TILE_INIT[53 * 320 +: 320]),
        .INITVAL_36(TILE_INIT[54 * 320 +: 320]), .INITVAL_37(TILE_INIT[55 * 320 +: 320]), .INITVAL_38(TILE_INIT[56 * 320 +: 320]),
        .INITVAL_39(TILE_INIT[57 * 320 +: 320]), .INITVAL_3A(TILE_INIT[58 * 320 +: 320]), .INITVAL_3B(TILE_INIT[59 * 320 +: 320]),
        .INITVAL_3C(TILE_INIT[60 * 320 +: 320]), .INITVAL_3D(TILE_INIT[61 * 320 +: 320]), .INITVAL_3E(TILE_INIT[62 * 320 +: 320]),
        .INITVAL_3F(TILE_INIT[63 * 320 +: 320]),
        .INIT_DATA("STATIC")
      ) u_ram (
        .DIA17(data_a[17]), .DIA16(data_a[16]), .DIA15(data_a[15]), .DIA14(data_a[14]), .DIA13(data_a[13]), .DIA12(data_a[12]),
        .DIA11(data_a[11]), .DIA10(data_a[10]), .DIA9(data_a[9]), .DIA8(data_a[8]), .DIA7(data_a[7]), .DIA6(data_a[6]),
        .DIA5(data_a[5]), .DIA4(data_a[4]), .DIA3(data_a[3]), .DIA2(data_a[2]), .DIA1(data_a[1]), .DIA0(data_a[0]),
        .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]), .ADA10(address_a[10]), .ADA9(address_a[9]), .ADA8(address_a[8]),
        .ADA7(address_a[7]), .ADA6(address_a[6]), .ADA5(address_a[5]), .ADA4(address_a[4]), .ADA3(address_a[3]), .ADA2(address_a[2]),
        .ADA1(address_a[1]), .ADA0(address_a[0]),
        .DOA17(out_a[17]), .DOA16(out_a[16]), .DOA15(out_a[15]), .DOA14(out_a[14]), .DOA13(out_a[13]), .DOA12(out_a[12]),
        .DOA11(out_a[11]), .DOA10(out_a[10]), .DOA9(out_a[9]), .DOA8(out_a[8]), .DOA7(out_a[7]), .DOA6(out_a[6]),
        .DOA5(out_a[5]), .DOA4(out_a[4]), .DOA3(out_a[3]), .DOA2(out_a[2]), .DOA1(out_a[1]), .DOA0(out_a[0]),
        .DIB17(data_b[17]), .DIB16(data_b[16]), .DIB15(data_b[15]), .DIB14(data_b[14]), .DIB13(data_b[13]), .DIB12(data_b[12]),
        .DIB11(data_b[11]), .DIB10(data_b[10]), .DIB9(data_b[9]), .DIB8(data_b[8]), .DIB7(data_b[7]), .DIB6(data_b[6]),
        .DIB5(data_b[5]), .DIB4(data_b[4]), .DIB3(data_b[3]), .DIB2(data_b[2]), .DIB1(data_b[1]), .DIB0(data_b[0]),
        .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]), .ADB9(address_b[9]), .ADB8(address_b[8]),
        .ADB7(address_b[7]), .ADB6(address_b[6]), .ADB5(address_b[5]), .ADB4(address_b[4]), .ADB3(address_b[3]), .ADB2(address_b[2]),
        .ADB1(address_b[1]), .ADB0(address_b[0]),
        .DOB17(out_b[17]), .DOB16(out_b[16]), .DOB15(out_b[15]), .DOB14(out_b[14]), .DOB13(out_b[13]), .DOB12(out_b[12]),
        .DOB11(out_b[11]), .DOB10(out_b[10]), .DOB9(out_b[9]), .DOB8(out_b[8]), .DOB7(out_b[7]), .DOB6(out_b[6]),
        .DOB5(out_b[5]), .DOB4(out_b[4]), .DOB3(out_b[3]), .DOB2(out_b[2]), .DOB1(out_b[1]), .DOB0(out_b[0]),
        .CLKA(clk), .CEA(write_tile), .WEA(write_tile), .OCEA(output_enable), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .CLKB(clk), .CEB(read_tile), .WEB(1'b0), .OCEB(output_enable), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0)
      );
    end
  end

endmodule
