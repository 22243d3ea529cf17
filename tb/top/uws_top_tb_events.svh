  // edges of the transmit clock pairs, to see a lost transmit domain stand still
  int tx_clk_edges [2] = '{0, 0};

  always @(tx_a_clk) tx_clk_edges[0]++;
  always @(tx_b_clk) tx_clk_edges[1]++;

  // rtl probes, which only time the first-cycle accesses and measure the releases
  localparam real CTRL_PS = 20000.0;

  real released_ps [8];
  real locked_ps [3];

  always @(negedge dut.rx_a_rst)    released_ps[0] = $realtime;
  always @(negedge dut.rx_b_rst)    released_ps[1] = $realtime;
  always @(negedge dut.solve_a_rst) released_ps[2] = $realtime;
  always @(negedge dut.solve_b_rst) released_ps[3] = $realtime;
  always @(negedge dut.tx_a_rst)    released_ps[4] = $realtime;
  always @(negedge dut.tx_b_rst)    released_ps[5] = $realtime;
  always @(negedge dut.sdram_rst)   released_ps[6] = $realtime;
  always @(negedge dut.ctrl_rst)    released_ps[7] = $realtime;
  always @(posedge dut.lock_ul)     locked_ps[0] = $realtime;
  always @(posedge dut.lock_ur)     locked_ps[1] = $realtime;
  always @(posedge dut.lock_ll)     locked_ps[2] = $realtime;

  // the last edge and the period of each domain clock
  real clock_edge_ps [8];
  real clock_period_ps [8];

  task automatic clock_seen(input int domain);
    clock_period_ps[domain] = $realtime - clock_edge_ps[domain];
    clock_edge_ps[domain]   = $realtime;
  endtask

  always @(posedge dut.rx_a_word_clk)  clock_seen(0);
  always @(posedge dut.rx_b_word_clk)  clock_seen(1);
  always @(posedge dut.solve_clk)      clock_seen(2);
  always @(posedge dut.tx_a_word_clk)  clock_seen(4);
  always @(posedge dut.tx_b_word_clk)  clock_seen(5);
  always @(posedge dut.sdram_core_clk) clock_seen(6);
  always @(posedge dut.ctrl_clk)       clock_seen(7);

  // control cycles from a domain's release, as the register bus sees it, to the next request
  // that the bus takes, 1 for the first cycle. for the control domain the count ends at the
  // first clock edge of a transaction, which is 3 at the earliest
  int  access_cycles [8];
  int  since_release [8];
  bit  awaiting [8];

  always @(posedge dut.ctrl_clk) begin
    for (int k = 0; k < 7; k++) begin
      if (dut.u_ctrl.u_regs.in_reset[k] || dut.ctrl_rst) begin
        since_release[k] = 0;
        awaiting[k]      = 1'b1;
        access_cycles[k] = -1;
      end else begin
        since_release[k]++;
        if (awaiting[k] && dut.u_ctrl.u_regs.req_valid) begin
          access_cycles[k] = since_release[k];
          awaiting[k]      = 1'b0;
        end
      end
    end
    if (dut.ctrl_rst) begin
      since_release[CTRL_DOMAIN] = 0;
      awaiting[CTRL_DOMAIN]      = 1'b1;
      access_cycles[CTRL_DOMAIN] = -1;
    end else begin
      since_release[CTRL_DOMAIN]++;
      if (awaiting[CTRL_DOMAIN] && dut.u_ctrl.u_spi.rise) begin
        access_cycles[CTRL_DOMAIN] = since_release[CTRL_DOMAIN];
        awaiting[CTRL_DOMAIN]      = 1'b0;
      end
    end
  end

  // A request reaches the register bus three control edges after its spi_sck edge, and the
  // end of a reset three edges after the domain's own reset falls. The request edge is
  // therefore given half a control cycle before the last control edge ahead of the release,
  // which is predicted from the domain's reset synchronizer a few of its cycles early. A
  // transmit synchronizer starts to count before the start sequence holds it again, so it is
  // watched only after that sequence.
  task automatic wait_for_release(input int domain);
    int  lead;
    real release_ps;
    real edge_ps;
    lead = 6;
    case (domain)
      0: wait (dut.u_resets.u_rx_a.chain[6] == 1'b0);
      1: wait (dut.u_resets.u_rx_b.chain[6] == 1'b0);
      2: begin lead = 5; wait (dut.u_resets.u_solve_a.chain[4] == 1'b0); end
      3: begin lead = 5; wait (dut.u_resets.u_solve_b.chain[4] == 1'b0); end
      6: wait (dut.u_resets.u_sdram.chain[4] == 1'b0);
      4: begin
        wait (dut.tx_a_start_busy == 1'b1);
        wait (dut.tx_a_start_busy == 1'b0 && dut.u_resets.u_tx_a.chain[6] == 1'b0);
      end
      5: begin
        wait (dut.tx_b_start_busy == 1'b1);
        wait (dut.tx_b_start_busy == 1'b0 && dut.u_resets.u_tx_b.chain[6] == 1'b0);
      end
      default: check(1'b0, $sformatf("no first-cycle access to %s", domain_name(domain)));
    endcase
    release_ps = $realtime + lead * clock_period_ps[domain == 3 ? 2 : domain];
    edge_ps = clock_edge_ps[CTRL_DOMAIN]
              + $floor((release_ps - clock_edge_ps[CTRL_DOMAIN]) / CTRL_PS) * CTRL_PS;
    check(edge_ps - CTRL_PS / 2.0 > $realtime,
          $sformatf("release of %s predicted too late for its request", domain_name(domain)));
    if (edge_ps - CTRL_PS / 2.0 > $realtime)
      #(edge_ps - CTRL_PS / 2.0 - $realtime);
  endtask

  // a transaction that starts as the control domain leaves reset, with spi_cs_n already low
  task automatic wait_for_control;
    wait (dut.ctrl_rst == 1'b0);
    #5ns;
  endtask
  // first access after a reset: a counter that the reset cleared for rx and tx, the
  // regularization for solve (its clamp counter when not held), CAPTURE_STATUS for sdram,
  // the ID for ctrl
  task automatic access_domain(input int domain, input int held);
    logic [31:0] value;
    logic [31:0] errors;
    int          c;
    c = domain % 2;
    case (domain)
      0, 1: begin
        spi_read(counter_address(c, 1), value, held);
        check(value == 0, $sformatf("CRC errors of %s read %0d after its reset", domain_name(domain), value));
      end
      2, 3: begin
        if (held >= 0) begin
          spi_write(REG_A_ADDRESS + 15'(c), reg_written[c], held);
          spi_read(REG_A_ADDRESS + 15'(c), value);
          check(value == reg_written[c], $sformatf("REG_%s reads %h after a write in the first cycle",
                                                   carrier_name(c), value));
        end else begin
          spi_read(counter_address(c, 7), value);
          check(value == 0, $sformatf("clamped groups of %s read %0d after its reset",
                                      domain_name(domain), value));
        end
      end
      4, 5: begin
        spi_read(counter_address(c, 6), value, held);
        check(value <= 1, $sformatf("frames sent by %s read %0d after its reset", domain_name(domain), value));
      end
      6:
        read_expect("CAPTURE_STATUS after the sdram reset", CAPTURE_STATUS_ADDRESS, 32'h0);
      default: begin
        spi_read(ID_ADDRESS, value, held);
        check(value == ID_VALUE, $sformatf("ID reads %h in a transaction begun as ctrl left reset", value));
      end
    endcase
    spi_read(ERROR_ADDRESS, errors);
    check(errors == 0, $sformatf("ERROR reads %h after the access to %s", errors, domain_name(domain)));
    if (errors != 0)
      spi_write(ERROR_ADDRESS, errors);
    $display("%0t host: access to %s taken in control cycle %0d after its reset", $time,
             domain_name(domain), access_cycles[domain]);
    if (held >= 0)
      check(access_cycles[domain] == (domain == CTRL_DOMAIN ? 3 : 1),
            $sformatf("access to %s in control cycle %0d after its reset, not the first",
                      domain_name(domain), access_cycles[domain]));
    else
      check(access_cycles[domain] >= 1, $sformatf("access to %s made before it left reset",
                                                  domain_name(domain)));
  endtask

  // reset events through the RESET register, carrier 2 for neither
  localparam int EVENTS = 7;
  localparam int EVENT_BIT [EVENTS]     = '{0, 3, 4, 1, 2, 5, 6};
  localparam int EVENT_CARRIER [EVENTS] = '{0, 1, 0, 1, 0, 1, 2};

  real solve_reset_ps [2] = '{-1.0, -1.0};

  function automatic bit event_due(input int index);
    int c;
    int group;
    c     = EVENT_CARRIER[index] == 2 ? 0 : EVENT_CARRIER[index];
    group = 4 + 6 * index;
    // a later frame serves if the host was busy when the first one passed
    if (EVENT_BIT[index] == 4 || EVENT_BIT[index] == 5)
      return frames_done[c] >= group && receiving[c] && words_received[c] < 60;
    return group_now[c] >= group && word_now[c] >= 200 && word_now[c] < 700;
  endfunction

  task automatic reset_domain(input int index);
    int          c;
    int          slot;
    int          domain;
    logic [31:0] value;
    domain = EVENT_BIT[index];
    c      = EVENT_CARRIER[index];
    slot   = c < 2 ? disturbance_open(c, domain) : 0;

    // a capture setting that the sdram domain must be sent again
    if (domain == 6)
      spi_write(CAPTURE_CTRL_ADDRESS, 32'h0000_0006);

    $display("%0t host: reset of domain %0d", $time, domain);
    spi_write(RESET_ADDRESS, 32'(1) << domain);

    // the earliest access that the host port allows, well after the reset
    access_domain(domain, -1);
    for (int i = 0; i < 20; i++) begin
      spi_read(RESET_ADDRESS, value);
      if (!value[domain])
        break;
    end
    check(!value[domain], $sformatf("domain %0d still in reset", domain));
    if (c < 2)
      disturbance_end_ps[c][slot] = released_ps[domain];

    // settings sent again from the register copy, which the host does not write again
    if (domain == 2 || domain == 3 || domain == 6) begin
      for (int i = 0; i < 20; i++) begin
        spi_read(STATUS_ADDRESS, value);
        if (value[domain == 6 ? 18 : 14 + domain])
          break;
      end
      check(value[domain == 6 ? 18 : 14 + domain],
            $sformatf("settings of %s not delivered after its reset", domain_name(domain)));
    end
    if (domain == 2 || domain == 3) begin
      read_expect($sformatf("REG_%s after the reset", carrier_name(c)), REG_A_ADDRESS + 15'(c),
                  reg_written[c]);
      solve_reset_ps[c] = $realtime;
    end
    if (domain == 6) begin
      read_expect("CAPTURE_CTRL after the reset", CAPTURE_CTRL_ADDRESS, 32'h0000_0006);
      spi_write(CAPTURE_CTRL_ADDRESS, 32'h0);
    end
    spi_read(ERROR_ADDRESS, value);
    check(value == 0, $sformatf("ERROR reads %h after the reset of domain %0d", value, domain));

    // both transmit pairs are held at logic 0 while the domain is in reset
    if (domain == 4 || domain == 5)
      check(quiet_to_ps[c] >= disturbance_start_ps[c][slot],
            $sformatf("transmit pairs of carrier %s not held at 0 for %0.0f ns in its reset",
                      carrier_name(c), QUIET_PS / 1.0e3));
  endtask

  // first group after a solve reset, whose regularization only the resend can have delivered
  task automatic check_after_solve_reset(input int c);
    for (int g = 0; g < frames_sent[c]; g++)
      if (first_input_ps[c][g] > solve_reset_ps[c]) begin
        if (frame_arrival_ps[c][g] == 0.0)
          continue;
        $display("carrier %s: first weight frame begun after the solve reset, group %0d, H4 %h, %s",
                 carrier_name(c), g, frame_reg[c][g], frame_matched[c][g] ? "every word matched" : "words wrong");
        check(frame_matched[c][g] && frame_reg[c][g] == group_reg[c][g] && group_reg[c][g] != REG_RESET,
              $sformatf("carrier %s group %0d after the solve reset: H4 %h, expected %h", carrier_name(c),
                        g, frame_reg[c][g], group_reg[c][g]));
        return;
      end
    check(1'b0, $sformatf("carrier %s sent no weight frame after its solve reset", carrier_name(c)));
  endtask

  // first group whose weight frame came back after a clock or a lock returned
  task automatic report_resumption(input string what, input int c, input real back_ps);
    for (int g = 0; g < frames_sent[c]; g++)
      if (first_input_ps[c][g] > back_ps && frame_arrival_ps[c][g] > 0.0) begin
        $display("%s: carrier %s resumed with group %0d, begun %0.1f us (%0.2f groups) after the return, its weight frame %0.1f us after it",
                 what, carrier_name(c), g, (first_input_ps[c][g] - back_ps) / 1.0e6,
                 (first_input_ps[c][g] - back_ps) / GROUP_PS, (frame_arrival_ps[c][g] - back_ps) / 1.0e6);
        check(first_input_ps[c][g] - back_ps <= 64.0 * GROUP_PS,
              $sformatf("%s: carrier %s took more than 64 groups to resume", what, carrier_name(c)));
        return;
      end
    check(1'b0, $sformatf("%s: carrier %s never resumed", what, carrier_name(c)));
  endtask

  // clock events: carrier A lost for 1 ms and for 1 us, then carrier B for 1 ms, and a late
  // start of carrier B
  localparam int  CLOCK_EVENTS = 3;
  localparam int  CLOCK_EVENT_CARRIER [CLOCK_EVENTS] = '{0, 0, 1};
  localparam int  CLOCK_EVENT_GROUP [CLOCK_EVENTS]   = '{8, 30, 42};
  localparam real CLOCK_EVENT_PS [CLOCK_EVENTS]      = '{1.0e9, 1.0e6, 1.0e9};
  localparam real LATE_START_PS  = 150.0e6;

  real clock_back_ps [CLOCK_EVENTS];

  function automatic bit clock_event_due(input int index);
    int c;
    c = CLOCK_EVENT_CARRIER[index];
    return group_now[c] >= CLOCK_EVENT_GROUP[index] && word_now[c] >= 200 && word_now[c] < 700;
  endfunction

  task automatic lose_clock(input int index);
    int          c;
    int          slot;
    real         until_ps;
    logic [31:0] value;
    c        = CLOCK_EVENT_CARRIER[index];
    slot     = disturbance_open(c, CLOCK_LOSS);
    until_ps = $realtime + CLOCK_EVENT_PS[index];
    $display("%0t host: clock of carrier %s stopped for %0.1f us", $time, carrier_name(c),
             CLOCK_EVENT_PS[index] / 1.0e6);
    clock_stop[c] = 1'b1;

    // status and a stale read
    if (CLOCK_EVENT_PS[index] > 100.0e6) begin
      #20us;
      spi_read(STATUS_ADDRESS, value);
      check(!value[8 + c] && value[9 - c] && value[c],
            $sformatf("STATUS reads %h while the clock of %s is lost", value, carrier_name(c)));
      spi_read(counter_address(c, 1), value);
      spi_read(ERROR_ADDRESS, value);
      check(value[1], $sformatf("ERROR reads %h after a read of a lost domain", value));
      spi_write(ERROR_ADDRESS, value);
      spi_read(ERROR_ADDRESS, value);
      check(value == 0 && host_irq === 1'b0,
            $sformatf("ERROR reads %h, host_irq %b after clearing", value, host_irq));
    end

    // the other carrier meanwhile
    while ($realtime < until_ps) begin
      serve_request(1 - c);
      #1us;
    end
    clock_stop[c] = 1'b0;
    disturbance_return_ps[c][slot] = $realtime;
    clock_back_ps[index] = $realtime;
    $display("%0t host: clock of carrier %s back", $time, carrier_name(c));

    // receive counter read in the first cycle after the supervisor releases the domain
    if (CLOCK_EVENT_PS[index] > 100.0e6)
      access_domain(c, c);
  endtask

  // loss of lock: one PLL's reference stops, with an access in the first cycle after one of
  // its domains leaves reset
  localparam int  LOCK_EVENTS = 5;
  localparam int  LOCK_EVENT_PLL [LOCK_EVENTS]    = '{PLL_LL, PLL_UR, PLL_UL, PLL_UL, PLL_UL};
  localparam int  LOCK_EVENT_GROUP [LOCK_EVENTS]  = '{8, 18, 28, 40, 52};
  localparam int  LOCK_EVENT_ACCESS [LOCK_EVENTS] = '{CTRL_DOMAIN, 5, 2, 3, 4};
  localparam real LOCK_OUTAGE_PS = 60.0e6;

  real lock_back_ps [LOCK_EVENTS];

  function automatic bit lock_event_due(input int index);
    int c;
    c = LOCK_EVENT_PLL[index] == PLL_UR ? 1 : 0;
    return group_now[c] >= LOCK_EVENT_GROUP[index] && word_now[c] >= 200 && word_now[c] < 700;
  endfunction

  function automatic logic [7:0] pll_domains(input int pll);
    case (pll)
      PLL_UL:  return 8'b0001_1100;
      PLL_UR:  return 8'b0010_0000;
      default: return 8'b1100_0000;
    endcase
  endfunction

  task automatic lose_lock(input int index);
    int          pll;
    logic [7:0]  lost;
    int          slots [8];
    int          edges [2];
    real         stop_ps;
    real         back_ps;
    logic [31:0] value;
    pll  = LOCK_EVENT_PLL[index];
    lost = pll_domains(pll);
    for (int k = 2; k < 6; k++)
      if (lost[k])
        slots[k] = disturbance_open(k % 2, k);

    @(negedge ref_clk);
    ref_stop[pll] = 1'b1;
    stop_ps = $realtime;
    if (pll == PLL_LL)
      sdram_lapse();
    $display("%0t host: reference of %s stopped for %0.1f us", $time, pll_name(pll), LOCK_OUTAGE_PS / 1.0e6);
    #2us;
    edges = tx_clk_edges;

    // held domains, seen from the host
    if (pll != PLL_LL) begin
      spi_read(STATUS_ADDRESS, value);
      check(value[12:10] == (3'b111 & ~(3'b001 << pll)) && (value[6:0] & lost[6:0]) == lost[6:0],
            $sformatf("STATUS reads %h while %s is unlocked", value, pll_name(pll)));
      spi_read(RESET_ADDRESS, value);
      check(value[6:0] == lost[6:0], $sformatf("RESET reads %h while %s is unlocked", value, pll_name(pll)));
      if (pll == PLL_UL) begin
        spi_write(REG_A_ADDRESS, reg_written[0] ^ 32'h1);
        read_expect("REG_A after a write to a domain without its clock", REG_A_ADDRESS, reg_written[0]);
        read_expect("ERROR after a refused write", ERROR_ADDRESS, 32'h1);
        spi_write(ERROR_ADDRESS, 32'h1);
        spi_write(CONTROL_ADDRESS, 32'h0);
        read_expect("CONTROL after a write with both chains without their clock", CONTROL_ADDRESS, 32'h3);
        read_expect("ERROR after a refused CONTROL write", ERROR_ADDRESS, 32'h1);
      end
      if (pll == PLL_UL)
        spi_read(counter_address(0, 0), value);
      else
        spi_read(counter_address(1, 6), value);
      spi_read(ERROR_ADDRESS, value);
      check(value[1], $sformatf("ERROR reads %h after a read of a domain without its clock", value));
      spi_write(ERROR_ADDRESS, 32'h7);
      read_expect("ERROR after clearing", ERROR_ADDRESS, 32'h0);
    end else begin
      spi_read(ID_ADDRESS, value);
      check(value == 0, $sformatf("ID reads %h while the control domain has no clock", value));
    end
    while ($realtime < stop_ps + LOCK_OUTAGE_PS) begin
      if (pll == PLL_LL)
        check(spi_miso === 1'b0 && host_irq === 1'b0,
              $sformatf("spi_miso %b, host_irq %b while the control domain has no clock", spi_miso, host_irq));
      #1us;
    end
    for (int c = 0; c < 2; c++)
      if (lost[4 + c])
        check(tx_clk_edges[c] == edges[c], $sformatf("transmit clock of carrier %s ran while %s was unlocked",
                                                     carrier_name(c), pll_name(pll)));
      else
        check(tx_clk_edges[c] > edges[c] + 1000, $sformatf("transmit clock of carrier %s stopped with %s",
                                                           carrier_name(c), pll_name(pll)));

    // The access is clocked up to its request edge before the reference returns, because the
    // domains leave reset only about 1.4 us after it.
    fork
      access_domain(LOCK_EVENT_ACCESS[index], LOCK_EVENT_ACCESS[index]);
      begin
        wait (held_ready);
        @(negedge ref_clk);
        ref_stop[pll] = 1'b0;
        back_ps = $realtime;
      end
    join
    lock_back_ps[index] = back_ps;

    // sdram leaves reset with ctrl, so the host port reaches it with the second access at best
    if (pll == PLL_LL)
      access_domain(6, -1);

    // recovery
    for (int i = 0; i < 40; i++) begin
      spi_read(STATUS_ADDRESS, value);
      if (value == 32'h0007_1F00)
        break;
      #2us;
    end
    check(value == 32'h0007_1F00, $sformatf("STATUS reads %h after %s locked again", value, pll_name(pll)));

    // no group begun after the release may be lost
    for (int k = 2; k < 6; k++)
      if (lost[k]) begin
        disturbance_end_ps[k % 2][slots[k]] = released_ps[k];
        for (int other = 2; other < 6; other++)
          if (lost[other] && released_ps[other] > disturbance_end_ps[k % 2][slots[k]])
            disturbance_end_ps[k % 2][slots[k]] = released_ps[other];
        disturbance_return_ps[k % 2][slots[k]] = back_ps;
      end
    $display("%s: locked %0.2f us after its reference returned", pll_name(pll), (locked_ps[pll] - back_ps) / 1.0e6);
    for (int k = 0; k < 8; k++)
      if (lost[k]) begin
        $display("%s: %s out of reset %0.2f us after the reference returned", pll_name(pll),
                 domain_name(k), (released_ps[k] - back_ps) / 1.0e6);
        check(released_ps[k] > back_ps && released_ps[k] < back_ps + 10.0e6,
              $sformatf("%s not out of reset within 10 us of its reference", domain_name(k)));
      end

    // copies reloaded from the running chains, the capture copy reset with its domain
    if (pll == PLL_LL) begin
      read_expect("REG_A reloaded", REG_A_ADDRESS, reg_written[0]);
      read_expect("REG_B reloaded", REG_A_ADDRESS + 15'd1, reg_written[1]);
      read_expect("CONTROL reloaded", CONTROL_ADDRESS, 32'h3);
      read_expect("CAPTURE_CTRL after the control reset", CAPTURE_CTRL_ADDRESS, 32'h0);
    end
    spi_read(ERROR_ADDRESS, value);
    check(value == 0, $sformatf("ERROR reads %h after %s locked again", value, pll_name(pll)));
    if (value != 0)
      spi_write(ERROR_ADDRESS, value);
  endtask

  // control resets from PLL_LL alone: carrier A's clock stopped for good, once with the top bit
  // of its activity counter at 1 and once at 0, with two resets each, and a transaction held
  // with spi_sck high through a reset
  localparam int  CONTROL_EVENTS = 3;
  localparam int  HELD_SPI       = 2;
  localparam int  CONTROL_EVENT_GROUP [CONTROL_EVENTS] = '{12, 23, 45};
  localparam int  CONTROL_EVENT_KIND [CONTROL_EVENTS]  = '{1, HELD_SPI, 0};
  localparam real CONTROL_OUTAGE_PS = 3.0e6;
  localparam logic [31:0] HELD_INDEX = 32'd2652;

  real control_reset_ps = 0.0;
  real control_back_ps [CONTROL_EVENTS];

  always @(posedge dut.ctrl_rst) control_reset_ps = $realtime;

  function automatic bit control_event_due(input int index);
    return group_now[0] >= CONTROL_EVENT_GROUP[index] && word_now[0] >= 200 && word_now[0] < 700;
  endfunction

  task automatic wait_serving_b(input real until_ps);
    while ($realtime < until_ps) begin
      serve_request(1);
      #1us;
    end
  endtask

  // the reference of PLL_LL stopped long enough to lose lock, then up to the control release
  task automatic reset_control(input string what);
    real stop_ps;
    real back_ps;
    @(negedge ref_clk);
    ref_stop[PLL_LL] = 1'b1;
    stop_ps = $realtime;
    sdram_lapse();
    #(CONTROL_OUTAGE_PS);
    @(negedge ref_clk);
    ref_stop[PLL_LL] = 1'b0;
    back_ps = $realtime;
    for (int i = 0; i < 100 && released_ps[CTRL_DOMAIN] < back_ps; i++)
      #100ns;
    check(control_reset_ps > stop_ps && released_ps[CTRL_DOMAIN] > back_ps,
          $sformatf("%s: a PLL_LL reference stop of %0.1f us did not reset and release the control domain",
                    what, (back_ps - stop_ps) / 1.0e6));
    $display("%0t host: %s, reference of PLL_LL stopped for %0.2f us, control domain released %0.2f us after its return",
             $time, what, (back_ps - stop_ps) / 1.0e6, (released_ps[CTRL_DOMAIN] - back_ps) / 1.0e6);
  endtask

  task automatic control_event(input int index);
    if (CONTROL_EVENT_KIND[index] == HELD_SPI)
      held_through_reset();
    else
      dead_clock_resets(index, CONTROL_EVENT_KIND[index]);
  endtask

  // the activity counter has no reset, so a dead clock can leave its top bit at either level
  task automatic dead_clock_resets(input int index, input int level);
    int          slot;
    string       what;
    logic [31:0] losses;
    logic [31:0] value;
    slot = disturbance_open(0, CLOCK_LOSS);
    if (level == 1)
      @(posedge dut.rx_a_activity);
    else
      @(negedge dut.rx_a_activity);
    clock_stop[0] = 1'b1;
    $display("%0t host: clock of carrier A stopped with its activity bit at %0d", $time, level);

    #3us;
    check(dut.rx_a_activity === 1'(level) && $realtime - clock_edge_ps[0] > 2.0e6,
          $sformatf("receive clock of carrier A last seen %0.2f us ago, activity bit %b, not stopped at %0d",
                    ($realtime - clock_edge_ps[0]) / 1.0e6, dut.rx_a_activity, level));
    spi_read(STATUS_ADDRESS, value);
    check(!value[8] && value[9] && value[0],
          $sformatf("STATUS reads %h after the clock of carrier A stopped", value));
    spi_read(counter_address(0, 8), losses);
    check(losses == 1, $sformatf("counter 8 of carrier A reads %0d after its clock stopped, expected 1", losses));

    // counter 8 starts from zero after every control reset while the clock stays dead
    for (int k = 0; k < 2; k++) begin
      what = $sformatf("control reset %0d with the clock of carrier A stopped at activity %0d", k, level);
      reset_control(what);
      wait_serving_b(released_ps[CTRL_DOMAIN] + 4.0e6);
      spi_read(counter_address(0, 8), losses);
      spi_read(STATUS_ADDRESS, value);
      $display("%0t host: %s: counter 8 of carrier A reads %0d, STATUS %h", $time, what, losses, value);
      check(losses == 0, $sformatf("%s: counter 8 of carrier A reads %0d, expected 0", what, losses));
      check(!value[8] && value[0] && value[9] && value[12:10] == 3'b111,
            $sformatf("%s: STATUS reads %h, expected rx_a held without its clock and rx_b running", what,
                      value));
      spi_read(counter_address(1, 8), value);
      check(value == 0, $sformatf("%s: counter 8 of carrier B reads %0d", what, value));
      spi_read(ERROR_ADDRESS, value);
      check(value == 0, $sformatf("%s: ERROR reads %h", what, value));
    end

    clock_stop[0] = 1'b0;
    disturbance_return_ps[0][slot] = $realtime;
    control_back_ps[index] = $realtime;
    $display("%0t host: clock of carrier A back", $time);
  endtask

  // Ten command bits are clocked before the reset and spi_sck is left high through it, which the
  // port must not take for an edge at the release. The host lowers spi_sck 1 us after the
  // release and clocks a whole transaction from the next rising edge.
  task automatic held_through_reset;
    string       what;
    logic [31:0] value;
    for (int k = 0; k < 2; k++) begin
      what = k == 0 ? "READ_INDEX write held through a control reset" : "ID read held through a control reset";
      spi_cs_n = 1'b0;
      spi_mosi = 1'b0;
      for (int i = 0; i < 10; i++) begin
        #(spi_half_ps);
        spi_sck = 1'b1;
        #(spi_half_ps);
        if (i < 9)
          spi_sck = 1'b0;
      end
      reset_control(what);
      #1us;
      spi_sck = 1'b0;
      if (k == 0) begin
        spi_write(READ_INDEX_ADDRESS, HELD_INDEX);
        spi_read(READ_INDEX_ADDRESS, value);
        $display("%0t host: %s, READ_INDEX reads %0d", $time, what, value);
        check(value == HELD_INDEX, $sformatf("%s: READ_INDEX reads %0d, expected %0d", what, value,
                                             HELD_INDEX));
      end else begin
        spi_read(ID_ADDRESS, value);
        $display("%0t host: %s, ID reads %h", $time, what, value);
        check(value == ID_VALUE, $sformatf("%s: ID reads %h", what, value));
      end
      spi_read(ERROR_ADDRESS, value);
      check(value == 0, $sformatf("%s: ERROR reads %h", what, value));
      if (value != 0)
        spi_write(ERROR_ADDRESS, value);
      wait_serving_b($realtime + 2.0e6);
    end
  endtask
