`timescale 1ns / 1ps

module ctrl_settings_tb;

  localparam logic [32:0] INIT   = {1'b1, 32'h0001_0000};
  localparam logic [31:0] FIRST  = 32'h0000_1111;
  localparam logic [31:0] SECOND = 32'h0000_2222;

  localparam logic [14:0] A_STATUS = 15'h0003;
  localparam logic [14:0] A_ERROR  = 15'h0004;
  localparam logic [14:0] A_REG_A  = 15'h0010;

  // clocks of the image
  logic ctrl_clk = 1'b0, solve_clk = 1'b0, sdram_clk = 1'b0, link_clk = 1'b0;

  always #10.000 ctrl_clk = ~ctrl_clk;
  always #5.556  solve_clk = ~solve_clk;
  always #5.000  sdram_clk = ~sdram_clk;
  always #4.167  link_clk = ~link_clk;

  // domain resets as the image builds them
  logic board_rst = 1'b1, lock_ul = 1'b1, lock_ur = 1'b1, lock_ll = 1'b1;
  logic rx_a_rst, rx_b_rst, solve_a_rst, solve_b_rst, tx_a_rst, tx_b_rst, sdram_rst, ctrl_rst;

  domain_resets u_resets (
    .board_rst, .lock_ul, .lock_ur, .lock_ll, .hold(8'd0),
    .rx_a_clk(link_clk), .rx_b_clk(link_clk), .solve_clk, .tx_a_clk(link_clk),
    .tx_b_clk(link_clk), .sdram_clk, .ctrl_clk,
    .rx_a_rst, .rx_b_rst, .solve_a_rst, .solve_b_rst, .tx_a_rst, .tx_b_rst, .sdram_rst, .ctrl_rst
  );

  // register block with the settings channel and snapshot of chain A
  logic        req_valid = 1'b0, req_write = 1'b0;
  logic [14:0] req_addr = '0;
  logic [31:0] req_wdata = '0, rsp_data;
  logic [32:0] chain_a_copy, chain_a_used, chain_b_copy, settings;
  logic [71:0] sdram_copy;
  logic        chain_a_send, chain_a_fresh, chain_b_send, sdram_send;
  logic        delivered, settings_valid, in_reset;
  logic        rb_pop, rb_restart, irq;
  logic [6:0]  reset_pulse;

  /* verilator lint_off PINCONNECTEMPTY */
  ctrl_regs u_regs (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .req_valid, .req_write, .req_addr, .req_wdata, .rsp_data,
    .chain_a_copy, .chain_a_send, .chain_a_used, .chain_a_fresh,
    .chain_b_copy, .chain_b_send, .chain_b_used(INIT), .chain_b_fresh(1'b1),
    .sdram_copy, .sdram_send, .sdram_used(72'd0), .sdram_fresh(1'b1),
    .in_reset({4'd0, in_reset, 2'd0}), .clock_present(2'b11), .lock(3'b111),
    .delivered({2'b11, delivered}),
    .counters_a('0), .stale_a('0), .counters_b('0), .stale_b('0), .capture_status('0),
    .rb_valid(1'b0), .rb_word('0), .rb_pop, .rb_restart, .reset_pulse, .irq
  );
  /* verilator lint_on PINCONNECTEMPTY */

  ctrl_settings #(.WIDTH(33), .INIT(INIT)) u_set (
    .ctrl_clk, .ctrl_rst, .copy(chain_a_copy), .send(chain_a_send), .delivered,
    .dst_clk(solve_clk), .dst_rst(solve_a_rst), .settings, .settings_valid
  );

  ctrl_snapshot #(.WIDTH(33)) u_snap (
    .src_clk(solve_clk), .src_rst(solve_a_rst), .values(settings), .ready(1'b1),
    .ctrl_clk, .ctrl_rst, .snapshot(chain_a_used), .src_in_reset(in_reset), .fresh(chain_a_fresh)
  );

  // bus bounds of the settings crossing (20 ns) and the snapshot crossing
  // (8.3 ns): a value must have been stable that long when it is taken
  realtime send_changed = 0.0, shadow_changed = 0.0;
  int      unsettled = 0, reset_taken = 0, shadow_unsettled = 0, reported = 0;
  string   scenario = "";

  always @(u_set.send_data) send_changed = $realtime;
  always @(u_snap.shadow) shadow_changed = $realtime;

  always @(posedge solve_clk)
    if (!solve_a_rst && u_set.ctrl_alive && u_set.req_seen != u_set.ack) begin
      if ($realtime - send_changed < 20.0) begin
        unsettled++;
        if (reported++ < 8)
          $display("%0t %s: send_data taken %.1f ns after it changed", $realtime, scenario,
                   $realtime - send_changed);
      end
      if (u_set.send_data == INIT && settings != INIT && settings_valid) begin
        reset_taken++;
        if (reported++ < 8)
          $display("%0t %s: reset value taken over a running setting", $realtime, scenario);
      end
    end

  always @(posedge ctrl_clk)
    if (!ctrl_rst && u_snap.req_seen != u_snap.ack && $realtime - shadow_changed < 8.3) begin
      shadow_unsettled++;
      if (reported++ < 8)
        $display("%0t %s: shadow taken %.1f ns after it changed", $realtime, scenario,
                 $realtime - shadow_changed);
    end

  // ctrl_clk edges at which the channel is not at rest once stimulus has stopped
  logic at_rest, calm = 1'b0;
  int   unrest = 0, unrest_max = 0;

  assign at_rest = !ctrl_rst && !solve_a_rst && !u_set.pending && u_regs.reloaded_a
                && u_set.req == u_set.ack && u_set.req_seen == u_set.req
                && u_set.ack_seen == u_set.req && delivered && settings_valid
                && settings == chain_a_copy;

  always @(posedge ctrl_clk)
    if (!calm || at_rest) begin
      unrest = 0;
    end else if (!at_rest && !ctrl_rst && !solve_a_rst) begin
      unrest++;
      if (unrest > unrest_max) unrest_max = unrest;
    end

  // host access on the register bus, never while the control domain is in reset
  task automatic bus(input logic write, input logic [14:0] addr, input logic [31:0] data,
                     output logic [31:0] value);
    @(posedge ctrl_clk);
    while (ctrl_rst) @(posedge ctrl_clk);
    #1;
    req_valid = 1'b1;
    req_write = write;
    req_addr  = addr;
    req_wdata = data;
    @(posedge ctrl_clk) #1;
    req_valid = 1'b0;
    // a wide register reaches rsp_data one cycle after the request
    @(posedge ctrl_clk) #1;
    value = rsp_data;
  endtask

  // returns whether the write was accepted, from the refusal state at its edge
  task automatic write_reg_a(input logic [31:0] data, output logic accepted);
    logic [31:0] unused;
    @(posedge ctrl_clk);
    while (ctrl_rst) @(posedge ctrl_clk);
    #1;
    req_valid = 1'b1;
    req_write = 1'b1;
    req_addr  = A_REG_A;
    req_wdata = data;
    accepted  = !u_regs.dead_a;
    @(posedge ctrl_clk) #1;
    req_valid = 1'b0;
    unused = rsp_data;
  endtask

  task automatic read_reg(input logic [14:0] addr, output logic [31:0] value);
    bus(1'b0, addr, '0, value);
  endtask

  // board reset, then FIRST delivered and the channel at rest. the request
  // level after that depends on the number of deliveries, so it can be chosen
  task automatic start(input logic request_level = 1'b0);
    logic accepted;
    calm = 1'b0;
    board_rst = 1'b1;
    #200;
    board_rst = 1'b0;
    #600;
    write_reg_a(FIRST, accepted);
    #1000;
    if (u_set.req != request_level) begin
      write_reg_a(FIRST, accepted);
      #1000;
    end
    if (!accepted || settings != {1'b1, FIRST} || !at_rest) begin
      $display("%0t %s: FIRST not delivered at start", $realtime, scenario);
      $fatal(1, "bench setup failed");
    end
  endtask

  // a pll loses lock for a while; its domains are reset at once and released
  // through their own synchronizers
  task automatic glitch_ll(input realtime width);
    lock_ll = 1'b0;
    #(width);
    lock_ll = 1'b1;
  endtask

  task automatic glitch_ul(input realtime width);
    lock_ul = 1'b0;
    #(width);
    lock_ul = 1'b1;
  endtask

  // after settling, the chain must hold one of the allowed values, the register
  // copy must read back what the chain uses, and the channel must be at rest
  int failures = 0;

  task automatic settle_and_check(input logic [31:0] allowed_0, input logic [31:0] allowed_1,
                                  output logic bad);
    logic [31:0] reg_a, status;
    calm = 1'b1;
    #2000;
    read_reg(A_REG_A, reg_a);
    read_reg(A_STATUS, status);
    bad = !settings_valid || !status[16] || !at_rest || reg_a != settings[31:0]
       || (settings[31:0] != allowed_0 && settings[31:0] != allowed_1);
    if (bad && reported++ < 8)
      $display("%0t %s: chain uses %h, REG_A reads %h, delivered %b", $realtime, scenario,
               settings[31:0], reg_a, status[16]);
    calm = 1'b0;
  endtask

  task automatic tally(input string name, input int runs, input int bad_runs);
    $display("%-44s %5d runs, %4d chains wrong, %3d send_data unsettled, %3d shadows unsettled, %3d reset values taken",
             name, runs, bad_runs, unsettled, shadow_unsettled, reset_taken);
    failures += bad_runs + unsettled + shadow_unsettled + reset_taken;
    unsettled = 0;
    shadow_unsettled = 0;
    reset_taken = 0;
    reported = 0;
  endtask

  initial begin
    int runs, bad_runs;
    logic bad, accepted;
    logic [31:0] error;

    // control reset at every offset after the request of a write: the chain
    // ends on the old value or the new one, and REG_A reads what it uses
    runs = 0;
    bad_runs = 0;
    for (int offset = 0; offset < 80; offset++) begin
      scenario = $sformatf("control reset %0d ns after the request", offset);
      start();
      write_reg_a(SECOND, accepted);
      @(u_set.req);
      #(offset);
      glitch_ll(5.0);
      settle_and_check(FIRST, SECOND, bad);
      runs++;
      bad_runs += bad;
    end
    tally("control reset with a write in flight", runs, bad_runs);

    // short destination resets from a lock glitch of PLL_UL, with a write on
    // each ctrl_clk edge around the reset: an accepted write is delivered,
    // a refused one leaves FIRST and sets ERROR bit 0
    runs = 0;
    bad_runs = 0;
    for (int level = 0; level < 2; level++)
    for (int width = 1; width <= 25; width += 4)
      for (int offset = 0; offset < 100; offset += 3)
        for (int edges = 0; edges < 7; edges++) begin
          scenario = $sformatf("request %0d, destination reset of %0d ns at %0d ns, write on edge %0d",
                               level, width, offset, edges);
          start(level[0]);
          @(posedge ctrl_clk);
          fork
            begin
              #(offset);
              glitch_ul(width);
            end
            begin
              repeat (edges) @(posedge ctrl_clk);
              write_reg_a(SECOND, accepted);
            end
          join
          if (accepted) begin
            settle_and_check(SECOND, SECOND, bad);
          end else begin
            settle_and_check(FIRST, FIRST, bad);
            read_reg(A_ERROR, error);
            bad |= !error[0];
            bus(1'b1, A_ERROR, 32'h7, error);
          end
          runs++;
          bad_runs += bad;
        end
    tally("short destination reset around a write", runs, bad_runs);

    // control reset while the snapshot that precedes the delivery of a write
    // is in flight: the reload must not bring back the older value
    runs = 0;
    bad_runs = 0;
    for (int offset = 0; offset < 120; offset++) begin
      scenario = $sformatf("control reset %0d ns after the delivery", offset);
      start();
      write_reg_a(SECOND, accepted);
      @(settings);
      #(offset);
      glitch_ll(5.0);
      settle_and_check(SECOND, SECOND, bad);
      runs++;
      bad_runs += bad;
    end
    tally("control reset after a delivery (reload)", runs, bad_runs);

    $display("most ctrl_clk edges to rest after the last write or reset: %0d", unrest_max);
    if (unrest_max > 20) begin
      $display("channel took more than 20 ctrl_clk edges to come to rest");
      failures++;
    end

    if (failures != 0) begin
      $display("FAIL: %0d failures", failures);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
