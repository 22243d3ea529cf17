`timescale 1ns / 1ps

module cov_unit_tb;

  import unit_pkg::*;

  parameter int CASES = 8;
  parameter int SEED = 1;

  localparam int BLOCK_WORDS = 33;
  localparam int STORE_WORDS = 64 * BLOCK_WORDS;
  localparam logic [31:0] HEAD_WORD = 32'h010A_0000;

  logic clk;
  logic rst;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic        cfg_valid, cfg_enable;
  logic [31:0] cfg_reg;
  logic        rxf_valid, rxf_ready;
  logic [1:0]  rxf_tag;
  logic [31:0] rxf_data;
  logic        ld_valid, ld_ready, ld_slot;
  logic [5:0]  ld_block;
  logic [3:0]  ld_elem;
  logic [23:0] ld_re, ld_im;
  logic [7:0]  ld_exp;
  logic        ld_done_valid, ld_done_ready, ld_done_slot;
  logic [31:0] ld_done_seq, ld_done_reg;
  logic [1:0]  ld_done_est_slot;
  logic [15:0] ld_done_flags;
  logic [1:0]  est_rd_slot;
  logic [7:0]  est_rd_addr;
  logic [31:0] est_rd_data;
  logic        est_free_valid;
  logic [1:0]  est_free_slot;
  logic        cnt_accept, cnt_drop, cnt_bad, cnt_gap;
  logic        tap_valid, tap_part;
  logic [36:0] tap_value;
  logic [2:0]  tap_row, tap_col;
  logic [3:0]  tap_elem;
  logic [5:0]  tap_length;

  cov_stage dut (.*);

  // vectors

  logic [31:0] pilots [CASES * 512];
  logic [31:0] regs   [CASES];
  logic [31:0] blocks [CASES * STORE_WORDS];

  initial begin
    $readmemh(vector_file("cov_pilots.hex", $size(pilots)), pilots);
    $readmemh(vector_file("cov_reg.hex", $size(regs)), regs);
    $readmemh(vector_file("cov_blocks.hex", $size(blocks)), blocks);
  end

  // random stalls

  initial seed_random(SEED);

  // engine side: load port sink with stalls

  logic [23:0] got_re  [2][64][16];
  logic [23:0] got_im  [2][64][16];
  logic [7:0]  got_exp [2][64][16];
  int          got_count [2];
  logic        clear_valid;
  logic        clear_slot;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ld_ready     <= 1'b0;
      got_count[0] <= 0;
      got_count[1] <= 0;
    end else begin
      ld_ready <= !chance(25);
      if (clear_valid)
        got_count[clear_slot] <= 0;
      if (ld_valid && ld_ready)
        got_count[ld_slot] <= got_count[ld_slot] + 1;
    end

  always_ff @(posedge clk)
    if (ld_valid && ld_ready) begin
      got_re[ld_slot][ld_block][ld_elem]  <= ld_re;
      got_im[ld_slot][ld_block][ld_elem]  <= ld_im;
      got_exp[ld_slot][ld_block][ld_elem] <= ld_exp;
    end

  int accepted, dropped, discarded, gaps;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      accepted  <= 0;
      dropped   <= 0;
      discarded <= 0;
      gaps      <= 0;
    end else begin
      accepted  <= accepted + int'(cnt_accept);
      dropped   <= dropped + int'(cnt_drop);
      discarded <= discarded + int'(cnt_bad);
      gaps      <= gaps + int'(cnt_gap);
    end

  // expected problems in arrival order

  typedef struct packed {
    int          index;
    logic [31:0] seq;
    logic [15:0] flags;
  } problem_t;

  // a queue of packed words, since Icarus takes no queue of structs
  logic [79:0] expected [$];

  function automatic logic [31:0] estimate_word(input int frame, input int addr);
    return {16'(frame * 977 + addr * 31 - 20000), 16'(addr * 1021 - frame * 7)};
  endfunction

  task automatic check_problem(input problem_t want, input logic slot);
    int base;
    int block_fail;
    base = want.index * STORE_WORDS;
    check(ld_done_seq == want.seq, $sformatf("case %0d seq %h, expected %h", want.index, ld_done_seq, want.seq));
    check(ld_done_reg == regs[want.index], $sformatf("case %0d reg %h", want.index, ld_done_reg));
    check(ld_done_flags == want.flags,
          $sformatf("case %0d flags %h, expected %h", want.index, ld_done_flags, want.flags));
    check(got_count[slot] == 1024, $sformatf("case %0d wrote %0d elements", want.index, got_count[slot]));
    for (int b = 0; b < 64; b++) begin
      block_fail = 0;
      for (int e = 0; e < 16; e++) begin
        if ($signed(got_exp[slot][b][e]) != $signed(blocks[base + b * BLOCK_WORDS][7:0])
            || got_re[slot][b][e] != blocks[base + b * BLOCK_WORDS + 1 + 2 * e][23:0]
            || got_im[slot][b][e] != blocks[base + b * BLOCK_WORDS + 2 + 2 * e][23:0]) begin
          if (block_fail == 0)
            $display("  case %0d block %0d element %0d: got %0d %0d e %0d, expected %0d %0d e %0d",
                     want.index, b, e, $signed(got_re[slot][b][e]), $signed(got_im[slot][b][e]),
                     $signed(got_exp[slot][b][e]),
                     $signed(blocks[base + b * BLOCK_WORDS + 1 + 2 * e]),
                     $signed(blocks[base + b * BLOCK_WORDS + 2 + 2 * e]),
                     $signed(blocks[base + b * BLOCK_WORDS]));
          block_fail++;
        end
      end
      check(block_fail == 0, $sformatf("case %0d block %0d: %0d elements differ", want.index, b, block_fail));
    end
  endtask

  task automatic check_estimates(input int index, input logic [31:0] seq, input logic [1:0] slot);
    int bad;
    bad = 0;
    // read data follows its address by two cycles
    for (int a = 0; a < 256 + 2; a++) begin
      @(negedge clk);
      if (a >= 2 && est_rd_data != estimate_word(int'(seq), a - 2)) bad++;
      if (a < 256) begin
        est_rd_slot = slot;
        est_rd_addr = 8'(a);
      end
    end
    check(bad == 0, $sformatf("case %0d: %0d estimate words differ", index, bad));
    est_free_slot  = slot;
    est_free_valid = 1'b1;
    @(negedge clk);
    est_free_valid = 1'b0;
  endtask

  int solved = 0;

  initial begin : sink
    problem_t want;
    logic     slot;
    logic [1:0] est;
    ld_done_ready  = 1'b0;
    clear_valid    = 1'b0;
    clear_slot     = 1'b0;
    est_free_valid = 1'b0;
    est_free_slot  = '0;
    est_rd_slot    = '0;
    est_rd_addr    = '0;
    wait (!rst);
    // every drive happens at the falling edge, so nothing races the design's clock
    forever begin
      @(negedge clk);
      if (ld_done_valid) begin
        while (chance(60)) @(negedge clk);
        want.index = -1;
        slot = ld_done_slot;
        est  = ld_done_est_slot;
        if (expected.size() == 0) begin
          check(0, $sformatf("unexpected problem seq %h", ld_done_seq));
        end else begin
          want = expected.pop_front();
          check_problem(want, slot);
        end
        ld_done_ready = 1'b1;
        clear_valid   = 1'b1;
        clear_slot    = slot;
        @(negedge clk);
        ld_done_ready = 1'b0;
        clear_valid   = 1'b0;
        if (want.index >= 0) check_estimates(want.index, want.seq, est);
        solved++;
      end
    end
  end

  // receive side

  // ready only changes at the rising edge, so its value at the falling edge is the one sampled next
  task automatic send(input logic [1:0] tag, input logic [31:0] data);
    bit taken;
    while (chance(10)) begin
      rxf_valid = 1'b0;
      @(negedge clk);
    end
    rxf_valid = 1'b1;
    rxf_tag   = tag;
    rxf_data  = data;
    taken = 1'b0;
    while (!taken) begin
      taken = rxf_ready;
      @(negedge clk);
    end
    rxf_valid = 1'b0;
  endtask

  // end: 0 good, 1 bad tag, 2 short and ended good
  task automatic frame(input int index, input logic [31:0] seq, input int ending);
    int words;
    words = ending == 2 ? 300 : 768;
    send(2'b01, HEAD_WORD);
    send(2'b00, seq);
    send(2'b00, 32'd768);
    for (int w = 0; w < words; w++)
      send(2'b00, w < 512 ? pilots[index * 512 + w] : estimate_word(int'(seq), w - 512));
    send(ending == 1 ? 2'b11 : 2'b10, 32'hC0FF_EE00);
  endtask

  task automatic wait_solved(input int count);
    int limit;
    limit = 0;
    while (solved < count && limit < 40000) begin
      @(negedge clk);
      limit++;
    end
    check(solved >= count, $sformatf("time-out waiting for problem %0d", count));
  endtask

  initial begin : source
    logic [31:0] seq;
    problem_t want;
    failures_shown = 20;
    rxf_valid  = 1'b0;
    rxf_tag    = '0;
    rxf_data   = '0;
    cfg_valid  = 1'b1;
    cfg_enable = 1'b1;
    cfg_reg    = regs[0];
    rst        = 1'b1;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    // every case alone
    seq = 32'h0000_1000;
    for (int n = 0; n < CASES; n++) begin
      cfg_reg = regs[n];
      want.index = n;
      want.seq = seq;
      want.flags = 16'h0000;
      expected.push_back(want);
      frame(n, seq, 0);
      seq++;
      wait_solved(n + 1);
    end

    // back-to-back pair on one regularization
    cfg_reg = regs[0];
    for (int k = 0; k < 2; k++) begin
      want.index = 0;
      want.seq = seq;
      want.flags = 16'h0000;
      expected.push_back(want);
      frame(0, seq, 0);
      seq++;
    end
    wait_solved(CASES + 2);

    // bad frames take their sequence numbers, so the next group has a gap and a discard
    frame(1, seq, 1);
    seq++;
    frame(1, seq, 2);
    seq++;
    cfg_reg = regs[1];
    want.index = 1;
    want.seq = seq;
    want.flags = 16'h000C;
    expected.push_back(want);
    frame(1, seq, 0);
    wait_solved(CASES + 3);

    repeat (2000) @(negedge clk);
    check(expected.size() == 0, $sformatf("%0d problems never delivered", expected.size()));
    check(solved == CASES + 3, $sformatf("%0d problems delivered, expected %0d", solved, CASES + 3));
    check(accepted == CASES + 3, $sformatf("%0d frames counted accepted", accepted));
    check(discarded == 2, $sformatf("%0d frames counted bad", discarded));
    check(dropped == 0, $sformatf("%0d frames counted dropped", dropped));
    check(gaps == 1, $sformatf("%0d sequence gaps counted", gaps));

    verdict("cov_stage");
  end

  initial begin
    #20ms;
    $display("cov_stage: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "cov_stage bench time-out");
  end

endmodule
