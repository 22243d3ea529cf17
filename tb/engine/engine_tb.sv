module engine_tb;

  int    leaf_latency;
  int    busy_period;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic        ld_valid, ld_ready, ld_slot;
  logic [5:0]  ld_block;
  logic [3:0]  ld_elem;
  logic [23:0] ld_re, ld_im;
  logic [7:0]  ld_exp;
  logic        ld_done_valid, ld_done_ready, ld_done_slot;
  logic [31:0] ld_done_seq, ld_done_reg;
  logic [1:0]  ld_done_est_slot;
  logic [15:0] ld_done_flags;
  logic        piv_valid, piv_last;
  logic [3:0]  piv_index;
  logic [17:0] piv_re, piv_im;
  logic [9:0]  piv_exp;
  logic        inv_valid, inv_flag, inv_last;
  logic [3:0]  inv_index;
  logic [34:0] inv_re, inv_im;
  logic [9:0]  inv_exp;
  logic [9:0]  cp_rd_addr;
  logic [39:0] cp_rd_data;
  logic [5:0]  cp_rd_block;
  logic [7:0]  cp_rd_exp;
  logic        wp_busy;
  logic        inv_done_valid, inv_done_ready;
  logic [31:0] inv_done_seq, inv_done_reg;
  logic [1:0]  inv_done_est_slot;
  logic [15:0] inv_done_flags;
  logic [15:0] cycles_last, pivot_stall_last, copy_stall_last;
  logic [19:0] busy_last;

  engine dut (.*);

  logic [55:0] load [2048];
  logic [80:0] pinv [256];
  logic [45:0] pivots [256];
  string       dirs [2];
  int          active = 0;
  int          out, wb_log;
  int          reset_at;

  // leaf stand-in: checks the pivot block and answers with the model's P'
  int pivot_level = 0;
  int answer_level = -1;
  int answer_at = 0;
  int answer_index = 0;
  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      pivot_level = 0;
      answer_level = -1;
    end else if (piv_valid) begin
      if ({piv_exp, piv_im, piv_re} !== pivots[active * 128 + pivot_level * 16 + piv_index]) begin
        if (errors < 4)
          $display("pivot %0d element %0d: got %h want %h", pivot_level, piv_index,
                   {piv_exp, piv_im, piv_re}, pivots[active * 128 + pivot_level * 16 + piv_index]);
        errors = errors + 1;
      end
      if (piv_last) begin
        answer_level = pivot_level;
        answer_at = cycle + leaf_latency - 16;
        answer_index = 0;
        pivot_level = pivot_level + 1;
      end
    end
  end

  always @(posedge clk) begin
    inv_valid <= 1'b0;
    inv_last <= 1'b0;
    if (!rst && answer_level >= 0 && cycle >= answer_at) begin
      inv_valid <= 1'b1;
      inv_index <= 4'(answer_index);
      {inv_flag, inv_exp, inv_im, inv_re} <= pinv[active * 128 + answer_level * 16 + answer_index];
      inv_last <= answer_index == 15;
      if (answer_index == 15) answer_level = -1;
      answer_index = answer_index + 1;
    end
  end

  always @(posedge clk)
    if (dut.run)
      for (int m = 0; m < 9; m++)
        if (dut.wb_valid[m])
          $fwrite(wb_log, "%0d %0d %0d %0d %0d %h %h\n", cycle, m, dut.wb_block[m], dut.wb_version[m],
                  dut.wb_elem[m], dut.wb_exp[m], dut.wb_data[m]);

  // pipeline figures the schedule relies on, counted in running cycles
  int read_latency, writeback_offset, forward_latency, capture_latency, direct_capture_latency;
  int operand_read_delay, d_read_delay, pivot_read_ahead, pivot_latency, pivot_setup;
  int latency_errors = 0;
  longint now = 0;

  // the checks, counted as they pass
  localparam int CHECKS = 11;
  function automatic string check_name(input int n);
    case (n)
      0: return "read";
      1: return "forward";
      2: return "writeback";
      3: return "operand";
      4: return "d read";
      5: return "x capture";
      6: return "direct capture";
      7: return "pivot capture";
      8: return "pivot read";
      9: return "pivot port";
      default: return "pivot setup";
    endcase
  endfunction

  int latency_counts [CHECKS];

  initial
    for (int n = 0; n < CHECKS; n++) latency_counts[n] = 0;

  initial
    if (!$value$plusargs("read_latency=%d", read_latency)
        || !$value$plusargs("writeback_offset=%d", writeback_offset)
        || !$value$plusargs("forward_latency=%d", forward_latency)
        || !$value$plusargs("capture_latency=%d", capture_latency)
        || !$value$plusargs("direct_capture_latency=%d", direct_capture_latency)
        || !$value$plusargs("operand_read_delay=%d", operand_read_delay)
        || !$value$plusargs("d_read_delay=%d", d_read_delay)
        || !$value$plusargs("pivot_read_ahead=%d", pivot_read_ahead)
        || !$value$plusargs("pivot_latency=%d", pivot_latency)
        || !$value$plusargs("pivot_setup=%d", pivot_setup))
      $fatal(1, "the schedule's pipeline figures are not given");

  task automatic latency_fault(input string name, input string text);
    if (latency_errors < 10) $display("%s: %s", name, text);
    latency_errors++;
  endtask

  function automatic void counted(input string name);
    for (int n = 0; n < CHECKS; n++)
      if (check_name(n) == name) latency_counts[n]++;
  endfunction

  always @(posedge clk)
    if (rst) now <= 0;
    else if (dut.run) now <= now + 1;

  // expected events, one ring of 256 running cycles per kind, with a valid bit above the value

  for (genvar m = 0; m < 9; m++) begin : g_latency
    logic [16:0] bus_at [256], write_at [256], xp_at [256], y_at [256], d_at [256], x_at [256], sd_at [256],
                 p_at [256];

    always @(posedge clk)
      if (rst) begin
        for (int t = 0; t < 256; t++) begin
          bus_at[t] = '0;
          write_at[t] = '0;
          xp_at[t] = '0;
          y_at[t] = '0;
          d_at[t] = '0;
          x_at[t] = '0;
          sd_at[t] = '0;
          p_at[t] = '0;
        end
      end else if (dut.run) begin
        // bank read and write-back to the bank bus
        if (dut.g_lane[m].u_bank.read_en)
          bus_at[8'(now + read_latency)] = 17'h10000 | {12'd0, dut.phase};
        if (dut.g_lane[m].u_bank.lane_write)
          bus_at[8'(now + forward_latency)] = 17'h10000 | {12'd1, dut.g_lane[m].u_bank.wb_elem};
        if (bus_at[8'(now)][16]) begin
          if (!dut.bus[m][70] || dut.bus[m][59:56] != bus_at[8'(now)][3:0])
            latency_fault($sformatf("bank %0d", m), $sformatf("bus at %0d shows %h", now, dut.bus[m][70:56]));
          counted(bus_at[8'(now)][4] ? "forward" : "read");
          bus_at[8'(now)][16] = 1'b0;
        end

`ifndef LANE_NETLIST
        // the lane's own figures need its hierarchy, which a netlist of the lane lacks
        // op end to the write of element 0
        if (dut.g_lane[m].u_lane.running
            && dut.g_lane[m].u_lane.cycle == engine_pkg::op_last(dut.g_lane[m].u_lane.kind))
          write_at[8'(now + 1 + writeback_offset)] = 17'h10000;
        if (dut.g_lane[m].u_bank.lane_write && dut.g_lane[m].u_bank.wb_elem == 4'd0) begin
          if (!write_at[8'(now)][16])
            latency_fault($sformatf("lane %0d", m), $sformatf("write-back at %0d from no op end", now));
          else begin
            counted("writeback");
            write_at[8'(now)][16] = 1'b0;
          end
        end

        // operand addresses, from op cycle 0 in the cycle after a start
        if (dut.g_lane[m].u_lane.start)
          for (int c = 0; c < 128; c++) begin
            logic [1:0] kind;
            logic [6:0] xp;
            logic [4:0] y;
            logic [3:0] element;
            logic [1:0] r, col, k;
            logic       pass;
            kind = dut.g_lane[m].u_lane.next_code[10:9];
            if (c > int'(engine_pkg::op_last(kind))) break;
            k = 2'(c);
            pass = kind == engine_pkg::KIND_SCHUR ? 1'b0 : c[2];
            element = kind == engine_pkg::KIND_SCHUR ? 4'(c >> 2)
                    : kind == engine_pkg::KIND_COLUMN ? {2'(c >> 3), 2'(c >> 5)} : 4'(c >> 3);
            {r, col} = element;
            y = {dut.g_lane[m].u_lane.index[0],
                 kind == engine_pkg::KIND_COLUMN ? {r, k} : {k, col}};
            xp = kind == engine_pkg::KIND_SCHUR ? {2'b00, y[4], r, k}
               : {1'b1, dut.g_lane[m].u_lane.next_code[6], pass, kind == engine_pkg::KIND_COLUMN ? {k, col} : {r, k}};
            xp_at[8'(now + 1 + c + operand_read_delay)] = 17'h10000 | {9'd0, xp};
            y_at[8'(now + 1 + c + operand_read_delay)] = 17'h10000 | {11'd0, y};
            if (kind == engine_pkg::KIND_SCHUR && k == 2'd3)
              d_at[8'(now + 1 + 4 * (c >> 2) + d_read_delay)] = 17'h10000 | {8'd1, 3'b000, y[4], element};
          end
        if (xp_at[8'(now)][16]) begin
          if (!dut.g_lane[m].u_lane.u_xp.read_enable || dut.g_lane[m].u_lane.u_xp.read_address != xp_at[8'(now)][6:0])
            latency_fault($sformatf("lane %0d", m), $sformatf("X/P' address at %0d is %h, want %h", now,
                          dut.g_lane[m].u_lane.u_xp.read_address, xp_at[8'(now)][6:0]));
          counted("operand");
          xp_at[8'(now)][16] = 1'b0;
        end
        if (y_at[8'(now)][16]) begin
          if (!dut.g_lane[m].u_lane.u_y.read_enable || dut.g_lane[m].u_lane.u_y.read_address != y_at[8'(now)][4:0])
            latency_fault($sformatf("lane %0d", m), $sformatf("S address at %0d is %h, want %h", now,
                          dut.g_lane[m].u_lane.u_y.read_address, y_at[8'(now)][4:0]));
          y_at[8'(now)][16] = 1'b0;
        end
        if (d_at[8'(now)][16]) begin
          if (!dut.g_lane[m].u_lane.u_d.read_enable || dut.g_lane[m].u_lane.u_d.read_address != d_at[8'(now)][7:0])
            latency_fault($sformatf("lane %0d", m), $sformatf("D address at %0d is %h, want %h", now,
                          dut.g_lane[m].u_lane.u_d.read_address, d_at[8'(now)][7:0]));
          counted("d read");
          d_at[8'(now)][16] = 1'b0;
        end

        // captures: the strobe of tick t covers the bus from 16 t + 3
        if (dut.phase == 4'd0)
          for (int e = 0; e < 16; e++) begin
            if (dut.word[engine_schedule::FIELD_CAPTURE + 3 * m])
              x_at[8'(now + read_latency + e + capture_latency - 1)] = 17'h10000 | 16'(e);
            if (|dut.word[engine_schedule::FIELD_CAPTURE + 3 * m + 1 +: 2])
              sd_at[8'(now + read_latency + e + direct_capture_latency - 1)] = 17'h10000 |
                {dut.word[engine_schedule::FIELD_CAPTURE + 3 * m + 1 +: 2], 10'd0, 4'(e)};
          end
        if (x_at[8'(now)][16]) begin
          if (!dut.g_lane[m].u_lane.u_xp.write_enable || dut.g_lane[m].u_lane.u_xp.write_address[6]
              || dut.g_lane[m].u_lane.u_xp.write_address[3:0] != x_at[8'(now)][3:0])
            latency_fault($sformatf("lane %0d", m), $sformatf("X capture of element %0d not written at %0d",
                          x_at[8'(now)][3:0], now));
          counted("x capture");
          x_at[8'(now)][16] = 1'b0;
        end
        if (sd_at[8'(now)][16]) begin
          if (sd_at[8'(now)][14] && (!dut.g_lane[m].u_lane.u_y.write_enable
                                 || dut.g_lane[m].u_lane.u_y.write_address[3:0] != sd_at[8'(now)][3:0])
              || sd_at[8'(now)][15] && (!dut.g_lane[m].u_lane.u_d.write_enable
                                    || dut.g_lane[m].u_lane.u_d.write_address[3:0] != sd_at[8'(now)][3:0]))
            latency_fault($sformatf("lane %0d", m), $sformatf("S or D capture of element %0d not written at %0d",
                          sd_at[8'(now)][3:0], now));
          counted("direct capture");
          sd_at[8'(now)][16] = 1'b0;
        end

        // P' from the pivot bus into the lane
        if (dut.pivot_bus[52])
          p_at[8'(now + capture_latency - 1)] = 17'h10000 | {11'd0, dut.pivot_bus[51:46]};
        if (p_at[8'(now)][16]) begin
          if (!dut.g_lane[m].u_lane.u_xp.write_enable
              || dut.g_lane[m].u_lane.u_xp.write_address != {1'b1, p_at[8'(now)][5:0]})
            latency_fault($sformatf("lane %0d", m), $sformatf("P' entry %0d not written at %0d", p_at[8'(now)][4:0], now));
          counted("pivot capture");
          p_at[8'(now)][16] = 1'b0;
        end
`endif
      end
  end

  // P' buffer address to the pivot bus
  logic [16:0] pivot_at [256];
  longint  last_inverse = 0;
  logic    run_before = 1'b0;

  always @(posedge clk)
    if (rst)
      for (int t = 0; t < 256; t++) pivot_at[t] = '0;
    else if (dut.run) begin
      if (dut.pivot_read_enable)
        pivot_at[8'(now + pivot_read_ahead)] = 17'h10000 | {11'd0, dut.pivot_read};
      if (dut.pivot_bus[52]) begin
        if (!pivot_at[8'(now)][16] || pivot_at[8'(now)][4:0] != dut.pivot_bus[50:46])
          latency_fault("pivot bus", $sformatf("entry %0d at %0d was not addressed %0d cycles before", dut.pivot_bus[50:46],
                        now, pivot_read_ahead));
        counted("pivot read");
      end
      pivot_at[8'(now)][16] = 1'b0;
    end

  // pivot port and the leaf's answer, in clock cycles
  logic [70:0] bus_zero_before;

  always @(posedge clk) begin
    bus_zero_before <= dut.bus[0];
    if (!rst && piv_valid) begin
      if (pivot_latency != 1 || !bus_zero_before[70] || bus_zero_before[59:56] != piv_index)
        latency_fault("pivot port", $sformatf("element %0d at %0d is not bank 0's bus of the cycle before",
                      piv_index, cycle));
      counted("pivot port");
    end
    if (!rst && inv_valid && inv_last) last_inverse = cycle;
    run_before <= dut.run;
    if (!rst && dut.run && !run_before && dut.phase == 4'd0 && dut.word[engine_schedule::FIELD_PIVOT]
        && dut.pivot_stall > 0) begin
      if (cycle != last_inverse + pivot_setup)
        latency_fault("pivot setup", $sformatf("broadcast tick resumes at %0d, the last P' element came at %0d",
                      cycle, last_inverse));
      counted("pivot setup");
    end
  end

  final begin
    for (int n = 0; n < CHECKS; n++)
      if (latency_counts[n] > 0) $display("latency check %s: %0d", check_name(n), latency_counts[n]);
    $display("latency faults %0d", latency_errors);
  end

  // the weight product holds the copy now and then
  always @(posedge clk)
    wp_busy <= busy_period > 0 && (cycle % busy_period) < busy_period / 2 && !inv_done_valid;

  task automatic load_slot(input int which, input logic slot);
    for (int n = 0; n < 1024; n++) begin
      ld_valid = 1'b1;
      ld_slot = slot;
      ld_block = 6'(n / 16);
      ld_elem = 4'(n % 16);
      {ld_exp, ld_im, ld_re} = load[which * 1024 + n];
      #1;
      while (!ld_ready) begin
        @(negedge clk);
        #1;
      end
      @(negedge clk);
    end
    ld_valid = 1'b0;
  endtask

  task automatic start(input logic slot);
    pivot_level = 0;
    ld_done_valid = 1'b1;
    ld_done_slot = slot;
    ld_done_seq = 32'h1234;
    ld_done_reg = 32'h10000;
    ld_done_est_slot = 2'd1;
    ld_done_flags = '0;
    #1;
    while (!ld_done_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    ld_done_valid = 1'b0;
  endtask

  task automatic finish_problem(input int which);
    int waited;
    waited = 0;
    while (!inv_done_valid) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > 40000) $fatal(1, "engine did not finish");
    end
    out = $fopen({dirs[which], "/inverse.txt"}, "w");
    $fwrite(out, "cycles %0d busy %0d pivot_stall %0d copy_stall %0d flags %0d pivot_errors %0d\n",
            cycles_last, busy_last, pivot_stall_last, copy_stall_last, inv_done_flags, errors);
    for (int n = 0; n < 1026; n++) begin
      @(negedge clk);
      if (n >= 2) $fwrite(out, "%0d %h %h\n", n - 2, cp_rd_data, cp_rd_exp);
      cp_rd_addr = 10'(n);
      cp_rd_block = 6'(n / 16);
    end
    $fclose(out);
    inv_done_ready = 1'b1;
    @(negedge clk);
    inv_done_ready = 1'b0;
  endtask

  task automatic open_log(input int which);
    if (wb_log != 0) $fclose(wb_log);
    wb_log = $fopen({dirs[which], "/writebacks.txt"}, "w");
  endtask

  initial begin
    int cases;
    string first_dir, second_dir;
    if (!$value$plusargs("case=%s", first_dir)) $fatal(1, "no +case");
    cases = $value$plusargs("second=%s", second_dir) ? 2 : 1;
    dirs[0] = first_dir;
    dirs[1] = second_dir;
    if (!$value$plusargs("leaf=%d", leaf_latency)) leaf_latency = 400;
    if (!$value$plusargs("busy=%d", busy_period)) busy_period = 0;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    for (int c = 0; c < cases; c++) begin
      $readmemh({dirs[c], "/load.hex"}, load, c * 1024, c * 1024 + 1023);
      $readmemh({dirs[c], "/pinv.hex"}, pinv, c * 128, c * 128 + 127);
      $readmemh({dirs[c], "/pivots.hex"}, pivots, c * 128, c * 128 + 127);
    end
    wb_log = 0;
    ld_valid = 1'b0;
    ld_done_valid = 1'b0;
    inv_done_ready = 1'b0;
    cp_rd_addr = '0;
    cp_rd_block = '0;
    ld_slot = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    active = 0;
    open_log(0);
    load_slot(0, 1'b0);
    start(1'b0);

    // a reset in mid-inversion, then the same problem again from its first cycle
    if (reset_at > 0) begin
      repeat (reset_at) @(negedge clk);
      rst = 1'b1;
      repeat (3) @(negedge clk);
      rst = 1'b0;
      open_log(0);
      load_slot(0, 1'b0);
      start(1'b0);
    end

    if (cases == 2) begin
      fork
        load_slot(1, 1'b1);
        finish_problem(0);
      join
      active = 1;
      open_log(1);
      start(1'b1);
      finish_problem(1);
    end else begin
      finish_problem(0);
    end
    $fclose(wb_log);
    $display("done cycles %0d", cycles_last);
    $finish;
  end

endmodule
