`timescale 1ns / 1ps

module leaf_tb;

  parameter int CASES = 1;
  parameter string IN_FILE = "build/leaf/in.hex";
  parameter string OUT_FILE = "build/leaf/out.txt";
  parameter int RESET_CASE = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic        piv_valid = 1'b0, piv_last = 1'b0;
  logic [3:0]  piv_index = '0;
  logic [17:0] piv_re = '0, piv_im = '0;
  logic [9:0]  piv_exp = '0;
  logic        inv_valid, inv_flag, inv_last;
  logic [3:0]  inv_index;
  logic [34:0] inv_re, inv_im;
  logic [9:0]  inv_exp;

  leaf dut (.*);

  logic [31:0] inputs [CASES * 33];
  int out;
  int cycles;

  // internal dumps for debugging, which Icarus cannot elaborate
`ifndef __ICARUS__
  always @(posedge clk)
    if (dut.r_write)
      $fdisplay(out, "R %0d %0d %0d %0d %0d", dut.pk, dut.pm, $signed(dut.pe), $signed(dut.r_m), $signed(dut.r_e));

`endif

  always @(posedge clk)
    if (inv_valid)
      $fdisplay(out, "O %0d %0d %0d %0d %0d", inv_index, $signed(inv_exp), inv_flag, $signed(inv_re), $signed(inv_im));

  initial begin
    $readmemh(IN_FILE, inputs);
    out = $fopen(OUT_FILE, "w");
    for (int i = 0; i < 512; i++)
      $fdisplay(out, "S %0d %0d", i, dut.SEEDS[17 * i +: 17]);
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    for (int c = 0; c < CASES; c++) begin
      // this case is cut by a reset halfway and sent again in the first cycle after it
      if (c == RESET_CASE) begin
        send(c);
        repeat (150) @(negedge clk);
        rst = 1'b1;
        repeat (3) @(negedge clk);
        rst = 1'b0;
      end
      send(c);
      cycles = 0;
      // a unit that stops must fail the run, not hang it
      while (!(inv_valid && inv_last)) begin
        @(negedge clk);
        cycles++;
        if (cycles > 4000) $fatal(1, "case %0d: no result after %0d cycles", c, cycles);
      end
      @(negedge clk);
      $fdisplay(out, "C %0d %0d", c, cycles);
    end
    $fclose(out);
    $finish;
  end

  task automatic send(input int c);
      for (int e = 0; e < 16; e++) begin
        piv_valid = 1'b1;
        piv_index = 4'(e);
        piv_last = e == 15;
        piv_exp = inputs[c * 33][9:0];
        piv_re = inputs[c * 33 + 1 + 2 * e][17:0];
        piv_im = inputs[c * 33 + 2 + 2 * e][17:0];
        @(negedge clk);
      end
      piv_valid = 1'b0;
      piv_last = 1'b0;
  endtask

endmodule
