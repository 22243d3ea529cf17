`timescale 1ns / 1ps

module cov_stage_tb;

  localparam int MW = 24;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic        cfg_valid = 1'b1;
  logic        cfg_enable = 1'b1;
  logic [31:0] cfg_reg = 32'h0001_0000;

  logic        rxf_valid = 1'b0;
  logic        rxf_ready;
  logic [1:0]  rxf_tag = 2'b00;
  logic [31:0] rxf_data = '0;

  logic        ld_valid, ld_ready, ld_slot;
  logic [5:0]  ld_block;
  logic [3:0]  ld_elem;
  logic [MW-1:0] ld_re, ld_im;
  logic [7:0]  ld_exp;

  logic        ld_done_valid, ld_done_ready, ld_done_slot;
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

  logic hold_done = 1'b0;
  logic hold_free = 1'b0;

  cov_stage #(.CARRIER(8'h0A), .MW(MW)) dut (.*);

  integer seed = 1;
  integer errors = 0;
  integer cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // engine side

  always @(negedge clk) begin
    ld_ready      = ($random(seed) & 7) != 0;
    ld_done_ready = !hold_done && ($random(seed) & 3) == 0;
  end

  reg [2*MW-1:0] store [0:2047];
  reg [7:0]  store_exp [0:2047];
  integer    writes [0:2047];

  integer expect_file;
  integer groups_total, groups_seen = 0;
  integer worst_latency = 0;
  integer end_cycle [0:3];
  reg     end_held [0:3];
  integer end_head = 0, end_count = 0, last_end = 0;

  reg [31:0] est_words [0:1023];
  reg [1:0]  est_queue [0:3];
  integer    est_head = 0, est_count = 0;

  task automatic fail(input [8*64-1:0] what, input integer value);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("cycle %0d: %0s (%0h)", cycle, what, value);
    end
  endtask

  task automatic check_group;
    integer b, e, n, idx, base;
    reg [31:0] seq, regval, est, flags, exp;
    reg [2*MW-1:0] value;
    begin
      n = $fscanf(expect_file, "%h %h %h %h", seq, regval, est, flags);
      if (n != 4)                         fail("expected group missing", groups_seen);
      if (ld_done_seq !== seq)            fail("sequence", ld_done_seq);
      if (ld_done_reg !== regval)         fail("regularization", ld_done_reg);
      if (ld_done_est_slot !== est[1:0])  fail("estimate slot", ld_done_est_slot);
      if (ld_done_flags !== flags[15:0])  fail("flags", ld_done_flags);
      base = ld_done_slot * 1024;
      for (b = 0; b < 64; b = b + 1) begin
        n = $fscanf(expect_file, "%h", exp);
        for (e = 0; e < 16; e = e + 1) begin
          n = $fscanf(expect_file, "%h", value);
          idx = base + b * 16 + e;
          if (writes[idx] !== 1)                fail("element write count", b * 16 + e);
          else if (store[idx] !== value || store_exp[idx] !== exp[7:0]) begin
            fail("element", b * 16 + e);
            if (errors <= 20)
              $display("  block %0d elem %0d got %h exp %h, want %h exp %h", b, e, store[idx],
                       store_exp[idx], value, exp[7:0]);
          end
          writes[idx] = 0;
        end
      end
      for (e = 0; e < 256; e = e + 1) begin
        n = $fscanf(expect_file, "%h", value);
        est_words[((est_head + est_count) % 4) * 256 + e] = value[31:0];
      end
      est_queue[(est_head + est_count) % 4] = ld_done_est_slot;
      est_count = est_count + 1;
      groups_seen = groups_seen + 1;
      if (end_count == 0) fail("hand-over without an accepted frame", ld_done_seq);
      else begin
        $display("cycle %0d: group %0d sequence %0d loaded, %0d cycles after its frame ended%0s",
                 cycle, groups_seen, ld_done_seq, cycle - end_cycle[end_head],
                 end_held[end_head] ? ", held" : "");
        if (!end_held[end_head] && cycle - end_cycle[end_head] > worst_latency)
          worst_latency = cycle - end_cycle[end_head];
        end_head  = (end_head + 1) % 4;
        end_count = end_count - 1;
      end
    end
  endtask

  integer i;

  initial
    for (i = 0; i < 2048; i = i + 1) writes[i] = 0;

  always @(posedge clk)
    if (rst) begin
      for (i = 0; i < 2048; i = i + 1) writes[i] = 0;
      end_count = 0;
    end else begin
      if (ld_valid && ld_ready) begin
        store[ld_slot * 1024 + ld_block * 16 + ld_elem]     = {ld_im, ld_re};
        store_exp[ld_slot * 1024 + ld_block * 16 + ld_elem] = ld_exp;
        writes[ld_slot * 1024 + ld_block * 16 + ld_elem] = writes[ld_slot * 1024 + ld_block * 16 + ld_elem] + 1;
        if (!cfg_valid) fail("load while settings are missing", 0);
      end
      if (ld_done_valid && ld_done_ready) begin
        if (groups_seen >= groups_total) fail("unexpected problem", ld_done_seq);
        else check_group;
      end
      if (rxf_valid && rxf_ready && rxf_tag == 2'b10)
        last_end = cycle;
      if (cnt_accept === 1'b1) begin
        end_cycle[(end_head + end_count) % 4] = last_end;
        end_held[(end_head + end_count) % 4]  = 1'b0;
        end_count = end_count + 1;
      end
      if (hold_done || !cfg_valid)
        for (i = 0; i < 4; i = i + 1) end_held[i] = 1'b1;
    end

  always @(posedge clk)
    if (rst && rxf_ready) fail("ready during reset", 0);

  // weight product side: read the estimates back, then free the slot

  initial begin : estimates
    integer a, slot;
    forever begin
      @(negedge clk);
      if (est_count > 0 && !rst) begin
        slot = est_queue[est_head];
        for (a = 0; a < 258; a = a + 1) begin
          if (a < 256) begin
            est_rd_slot = slot[1:0];
            est_rd_addr = a[7:0];
          end
          if (a >= 2 && est_rd_data !== est_words[est_head * 256 + a - 2][31:0])
            fail("estimate word", a - 2);
          @(negedge clk);
        end
        while (hold_free) @(negedge clk);
        est_free_valid = 1'b1;
        est_free_slot  = slot[1:0];
        @(negedge clk);
        est_free_valid = 1'b0;
        est_head  = (est_head + 1) % 4;
        est_count = est_count - 1;
      end
    end
  end

  // counters

  integer accepts = 0, drops = 0, bads = 0, gaps = 0;

  always @(posedge clk) begin
    if (cnt_accept === 1'b1) accepts = accepts + 1;
    if (cnt_drop === 1'b1)   drops = drops + 1;
    if (cnt_bad === 1'b1)    bads = bads + 1;
    if (cnt_gap === 1'b1)    gaps = gaps + 1;
    if (!rst && ^{cnt_accept, cnt_drop, cnt_bad, cnt_gap} === 1'bx) fail("unknown counter pulse", 0);
  end

  // stimulus

  reg [8*512-1:0] stim_path, expect_path;
  integer stim_file, n, op, timeout;
  reg [31:0] arg0, arg1, arg2, arg3, arg4, arg5;

  initial begin
    if (!$value$plusargs("stim=%s", stim_path) || !$value$plusargs("expect=%s", expect_path)) begin
      $display("FAIL: +stim= and +expect= are needed");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed)) ;
    stim_file   = $fopen(stim_path, "r");
    expect_file = $fopen(expect_path, "r");
    if (stim_file == 0 || expect_file == 0) begin
      $display("FAIL: cannot open the case files");
      $finish;
    end
    n = $fscanf(expect_file, "%h %h", groups_total, arg0);
    if (n != 2 || arg0 != MW) begin
      $display("FAIL: expected mantissa width %0d, bench built for %0d", arg0, MW);
      $finish;
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;

    op = 0;
    while (op != 9) begin
      n = $fscanf(stim_file, "%d", op);
      if (n != 1) begin
        $display("FAIL: stimulus line not parsed");
        $finish;
      end
      case (op)
        0: begin
          n = $fscanf(stim_file, "%d", arg0);
          @(negedge clk);
          rxf_valid = 1'b0;
          repeat (arg0) @(negedge clk);
        end
        1: begin
          n = $fscanf(stim_file, "%d %h", arg0, arg1);
          @(negedge clk);
          rxf_valid = 1'b1;
          rxf_tag   = arg0[1:0];
          rxf_data  = arg1;
          while (!rxf_ready) @(negedge clk);
          @(posedge clk);
        end
        2: begin
          n = $fscanf(stim_file, "%h %d %d %d %d", arg0, arg1, arg2, arg3, arg4);
          cfg_reg    = arg0;
          cfg_enable = arg1[0];
          cfg_valid  = arg2[0];
          hold_done  = arg3[0];
          hold_free  = arg4[0];
        end
        3: begin
          n = $fscanf(stim_file, "%d", arg0);
          @(negedge clk);
          rxf_valid = 1'b0;
          rst = 1'b1;
          repeat (arg0) @(negedge clk);
          rst = 1'b0;
        end
        9: ;
        default: begin
          $display("FAIL: unknown stimulus line %0d", op);
          $finish;
        end
      endcase
    end
    @(negedge clk);
    rxf_valid = 1'b0;

    timeout = 0;
    while ((groups_seen < groups_total || est_count > 0) && timeout < 100000) begin
      @(negedge clk);
      timeout = timeout + 1;
    end
    repeat (10) @(negedge clk);

    n = $fscanf(expect_file, "%h %h %h %h", arg0, arg1, arg2, arg3);
    if (n != 4) fail("expected counters missing", 0);
    if (accepts !== arg0) fail("accepted count", accepts);
    if (drops !== arg1)   fail("dropped count", drops);
    if (bads !== arg2)    fail("discarded count", bads);
    if (gaps !== arg3)    fail("gap count", gaps);
    if (groups_seen != groups_total) fail("problems missing", groups_seen);

    $display("groups %0d of %0d, accepted %0d, dropped %0d, discarded %0d, gaps %0d",
             groups_seen, groups_total, accepts, drops, bads, gaps);
    $display("worst frame end to hand-over without a held engine: %0d cycles", worst_latency);
    if (errors == 0) $display("PASS");
    else             $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
