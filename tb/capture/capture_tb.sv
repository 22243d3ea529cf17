`timescale 1ns / 1ps
module capture_tb;

  parameter int RING   = 7;
  parameter int FIRST  = 1000;
  parameter int DISARM = 3000;

  localparam int GROUP_MAX = 32;

  // clocks: solve 90 MHz, sdram 100 MHz with its pin clock half a cycle
  // later, ctrl 50 MHz on the sdram edges
  logic solve_clk = 1'b0, core_clk = 1'b0, ctrl_clk = 1'b0;
  logic pin_clk;

  always #5.5555 solve_clk = !solve_clk;
  always #5 core_clk = !core_clk;
  always @(posedge core_clk) ctrl_clk <= !ctrl_clk;
  assign pin_clk = !core_clk;

  logic [1:0] solve_rst = 2'b11;
  logic       sdram_rst = 1'b1, ctrl_rst = 1'b1;

  logic [1:0]       cov_valid = '0, cov_part = '0, frame_valid = '0, frame_last = '0;
  logic [1:0][36:0] cov_value = '0;
  logic [1:0][2:0]  cov_row = '0, cov_col = '0;
  logic [1:0][3:0]  cov_elem = '0;
  logic [1:0][5:0]  cov_length = '0;
  logic [1:0][31:0] cov_seq = '0, frame_data = '0;

  logic        cfg_valid = 1'b0;
  logic [31:0] capture_ctrl = '0, read_index = '0, capture_status;
  logic [7:0]  read_generation = '0, rb_generation = '0;
  logic        rb_valid, rb_pop = 1'b0;
  logic [31:0] rb_word;

  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  wire  [31:0] sdram_dq_out, sdram_dq_release, sdram_dq_in;
  wire         model_clk;

  capture #(
    .RING_RECORDS(RING), .FIRST_WORD(FIRST), .INIT_CYCLES(200), .DISARM_CYCLES(DISARM)
  ) dut (
    .solve_clk, .solve_rst,
    .cov_valid, .cov_value, .cov_row, .cov_col, .cov_elem, .cov_part, .cov_length, .cov_seq,
    .frame_valid, .frame_data, .frame_last,
    .sdram_core_clk(core_clk), .sdram_pin_clk(pin_clk), .sdram_rst,
    .cfg_valid, .capture_ctrl, .read_index, .read_generation, .capture_status,
    .ctrl_clk, .ctrl_rst, .rb_generation, .rb_valid, .rb_word, .rb_pop,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba,
    .sdram_a, .sdram_dqm, .sdram_dq_out, .sdram_dq_release, .sdram_dq_in
  );

  // data pads, which the image places at its top level
  for (genvar i = 0; i < 32; i++) begin : g_pad
    assign sdram_dq[i] = sdram_dq_release[i] ? 1'bz : sdram_dq_out[i];
  end
  assign sdram_dq_in = sdram_dq;

  // the clock reaches the part 4 ns after the commands, as the clock pin and
  // board delays of the pin timing budget put it
  assign #4 model_clk = sdram_clk;

  sdram_model #(.T_POWER_UP(1500.0)) u_model (
    .sdram_clk(model_clk), .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  // stimulus
  logic [63:0] cov_memory   [GROUP_MAX * 1024];
  logic [31:0] frame_memory [GROUP_MAX * 262];
  int groups, fd;
  string name;

  task automatic play_cov(input int c, input int g);
    int base;
    base = (c * groups + g) * 1024;
    for (int k = 0; k < 1024; k++) begin
      @(posedge solve_clk);
      #1;
      {cov_value[c], cov_row[c], cov_col[c], cov_elem[c], cov_part[c], cov_length[c]} = cov_memory[base + k][53:0];
      cov_seq[c]   = frame_memory[(c * groups + g) * 262 + 1];
      cov_valid[c] = !solve_rst[c];
    end
    @(posedge solve_clk);
    #1 cov_valid[c] = 1'b0;
  endtask

  task automatic play_frame(input int c, input int g);
    int base;
    base = (c * groups + g) * 262;
    for (int k = 0; k < 262; k++) begin
      @(posedge solve_clk);
      #1;
      frame_data[c]  = frame_memory[base + k];
      frame_last[c]  = k == 261;
      frame_valid[c] = 1'b1;
    end
    @(posedge solve_clk);
    #1 frame_valid[c] = 1'b0;
    frame_last[c] = 1'b0;
  endtask

  task automatic settings(input logic [31:0] value);
    @(posedge core_clk);
    #1 capture_ctrl = value;
    cfg_valid = 1'b1;
    $fdisplay(fd, "N capture %08x at %0t", value, $time);
  endtask

  task automatic set_index(input logic [31:0] value);
    @(posedge ctrl_clk);
    #1 rb_generation = rb_generation + 8'd1;
    repeat (8) @(posedge core_clk);
    #1 read_index = value;
    read_generation = rb_generation;
  endtask

  // the register bus reads a word and pops it one cycle later
  task automatic read_words(input int count, input int timeout_ns);
    int taken, waited;
    taken = 0;
    waited = 0;
    while (taken < count && waited < timeout_ns) begin
      @(posedge ctrl_clk);
      #1;
      if (rb_valid) begin
        $fdisplay(fd, "R %08x", rb_word);
        taken++;
        waited = 0;
        @(posedge ctrl_clk);
        #1 rb_pop = 1'b1;
        @(posedge ctrl_clk);
        #1 rb_pop = 1'b0;
      end else begin
        waited += 20;
      end
    end
    if (taken < count)
      $fdisplay(fd, "T %0d words of %0d", taken, count);
  endtask

  task automatic read_records(input int index, input int count);
    set_index(index);
    repeat (100) @(posedge ctrl_clk);
    $fdisplay(fd, "I %0d %0d", index, count);
    read_words(count * 789, 60000);
  endtask

  task automatic show_status();
    @(posedge core_clk);
    $fdisplay(fd, "S %08x", capture_status);
  endtask

  task automatic wait_rest();
    int quiet;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge core_clk);
      if (dut.u_ctrl.service == 0 && dut.u_ctrl.open_records == 0)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic reset_solve(input int c);
    @(posedge solve_clk);
    #2 solve_rst[c] = 1'b1;
    $fdisplay(fd, "N solve reset %0d at %0t", c, $time);
    repeat (30) @(posedge solve_clk);
    #1 solve_rst[c] = 1'b0;
  endtask

  task automatic reset_sdram();
    @(posedge core_clk);
    #1 sdram_rst = 1'b1;
    u_model.refresh_lapse();
    $fdisplay(fd, "N sdram reset at %0t", $time);
    cfg_valid = 1'b0;
    repeat (34) @(posedge core_clk);
    #1 sdram_rst = 1'b0;
    repeat (20) @(posedge core_clk);
    #1 cfg_valid = 1'b1;
    wait (dut.u_ctrl.inited);
  endtask

  // bus figures at the pins
  longint cycles = 0, writes = 0, busy = 0, refresh_cycles = 0, refreshes = 0;
  int     since_refresh = 0, refresh_gap = 0;
  logic   measure = 1'b0;

  always @(posedge core_clk) begin
    if (dut.u_ctrl.inited)
      since_refresh++;
    if (!sdram_cs_n && !sdram_ras_n && !sdram_cas_n && sdram_we_n) begin
      if (since_refresh > refresh_gap && refreshes > 0)
        refresh_gap = since_refresh;
      since_refresh = 0;
      refreshes++;
    end
    if (sdram_rst)
      since_refresh = 0;
    if (measure) begin
      cycles++;
      if (!sdram_cs_n && sdram_ras_n && !sdram_cas_n && !sdram_we_n)
        writes++;
      if (dut.u_ctrl.service != 0)
        busy++;
      if (dut.u_ctrl.refresh_due || dut.u_ctrl.wait_all != 0)
        refresh_cycles++;
    end
  end

  task automatic start_up();
    fork
      begin repeat (3) @(posedge solve_clk); #1 solve_rst = '0; end
      begin repeat (3) @(posedge core_clk); #1 sdram_rst = 1'b0; end
      begin repeat (3) @(posedge ctrl_clk); #1 ctrl_rst = 1'b0; end
    join
    repeat (10) @(posedge core_clk);
    #1 cfg_valid = 1'b1;
    wait (dut.u_ctrl.inited);
  endtask

  // both chains at the rate of one group per period, weights two groups late
  task automatic run_chain(input int c, input int first, input int count, input int period_ns,
                           input int lag);
    realtime start;
    for (int g = first; g < first + count + lag; g++) begin
      start = $realtime;
      if (g - lag >= first)
        fork
          begin
            #(period_ns / 2);
            play_frame(c, g - lag);
          end
        join_none
      if (g < first + count)
        play_cov(c, g);
      #(period_ns - ($realtime - start));
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", name)) name = "full";
    if (!$value$plusargs("groups=%d", groups)) groups = 4;
    $readmemh("cov.hex", cov_memory);
    $readmemh("frame.hex", frame_memory);
    fd = $fopen("dump.txt", "w");
    $fdisplay(fd, "N case %s", name);
    start_up();

    if (name == "full") begin
      // full rate on both carriers, wrapping a ring of seven
      settings(32'h0000_0007);
      #2000;
      measure = 1'b1;
      fork
        run_chain(0, 0, groups, 83333, 2);
        begin #20000; run_chain(1, 0, groups, 83333, 2); end
      join
      wait_rest();
      measure = 1'b0;
      settings(32'h0000_0000);
      show_status();
      read_records(0, RING);
    end else if (name == "solve_reset_cov") begin
      // solve_a reset while the controller reads chain A's covariance slot
      settings(32'h0000_0007);
      #2000;
      fork
        run_chain(1, 0, 2, 30000, 1);
        begin
          play_cov(0, 0);
          wait (dut.u_ctrl.service == 1 && dut.u_ctrl.svc_car == 0);
          repeat (100) @(posedge core_clk);
          reset_solve(0);
          #20000;
          play_cov(0, 1);
          #10000 play_frame(0, 1);
        end
      join
      wait_rest();
      settings(32'h0000_0000);
      show_status();
      read_records(0, 4);
    end else if (name == "solve_reset_weight") begin
      // solve_b reset in the middle of a weight part
      settings(32'h0000_0007);
      #2000;
      play_cov(1, 0);
      #10000;
      play_frame(1, 0);
      wait (dut.u_ctrl.service == 3 && dut.u_ctrl.svc_car == 1);
      repeat (60) @(posedge core_clk);
      reset_solve(1);
      #5000;
      play_cov(1, 1);
      #10000 play_frame(1, 1);
      wait_rest();
      settings(32'h0000_0000);
      show_status();
      read_records(0, 2);
    end else if (name == "rearm") begin
      // past the ring end, disarm and arm again with records open, then a
      // solve reset in the first covariance part of the new capture
      settings(32'h0000_0003);
      #2000;
      for (int g = 0; g < RING + 1; g++) begin
        play_cov(0, g % groups);
        if (g >= 1) play_frame(0, (g - 1) % groups);
      end
      settings(32'h0000_0000);
      #3000;
      settings(32'h0000_0003);
      #3000;
      // the weights of the last group now meet a discarded record
      play_frame(0, RING % groups);
      #2000;
      play_cov(0, 0);
      wait (dut.u_ctrl.service == 1 && dut.u_ctrl.svc_car == 0);
      repeat (50) @(posedge core_clk);
      reset_solve(0);
      #5000;
      play_cov(0, 1);
      play_frame(0, 1);
      wait_rest();
      settings(32'h0000_0000);
      show_status();
      read_records(0, 2);
    end else if (name == "lost") begin
      // chain B keeps the controller busy while chain A's weight frames
      // come faster than its two slots are served
      settings(32'h0000_0007);
      #2000;
      fork
        for (int g = 0; g < 3; g++) play_cov(1, g);
        for (int g = 0; g < 3; g++) play_cov(0, g);
      join
      fork
        for (int g = 0; g < 3; g++) play_frame(0, g);
        for (int g = 0; g < 3; g++) play_frame(1, g);
      join
      wait_rest();
      settings(32'h0000_0000);
      show_status();
      read_records(0, 6);
    end else if (name == "index") begin
      // two READ_INDEX writes back to back, an index out of range, and an
      // sdram reset in the middle of a read-back
      settings(32'h0000_0003);
      #2000;
      for (int g = 0; g < 3; g++) begin
        play_cov(0, g);
        play_frame(0, g);
      end
      wait_rest();
      settings(32'h0000_0000);
      #2000;
      set_index(0);
      set_index(2);
      repeat (100) @(posedge ctrl_clk);
      $fdisplay(fd, "I 2 1");
      read_words(789, 20000);
      set_index(RING);
      repeat (100) @(posedge ctrl_clk);
      $fdisplay(fd, "I -1 0");
      read_words(1, 5000);
      set_index(1);
      repeat (100) @(posedge ctrl_clk);
      $fdisplay(fd, "I 1 0");
      read_words(4, 5000);
      reset_sdram();
      repeat (100) @(posedge ctrl_clk);
      $fdisplay(fd, "I -1 0");
      read_words(1, 5000);
    end else if (name == "count") begin
      // a record count of 2 reached with a third covariance part in the
      // crossing, whose weights are still taken
      settings(32'h0002_0003);
      #2000;
      for (int g = 0; g < 3; g++) play_cov(0, g);
      for (int g = 0; g < 3; g++) play_frame(0, g);
      wait_rest();
      settings(32'h0000_0000);
      show_status();
      read_records(0, 2);
    end else if (name == "sdram_reset") begin
      // an sdram reset between a group's covariance and weight parts, then
      // the capture goes on from record 0
      settings(32'h0000_0003);
      #2000;
      play_cov(0, 0);
      #5000;
      reset_sdram();
      #2000;
      play_frame(0, 0);
      for (int g = 1; g < 3; g++) begin
        play_cov(0, g);
        play_frame(0, g);
      end
      wait_rest();
      settings(32'h0000_0000);
      show_status();
      read_records(0, 2);
    end else if (name == "stall") begin
      // chain B never sends the weights of its last group: the record is
      // closed incomplete after the disarm time-out and read-back starts
      settings(32'h0000_0007);
      #2000;
      play_cov(0, 0);
      play_cov(1, 0);
      play_frame(0, 0);
      #5000;
      settings(32'h0000_0000);
      show_status();
      read_records(0, 2);
      show_status();
    end else if (name == "drops") begin
      // nine covariance parts of chain A without weights: the ninth finds
      // no credit and is dropped once, and a solve reset then closes the
      // eight open records without counting the drop again
      settings(32'h0000_0003);
      #2000;
      for (int g = 0; g < 9; g++) play_cov(0, g % groups);
      #10000;
      show_status();
      $fdisplay(fd, "D %0d %0d", dut.g_chain[0].u_chain.drop_count, dut.u_ctrl.lost_on_reset[0]);
      reset_solve(0);
      #5000;
      show_status();
      play_cov(0, 0);
      play_frame(0, 0);
      wait_rest();
      show_status();
    end else
      $fatal(1, "unknown case %s", name);


    $fdisplay(fd, "B cycles %0d writes %0d busy %0d refresh %0d refreshes %0d gap %0d",
              cycles, writes, busy, refresh_cycles, refreshes, refresh_gap);
    $fdisplay(fd, "E");
    $fclose(fd);
    u_model.report();
    $finish;
  end

endmodule
