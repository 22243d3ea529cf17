`timescale 1ns / 1ps

module ctrl_block_tb;

  localparam int ALIGN_CYCLES = 2000;

  // clocks; the receive clocks drift against everything else

  logic ctrl_clk = 1'b0, solve_clk = 1'b0, sdram_clk = 1'b0;
  logic tx_a_clk = 1'b0, tx_b_clk = 1'b0;
  logic rx_a_run = 1'b1, rx_b_run = 1'b1;
  logic rx_a_osc = 1'b0, rx_b_osc = 1'b0;

  always #10.000 ctrl_clk = ~ctrl_clk;
  always #5.556  solve_clk = ~solve_clk;
  always #5.000  sdram_clk = ~sdram_clk;
  always #4.167  tx_a_clk = ~tx_a_clk;
  always #4.170  tx_b_clk = ~tx_b_clk;
  always #4.151  rx_a_osc = ~rx_a_osc;
  always #4.188  rx_b_osc = ~rx_b_osc;

  logic rx_a_clk, rx_b_clk;
  assign rx_a_clk = rx_a_osc & rx_a_run;
  assign rx_b_clk = rx_b_osc & rx_b_run;

  // domain resets as the clock layer builds them

  logic       board_rst = 1'b1;
  logic [7:0] force_rst = '0;
  logic [7:0] hold;
  logic       lock_ul = 1'b1, lock_ur = 1'b1, lock_ll = 1'b1;
  logic rx_a_rst, rx_b_rst, solve_a_rst, solve_b_rst, tx_a_rst, tx_b_rst, sdram_rst, ctrl_rst;

  reset_sync u_rs0 (.clk(rx_a_clk),  .arst(board_rst | hold[0] | force_rst[0]), .rst(rx_a_rst));
  reset_sync u_rs1 (.clk(rx_b_clk),  .arst(board_rst | hold[1] | force_rst[1]), .rst(rx_b_rst));
  reset_sync u_rs2 (.clk(solve_clk), .arst(board_rst | hold[2] | force_rst[2]), .rst(solve_a_rst));
  reset_sync u_rs3 (.clk(solve_clk), .arst(board_rst | hold[3] | force_rst[3]), .rst(solve_b_rst));
  reset_sync u_rs4 (.clk(tx_a_clk),  .arst(board_rst | hold[4] | force_rst[4]), .rst(tx_a_rst));
  reset_sync u_rs5 (.clk(tx_b_clk),  .arst(board_rst | hold[5] | force_rst[5]), .rst(tx_b_rst));
  reset_sync u_rs6 (.clk(sdram_clk), .arst(board_rst | hold[6] | force_rst[6]), .rst(sdram_rst));
  reset_sync u_rs7 (.clk(ctrl_clk),  .arst(board_rst | hold[7] | force_rst[7]), .rst(ctrl_rst));

  logic rx_a_activity, rx_b_activity;

  clock_activity u_act_a (.clk(rx_a_osc & rx_a_run), .toggle(rx_a_activity));
  clock_activity u_act_b (.clk(rx_b_osc & rx_b_run), .toggle(rx_b_activity));

  // domain-side stimulus

  logic spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0, spi_miso, host_irq;
  logic rx_a_restart, rx_b_restart;
  logic rx_a_aligned = 1'b1, rx_b_aligned = 1'b1;
  logic rx_a_crc_error = 1'b0, rx_a_length_error = 1'b0, rx_a_align_loss = 1'b0;
  logic rx_b_crc_error = 1'b0, rx_b_length_error = 1'b0, rx_b_align_loss = 1'b0;
  logic solve_a_cfg_valid, solve_a_enable, solve_b_cfg_valid, solve_b_enable;
  logic [31:0] solve_a_reg, solve_b_reg;
  logic solve_a_accept = 1'b0, solve_a_drop = 1'b0, solve_a_solved = 1'b0, solve_a_clamp = 1'b0, solve_a_gap = 1'b0;
  logic solve_b_accept = 1'b0, solve_b_drop = 1'b0, solve_b_solved = 1'b0, solve_b_clamp = 1'b0, solve_b_gap = 1'b0;
  logic [15:0] solve_a_cycles = 16'd6001, solve_b_cycles = 16'd6002;
  logic [19:0] solve_a_busy = 20'd33001, solve_b_busy = 20'd33002;
  logic tx_a_sent = 1'b0, tx_b_sent = 1'b0;
  logic [31:0] solve_a_latency = 32'd17001, solve_b_latency = 32'd17002;
  logic capture_cfg_valid;
  logic [31:0] capture_ctrl, read_index;
  logic [7:0]  read_generation, rb_generation;
  logic [31:0] capture_status = 32'h0003_0021;
  logic rb_valid = 1'b0, rb_pop, rb_restart;
  logic [31:0] rb_word = 32'hCAFE_0001;

  ctrl_block #(.ALIGN_CYCLES(ALIGN_CYCLES)) dut (.*);

  // checks

  integer errors = 0, checks = 0;

  task automatic expect_value(input [8*48-1:0] what, input [31:0] got, input [31:0] want);
    begin
      checks = checks + 1;
      if (got !== want) begin
        errors = errors + 1;
        $display("%t FAIL %0s: got %h, want %h", $time, what, got, want);
      end
    end
  endtask

  // host port, mode 0 at 12.5 MHz

  localparam real HALF = 40.0;

  task automatic spi_write(input [14:0] addr, input [31:0] data);
    reg [47:0] bits;
    integer i;
    begin
      bits = {1'b0, addr, data};
      spi_cs_n = 1'b0;
      #(HALF);
      for (i = 47; i >= 0; i = i - 1) begin
        spi_mosi = bits[i];
        #(HALF) spi_sck = 1'b1;
        #(HALF) spi_sck = 1'b0;
      end
      #(HALF) spi_cs_n = 1'b1;
      #(2 * HALF);
    end
  endtask

  task automatic spi_read(input [14:0] addr, output [31:0] data);
    reg [15:0] bits;
    integer i;
    begin
      bits = {1'b1, addr};
      data = '0;
      spi_cs_n = 1'b0;
      #(HALF);
      for (i = 0; i < 56; i = i + 1) begin
        spi_mosi = i < 16 ? bits[15 - i] : 1'b0;
        #(HALF) spi_sck = 1'b1;
        if (i >= 24) data = {data[30:0], spi_miso};
        #(HALF) spi_sck = 1'b0;
      end
      #(HALF) spi_cs_n = 1'b1;
      #(2 * HALF);
    end
  endtask

  task automatic spi_cut(input [14:0] addr, input [31:0] data, input integer count);
    reg [47:0] bits;
    integer i;
    begin
      bits = {1'b0, addr, data};
      spi_cs_n = 1'b0;
      #(HALF);
      for (i = 47; i > 47 - count; i = i - 1) begin
        spi_mosi = bits[i];
        #(HALF) spi_sck = 1'b1;
        #(HALF) spi_sck = 1'b0;
      end
      #(HALF) spi_cs_n = 1'b1;
      #(2 * HALF);
    end
  endtask

  task automatic read_expect(input [8*48-1:0] what, input [14:0] addr, input [31:0] want);
    reg [31:0] value;
    begin
      spi_read(addr, value);
      expect_value(what, value, want);
    end
  endtask

  task automatic pulse(input integer which, input integer count);
    integer i;
    begin
      for (i = 0; i < count; i = i + 1) begin
        case (which)
          0: begin @(posedge solve_clk) solve_a_accept <= 1'b1; @(posedge solve_clk) solve_a_accept <= 1'b0; end
          1: begin @(posedge rx_a_clk) rx_a_crc_error <= 1'b1; @(posedge rx_a_clk) rx_a_crc_error <= 1'b0; end
          2: begin @(posedge tx_a_clk) tx_a_sent <= 1'b1; @(posedge tx_a_clk) tx_a_sent <= 1'b0; end
          3: begin @(posedge solve_clk) solve_b_gap <= 1'b1; @(posedge solve_clk) solve_b_gap <= 1'b0; end
          4: begin @(posedge rx_b_clk) rx_b_align_loss <= 1'b1; @(posedge rx_b_clk) rx_b_align_loss <= 1'b0; end
          5: begin @(posedge rx_a_clk) rx_a_length_error <= 1'b1; @(posedge rx_a_clk) rx_a_length_error <= 1'b0; end
          6: begin @(posedge rx_a_clk) rx_a_align_loss <= 1'b1; @(posedge rx_a_clk) rx_a_align_loss <= 1'b0; end
          7: begin @(posedge solve_clk) solve_a_drop <= 1'b1; @(posedge solve_clk) solve_a_drop <= 1'b0; end
          8: begin @(posedge solve_clk) solve_a_solved <= 1'b1; @(posedge solve_clk) solve_a_solved <= 1'b0; end
          9: begin @(posedge solve_clk) solve_a_clamp <= 1'b1; @(posedge solve_clk) solve_a_clamp <= 1'b0; end
          10: begin @(posedge solve_clk) solve_a_gap <= 1'b1; @(posedge solve_clk) solve_a_gap <= 1'b0; end
          11: begin @(posedge solve_clk) solve_b_accept <= 1'b1; @(posedge solve_clk) solve_b_accept <= 1'b0; end
          12: begin @(posedge rx_b_clk) rx_b_crc_error <= 1'b1; @(posedge rx_b_clk) rx_b_crc_error <= 1'b0; end
          13: begin @(posedge rx_b_clk) rx_b_length_error <= 1'b1; @(posedge rx_b_clk) rx_b_length_error <= 1'b0; end
          14: begin @(posedge solve_clk) solve_b_drop <= 1'b1; @(posedge solve_clk) solve_b_drop <= 1'b0; end
          15: begin @(posedge solve_clk) solve_b_solved <= 1'b1; @(posedge solve_clk) solve_b_solved <= 1'b0; end
          16: begin @(posedge solve_clk) solve_b_clamp <= 1'b1; @(posedge solve_clk) solve_b_clamp <= 1'b0; end
          default: begin @(posedge tx_b_clk) tx_b_sent <= 1'b1; @(posedge tx_b_clk) tx_b_sent <= 1'b0; end
        endcase
      end
    end
  endtask

  // carrier B must stay undisturbed, except where a test resets it on purpose

  logic guard_b = 1'b0;

  always @(posedge solve_clk)
    if (guard_b && (solve_b_rst || !solve_b_cfg_valid)) begin
      errors = errors + 1;
      $display("%t FAIL carrier B solver disturbed", $time);
    end

  always @(posedge rx_b_clk)
    if (guard_b && rx_b_rst) begin
      errors = errors + 1;
      $display("%t FAIL carrier B receiver disturbed", $time);
    end

  // no unknown control output once the control domain runs

  always @(posedge ctrl_clk)
    if (!ctrl_rst && !board_rst && (^{spi_miso, host_irq, hold, rx_a_restart, rx_b_restart, rb_pop, rb_restart} === 1'bx)) begin
      errors = errors + 1;
      $display("%t FAIL unknown control output", $time);
    end

  // weight frames of carrier A as the bench sends them, and counter reads
  // that had to take their snapshot after the time-out
  integer tx_a_events = 0, timed_out_reads = 0, beat;

  always @(posedge tx_a_clk)
    if (tx_a_sent) tx_a_events = tx_a_events + 1;

  always @(posedge ctrl_clk)
    if (dut.u_regs.count_take && !dut.u_regs.count_stable) timed_out_reads = timed_out_reads + 1;

  // a counter read under way must return a value that the counter held
  // between the start and the end of its transaction
  task automatic read_running(input [8*48-1:0] what, input [14:0] addr);
    integer first, last;
    reg [31:0] value;
    begin
      first = tx_a_events;
      spi_read(addr, value);
      last = tx_a_events;
      checks = checks + 1;
      if (value < first || value > last) begin
        errors = errors + 1;
        $display("%t FAIL %0s: got %0d, want %0d to %0d", $time, what, value, first, last);
      end
    end
  endtask

  // a request processed in the first control cycle after a domain leaves reset
  integer first_cycle_hits [0:6];
  reg     [6:0] seen_reset_last;
  integer k;

  initial for (k = 0; k < 7; k = k + 1) first_cycle_hits[k] = 0;

  always @(posedge ctrl_clk) begin
    if (dut.u_regs.req_valid)
      for (k = 0; k < 7; k = k + 1)
        if (seen_reset_last[k] && !dut.u_regs.in_reset[k])
          first_cycle_hits[k] = first_cycle_hits[k] + 1;
    seen_reset_last <= dut.u_regs.in_reset;
  end

  // a write that meets the end of its destination's reset is either applied
  // and delivered or refused with the error bit, never lost or applied late
  task automatic write_at_release(input integer domain, input [14:0] addr, input [31:0] old_value,
                                  input [31:0] new_value, input integer offset);
    reg [31:0] value, error_bits;
    begin
      force_rst[domain] = 1'b1;
      #2000;
      fork
        spi_write(addr, new_value);
        begin
          repeat (46) @(posedge spi_sck);
          #(160 + offset) force_rst[domain] = 1'b0;
        end
      join
      #3000;
      spi_read(15'h0004, error_bits);
      spi_read(addr, value);
      if (error_bits[0]) expect_value("refused write left the copy", value, old_value);
      else               expect_value("accepted write in the copy", value, new_value);
      case (domain)
        2:       expect_value("chain A uses the copy", solve_a_reg, value);
        3:       expect_value("chain B uses the copy", solve_b_reg, value);
        default: expect_value("capture uses the copy", capture_ctrl, value);
      endcase
      spi_write(15'h0004, 32'h7);
      spi_write(addr, old_value);
    end
  endtask

  reg [31:0] value;
  integer offset, refused, applied;

  // counter values expected after the counter map section, offset 8 and 13 to 15 zero
  reg [31:0] counter_a_want [0:15];
  reg [31:0] counter_b_want [0:15];
  integer    slot;

  initial begin
    for (slot = 0; slot < 16; slot = slot + 1) begin
      counter_a_want[slot] = 0;
      counter_b_want[slot] = 0;
    end
    counter_a_want[0] = 5;     counter_b_want[0] = 11;
    counter_a_want[1] = 3;     counter_b_want[1] = 12;
    counter_a_want[2] = 7;     counter_b_want[2] = 13;
    counter_a_want[3] = 2;     counter_b_want[3] = 306;
    counter_a_want[4] = 4;     counter_b_want[4] = 14;
    counter_a_want[5] = 6;     counter_b_want[5] = 15;
    counter_a_want[6] = 687;   counter_b_want[6] = 16;
    counter_a_want[7] = 8;     counter_b_want[7] = 17;
    counter_a_want[9] = 6001;  counter_b_want[9] = 6002;
    counter_a_want[10] = 33001; counter_b_want[10] = 33002;
    counter_a_want[11] = 17001; counter_b_want[11] = 17002;
    counter_a_want[12] = 9;    counter_b_want[12] = 4;
  end

  initial begin
    #200;
    board_rst = 1'b0;
    #20000;

    // identity, reset values and status
    read_expect("ID", 15'h0000, 32'h5557_0100);
    read_expect("CONTROL", 15'h0001, 32'h3);
    read_expect("REG_A", 15'h0010, 32'h0001_0000);
    read_expect("REG_B", 15'h0011, 32'h0001_0000);
    read_expect("STATUS", 15'h0003, 32'h0007_1F00);
    read_expect("ERROR", 15'h0004, 32'h0);
    expect_value("chain A settings delivered", solve_a_cfg_valid, 1);
    expect_value("chain A regularization", solve_a_reg, 32'h0001_0000);
    guard_b = 1'b1;

    // writes and reads
    spi_write(15'h0010, 32'h1234_5678);
    read_expect("REG_A after write", 15'h0010, 32'h1234_5678);
    #1000;
    expect_value("chain A regularization", solve_a_reg, 32'h1234_5678);
    expect_value("chain B regularization", solve_b_reg, 32'h0001_0000);
    spi_write(15'h0001, 32'h2);
    #1000;
    expect_value("chain A disabled", solve_a_enable, 0);
    expect_value("chain B enabled", solve_b_enable, 1);
    spi_write(15'h0001, 32'h3);
    spi_write(15'h0003, 32'hFFFF_FFFF);
    read_expect("read-only STATUS", 15'h0003, 32'h0007_1F00);
    read_expect("unmapped", 15'h0123, 32'h0);
    spi_cut(15'h0010, 32'hBAD0_0000, 47);
    read_expect("write cut short is dropped", 15'h0010, 32'h1234_5678);

    // counters
    pulse(0, 5);
    pulse(1, 3);
    pulse(2, 2);
    pulse(3, 4);
    pulse(4, 6);
    #2000;
    read_expect("A frames accepted", 15'h0100, 5);
    read_expect("A CRC errors", 15'h0101, 3);
    read_expect("A weight frames", 15'h0106, 2);
    read_expect("A inversion cycles", 15'h0109, 6001);
    read_expect("A lane-busy cycles", 15'h010A, 33001);
    read_expect("A latency", 15'h010B, 17001);
    read_expect("B sequence gaps", 15'h014C, 4);
    read_expect("B alignment losses", 15'h0143, 6);
    read_expect("B inversion cycles", 15'h0149, 6002);
    read_expect("ERROR after fresh reads", 15'h0004, 0);

    // counts past the low nibble, and a burst of 16 events in every 17
    // cycles, whose carries meet every phase of the counter ring
    pulse(4, 300);
    for (k = 0; k < 17 * 15; k = k + 1)
      @(posedge tx_a_clk) tx_a_sent <= k % 17 != 16;
    @(posedge tx_a_clk) tx_a_sent <= 1'b0;
    #2000;
    read_expect("B alignment losses after 300 more", 15'h0143, 306);
    read_expect("A weight frames after a burst", 15'h0106, 242);

    // reads while the counter keeps running
    fork
      begin
        for (beat = 0; beat < 4000; beat = beat + 1)
          @(posedge tx_a_clk) tx_a_sent <= beat % 9 == 0;
        @(posedge tx_a_clk) tx_a_sent <= 1'b0;
      end
      begin
        #200;
        for (offset = 0; offset < 6; offset = offset + 1)
          read_running("A weight frames while running", 15'h0106);
      end
    join
    #2000;
    expect_value("A weight frames counted by the bench", tx_a_events, 687);
    read_expect("A weight frames after running reads", 15'h0106, 687);

    // every offset of both carriers' counters, each with a count of its own, and the
    // addresses around them
    pulse(5, 7);
    pulse(6, 2);
    pulse(7, 4);
    pulse(8, 6);
    pulse(9, 8);
    pulse(10, 9);
    pulse(11, 11);
    pulse(12, 12);
    pulse(13, 13);
    pulse(14, 14);
    pulse(15, 15);
    pulse(16, 17);
    pulse(17, 16);
    #2000;
    for (slot = 0; slot < 16; slot = slot + 1) begin
      spi_read(15'h0100 + slot, value);
      expect_value("counter of carrier A", value, counter_a_want[slot]);
      spi_read(15'h0140 + slot, value);
      expect_value("counter of carrier B", value, counter_b_want[slot]);
    end
    read_expect("between the counter blocks", 15'h0110, 0);
    read_expect("between the counter blocks", 15'h0130, 0);
    read_expect("after the counter blocks", 15'h0150, 0);
    read_expect("after the counter blocks", 15'h017F, 0);
    spi_write(15'h0105, 32'hFFFF_FFFF);
    read_expect("A groups solved after a write", 15'h0105, 6);
    read_expect("ERROR after the counter map", 15'h0004, 0);

    // read-only and unused bits
    spi_write(15'h0000, 32'h0);
    read_expect("ID after a write", 15'h0000, 32'h5557_0100);
    spi_write(15'h0001, 32'hFFFF_FFFC);
    read_expect("CONTROL unused bits", 15'h0001, 32'h0);
    #1000;
    expect_value("chain A disabled by CONTROL", solve_a_enable, 0);
    expect_value("chain B disabled by CONTROL", solve_b_enable, 0);
    spi_write(15'h0001, 32'hFFFF_FFFF);
    read_expect("CONTROL unused bits", 15'h0001, 32'h3);
    read_expect("RESET at rest", 15'h0002, 32'h0);
    spi_write(15'h0002, 32'hFFFF_FF80);
    #1000;
    read_expect("STATUS after RESET bits past 6", 15'h0003, 32'h0007_1F00);
    read_expect("A groups solved after RESET bits past 6", 15'h0105, 6);

    // each lock as STATUS shows it
    lock_ul = 1'b0;
    #200;
    read_expect("STATUS with PLL_UL unlocked", 15'h0003, 32'h0007_1B00);
    lock_ul = 1'b1;
    lock_ur = 1'b0;
    #200;
    read_expect("STATUS with PLL_UR unlocked", 15'h0003, 32'h0007_1700);
    lock_ur = 1'b1;
    lock_ll = 1'b0;
    #200;
    read_expect("STATUS with PLL_LL unlocked", 15'h0003, 32'h0007_0F00);
    lock_ll = 1'b1;
    #200;

    // chain A held in reset: writes refused at once, reads stale, B unaffected
    force_rst[2] = 1'b1;
    #1000;
    read_expect("STATUS with chain A in reset", 15'h0003, 32'h0006_1F04);
    spi_write(15'h0010, 32'hDEAD_0001);
    read_expect("ERROR after refused write", 15'h0004, 32'h1);
    read_expect("REG_A kept", 15'h0010, 32'h1234_5678);
    expect_value("host interrupt", host_irq, 1);
    read_expect("RESET with chain A in reset", 15'h0002, 32'h0000_0004);
    read_expect("stale counter keeps its snapshot", 15'h0100, 5);
    read_expect("ERROR after stale read", 15'h0004, 32'h3);
    spi_write(15'h0004, 32'h1);
    read_expect("ERROR with bit 0 cleared alone", 15'h0004, 32'h2);
    expect_value("host interrupt with bit 1 left", host_irq, 1);
    spi_write(15'h0011, 32'h0BBB_0000);
    #1000;
    expect_value("chain B takes its write", solve_b_reg, 32'h0BBB_0000);
    spi_write(15'h0001, 32'h0);
    read_expect("CONTROL written with chain A in reset", 15'h0001, 32'h1);
    read_expect("ERROR after a CONTROL write with chain A in reset", 15'h0004, 32'h3);
    #1000;
    expect_value("chain B disabled alone", solve_b_enable, 0);
    spi_write(15'h0004, 32'h3);
    read_expect("ERROR cleared", 15'h0004, 32'h0);
    expect_value("host interrupt cleared", host_irq, 0);
    force_rst[2] = 1'b0;
    #2000;
    expect_value("chain A settings resent", solve_a_reg, 32'h1234_5678);
    expect_value("chain A delivered", solve_a_cfg_valid, 1);
    expect_value("chain A still enabled", solve_a_enable, 1);
    read_expect("A counters restart", 15'h0100, 0);
    spi_write(15'h0001, 32'h3);
    read_expect("CONTROL", 15'h0001, 32'h3);

    // soft reset of each domain by the register; rx_b, solve_b and tx_b
    // belong to carrier B and lift its guard
    spi_write(15'h0002, 32'h04);
    #3000;
    expect_value("chain A settings after soft reset", solve_a_reg, 32'h1234_5678);
    read_expect("STATUS after soft reset", 15'h0003, 32'h0007_1F00);
    guard_b = 1'b0;
    for (k = 0; k < 7; k = k + 1) begin
      spi_write(15'h0002, 32'h1 << k);
      spi_read(15'h0002, value);
    end
    #3000;
    read_expect("STATUS after every soft reset", 15'h0003, 32'h0007_1F00);
    expect_value("chain B settings after soft reset", solve_b_reg, 32'h0BBB_0000);

    // a write at the end of its destination's reset, swept across the boundary
    refused = 0;
    applied = 0;
    for (offset = -160; offset <= 80; offset = offset + 10) begin
      write_at_release(2, 15'h0010, 32'h1234_5678, 32'h5555_0000 + offset + 160, offset);
      write_at_release(3, 15'h0011, 32'h0BBB_0000, 32'h6666_0000 + offset + 160, offset);
      write_at_release(6, 15'h0200, 32'h0, 32'h0001_0004 + ((offset + 160) << 16), offset);
    end
    for (k = 2; k < 7; k = k + 1)
      if ((k == 2 || k == 3 || k == 6) && first_cycle_hits[k] == 0) begin
        errors = errors + 1;
        $display("FAIL no request met the first cycle after the reset of domain %0d", k);
      end

    // reads in the first cycles after the reset of each other domain
    for (k = 0; k < 7; k = k + 1) begin
      force_rst[k] = 1'b1;
      #2000;
      fork
        spi_read(k == 1 ? 15'h0141 : (k == 4 ? 15'h0106 : (k == 5 ? 15'h0146 : 15'h0101)), value);
        begin
          repeat (15) @(posedge spi_sck);
          #(60 + 10 * k) force_rst[k] = 1'b0;
        end
      join
      spi_write(15'h0004, 32'h7);
    end
    #3000;
    read_expect("STATUS after the reset sweep", 15'h0003, 32'h0007_1F00);
    read_expect("ERROR after the reset sweep", 15'h0004, 32'h0);
    guard_b = 1'b1;

    // control domain reset: copies reloaded from the destinations, and a
    // transaction in the first cycle after the reset ends
    spi_write(15'h0010, 32'h7777_0001);
    #1000;
    force_rst[7] = 1'b1;
    #1000;
    force_rst[7] = 1'b0;
    #2000;
    spi_read(15'h0010, value);
    expect_value("REG_A reloaded after control reset", value, 32'h7777_0001);
    read_expect("REG_B reloaded after control reset", 15'h0011, 32'h0BBB_0000);
    expect_value("chain A untouched by control reset", solve_a_reg, 32'h7777_0001);

    force_rst[7] = 1'b1;
    fork
      begin
        #1000;
        force_rst[7] = 1'b0;
      end
      begin
        @(negedge ctrl_rst);
        spi_read(15'h0000, value);
      end
    join
    expect_value("ID in the first cycle after control reset", value, 32'h5557_0100);

    // capture settings and read-back
    spi_write(15'h0200, 32'h0005_0001);
    read_expect("READ_DATA refused while armed", 15'h0203, 0);
    read_expect("ERROR read-back refused", 15'h0004, 32'h4);
    spi_write(15'h0004, 32'h4);
    spi_write(15'h0200, 32'hFFFF_FFF8);
    read_expect("CAPTURE_CTRL bits 15:3", 15'h0200, 32'hFFFF_0000);
    spi_write(15'h0200, 32'h0);
    spi_write(15'h0202, 32'd17);
    read_expect("READ_INDEX", 15'h0202, 17);
    #1000;
    expect_value("read index delivered", read_index, 17);
    expect_value("read restart count", read_generation, 1);
    expect_value("read generation on the control side", rb_generation, 1);
    spi_write(15'h0202, 32'd10631);
    read_expect("READ_INDEX above the ring refused", 15'h0202, 17);
    read_expect("ERROR after a refused READ_INDEX", 15'h0004, 32'h1);
    spi_write(15'h0004, 32'h1);
    expect_value("no generation for a refused READ_INDEX", rb_generation, 1);
    rb_valid = 1'b1;
    read_expect("READ_DATA word", 15'h0203, 32'hCAFE_0001);
    rb_valid = 1'b0;
    read_expect("READ_DATA without a word", 15'h0203, 0);
    read_expect("CAPTURE_STATUS", 15'h0201, 32'h0003_0021);
    spi_write(15'h0004, 32'h7);

    // a counter read right as the forwarded clock stops, before the
    // supervisor holds the receiver, waits only for its time-out
    pulse(1, 3);
    #2000;
    refused = timed_out_reads;
    rx_a_run = 1'b0;
    read_expect("A CRC errors as the clock stops", 15'h0101, 3);
    read_expect("ERROR after a read as the clock stops", 15'h0004, 32'h0);
    expect_value("read taken after the time-out", timed_out_reads, refused + 1);

    // forwarded clock of carrier A lost and back; carrier B is served meanwhile
    #3000;
    read_expect("STATUS with clock A lost", 15'h0003, 32'h0007_1E01);
    read_expect("A clock losses", 15'h0108, 1);
    spi_write(15'h0011, 32'h0CCC_0000);
    read_expect("REG_B during the outage", 15'h0011, 32'h0CCC_0000);
    read_expect("ERROR during the outage", 15'h0004, 32'h0);
    read_expect("A counter during the outage", 15'h0101, 3);
    read_expect("stale flag during the outage", 15'h0004, 32'h2);
    spi_write(15'h0004, 32'h7);
    #20000;
    rx_a_run = 1'b1;
    #50000;
    expect_value("receiver A still held before 100 us", rx_a_rst, 1);
    fork
      begin
        @(posedge rx_a_restart);
        $display("%t restart of receiver A", $time);
      end
      #60000;
    join_any
    #5000;
    read_expect("STATUS after clock A returned", 15'h0003, 32'h0007_1F00);
    expect_value("receiver A released", rx_a_rst, 0);

    // a short dropout on carrier B is caught by the alignment watch
    guard_b = 1'b0;
    rx_b_aligned = 1'b0;
    fork
      begin
        @(posedge rx_b_restart);
        $display("%t realignment restart of receiver B", $time);
      end
      begin
        #(20 * ALIGN_CYCLES + 5000);
        errors = errors + 1;
        $display("FAIL no realignment restart");
      end
    join_any
    disable fork;
    rx_b_aligned = 1'b1;
    #5000;
    read_expect("STATUS after realignment", 15'h0003, 32'h0007_1F00);
    read_expect("B clock losses", 15'h0148, 0);

    // a late front end: no clock at all until after the control reset
    rx_b_run = 1'b0;
    force_rst[7] = 1'b1;
    #1000;
    force_rst[7] = 1'b0;
    #10000;
    read_expect("STATUS with front end B absent", 15'h0003, 32'h0007_1D02);
    rx_b_run = 1'b1;
    #110000;
    read_expect("STATUS after front end B started", 15'h0003, 32'h0007_1F00);

    $display("checks %0d, first-cycle hits solve_a %0d solve_b %0d sdram %0d",
             checks, first_cycle_hits[2], first_cycle_hits[3], first_cycle_hits[6]);
    if (errors == 0) $display("PASS");
    else             $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
