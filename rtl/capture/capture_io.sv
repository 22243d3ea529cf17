// every SDRAM signal leaves or enters through a flip-flop of its I/O cell,
// the data bus enable too, and the clock pin is an ODDRX1F on the shifted
// clock, so the pins keep the phase of the pin timing budget
module capture_io (
  input  logic        clk,
  input  logic        pin_clk,

  input  logic        cmd_cke,
  input  logic [3:0]  cmd_code,
  input  logic [1:0]  cmd_bank,
  input  logic [12:0] cmd_address,
  input  logic [3:0]  cmd_mask,
  input  logic [31:0] cmd_data,
  input  logic        cmd_drive,
  output logic [31:0] read_data,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  output logic [31:0] sdram_dq_out,
  output logic [31:0] sdram_dq_release,
  input  logic [31:0] sdram_dq_in
);

  (* syn_useioff *) logic        cke_q, cs_q, ras_q, cas_q, we_q;
  (* syn_useioff *) logic [1:0]  bank_q;
  (* syn_useioff *) logic [12:0] address_q;
  (* syn_useioff *) logic [31:0] data_q;
  (* syn_useioff *) logic [31:0] input_q;
  logic [31:0] release_q, read_word;
  logic [3:0]  mask_q;

  always_ff @(posedge clk) begin
    cke_q     <= cmd_cke;
    {cs_q, ras_q, cas_q, we_q} <= cmd_code;
    bank_q    <= cmd_bank;
    address_q <= cmd_address;
    data_q    <= cmd_data;
    input_q   <= sdram_dq_in;
    read_word <= input_q;
  end

  assign sdram_cke   = cke_q;
  assign sdram_cs_n  = cs_q;
  assign sdram_ras_n = ras_q;
  assign sdram_cas_n = cas_q;
  assign sdram_we_n  = we_q;
  assign sdram_ba    = bank_q;
  assign sdram_a     = address_q;
  assign sdram_dqm   = mask_q;
  // the input flip-flop drives one fabric register and nothing else, which
  // keeps the pad's timing apart from the logic behind it
  assign read_data   = read_word;

  // The bus enables and masks are flip-flop cells of their own, one per pin, because synthesis
  // merges equal inferred flip-flops, and a merged one cannot sit in the I/O cells of all its
  // pins. Simulation infers them, so that a netlist run meets only the library's cell models.
`ifdef SYNTHESIS
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar i = 0; i < 4; i++) begin : g_mask
    (* syn_useioff *)
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .SRMODE("LSR_OVER_CE"), .REGSET("RESET"))
      u_mask (.CLK(clk), .LSR(1'b0), .CE(), .M(), .DI(cmd_mask[i]), .Q(mask_q[i]));
  end

  for (genvar i = 0; i < 32; i++) begin : g_dq
    (* syn_useioff *)
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .SRMODE("LSR_OVER_CE"), .REGSET("RESET"))
      u_release (.CLK(clk), .LSR(1'b0), .CE(), .M(), .DI(!cmd_drive), .Q(release_q[i]));
  end
  /* verilator lint_on PINCONNECTEMPTY */
`else
  always_ff @(posedge clk) begin
    mask_q    <= cmd_mask;
    release_q <= {32{!cmd_drive}};
  end
`endif

  assign sdram_dq_out     = data_q;
  assign sdram_dq_release = release_q;


  ODDRX1F u_clock (.SCLK(pin_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));

endmodule
