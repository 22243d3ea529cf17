`timescale 1ns / 1ps
// the covariance stage alone, with the engine's load taken at random, and its
// capture tap written to tap.txt in the format of the capture testbench's
// stimulus, so that the stream can be compared with the one that bench assumes
module tap_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5.555 clk = ~clk;

  logic        cfg_valid = 1'b1, cfg_enable = 1'b1;
  logic [31:0] cfg_reg = '0;
  logic        rxf_valid = 1'b0, rxf_ready;
  logic [1:0]  rxf_tag = '0;
  logic [31:0] rxf_data = '0;
  logic        ld_valid, ld_ready = 1'b0, ld_slot;
  logic [5:0]  ld_block;
  logic [3:0]  ld_elem;
  logic [23:0] ld_re, ld_im;
  logic [7:0]  ld_exp;
  logic        ld_done_valid, ld_done_ready = 1'b1, ld_done_slot;
  logic [31:0] ld_done_seq, ld_done_reg;
  logic [1:0]  ld_done_est_slot;
  logic [15:0] ld_done_flags;
  logic [1:0]  est_rd_slot = '0;
  logic [7:0]  est_rd_addr = '0;
  logic [31:0] est_rd_data;
  logic        est_free_valid = 1'b0;
  logic [1:0]  est_free_slot = '0;
  logic        cnt_accept, cnt_drop, cnt_bad, cnt_gap;
  logic        tap_valid, tap_part;
  logic [36:0] tap_value;
  logic [2:0]  tap_row, tap_col;
  logic [3:0]  tap_elem;
  logic [5:0]  tap_length;

  cov_stage dut (.*);

  // the load stalls in one cycle of four
  always @(posedge clk)
    ld_ready <= $urandom % 4 != 0;

  // each estimate slot is freed soon after its group is handed over
  always @(posedge clk) begin
    est_free_valid <= 1'b0;
    if (ld_done_valid && ld_done_ready) begin
      est_free_valid <= 1'b1;
      est_free_slot  <= ld_done_est_slot;
    end
  end

  // tap stream and the sequence number at each group's last entry
  integer fd, entries = 0, drops = 0;

  always @(posedge clk)
    if (!rst) begin
      if (tap_valid) begin
        $fdisplay(fd, "%014h", {tap_value, tap_row, tap_col, tap_elem, tap_part, tap_length});
        entries = entries + 1;
        if (entries % 1024 == 0)
          $fdisplay(fd, "S %08h", ld_done_seq);
      end
      if (cnt_drop || cnt_bad)
        drops = drops + 1;
    end

  integer stim, code, groups, gap;
  logic [31:0] reg_value, tag, word;
  string name;

  initial begin
    if (!$value$plusargs("stim=%s", name))
      name = "stim.txt";
    stim = $fopen(name, "r");
    fd = $fopen("tap.txt", "w");
    code = $fscanf(stim, "%h %d", reg_value, groups);
    cfg_reg = reg_value;
    repeat (20) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    // one frame at a time, far enough apart that no slot is ever missing
    for (int g = 0; g < groups; g++) begin
      code = $fscanf(stim, "%d", gap);
      while ($fscanf(stim, "%h %h", tag, word) == 2 && tag != 32'hF) begin
        rxf_valid <= 1'b1;
        rxf_tag   <= tag[1:0];
        rxf_data  <= word;
        @(posedge clk);
        while (!rxf_ready) @(posedge clk);
      end
      rxf_valid <= 1'b0;
      repeat (gap) @(posedge clk);
    end

    repeat (12000) @(posedge clk);
    $display("tap_tb: %0d entries, %0d frames dropped or bad", entries, drops);
    $fclose(fd);
    $finish;
  end

endmodule
