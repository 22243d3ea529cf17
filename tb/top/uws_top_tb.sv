`timescale 1ps/1ps
module uws_top_tb;

  import uws_top_tb_pkg::*;

  // int indices into small arrays use only their low bits
  /* verilator lint_off UNUSEDSIGNAL */

  localparam logic [14:0] ID_ADDRESS             = 15'h0000;
  localparam logic [14:0] CONTROL_ADDRESS        = 15'h0001;
  localparam logic [14:0] RESET_ADDRESS          = 15'h0002;
  localparam logic [14:0] STATUS_ADDRESS         = 15'h0003;
  localparam logic [14:0] ERROR_ADDRESS          = 15'h0004;
  localparam logic [14:0] REG_A_ADDRESS          = 15'h0010;
  localparam logic [14:0] COUNTERS_ADDRESS       = 15'h0100;
  localparam logic [14:0] CAPTURE_CTRL_ADDRESS   = 15'h0200;
  localparam logic [14:0] CAPTURE_STATUS_ADDRESS = 15'h0201;
  localparam logic [14:0] READ_INDEX_ADDRESS     = 15'h0202;
  localparam logic [14:0] READ_DATA_ADDRESS      = 15'h0203;

  localparam logic [31:0] ID_VALUE  = 32'h5557_0100;
  localparam logic [31:0] REG_RESET = 32'h0001_0000;

  localparam int CYCLES_LIMIT = 7168;

  // domains in the order of the RESET bits, then ctrl
  localparam int CTRL_DOMAIN = 7;

  function automatic string domain_name(input int domain);
    case (domain)
      0:       return "rx_a";
      1:       return "rx_b";
      2:       return "solve_a";
      3:       return "solve_b";
      4:       return "tx_a";
      5:       return "tx_b";
      6:       return "sdram";
      default: return "ctrl";
    endcase
  endfunction

  // one oscillator for the three pll inputs, each of which can be stopped alone
  localparam int PLL_UL = 0;
  localparam int PLL_UR = 1;
  localparam int PLL_LL = 2;

  function automatic string pll_name(input int pll);
    return pll == PLL_UL ? "PLL_UL" : pll == PLL_UR ? "PLL_UR" : "PLL_LL";
  endfunction

  logic       ref_clk;
  logic [2:0] ref_stop = '0;
  logic       ref_clk_ul;
  logic       ref_clk_ur;
  logic       ref_clk_ll;
  logic       board_rst_n = 1'b0;

  initial begin
    ref_clk = 1'b0;
    forever #20000 ref_clk = !ref_clk;
  end

  assign #100 ref_clk_ul = ref_clk && !ref_stop[PLL_UL];
  assign #250 ref_clk_ur = ref_clk && !ref_stop[PLL_UR];
  assign #400 ref_clk_ll = ref_clk && !ref_stop[PLL_LL];

  initial #3us board_rst_n = 1'b1;

  // links
  logic       rx_a_clk;
  logic [1:0] rx_a_d;
  logic       rx_b_clk;
  logic [1:0] rx_b_d;
  logic       tx_a_clk;
  logic       tx_a_d;
  logic       tx_b_clk;
  logic       tx_b_d;

  logic        enable = 1'b0;
  logic        clock_stop [2] = '{1'b0, 1'b0};
  logic        finish = 1'b0;
  logic        reg_request [2];
  logic [31:0] reg_value [2];
  int          reg_after_frames [2];
  logic        reg_granted [2] = '{1'b0, 1'b0};
  int          frames_sent [2];
  int          group_now [2];
  int          word_now [2];
  logic        source_done [2];
  int          frames_expected [2];
  int          frames_done [2];
  logic        receiving [2];
  int          words_received [2];
  logic        reported [2];

  front_end #(
    .CARRIER(0), .PPM_CENTRE(180.0), .PPM_SWING(120.0), .SWING_PERIOD_US(700.0),
    .PAIR1_SKEW_PS(350.0)
  ) front_a (
    .enable, .clock_stop(clock_stop[0]), .line_clk(rx_a_clk), .line_data(rx_a_d),
    .reg_request(reg_request[0]), .reg_value(reg_value[0]),
    .reg_after_frames(reg_after_frames[0]), .reg_granted(reg_granted[0]),
    .frames_sent(frames_sent[0]), .group_now(group_now[0]), .word_now(word_now[0]),
    .done(source_done[0])
  );

  front_end #(
    .CARRIER(1), .PPM_CENTRE(-220.0), .PPM_SWING(90.0), .SWING_PERIOD_US(900.0),
    .PAIR1_SKEW_PS(0.0)
  ) front_b (
    .enable, .clock_stop(clock_stop[1]), .line_clk(rx_b_clk), .line_data(rx_b_d),
    .reg_request(reg_request[1]), .reg_value(reg_value[1]),
    .reg_after_frames(reg_after_frames[1]), .reg_granted(reg_granted[1]),
    .frames_sent(frames_sent[1]), .group_now(group_now[1]), .word_now(word_now[1]),
    .done(source_done[1])
  );

  weight_receiver #(.CARRIER(0)) receive_a (
    .line_clk(tx_a_clk), .line_data(tx_a_d), .finish,
    .frames_expected(frames_expected[0]), .frames_done(frames_done[0]),
    .receiving(receiving[0]), .words_received(words_received[0]),
    .reported(reported[0])
  );

  weight_receiver #(.CARRIER(1)) receive_b (
    .line_clk(tx_b_clk), .line_data(tx_b_d), .finish,
    .frames_expected(frames_expected[1]), .frames_done(frames_done[1]),
    .receiving(receiving[1]), .words_received(words_received[1]),
    .reported(reported[1])
  );

  // host port
  logic        spi_sck  = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        host_irq;

  // sdram pins
  logic        sdram_clk;
  logic        sdram_cke;
  logic        sdram_cs_n;
  logic        sdram_ras_n;
  logic        sdram_cas_n;
  logic        sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  // a simulation can shrink the capture ring to show its wrap
`ifdef CAPTURE_RING
  localparam int RING_RECORDS = `CAPTURE_RING;

  uws_top #(.RING_RECORDS(RING_RECORDS)) dut (
`else
  localparam int RING_RECORDS = 10631;

  uws_top dut (
`endif
    .ref_clk_ul, .ref_clk_ur, .ref_clk_ll, .board_rst_n,
    .rx_a_clk, .rx_a_d, .rx_b_clk, .rx_b_d,
    .tx_a_clk, .tx_a_d, .tx_b_clk, .tx_b_d,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .host_irq
  );

  sdram_board #(.RING_RECORDS(RING_RECORDS)) board (
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );


  // spi master, mode 0. a held transfer waits at its request edge (16th for a read, 48th for
  // a write) until the domain leaves reset, or at its first edge for the control domain
  real spi_half_ps = 40000.0;
  bit  held_ready  = 1'b0;

  task automatic spi_transfer(input bit read, input logic [14:0] address, input logic [31:0] data,
                              output logic [31:0] value, input int held = -1);
    logic [47:0] outgoing;
    logic [7:0]  turnaround;
    bit          unknown;
    int          count;
    outgoing   = {read, address, read ? 32'd0 : data};
    count      = read ? 56 : 48;
    value      = '0;
    turnaround = '0;
    unknown    = 1'b0;
    spi_cs_n   = 1'b0;
    for (int i = 0; i < count; i++) begin
      spi_mosi = i < 48 ? outgoing[47 - i] : 1'b0;
      if (!read && i == 47 && part_hold)
        wait_for_part();
`ifdef RTL_PROBES
      if (held == CTRL_DOMAIN && i == 0) begin
        held_ready = 1'b1;
        wait_for_control();
        held_ready = 1'b0;
      end else if (held >= 0 && held != CTRL_DOMAIN && i == (read ? 15 : 47)) begin
        #(spi_half_ps);
        held_ready = 1'b1;
        wait_for_release(held);
        held_ready = 1'b0;
      end else
        #(spi_half_ps);
`else
      if (held >= 0) begin
        check(1'b0, "a first-cycle access needs the RTL probes");
        held_ready = 1'b1;
      end
      #(spi_half_ps);
`endif
      if (!read && i == 47 && address == RESET_ADDRESS && data[6])
        sdram_lapse();
      spi_sck = 1'b1;
      if (read && i >= 16) begin
        unknown |= $isunknown(spi_miso);
        if (i < 24)
          turnaround = {turnaround[6:0], spi_miso === 1'b1};
        else
          value = {value[30:0], spi_miso === 1'b1};
      end
      #(spi_half_ps);
      spi_sck = 1'b0;
    end
    #(spi_half_ps);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #200ns;
    if (read)
      check(!unknown && turnaround == 0,
            $sformatf("spi read of %h: miso unknown or turnaround %b not low", address, turnaround));
  endtask

  task automatic spi_write(input logic [14:0] address, input logic [31:0] data, input int held = -1);
    logic [31:0] unused;
    spi_transfer(1'b0, address, data, unused, held);
  endtask

  task automatic spi_read(input logic [14:0] address, output logic [31:0] value, input int held = -1);
    spi_transfer(1'b1, address, '0, value, held);
  endtask

  task automatic read_expect(input string what, input logic [14:0] address, input logic [31:0] want);
    logic [31:0] value;
    spi_read(address, value);
    check(value == want, $sformatf("%s reads %h, expected %h", what, value, want));
  endtask

  function automatic logic [14:0] counter_address(input int c, input int offset);
    return COUNTERS_ADDRESS + 15'(64 * c + offset);
  endfunction

  // expected counters and the regularization of each group, taken from the index
  int          expected_frames [2];
  int          expected_good [2];
  int          expected_bad [2];
  int          expected_clamps [2];
  int          expected_gaps [2];
  logic [31:0] group_reg [2][MAX_GROUPS];
  real         line_us = 0.0;

  initial begin
    entry_t entries [$];
    load_records();
    for (int c = 0; c < 2; c++) begin
      read_index(vector_file("index.txt"), c, entries);
      expected_frames[c] = entries.size();
      expected_good[c]   = 0;
      expected_bad[c]    = 0;
      expected_clamps[c] = 0;
      expected_gaps[c]   = 0;
      foreach (entries[i]) begin
        group_reg[c][i] = entries[i].reg_value;
        if (entries[i].kind == KIND_GOOD) begin
          expected_good[c]++;
          expected_clamps[c] += int'(entries[i].flags[0]);
          expected_gaps[c]   += int'(entries[i].flags[2]);
        end else begin
          expected_bad[c]++;
        end
        if (c == 0)
          line_us += (entries[i].gap + entries[i].rx_words) / 30.0;
      end
    end
  end

  // engine figures seen while the groups run
  int  cycles_min [2]   = '{0, 0};
  int  cycles_max [2]   = '{0, 0};
  real busy_min [2]     = '{0.0, 0.0};
  int  engine_samples [2] = '{0, 0};

  task automatic sample_engine(input int c);
    logic [31:0] cycles;
    logic [31:0] busy;
    real         fraction;
    spi_read(counter_address(c, 9), cycles);
    spi_read(counter_address(c, 10), busy);
    if (cycles == 0)
      return;
    fraction = real'(busy) / (9.0 * real'(cycles));
    if (engine_samples[c] == 0 || int'(cycles) < cycles_min[c])
      cycles_min[c] = int'(cycles);
    if (engine_samples[c] == 0 || fraction < busy_min[c])
      busy_min[c] = fraction;
    if (int'(cycles) > cycles_max[c])
      cycles_max[c] = int'(cycles);
    engine_samples[c]++;
  endtask

  // a new regularization is written once the weight frame before it is in
  real         request_since [2] = '{-1.0, -1.0};
  logic [31:0] reg_written [2]   = '{REG_RESET, REG_RESET};

  task automatic serve_request(input int c);
    logic [31:0] value;
    if (reg_request[c] && !reg_granted[c]) begin
      if (request_since[c] < 0.0)
        request_since[c] = $realtime;
      if (frames_done[c] >= reg_after_frames[c] || $realtime - request_since[c] > 1.0e9) begin
        check(frames_done[c] >= reg_after_frames[c],
              $sformatf("carrier %s: weight frame %0d not in 1 ms after the next frame was due",
                        carrier_name(c), reg_after_frames[c] - 1));
        spi_write(REG_A_ADDRESS + 15'(c), reg_value[c]);
        reg_written[c] = reg_value[c];
        spi_read(REG_A_ADDRESS + 15'(c), value);
        check(value == reg_value[c], $sformatf("REG_%s reads %h after writing %h",
                                               carrier_name(c), value, reg_value[c]));
        reg_granted[c]   = 1'b1;
        request_since[c] = -1.0;
      end
    end else if (!reg_request[c] && reg_granted[c]) begin
      reg_granted[c] = 1'b0;
    end
  endtask

  task automatic check_counters(input int c, input bit exact, input int losses);
    logic [31:0] counter [13];
    string       name;
    name = carrier_name(c);
    for (int i = 0; i < 13; i++)
      spi_read(counter_address(c, i), counter[i]);
    $display("carrier %s counters: accepted %0d, crc %0d, length %0d, alignment %0d, dropped %0d, solved %0d, sent %0d, clamped %0d, clock losses %0d, gaps %0d",
             name, counter[0], counter[1], counter[2], counter[3], counter[4], counter[5],
             counter[6], counter[7], counter[8], counter[12]);
    check(counter[8] == losses, $sformatf("carrier %s lost its clock %0d times, expected %0d", name,
                                          counter[8], losses));
    if (!exact)
      return;
    check(counter[0] == expected_good[c],
          $sformatf("carrier %s accepted %0d frames, expected %0d", name, counter[0], expected_good[c]));
    check(counter[1] + counter[2] + counter[3] == expected_bad[c],
          $sformatf("carrier %s counted %0d bad frames, expected %0d", name,
                    counter[1] + counter[2] + counter[3], expected_bad[c]));
    check(counter[4] == 0, $sformatf("carrier %s dropped %0d frames", name, counter[4]));
    check(counter[5] == expected_good[c],
          $sformatf("carrier %s solved %0d groups, expected %0d", name, counter[5], expected_good[c]));
    check(counter[6] == expected_good[c],
          $sformatf("carrier %s sent %0d weight frames, expected %0d", name, counter[6], expected_good[c]));
    check(counter[7] == expected_clamps[c],
          $sformatf("carrier %s clamped %0d groups, expected %0d", name, counter[7], expected_clamps[c]));
    check(counter[12] == expected_gaps[c],
          $sformatf("carrier %s flagged %0d sequence gaps, expected %0d", name, counter[12], expected_gaps[c]));

    // the register's latency runs in solver cycles from the crc verdict to the transmit fifo
    $display("carrier %s latency register: %0d solver cycles, %0.2f us", name, counter[11],
             counter[11] * 1.0e3 / 90.0e3);
    check(counter[11] != 0 && counter[11] * 1.0e3 / 90.0 <= 300.0e3,
          $sformatf("carrier %s latency register %0d solver cycles", name, counter[11]));

    sample_engine(c);
    if (engine_samples[c] != 0)
      $display("carrier %s inversion: %0d to %0d cycles (limit %0d), lane-busy fraction at least %0.3f over %0d samples",
               name, cycles_min[c], cycles_max[c], CYCLES_LIMIT, busy_min[c], engine_samples[c]);
    check(engine_samples[c] != 0 && cycles_max[c] <= CYCLES_LIMIT && busy_min[c] >= 0.5,
          $sformatf("carrier %s inversion above %0d cycles or lanes under half busy", name,
                    CYCLES_LIMIT));
  endtask

  // the register map before traffic starts, capture registers only as far as they work
  // without the SDRAM controller
  localparam logic [14:0] UNMAPPED [5] = '{15'h0005, 15'h0012, 15'h0110, 15'h0180, 15'h7FFF};

  task automatic register_sweep;
    logic [31:0] value;

    spi_write(ID_ADDRESS, 32'h0);
    read_expect("ID after a write", ID_ADDRESS, ID_VALUE);
    spi_write(CONTROL_ADDRESS, 32'hFFFF_FFFC);
    read_expect("CONTROL with both carriers disabled", CONTROL_ADDRESS, 32'h0);
    spi_write(CONTROL_ADDRESS, 32'hFFFF_FFFF);
    read_expect("CONTROL with both carriers enabled", CONTROL_ADDRESS, 32'h3);
    read_expect("RESET", RESET_ADDRESS, 32'h0);
    spi_write(STATUS_ADDRESS, 32'h0);
    read_expect("STATUS after a write", STATUS_ADDRESS, 32'h0007_1F00);

    // the counters at offsets 0 to 12 are read with their expected values after the traffic
    for (int c = 0; c < 2; c++) begin
      spi_write(REG_A_ADDRESS + 15'(c), 32'hFFFF_FFFF - 32'(c));
      read_expect($sformatf("REG_%s", carrier_name(c)), REG_A_ADDRESS + 15'(c), 32'hFFFF_FFFF - 32'(c));
      spi_write(REG_A_ADDRESS + 15'(c), REG_RESET);
      for (int i = 13; i < 16; i++)
        read_expect($sformatf("offset %0d of the counters of carrier %s", i, carrier_name(c)),
                    counter_address(c, i), 32'h0);
    end
    spi_write(counter_address(0, 0), 32'hFFFF_FFFF);
    read_expect("counter 0 of carrier A after a write", counter_address(0, 0), 32'h0);

    foreach (UNMAPPED[i]) begin
      spi_write(UNMAPPED[i], 32'hFFFF_FFFF);
      read_expect($sformatf("unmapped address %h", UNMAPPED[i]), UNMAPPED[i], 32'h0);
    end
    read_expect("ERROR after the unmapped writes", ERROR_ADDRESS, 32'h0);

    // bits 1 and 2 of ERROR from the read-back port, which answers without the controller
    read_expect("CAPTURE_CTRL", CAPTURE_CTRL_ADDRESS, 32'h0);
    read_expect("CAPTURE_STATUS", CAPTURE_STATUS_ADDRESS, 32'h0);
    read_expect("READ_INDEX", READ_INDEX_ADDRESS, 32'h0);
    read_expect("READ_DATA with no word", READ_DATA_ADDRESS, 32'h0);
    read_expect("ERROR after READ_DATA with no word", ERROR_ADDRESS, 32'h2);
    check(host_irq === 1'b1, "host_irq low with ERROR bit 1 set");
    spi_write(CAPTURE_CTRL_ADDRESS, 32'h0000_0001);
    read_expect("READ_DATA while armed", READ_DATA_ADDRESS, 32'h0);
    spi_write(CAPTURE_CTRL_ADDRESS, 32'h0);
    read_expect("ERROR after READ_DATA while armed", ERROR_ADDRESS, 32'h6);
    spi_write(ERROR_ADDRESS, 32'h2);
    read_expect("ERROR after clearing bit 1", ERROR_ADDRESS, 32'h4);
    check(host_irq === 1'b1, "host_irq low with ERROR bit 2 set");
    spi_write(ERROR_ADDRESS, 32'hFFFF_FFFF);
    read_expect("ERROR after clearing", ERROR_ADDRESS, 32'h0);
    check(host_irq === 1'b0, "host_irq high with ERROR clear");

    read_expect("ID after the sweep", ID_ADDRESS, ID_VALUE);
    read_expect("CONTROL after the sweep", CONTROL_ADDRESS, 32'h3);
    for (int i = 0; i < 40; i++) begin
      spi_read(STATUS_ADDRESS, value);
      if (value == 32'h0007_1F00)
        break;
    end
    check(value == 32'h0007_1F00, $sformatf("STATUS reads %h after the sweep", value));
  endtask

  // the reset, clock and lock events, whose first-cycle accesses need the rtl probes
`ifdef RTL_PROBES
  `include "uws_top_tb_events.svh"
`endif

  `include "uws_top_tb_capture.svh"

  initial begin : host
    logic [31:0] value;
    real         timeout_us;
    real         next_sample;
    int          spi_ns;
    bit          resets;
    bit          clocks;
    bit          locks;
    bit          capture;
    bit          long_run;
    int          event_index;
    int          control_index;
    int          sampled;
    int          selftest;

    resets      = $test$plusargs("resets");
    clocks      = $test$plusargs("clocks");
    locks       = $test$plusargs("locks");
    capture     = $test$plusargs("capture");
    long_run    = $test$plusargs("long") && !resets && !clocks && !locks && !capture;
    event_index = 0;
    control_index = 0;
`ifdef RTL_PROBES
    if (clocks)
      fork
        begin
          clock_stop[1] = 1'b1;
          #(LATE_START_PS);
          clock_stop[1] = 1'b0;
        end
      join_none
`else
    check(!resets && !clocks && !locks && !capture,
          "the reset, clock, lock and capture runs need the rtl probes");
`endif
    if ($value$plusargs("spi_ns=%d", spi_ns))
      spi_half_ps = spi_ns * 500.0;
    #1ns;
    if ($value$plusargs("record_selftest=%d", selftest)) begin
      capture_selftest(selftest);
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
    if (!$value$plusargs("timeout_us=%f", timeout_us))
      timeout_us = 1.2 * line_us + 2000.0;

    // read-back takes 5 us a word, and the traffic pauses while the capture run reads
    if (!$test$plusargs("long"))
      timeout_us += SHORT_RECORDS * SHORT_WORDS * 5.0;
    if (capture)
      timeout_us += (RING_RECORDS + COUNT_RECORDS + 8) * RECORD_WORDS * 5.0 + 4000.0;

    wait (board_rst_n);
    #20us;

    // identity and reset values
    read_expect("ID", ID_ADDRESS, ID_VALUE);
    read_expect("CONTROL after reset", CONTROL_ADDRESS, 32'h0000_0003);
    for (int c = 0; c < 2; c++)
      read_expect($sformatf("REG_%s after reset", carrier_name(c)), REG_A_ADDRESS + 15'(c), REG_RESET);
    for (int i = 0; i < 40; i++) begin
      spi_read(STATUS_ADDRESS, value);
      if (value[6:0] == 0 && value[12:10] == 3'b111 && value[17:16] == 2'b11)
        break;
      #5us;
    end
    check(value[6:0] == 0 && value[12:10] == 3'b111 && value[17:16] == 2'b11,
          $sformatf("STATUS reads %h, domains not out of reset or settings not delivered", value));
    if (!resets && !clocks && !locks)
      register_sweep();
    $display("%0t host: STATUS %h, traffic starts", $time, value);
    if (long_run)
      capture_long_arm();
    enable = 1'b1;
    if (!$test$plusargs("long"))
      capture_short();
`ifdef RTL_PROBES
    if (capture)
      capture_events();
`endif

    // traffic
    next_sample = $realtime;
    sampled     = 0;
    while (!(source_done[0] && source_done[1] &&
             frames_done[0] == frames_expected[0] && frames_done[1] == frames_expected[1])) begin
      if ($realtime > timeout_us * 1.0e6) begin
        check(1'b0, $sformatf("time-out after %0.0f us", timeout_us));
        break;
      end
      serve_request(0);
      serve_request(1);
`ifdef RTL_PROBES
      if (resets && event_index < EVENTS && event_due(event_index)) begin
        reset_domain(event_index);
        event_index++;
      end
      if (clocks && event_index < CLOCK_EVENTS && clock_event_due(event_index)) begin
        lose_clock(event_index);
        event_index++;
      end
      if (locks && event_index < LOCK_EVENTS && lock_event_due(event_index)) begin
        lose_lock(event_index);
        event_index++;
      end
      if (locks && control_index < CONTROL_EVENTS && control_event_due(control_index)) begin
        control_event(control_index);
        control_index++;
      end
`endif
      // engine figures, one carrier at a time
      if ($realtime >= next_sample) begin
        sample_engine(sampled);
        sampled     = 1 - sampled;
        next_sample += 40.0e6;
      end
      #1us;
    end

    // no stray frame may follow
    #40us;

    for (int c = 0; c < 2; c++)
      check(frames_sent[c] == expected_frames[c],
            $sformatf("front end %s sent %0d of %0d frames", carrier_name(c), frames_sent[c],
                      expected_frames[c]));

`ifdef RTL_PROBES
    if (resets) begin
      check(event_index == EVENTS, $sformatf("only %0d of %0d resets were made", event_index, EVENTS));
      for (int c = 0; c < 2; c++)
        check_after_solve_reset(c);
    end
    if (clocks) begin
      check(event_index == CLOCK_EVENTS, $sformatf("only %0d of %0d clock events were made",
                                                   event_index, CLOCK_EVENTS));
      for (int i = 0; i < event_index; i++)
        report_resumption($sformatf("clock event %0d", i), CLOCK_EVENT_CARRIER[i], clock_back_ps[i]);
      for (int c = 0; c < 2; c++)
        for (int i = 0; i < disturbances[c]; i++)
          if (disturbance_domain[c][i] == CLOCK_LOSS)
            check(disturbance_end_ps[c][i] != OPEN_PS,
                  $sformatf("carrier %s never resumed after clock loss %0d", carrier_name(c), i));
    end
    if (locks) begin
      check(event_index == LOCK_EVENTS, $sformatf("only %0d of %0d lock losses were made", event_index,
                                                  LOCK_EVENTS));
      for (int i = 0; i < event_index; i++)
        for (int c = 0; c < 2; c++)
          if (pll_domains(LOCK_EVENT_PLL[i])[2 + c] || pll_domains(LOCK_EVENT_PLL[i])[4 + c])
            report_resumption($sformatf("%s lock loss %0d", pll_name(LOCK_EVENT_PLL[i]), i), c,
                              lock_back_ps[i]);
      check(control_index == CONTROL_EVENTS, $sformatf("only %0d of %0d control reset events were made",
                                                       control_index, CONTROL_EVENTS));
      for (int i = 0; i < control_index; i++)
        if (CONTROL_EVENT_KIND[i] != HELD_SPI)
          report_resumption($sformatf("control reset event %0d", i), 0, control_back_ps[i]);
      for (int i = 0; i < disturbances[0]; i++)
        if (disturbance_domain[0][i] == CLOCK_LOSS)
          check(disturbance_end_ps[0][i] != OPEN_PS,
                $sformatf("carrier A never resumed after clock loss %0d", i));
    end
`endif
    for (int c = 0; c < 2; c++)
      check_counters(c, !resets && !clocks && !locks && !capture, clocks ? 1 : 0);
    spi_read(STATUS_ADDRESS, value);
    check(value[6:0] == 0 && value[12:10] == 3'b111,
          $sformatf("STATUS reads %h at the end", value));
    spi_read(ERROR_ADDRESS, value);
    check(value == 0 && host_irq === 1'b0, $sformatf("ERROR reads %h, host_irq %b", value, host_irq));

    finish = 1'b1;
    wait (reported[0] && reported[1]);
    if (long_run)
      capture_long_read();
    sdram_verdict();
    $display("simulated %0.1f us", $realtime / 1.0e6);
    $display("%0d passed, %0d failed", passed, failed);
    board.model.report();
    // a coverage run ends normally, or the simulator would not write its data
    if ((failed != 0 || passed == 0) && !$test$plusargs("finish_on_failure"))
      $fatal(1, "uws_top_tb failed");
    $finish;
  end

  /* verilator lint_on UNUSEDSIGNAL */

endmodule
