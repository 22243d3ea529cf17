`timescale 1ps/1ps
// GSR and the async reset release stay for port compatibility, and initial values stand for the
// configuration state. Both ports write the array, and string parameters meet literals of other
// lengths. The 1, 2 and 4-bit shapes, and a 36-bit port other than a write on A with a read on B,
// are not modelled and stop the simulation rather than being simulated wrongly. Verilator inlines
// the model into its user, so the function arguments below may share the user's signal names.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off VARHIDDEN */
module DP16KD #(
  parameter int DATA_WIDTH_A    = 18,
  parameter int DATA_WIDTH_B    = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter GSR                 = "ENABLED",
  parameter logic [319:0] INITVAL_00 = '0,
  parameter logic [319:0] INITVAL_01 = '0,
  parameter logic [319:0] INITVAL_02 = '0,
  parameter logic [319:0] INITVAL_03 = '0,
  parameter logic [319:0] INITVAL_04 = '0,
  parameter logic [319:0] INITVAL_05 = '0,
  parameter logic [319:0] INITVAL_06 = '0,
  parameter logic [319:0] INITVAL_07 = '0,
  parameter logic [319:0] INITVAL_08 = '0,
  parameter logic [319:0] INITVAL_09 = '0,
  parameter logic [319:0] INITVAL_0A = '0,
  parameter logic [319:0] INITVAL_0B = '0,
  parameter logic [319:0] INITVAL_0C = '0,
  parameter logic [319:0] INITVAL_0D = '0,
  parameter logic [319:0] INITVAL_0E = '0,
  parameter logic [319:0] INITVAL_0F = '0,
  parameter logic [319:0] INITVAL_10 = '0,
  parameter logic [319:0] INITVAL_11 = '0,
  parameter logic [319:0] INITVAL_12 = '0,
  parameter logic [319:0] INITVAL_13 = '0,
  parameter logic [319:0] INITVAL_14 = '0,
  parameter logic [319:0] INITVAL_15 = '0,
  parameter logic [319:0] INITVAL_16 = '0,
  parameter logic [319:0] INITVAL_17 = '0,
  parameter logic [319:0] INITVAL_18 = '0,
  parameter logic [319:0] INITVAL_19 = '0,
  parameter logic [319:0] INITVAL_1A = '0,
  parameter logic [319:0] INITVAL_1B = '0,
  parameter logic [319:0] INITVAL_1C = '0,
  parameter logic [319:0] INITVAL_1D = '0,
  parameter logic [319:0] INITVAL_1E = '0,
  parameter logic [319:0] INITVAL_1F = '0,
  parameter logic [319:0] INITVAL_20 = '0,
  parameter logic [319:0] INITVAL_21 = '0,
  parameter logic [319:0] INITVAL_22 = '0,
  parameter logic [319:0] INITVAL_23 = '0,
  parameter logic [319:0] INITVAL_24 = '0,
  parameter logic [319:0] INITVAL_25 = '0,
  parameter logic [319:0] INITVAL_26 = '0,
  parameter logic [319:0] INITVAL_27 = '0,
  parameter logic [319:0] INITVAL_28 = '0,
  parameter logic [319:0] INITVAL_29 = '0,
  parameter logic [319:0] INITVAL_2A = '0,
  parameter logic [319:0] INITVAL_2B = '0,
  parameter logic [319:0] INITVAL_2C = '0,
  parameter logic [319:0] INITVAL_2D = '0,
  parameter logic [319:0] INITVAL_2E = '0,
  parameter logic [319:0] INITVAL_2F = '0,
  parameter logic [319:0] INITVAL_30 = '0,
  parameter logic [319:0] INITVAL_31 = '0,
  parameter logic [319:0] INITVAL_32 = '0,
  parameter logic [319:0] INITVAL_33 = '0,
  parameter logic [319:0] INITVAL_34 = '0,
  parameter logic [319:0] INITVAL_35 = '0,
  parameter logic [319:0] INITVAL_36 = '0,
  parameter logic [319:0] INITVAL_37 = '0,
  parameter logic [319:0] INITVAL_38 = '0,
  parameter logic [319:0] INITVAL_39 = '0,
  parameter logic [319:0] INITVAL_3A = '0,
  parameter logic [319:0] INITVAL_3B = '0,
  parameter logic [319:0] INITVAL_3C = '0,
  parameter logic [319:0] INITVAL_3D = '0,
  parameter logic [319:0] INITVAL_3E = '0,
  parameter logic [319:0] INITVAL_3F = '0,
  parameter INIT_DATA           = "STATIC"
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA,
  input  logic CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB,
  input  logic CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  localparam logic [20479:0] INITVAL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  localparam bit WIDE      = DATA_WIDTH_A == 36;
  localparam bit OUTREG_A  = REGMODE_A == "OUTREG";
  localparam bit OUTREG_B  = REGMODE_B == "OUTREG";

  // At 36 bits port A writes {DIB, DIA} and port B reads {DOB, DOA}, which is the pseudo
  // dual-port shape that yosys maps, and the output registers of both ports hold the word.
  initial
    if ((DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18 && DATA_WIDTH_A != 36)
        || (DATA_WIDTH_B != 9 && DATA_WIDTH_B != 18 && DATA_WIDTH_B != 36)
        || (DATA_WIDTH_B == 36) != WIDE || (WIDE && REGMODE_A != REGMODE_B)
        || (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
      $fatal(1, "%m: DP16KD width %0d/%0d with registers %s/%s not modelled", DATA_WIDTH_A,
             DATA_WIDTH_B, REGMODE_A, REGMODE_B);

  // each INITVAL holds sixteen 18-bit words in 20-bit fields
  logic [17:0] memory [1024];

  initial
    for (int i = 0; i < 1024; i++)
      memory[i] = INITVAL[20 * i +: 18];

  logic [17:0] data_a;
  logic [17:0] data_b;
  logic [13:0] address_a;
  logic [13:0] address_b;

  assign data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  // a port takes part only when its chip selects match CSDECODE ("0b" and three bits)
  function automatic logic [2:0] decode(input logic [39:0] text);
    return {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
  endfunction

  logic select_a;
  logic select_b;
  logic clock_a;
  logic clock_b;
  logic async_reset_a;
  logic async_reset_b;

  assign select_a      = CEA && {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
  assign select_b      = CEB && {CSB2, CSB1, CSB0} == decode(CSDECODE_B);
  assign clock_a       = CLKAMUX == "INV" ? !CLKA : CLKA;
  assign clock_b       = CLKBMUX == "INV" ? !CLKB : CLKB;
  assign async_reset_a = RESETMODE == "ASYNC" && RSTA;
  assign async_reset_b = RESETMODE == "ASYNC" && RSTB;

  function automatic logic [17:0] merge(input logic [17:0] old, input logic [17:0] data,
                                        input logic [1:0] enables);
    return {enables[1] ? data[17:9] : old[17:9], enables[0] ? data[8:0] : old[8:0]};
  endfunction

  function automatic logic [17:0] lane(input int width, input logic [17:0] word, input logic high);
    return width == 9 ? {9'd0, high ? word[17:9] : word[8:0]} : word;
  endfunction

  // what a port shows after an access, by its write mode
  function automatic logic [17:0] read_word(input int width, input logic [17:0] old,
                                            input logic [17:0] written, input logic write,
                                            input logic high, input logic [17:0] last,
                                            input logic [127:0] mode);
    if (write && mode == "NORMAL")
      return last;
    return lane(width, write && mode == "WRITETHROUGH" ? written : old, high);
  endfunction

  // An 18-bit port has its word address on AD[13:4] and byte enables on AD[1:0], a 9-bit port its
  // address on AD[13:3], the low bit picking the half word, and a 36-bit write its byte enables
  // on ADA[3:0]. A 9-bit read shows its lane on DO[8:0].
  logic [17:0] out_a = '0;
  logic [17:0] out_b = '0;
  logic [35:0] out_wide = '0;
  logic [17:0] held_a = '0;
  logic [17:0] held_b = '0;
  logic [35:0] held_wide = '0;
  logic [9:0]  word_a;
  logic [9:0]  word_b;
  logic [17:0] written_a;
  logic [17:0] written_b;
  logic [1:0]  enables_a;
  logic [1:0]  enables_b;

  assign word_a    = address_a[13:4];
  assign word_b    = address_b[13:4];
  assign enables_a = DATA_WIDTH_A == 9 ? {address_a[3], !address_a[3]} : address_a[1:0];
  assign enables_b = DATA_WIDTH_B == 9 ? {address_b[3], !address_b[3]} : address_b[1:0];
  assign written_a = merge(memory[word_a], DATA_WIDTH_A == 9 ? {2{data_a[8:0]}} : data_a, enables_a);
  assign written_b = merge(memory[word_b], DATA_WIDTH_B == 9 ? {2{data_b[8:0]}} : data_b, enables_b);

  always @(posedge clock_a or posedge async_reset_a)
    if (RSTA) begin
      out_a <= '0;
    end else begin
      if (select_a && !WIDE) begin
        if (WEA)
          memory[word_a] <= written_a;
        out_a <= read_word(DATA_WIDTH_A, memory[word_a], written_a, WEA, address_a[3], out_a,
                           WRITEMODE_A);
      end else if (select_a && WEA) begin
        memory[{address_a[13:5], 1'b0}] <= merge(memory[{address_a[13:5], 1'b0}], data_a,
                                                 address_a[1:0]);
        memory[{address_a[13:5], 1'b1}] <= merge(memory[{address_a[13:5], 1'b1}], data_b,
                                                 address_a[3:2]);
      end
    end

  always @(posedge clock_b or posedge async_reset_b)
    if (RSTB) begin
      out_b    <= '0;
      out_wide <= '0;
    end else begin
      if (select_b && !WIDE) begin
        if (WEB)
          memory[word_b] <= written_b;
        out_b <= read_word(DATA_WIDTH_B, memory[word_b], written_b, WEB, address_b[3], out_b,
                           WRITEMODE_B);
      end else if (select_b) begin
        out_wide <= {memory[{address_b[13:5], 1'b1}], memory[{address_b[13:5], 1'b0}]};
      end
    end

  // output registers, enabled by OCE and cleared by RST
  always @(posedge clock_a or posedge async_reset_a)
    if (RSTA) held_a <= '0;
    else if (OCEA) held_a <= out_a;

  always @(posedge clock_b or posedge async_reset_b)
    if (RSTB) begin
      held_b    <= '0;
      held_wide <= '0;
    end else if (OCEB) begin
      held_b    <= out_b;
      held_wide <= out_wide;
    end

  logic [17:0] shown_a;
  logic [17:0] shown_b;

  assign shown_a = WIDE ? (OUTREG_B ? held_wide[17:0] : out_wide[17:0]) : OUTREG_A ? held_a : out_a;
  assign shown_b = WIDE ? (OUTREG_B ? held_wide[35:18] : out_wide[35:18]) : OUTREG_B ? held_b : out_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = shown_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = shown_b;

endmodule
