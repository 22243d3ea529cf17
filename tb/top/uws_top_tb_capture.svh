  // capture records of the model, by carrier and by good group
  localparam int RECORD_WORDS = 789;
  localparam int COV_FIRST    = 5;
  localparam int COV_LAST     = 532;
  localparam real RECORD_WAIT_PS = 300.0e6;
  localparam int  COUNT_RECORDS  = 4;

  logic [31:0] record_words [2][$];
  int          record_offset [2][MAX_GROUPS];
  int          record_ordinal [2][MAX_GROUPS];
  logic [31:0] record_seq [2][MAX_GROUPS];
  int          good_groups [2][$];

  task automatic load_records;
    entry_t entries [$];
    for (int c = 0; c < 2; c++) begin
      read_index(vector_file("index.txt"), c, entries);
      read_words(vector_file({c == 0 ? "a" : "b", "_cap.hex"}), record_words[c]);
      good_groups[c] = {};
      foreach (entries[i]) begin
        record_offset[c][i]  = -1;
        record_ordinal[c][i] = -1;
        record_seq[c][i]     = entries[i].seq;
        if (entries[i].kind == KIND_GOOD) begin
          if (entries[i].cap_offset != good_groups[c].size() * RECORD_WORDS)
            $fatal(1, "capture records of carrier %s out of order in the index", carrier_name(c));
          record_offset[c][i]  = entries[i].cap_offset;
          record_ordinal[c][i] = good_groups[c].size();
          good_groups[c].push_back(i);
        end
      end
      if (record_words[c].size() != good_groups[c].size() * RECORD_WORDS)
        $fatal(1, "%0d capture words for %0d records of carrier %s", record_words[c].size(),
               good_groups[c].size(), carrier_name(c));
    end
  endtask

  function automatic int group_of(input int c, input logic [31:0] seq);
    foreach (good_groups[c][n])
      if (record_seq[c][good_groups[c][n]] == seq)
        return good_groups[c][n];
    return -1;
  endfunction

  // a record read back, in the order of its index
  typedef struct packed {
    int index;
    int carrier;
    int group;
    bit complete;
    bit matched;
  } seen_t;

  // C0 of a group near a reset may differ in the history flags, as H0 of its weight frame does
  function automatic logic [31:0] c0_mask(input int c, input int group);
    if (disturbed(c, first_input_ps[c][group] - 2.0 * LATENCY_LIMIT_PS,
                  last_input_ps[c][group] + LATENCY_LIMIT_PS) != 0)
      return ~32'h0000_000C;
    return '1;
  endfunction

  // a complete record is compared whole. Of an incomplete one, only what its covariance part
  // wrote is defined, and C0 bits 14:0 are not
  function automatic seen_t check_record(input int index, input logic [31:0] words [RECORD_WORDS],
                                         input bit [1:0] incomplete_allowed,
                                         input int length = RECORD_WORDS);
    seen_t       seen;
    logic [31:0] want;
    logic [31:0] mask;
    int          differences;
    int          base;
    string       name;
    seen          = '0;
    seen.index    = index;
    seen.carrier  = words[0][23:16] == 8'h0A ? 0 : words[0][23:16] == 8'h0B ? 1 : -1;
    seen.group    = -1;
    seen.complete = !words[0][15];
    if (words[0][31:24] != 8'hCA || seen.carrier < 0) begin
      check(1'b0, $sformatf("record %0d: C0 %h is no record header", index, words[0]));
      return seen;
    end
    name       = carrier_name(seen.carrier);
    seen.group = group_of(seen.carrier, words[1]);
    if (seen.group < 0) begin
      check(1'b0, $sformatf("record %0d: carrier %s seq %h is no group of the model", index, name,
                            words[1]));
      return seen;
    end
    if (!seen.complete)
      check(incomplete_allowed[seen.carrier],
            $sformatf("record %0d: carrier %s group %0d left incomplete", index, name, seen.group));

    base        = record_offset[seen.carrier][seen.group];
    differences = 0;
    for (int i = 0; i < length; i++) begin
      want = record_words[seen.carrier][base + i];
      mask = i == 0 ? c0_mask(seen.carrier, seen.group) : '1;
      if (!seen.complete) begin
        if (i == 0) begin
          want[15] = 1'b1;
          mask     = 32'hFFFF_8000;
        end else if (!(i inside {1, 2, [COV_FIRST:COV_LAST]})) begin
          mask = '0;
        end
      end
      if ((words[i] & mask) !== (want & mask)) begin
        if (differences < 4)
          $display("record %0d: carrier %s group %0d word %0d is %h, expected %h", index, name,
                   seen.group, i, words[i], want);
        differences++;
      end
    end
    seen.matched = differences == 0;
    check(seen.matched, $sformatf("record %0d: carrier %s group %0d has %0d words wrong", index,
                                  name, seen.group, differences));
    return seen;
  endfunction

  // records of one carrier follow its groups, without a gap where consecutive is set
  function automatic void check_order(input seen_t seen [$], input bit consecutive, input string what);
    int last [2];
    last = '{-1, -1};
    foreach (seen[i]) begin
      int c;
      int ordinal;
      c = seen[i].carrier;
      if (c < 0 || seen[i].group < 0)
        continue;
      ordinal = record_ordinal[c][seen[i].group];
      if (last[c] >= 0)
        check(consecutive ? ordinal == last[c] + 1 : ordinal > last[c],
              $sformatf("%s: record %0d holds carrier %s group %0d after group %0d", what,
                        seen[i].index, carrier_name(c), seen[i].group, good_groups[c][last[c]]));
      last[c] = ordinal;
    end
  endfunction

  // read-back
  logic [31:0] record_buffer [RECORD_WORDS];
  int          records_compared [2] = '{0, 0};
  int          records_incomplete [2] = '{0, 0};

  task automatic capture_write(input logic [31:0] value);
    logic [31:0] read_value;
    spi_write(CAPTURE_CTRL_ADDRESS, value);
    spi_read(CAPTURE_CTRL_ADDRESS, read_value);
    check(read_value == (value & 32'hFFFF_0007),
          $sformatf("CAPTURE_CTRL reads %h after writing %h", read_value, value));
  endtask

  // between a disarm and an arm the settings must have been delivered
  task automatic wait_capture_settings;
    logic [31:0] value;
    for (int i = 0; i < 40; i++) begin
      spi_read(STATUS_ADDRESS, value);
      if (value[18])
        break;
    end
    check(value[18], $sformatf("STATUS reads %h, capture settings not delivered", value));
  endtask

  task automatic host_wait(input real until_ps);
    while ($realtime < until_ps) begin
      serve_request(0);
      serve_request(1);
      #1us;
    end
  endtask

  task automatic read_record(input int index, output seen_t seen, input bit [1:0] incomplete_allowed,
                             input int length = RECORD_WORDS);
    logic [31:0] value;
    spi_write(READ_INDEX_ADDRESS, 32'(index));
    spi_read(READ_INDEX_ADDRESS, value);
    check(value == index, $sformatf("READ_INDEX reads %0d after writing %0d", value, index));
    #2us;
    for (int i = 0; i < length; i++) begin
      spi_read(READ_DATA_ADDRESS, record_buffer[i]);
      serve_request(0);
      serve_request(1);
    end
    spi_read(ERROR_ADDRESS, value);
    check(value == 0, $sformatf("ERROR reads %h after reading record %0d", value, index));
    if (value != 0)
      spi_write(ERROR_ADDRESS, value);
    seen = check_record(index, record_buffer, incomplete_allowed, length);
    if (seen.carrier >= 0) begin
      records_compared[seen.carrier]++;
      records_incomplete[seen.carrier] += seen.complete ? 0 : 1;
    end
  endtask

  // the wait after a disarm, then CAPTURE_STATUS
  task automatic disarm(output logic [31:0] status, input bit expect_open);
    logic [31:0] value;
    real         since;
    capture_write(32'h0);
    since = $realtime;
    if (expect_open) begin
      spi_read(READ_DATA_ADDRESS, value);
      spi_read(ERROR_ADDRESS, status);
      check(value == 0 && status == 32'h2,
            $sformatf("READ_DATA reads %h, ERROR %h with records still open after the disarm", value, status));
      spi_write(ERROR_ADDRESS, status);
    end
    host_wait(since + RECORD_WAIT_PS);
    spi_read(CAPTURE_STATUS_ADDRESS, status);
    $display("%0t host: CAPTURE_STATUS %0d records completed, %0d dropped or incomplete", $time,
             status[15:0], status[31:16]);
  endtask

  task automatic wait_records(input int records, input real limit_ps, output logic [31:0] status);
    real since;
    since = $realtime;
    forever begin
      spi_read(CAPTURE_STATUS_ADDRESS, status);
      if (status[15:0] + status[31:16] >= records || $realtime - since > limit_ps)
        break;
      host_wait($realtime + 20.0e6);
    end
    check(status[15:0] + status[31:16] >= records,
          $sformatf("CAPTURE_STATUS reads %h, not %0d records within %0.0f us", status, records,
                    limit_ps / 1.0e6));
  endtask

  // bus figures from the pins
  task automatic check_bus(input string what, input bit full_rate);
    real rate;
    board.report_bus(what);
    check(board.refresh_gap_max > 0 && board.refresh_gap_max <= 757,
          $sformatf("%s: longest refresh interval %0d cycles, at most 757 expected", what,
                    board.refresh_gap_max));
    check(board.out_of_ring == 0, $sformatf("%s: %0d writes outside the ring", what, board.out_of_ring));
    if (!full_rate)
      return;
    rate = board.write_rate_mbps();
    check(rate > 0.98 * 606.7 && rate < 1.02 * 606.7,
          $sformatf("%s: writes at %0.1f Mb/s, both carriers at 12,000 records a second need 606.7", what, rate));
    check(board.busy_share() <= 0.22,
          $sformatf("%s: capture and refresh hold the bus %0.1f%% of the time, at most 22%% expected",
                    what, 100.0 * board.busy_share()));
  endtask

  // parts at the pins: one WRITE a cycle in an open row, and a record within the controller's
  // 824 cycles without refresh
  localparam int RECORD_CYCLES = 824;

  task automatic check_parts(input string what);
    board.report_parts(what);
    check(board.records_measured != 0,
          $sformatf("%s: no record with both parts written whole at the pins", what));
    check(board.part_stalls == 0,
          $sformatf("%s: %0d WRITEs came after an idle cycle in an open row, the longest gap %0d cycles",
                    what, board.part_stalls, board.stall_gap_max));
    check(board.record_max <= RECORD_CYCLES,
          $sformatf("%s: a record took %0d cycles at the pins, at most %0d expected", what,
                    board.record_max, RECORD_CYCLES));
  endtask

  // the open log at the pins against the records read back, oldest first
  task automatic check_log(input seen_t seen [$], input string what);
    int first;
    first = board.log_carrier.size() - seen.size();
    check(first >= 0, $sformatf("%s: %0d records read back, %0d opened at the pins", what, seen.size(),
                                board.log_carrier.size()));
    if (first < 0)
      return;
    foreach (seen[i])
      check(seen[i].carrier == board.log_carrier[first + i] && seen[i].group >= 0 &&
            record_seq[seen[i].carrier][seen[i].group] == board.log_seq[first + i] &&
            seen[i].index == board.log_record[first + i],
            $sformatf("%s: record %0d read back is not the one opened %0d-th at the pins", what,
                      seen[i].index, first + i));
  endtask

  // Short run: the first two records after the arming. A whole record takes 3.7 ms to read at
  // the fastest SPI clock, more than the run itself, so only the headers of both parts and the
  // first covariance words are read back here. The final C0 shows the weight part complete.
  localparam int SHORT_RECORDS = 2;
  localparam int SHORT_WORDS   = 24;

  task automatic capture_short;
    logic [31:0] status;
    seen_t       seen [$];
    seen_t       one;
    capture_write({16'(SHORT_RECORDS), 16'h0007});
    board.mark();
    wait_records(SHORT_RECORDS, 2.0e9, status);
    capture_write(32'h0);
    spi_read(CAPTURE_STATUS_ADDRESS, status);
    check(status == SHORT_RECORDS, $sformatf("CAPTURE_STATUS reads %h with a record count of %0d",
                                             status, SHORT_RECORDS));
    check(board.opens == SHORT_RECORDS && board.highest_record() == SHORT_RECORDS - 1,
          $sformatf("%0d records opened at the pins up to record %0d, after a record count of %0d",
                    board.opens, board.highest_record(), SHORT_RECORDS));
    for (int k = 0; k < SHORT_RECORDS; k++) begin
      read_record(k, one, 2'b00, SHORT_WORDS);
      seen.push_back(one);
    end
    check_order(seen, 1'b1, "short capture");
    check_log(seen, "short capture");
    foreach (seen[i])
      check(seen[i].group >= 0 && record_ordinal[seen[i].carrier][seen[i].group] == 0,
            $sformatf("record %0d holds the carrier's group %0d, not its first", i, seen[i].group));
    check_bus("short capture", 1'b0);
    check_parts("short capture");
  endtask

  // long run: both carriers from the first group to the last, every record read back
  task automatic capture_long_arm;
    capture_write(32'h0000_0007);
    board.mark();
  endtask

  task automatic capture_long_read;
    logic [31:0] status;
    seen_t       seen [$];
    seen_t       one;
    int          total;
    real         start;
    total = good_groups[0].size() + good_groups[1].size();
    check_bus("long capture", 1'b1);
    disarm(status, 1'b0);
    check(status == total, $sformatf("CAPTURE_STATUS reads %h, %0d complete records expected", status, total));

    // The traffic checks are done, and reading every record takes about 3.7 ms each. Only the
    // sdram and control domains are needed for it, so the other PLLs and both front ends are
    // stopped to shorten the simulation.
    ref_stop[PLL_UL] = 1'b1;
    ref_stop[PLL_UR] = 1'b1;
    clock_stop       = '{1'b1, 1'b1};
    start = $realtime;
    for (int k = 0; k < int'(status[15:0]) && k < total; k++) begin
      read_record(k, one, 2'b00);
      seen.push_back(one);
    end
    $display("%0t host: %0d records read back in %0.1f us", $time, seen.size(), ($realtime - start) / 1.0e6);
    check_order(seen, 1'b1, "long capture");
    check_log(seen, "long capture");
    for (int c = 0; c < 2; c++)
      check(records_compared[c] == good_groups[c].size(),
            $sformatf("%0d records of carrier %s compared, %0d groups solved", records_compared[c],
                      carrier_name(c), good_groups[c].size()));
  endtask

  // sdram model checks, before the verdict
  task automatic sdram_verdict;
    $display("%s", board.model.summary());
    check(board.model.violation_count() == 0, "the sdram model flagged violations");
    check(board.conflicts == 0, $sformatf("%0d bus conflicts at the image's data pins", board.conflicts));
    for (int c = 0; c < 2; c++)
      if (records_compared[c] != 0)
        $display("capture carrier %s: %0d records compared, %0d incomplete", carrier_name(c),
                 records_compared[c], records_incomplete[c]);
  endtask

  // a write whose last edge waits for the pins to show a part in progress: carrier 0 or 1, or 2
  // for either, and the offsets within the record
  bit  part_hold = 1'b0;
  int  part_carrier;
  int  part_from;
  int  part_to;
  int  part_record = -1;
  real part_limit_ps = 2.0e9;

  task automatic wait_for_part;
    real since;
    since = $realtime;
    while (!(board.write_record >= 0 && board.write_offset >= part_from && board.write_offset <= part_to &&
             (part_carrier == 2 || board.write_carrier == part_carrier) &&
             board.record_opens[board.write_record] != 0 && $realtime - board.write_ps < 30.0e3)) begin
      if ($realtime - since > part_limit_ps)
        break;
      #5ns;
    end
    part_record = $realtime - since > part_limit_ps ? -1 : board.write_record;
    check(part_record >= 0, $sformatf("no part of carrier %0d at offsets %0d to %0d within %0.0f us",
                                      part_carrier, part_from, part_to, part_limit_ps / 1.0e6));
    part_hold = 1'b0;
  endtask

  // a reset of the sdram domain stops refresh, so the part loses its contents
  task automatic sdram_lapse;
    board.model.refresh_lapse();
  endtask

`ifdef RTL_PROBES

  task automatic disarm_and_pause(output logic [31:0] status, input bit expect_open);
    logic [31:0] value;
    real         since;
    capture_write(32'h0);
    since = $realtime;
    if (expect_open) begin
      spi_read(READ_DATA_ADDRESS, value);
      spi_read(ERROR_ADDRESS, status);
      check(value == 0 && status == 32'h2,
            $sformatf("READ_DATA reads %h, ERROR %h with records still open after the disarm", value, status));
      spi_write(ERROR_ADDRESS, status);
    end
    enable = 1'b0;
    host_wait(since + RECORD_WAIT_PS);
    spi_read(CAPTURE_STATUS_ADDRESS, status);
    $display("%0t host: CAPTURE_STATUS %0d records completed, %0d dropped or incomplete", $time,
             status[15:0], status[31:16]);
  endtask

  // words 0 to 2, then an arming without a carrier, which refuses read-back and writes nothing,
  // then the rest of the record from the kept pointer
  task automatic read_record_kept(input int index, output seen_t seen);
    logic [31:0] value;
    logic [31:0] errors;
    spi_write(READ_INDEX_ADDRESS, 32'(index));
    #2us;
    for (int i = 0; i < 3; i++)
      spi_read(READ_DATA_ADDRESS, record_buffer[i]);
    capture_write(32'h0000_0001);
    spi_read(READ_DATA_ADDRESS, value);
    spi_read(ERROR_ADDRESS, errors);
    check(value == 0 && errors == 32'h4,
          $sformatf("READ_DATA reads %h, ERROR %h while armed", value, errors));
    spi_write(ERROR_ADDRESS, errors);
    capture_write(32'h0);
    wait_capture_settings();
    #2us;
    for (int i = 3; i < RECORD_WORDS; i++)
      spi_read(READ_DATA_ADDRESS, record_buffer[i]);
    spi_read(ERROR_ADDRESS, errors);
    check(errors == 0, $sformatf("ERROR reads %h after reading record %0d", errors, index));
    seen = check_record(index, record_buffer, 2'b00);
    if (seen.carrier >= 0)
      records_compared[seen.carrier]++;
  endtask

  task automatic capture_events;
    logic [31:0] status;
    logic [31:0] value;
    seen_t       seen [$];
    seen_t       one;
    int          oldest;
    int          slot;
    int          cut;
    int          incomplete;
    real         reset_ps;

    // carrier A alone from the first arming after power-up
    capture_write(32'h0000_0003);
    board.mark();
    wait_records(1, 2.0e9, status);
    disarm_and_pause(status, 1'b0);
    check(status[31:16] == 0 && status[15:0] >= 1,
          $sformatf("CAPTURE_STATUS reads %h after a capture of carrier A", status));
    foreach (board.log_carrier[i])
      check(board.log_carrier[i] == 0,
            $sformatf("record %0d of carrier %0d opened at the pins in a capture of carrier A",
                      board.log_record[i], board.log_carrier[i]));
    check_parts("carrier A");
    enable = 1'b1;
    wait_capture_settings();

    // ring wrap: more than two turns, then the whole ring oldest first
    capture_write(32'h0000_0007);
    board.mark();
    wait_records(2 * RING_RECORDS + 3, 3.0e9, status);
    disarm_and_pause(status, 1'b1);
    check(status[31:16] == 0 && status[15:0] > 2 * RING_RECORDS,
          $sformatf("CAPTURE_STATUS reads %h after more than two turns of a %0d-record ring", status,
                    RING_RECORDS));
    check(board.opens == status[15:0] && board.highest_record() == RING_RECORDS - 1 &&
          board.out_of_ring == 0,
          $sformatf("%0d records opened at the pins up to record %0d, %0d writes outside the ring",
                    board.opens, board.highest_record(), board.out_of_ring));
    check_bus("ring", 1'b0);
    check_parts("ring");
    oldest = status[15:0] % RING_RECORDS;
    for (int n = 0; n < RING_RECORDS; n++) begin
      if (n == 0)
        read_record_kept((oldest + n) % RING_RECORDS, one);
      else
        read_record((oldest + n) % RING_RECORDS, one, 2'b00);
      seen.push_back(one);
    end
    check_order(seen, 1'b1, "ring");
    check_log(seen, "ring");

    // record count, and a solve_a reset that cuts carrier A's weight part
    seen   = {};
    enable = 1'b1;
    wait_capture_settings();
    capture_write({16'(COUNT_RECORDS), 16'h0007});
    board.mark();
    part_carrier = 0;
    part_from    = 540;
    part_to      = 700;
    part_hold    = 1'b1;
    slot         = disturbance_open(0, 2);
    spi_write(RESET_ADDRESS, 32'h0000_0004);
    cut      = part_record;
    reset_ps = $realtime;
    $display("%0t host: solve_a reset while record %0d took carrier A's weights", $time, cut);
    for (int i = 0; i < 20; i++) begin
      spi_read(RESET_ADDRESS, value);
      if (!value[2])
        break;
    end
    disturbance_end_ps[0][slot] = released_ps[2];
    wait_records(COUNT_RECORDS, 2.0e9, status);
    disarm_and_pause(status, 1'b0);
    check(status[15:0] + status[31:16] == COUNT_RECORDS && status[31:16] != 0,
          $sformatf("CAPTURE_STATUS reads %h with a record count of %0d and a solve_a reset", status,
                    COUNT_RECORDS));
    check(board.opens == COUNT_RECORDS && board.highest_record() == COUNT_RECORDS - 1,
          $sformatf("%0d records opened at the pins up to record %0d, after a record count of %0d",
                    board.opens, board.highest_record(), COUNT_RECORDS));
    check(cut >= 0 && board.record_carrier[cut] == 0 && board.record_closes[cut] == 0 &&
          board.record_writes[cut] < RECORD_WORDS + 1,
          $sformatf("record %0d: the solve_a reset did not cut carrier A's weight part at the pins", cut));
    incomplete = 0;
    for (int k = 0; k < COUNT_RECORDS; k++) begin
      read_record(k, one, 2'b01);
      seen.push_back(one);
      incomplete += one.complete ? 0 : 1;
      if (k == cut)
        check(!one.complete, $sformatf("record %0d cut by the solve_a reset reads complete", k));
    end
    check(incomplete == status[31:16],
          $sformatf("%0d incomplete records read back, CAPTURE_STATUS counts %0d", incomplete, status[31:16]));
    check_order(seen, 1'b0, "record count");
    check_log(seen, "record count");

    // an sdram reset in the covariance words of a record, then a capture write in the first
    // control cycle after it
    seen   = {};
    enable = 1'b1;
    wait_capture_settings();
    capture_write(32'h0000_0007);
    board.mark();
    part_carrier = 2;
    part_from    = 100;
    part_to      = 300;
    part_hold    = 1'b1;
    spi_write(RESET_ADDRESS, 32'h0000_0040);
    cut      = part_record;
    reset_ps = $realtime;
    $display("%0t host: sdram reset while record %0d took covariance words", $time, cut);

    // The RESET pulse of 17 control cycles ends before the next transaction can reach its request
    // edge, so the reset is stretched at its synchronizer.
    force dut.u_resets.u_sdram.chain = '1;
    fork
      begin
        #6us;
        release dut.u_resets.u_sdram.chain;
      end
    join_none
    spi_write(CAPTURE_CTRL_ADDRESS, 32'h0000_0007, 6);
    $display("%0t host: CAPTURE_CTRL written in control cycle %0d after the sdram reset", $time,
             access_cycles[6]);
    check(access_cycles[6] == 1,
          $sformatf("CAPTURE_CTRL write in control cycle %0d after the sdram reset, not the first",
                    access_cycles[6]));
    read_expect("ERROR after the first-cycle write", ERROR_ADDRESS, 32'h0);
    read_expect("CAPTURE_CTRL after the first-cycle write", CAPTURE_CTRL_ADDRESS, 32'h0000_0007);
    wait_capture_settings();
    check(cut >= 0 && board.record_closes[cut] == 0,
          $sformatf("record %0d: the sdram reset did not cut a covariance part at the pins", cut));
    board.mark();
    wait_records(2, 2.0e9, status);
    disarm_and_pause(status, 1'b0);
    check(status[31:16] == 0 && status[15:0] >= 2,
          $sformatf("CAPTURE_STATUS reads %h after the sdram reset", status));
    check(board.log_record.size() != 0 && board.log_record[0] == 0,
          "the capture did not restart at record 0 after the sdram reset");
    for (int k = 0; k < int'(status[15:0]); k++) begin
      read_record(k, one, 2'b00);
      seen.push_back(one);
      check(one.group >= 0 && first_input_ps[one.carrier][one.group] > reset_ps,
            $sformatf("record %0d holds a group begun before the sdram reset", k));
    end
    check_order(seen, 1'b1, "after the sdram reset");
    check_log(seen, "after the sdram reset");
    enable = 1'b1;
  endtask
`endif

  // the record checks on the model's own records in place of a read-back, the carriers
  // alternating as their covariance parts would. +record_selftest=N plants fault N: 1 two weight
  // words swapped, 2 C0 marked incomplete, 3 a flag bit of C0, 4 a record left out, 5 a covariance
  // word of another group
  task automatic capture_selftest(input int fault);
    seen_t seen [$];
    seen_t one;
    int    c;
    int    g;
    int    n;
    int    k;
    k = 0;
    for (int step = 0; step < 8; step++) begin
      c = step % 2;
      n = step / 2 + (fault == 4 && step >= 4 && c == 0 ? 1 : 0);
      g = good_groups[c][n];
      for (int i = 0; i < RECORD_WORDS; i++)
        record_buffer[i] = record_words[c][record_offset[c][g] + i];
      if (step == 3)
        case (fault)
          1: begin
            record_buffer[600] = record_words[c][record_offset[c][g] + 601];
            record_buffer[601] = record_words[c][record_offset[c][g] + 600];
          end
          2: record_buffer[0][15] = 1'b1;
          3: record_buffer[0][0] = !record_buffer[0][0];
          5: record_buffer[100] = record_words[c][record_offset[c][good_groups[c][0]] + 100];
          default: ;
        endcase
      one = check_record(k, record_buffer, 2'b00);
      seen.push_back(one);
      k++;
    end
    check_order(seen, 1'b1, "self-test");
  endtask
