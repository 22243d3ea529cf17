`timescale 1ns / 1ps

module wprod_tb;

  parameter int CASES = 1;
  parameter string COPY_FILE = "build/wprod/copy.hex";
  parameter string EST_FILE = "build/wprod/est.hex";
  parameter string OUT_FILE = "build/wprod/out.txt";
  parameter int READY_PERCENT = 80;
  parameter int RESET_CASE = 2;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic        inv_done_valid = 1'b0, inv_done_ready;
  logic [31:0] inv_done_seq = '0, inv_done_reg = '0;
  logic [1:0]  inv_done_est_slot = '0;
  logic [15:0] inv_done_flags = '0;
  logic [9:0]  cp_rd_addr;
  logic [39:0] cp_rd_data;
  logic [5:0]  cp_rd_block;
  logic [7:0]  cp_rd_exp;
  logic        wp_busy;
  logic [1:0]  est_rd_slot;
  logic [7:0]  est_rd_addr;
  logic [31:0] est_rd_data;
  logic        est_free_valid;
  logic [1:0]  est_free_slot;
  logic        txf_valid, txf_ready, txf_last, txf_space;
  logic [31:0] txf_data;

  wprod #(.CARRIER(8'h0B)) dut (.*);

  // copy record per case with 64 exponents, then 1024 elements as re and im words
  logic [31:0] copy [CASES * (64 + 2048)];
  logic [31:0] est [CASES * 256];
  int current = 0;
  int out;

  logic [39:0] copy_q [2];
  logic [7:0]  exp_q [2];
  logic [31:0] est_q [2];

  always_ff @(posedge clk) begin
    copy_q[0] <= {copy[current * 2112 + 64 + 2 * int'(cp_rd_addr) + 1][19:0],
                  copy[current * 2112 + 64 + 2 * int'(cp_rd_addr)][19:0]};
    copy_q[1] <= copy_q[0];
    exp_q[0]  <= copy[current * 2112 + int'(cp_rd_block)][7:0];
    exp_q[1]  <= exp_q[0];
    est_q[0]  <= est_rd_slot == 2'(current) ? est[current * 256 + int'(est_rd_addr)] : 32'hDEAD_BEEF;
    est_q[1]  <= est_q[0];
  end

  assign cp_rd_data = copy_q[1];
  assign cp_rd_exp = exp_q[1];
  assign est_rd_data = est_q[1];

  // words taken of the frame being written
  int taken = 0;

  always_ff @(posedge clk) begin
    if (rst) taken <= 0;
    else if (txf_valid && txf_ready) taken <= txf_last ? 0 : taken + 1;
  end

  always_ff @(posedge clk) begin
    txf_ready <= ($urandom % 100) < READY_PERCENT;
    txf_space <= ($urandom % 100) < 90;
    if (txf_valid && txf_ready)
      $fdisplay(out, "W %0d %h %0d", current, txf_data, txf_last);
    if (est_free_valid)
      $fdisplay(out, "F %0d %0d", current, est_free_slot);
  end

  int cycles, busy;

  initial begin
    $readmemh(COPY_FILE, copy);
    $readmemh(EST_FILE, est);
    out = $fopen(OUT_FILE, "w");
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    for (int c = 0; c < CASES; c++) begin
      current = c;
      // this case is cut by a reset in mid-frame and offered again in the first cycle after it
      if (c == RESET_CASE) begin
        offer(c);
        while (!(txf_valid && txf_ready && taken == 100)) @(negedge clk);
        rst = 1'b1;
        repeat (3) @(negedge clk);
        $fdisplay(out, "X %0d", c);
        rst = 1'b0;
      end
      offer(c);
      cycles = 0;
      busy = 0;
      while (!(txf_valid && txf_ready && txf_last)) begin
        @(negedge clk);
        cycles++;
        busy += int'(wp_busy);
      end
      $fdisplay(out, "C %0d %0d %0d", c, cycles, busy);
      @(negedge clk);
    end
    $fclose(out);
    $finish;
  end

  task automatic offer(input int c);
      inv_done_valid = 1'b1;
      inv_done_seq = 32'h1000 + 32'(c);
      inv_done_reg = 32'h0001_0000 + 32'(c);
      inv_done_est_slot = 2'(c);
      inv_done_flags = c % 3 == 1 ? 16'h000D : 16'h0000;
      #1;
      while (!inv_done_ready) begin
        @(negedge clk);
        #1;
      end
      @(negedge clk);
      inv_done_valid = 1'b0;
  endtask

endmodule
