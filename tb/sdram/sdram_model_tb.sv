`timescale 1ns / 1ps

module sdram_model_tb #(
  parameter int  REFRESH_POSTPONE = 0,
  parameter real POWER_UP = 100000.0
);

  localparam int SLOTS = 32768;

  // figures the sequences keep to
  localparam real T_POWER_UP = POWER_UP;
  localparam real T_RCD = 18.0;
  localparam real T_RP = 18.0;
  localparam real T_RC = 60.0;
  localparam real T_RAS = 42.0;
  localparam real T_RAS_MAX = 100000.0;
  localparam real T_RRD = 12.0;
  localparam real T_RFC = 66.0;
  localparam real T_WR = 15.0;
  localparam real T_REFI = 7800.0;
  localparam int  T_WR_CK = 2;
  localparam int  T_MRD_CK = 2;
  localparam real REFRESH_SOON = 6000.0;

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] LOAD_MODE = 4'b0000;
  localparam logic [3:0] REFRESH   = 4'b0001;
  localparam logic [3:0] PRECHARGE = 4'b0010;
  localparam logic [3:0] ACTIVE    = 4'b0011;
  localparam logic [3:0] WRITE     = 4'b0100;
  localparam logic [3:0] READ      = 4'b0101;
  localparam logic [3:0] TERMINATE = 4'b0110;
  localparam logic [3:0] NOP       = 4'b0111;

  real   period = 10.0;
  real   launch;
  real   capture = 0.0;
  int    cas_latency = 2;
  string test = "legal";

  // board pins
  logic        clk = 1'b0;
  logic        cke = 1'b0;
  logic        cs_n = 1'b1, ras_n = 1'b1, cas_n = 1'b1, we_n = 1'b1;
  logic [1:0]  ba = 2'd0;
  logic [12:0] a = 13'd0;
  logic [3:0]  dqm = 4'hf;
  logic        drive = 1'b0;
  logic [31:0] drive_data = '0;
  wire  [31:0] dq;

  assign dq = drive ? drive_data : 'z;

  sdram_model #(.REFRESH_POSTPONE(REFRESH_POSTPONE), .T_POWER_UP(POWER_UP)) model (
    .sdram_clk(clk), .sdram_cke(cke), .sdram_cs_n(cs_n), .sdram_ras_n(ras_n), .sdram_cas_n(cas_n),
    .sdram_we_n(we_n), .sdram_ba(ba), .sdram_a(a), .sdram_dqm(dqm), .sdram_dq(dq)
  );

  // what each edge samples and returns
  logic [3:0]  slot_command [SLOTS];
  logic [1:0]  slot_bank [SLOTS];
  logic [12:0] slot_address [SLOTS];
  logic [3:0]  slot_mask [SLOTS];
  logic        slot_cke [SLOTS];
  logic        slot_drive [SLOTS];
  logic [31:0] slot_data [SLOTS];
  logic [3:0]  slot_expect [SLOTS];
  logic [31:0] slot_expect_data [SLOTS];
  bit          slot_lapse [SLOTS];
  int          last_slot = 0;

  logic [31:0] shadow [0:4*4096*512-1];

  // sequence bookkeeping
  int at = 1;
  int active_cycle [4];
  int precharge_cycle [4];
  int write_cycle [4];
  bit bank_open [4];
  int bus_free = 0;
  int refresh_cycle = -100000;
  int mode_cycle = -100000;
  int burst_length = 1;
  bit interleave = 0;
  bit single_write = 0;
  int mismatches = 0;
  int lanes_checked = 0;

  function automatic int clocks(input real ns);
    return int'($ceil(ns / period - 1.0e-6));
  endfunction

  function automatic int maximum(input int left, input int right);
    return left > right ? left : right;
  endfunction

  function automatic logic [31:0] pattern(input int bank, input int row, input int column, input int salt);
    return {8'(salt), 2'(bank), 12'(row), 9'(column), 1'b1} ^ 32'h5a00_0000;
  endfunction

  function automatic int location(input int bank, input int row, input int column);
    return (bank * 4096 + row) * 512 + column;
  endfunction

  // column of word index of a burst, from the burst order tables
  function automatic int burst_column(input int start, input int index, input int length);
    int offset;
    if (length == 0) return (start + index) % 512;
    if (interleave) offset = (start % length) ^ index;
    else offset = (start % length + index) % length;
    return start - start % length + offset;
  endfunction

  task automatic command(input int cycle, input logic [3:0] kind, input int bank, input int address);
    slot_command[cycle] = kind;
    slot_bank[cycle] = 2'(bank);
    slot_address[cycle] = 13'(address);
    last_slot = maximum(last_slot, cycle);
    case (kind)
      ACTIVE: begin
        active_cycle[bank] = cycle;
        bank_open[bank] = 1;
        write_cycle[bank] = -100000;
      end
      PRECHARGE:
        for (int other = 0; other < 4; other++)
          if ((address & 1024) != 0 || other == bank)
            if (bank_open[other]) begin
              bank_open[other] = 0;
              precharge_cycle[other] = cycle;
            end
      REFRESH: refresh_cycle = cycle;
      LOAD_MODE: mode_cycle = cycle;
      default: ;
    endcase
  endtask

  // earliest legal edges
  function automatic int idle_ready();
    int ready = maximum(at, maximum(refresh_cycle + clocks(T_RFC), mode_cycle + T_MRD_CK));
    for (int bank = 0; bank < 4; bank++) ready = maximum(ready, precharge_cycle[bank] + clocks(T_RP));
    return ready;
  endfunction

  function automatic int active_ready(input int bank);
    int ready = maximum(at, maximum(refresh_cycle + clocks(T_RFC), mode_cycle + T_MRD_CK));
    ready = maximum(ready, precharge_cycle[bank] + clocks(T_RP));
    ready = maximum(ready, active_cycle[bank] + clocks(T_RC));
    for (int other = 0; other < 4; other++)
      if (other != bank) ready = maximum(ready, active_cycle[other] + clocks(T_RRD));
    return ready;
  endfunction

  function automatic int column_ready(input int bank);
    return maximum(at, active_cycle[bank] + clocks(T_RCD));
  endfunction

  function automatic int write_ready(input int bank);
    return maximum(column_ready(bank), bus_free);
  endfunction

  function automatic int recovery();
    return maximum(T_WR_CK, clocks(T_WR));
  endfunction

  function automatic int precharge_ready(input int bank);
    return maximum(at, maximum(active_cycle[bank] + clocks(T_RAS), write_cycle[bank] + recovery()));
  endfunction

  task automatic activate(input int bank, input int row);
    int cycle = active_ready(bank);
    command(cycle, ACTIVE, bank, row);
    at = cycle + 1;
  endtask

  task automatic precharge(input int bank);
    int cycle = precharge_ready(bank);
    command(cycle, PRECHARGE, bank, 0);
    at = cycle + 1;
  endtask

  task automatic precharge_all();
    int cycle = maximum(at, maximum(refresh_cycle + clocks(T_RFC), mode_cycle + T_MRD_CK));
    for (int bank = 0; bank < 4; bank++)
      if (bank_open[bank]) cycle = maximum(cycle, precharge_ready(bank));
    command(cycle, PRECHARGE, 0, 1024);
    for (int bank = 0; bank < 4; bank++) precharge_cycle[bank] = cycle;
    at = cycle + 1;
  endtask

  task automatic refresh();
    int cycle = idle_ready();
    command(cycle, REFRESH, 0, 0);
    at = cycle + 1;
  endtask

  task automatic keep_refreshed();
    if ((at - refresh_cycle) * period > REFRESH_SOON) refresh();
  endtask

  function automatic int mode_word(input int length, input bit interleaved, input bit single, input int latency);
    int code;
    case (length)
      1: code = 0;
      2: code = 1;
      4: code = 2;
      8: code = 3;
      default: code = 7;
    endcase
    return (int'(single) << 9) | (latency << 4) | (int'(interleaved) << 3) | code;
  endfunction

  task automatic mode(input int length, input bit interleaved, input bit single);
    int cycle = idle_ready();
    command(cycle, LOAD_MODE, 0, mode_word(length, interleaved, single, cas_latency));
    burst_length = length;
    interleave = interleaved;
    single_write = single;
    at = cycle + 1;
  endtask

  task automatic initialize(input int length);
    at = 1 + clocks(T_POWER_UP);
    precharge_all();
    refresh();
    refresh();
    mode(length, 0, 0);
  endtask

  // masks holds four DQM bits per word
  task automatic write_burst(input int cycle, input int bank, input int row, input int column, input int words,
                             input bit auto_precharge, input logic [31:0] masks, input int salt);
    int length = single_write ? 1 : burst_length;
    int place;
    logic [3:0] mask;
    command(cycle, WRITE, bank, column | (int'(auto_precharge) << 10));
    for (int word = 0; word < words; word++) begin
      place = location(bank, row, burst_column(column, word, length));
      mask = masks[4*(word % 8) +: 4];
      slot_drive[cycle + word] = 1;
      slot_data[cycle + word] = pattern(bank, row, burst_column(column, word, length), salt);
      slot_mask[cycle + word] = mask;
      for (int lane = 0; lane < 4; lane++)
        if (!mask[lane]) shadow[place][8*lane +: 8] = slot_data[cycle + word][8*lane +: 8];
      if (mask != 4'hf) write_cycle[bank] = cycle + word;
    end
    last_slot = maximum(last_slot, cycle + words);
    if (auto_precharge) begin
      bank_open[bank] = 0;
      precharge_cycle[bank] = maximum(write_cycle[bank] + recovery(), active_cycle[bank] + clocks(T_RAS));
    end
  endtask

  // masks sets DQM two edges ahead of each word
  task automatic read_burst(input int cycle, input int bank, input int row, input int column, input int words,
                            input bit auto_precharge, input logic [31:0] masks);
    int capture_edge;
    logic [3:0] mask;
    command(cycle, READ, bank, column | (int'(auto_precharge) << 10));
    for (int word = 0; word < words; word++) begin
      capture_edge = cycle + cas_latency + word;
      mask = masks[4*(word % 8) +: 4];
      slot_mask[capture_edge - 2] = mask;
      slot_expect[capture_edge] = ~mask;
      slot_expect_data[capture_edge] = shadow[location(bank, row, burst_column(column, word, burst_length))];
    end
    bus_free = maximum(bus_free, cycle + cas_latency + words);
    last_slot = maximum(last_slot, cycle + cas_latency + words);
    if (auto_precharge) begin
      bank_open[bank] = 0;
      precharge_cycle[bank] = cycle + burst_length;
    end
  endtask

  // legal sequences
  task automatic legal();
    int cycle, bank, row, lengths [4];
    lengths = '{1, 2, 4, 8};
    initialize(1);

    // each burst length from a start inside the block
    for (int step = 0; step < 4; step++) begin
      keep_refreshed();
      mode(lengths[step], 0, 0);
      bank = step;
      row = 100 + step;
      activate(bank, row);
      cycle = write_ready(bank);
      write_burst(cycle, bank, row, 16*step + (5 % lengths[step]), lengths[step], 0, '0, 1);
      cycle += lengths[step];
      read_burst(cycle, bank, row, 16*step + (5 % lengths[step]), lengths[step], 0, '0);
      at = cycle + lengths[step];
      precharge(bank);
    end

    // interleaved order
    keep_refreshed();
    mode(4, 1, 0);
    activate(0, 200);
    cycle = write_ready(0);
    write_burst(cycle, 0, 200, 6, 4, 0, '0, 2);
    read_burst(cycle + 4, 0, 200, 5, 4, 0, '0);
    at = cycle + 8;
    precharge(0);
    mode(8, 1, 0);
    activate(0, 200);
    cycle = write_ready(0);
    write_burst(cycle, 0, 200, 19, 8, 0, '0, 3);
    read_burst(cycle + 8, 0, 200, 22, 8, 0, '0);
    at = cycle + 16;
    precharge(0);

    // full page across the row end, stopped by BURST TERMINATE
    keep_refreshed();
    mode(0, 0, 0);
    activate(1, 300);
    cycle = write_ready(1);
    write_burst(cycle, 1, 300, 508, 10, 0, '0, 4);
    command(cycle + 10, TERMINATE, 0, 0);
    at = cycle + 11;
    cycle = at;
    read_burst(cycle, 1, 300, 510, 6, 0, '0);
    command(cycle + 6, TERMINATE, 0, 0);
    at = cycle + 7;
    precharge(1);

    // single-location writes under a burst length of four
    keep_refreshed();
    mode(4, 0, 1);
    activate(2, 400);
    cycle = write_ready(2);
    for (int word = 0; word < 4; word++) write_burst(cycle + word, 2, 400, 20 + word, 1, 0, '0, 5);
    read_burst(cycle + 4, 2, 400, 22, 4, 0, '0);
    at = cycle + 8;
    precharge(2);

    // auto precharge on a write and a read
    keep_refreshed();
    mode(4, 0, 0);
    activate(3, 500);
    cycle = maximum(write_ready(3), active_cycle[3] + clocks(T_RAS) - 3 - recovery());
    write_burst(cycle, 3, 500, 32, 4, 1, '0, 6);
    at = cycle + 4;
    activate(3, 500);
    cycle = maximum(column_ready(3), active_cycle[3] + clocks(T_RAS) - 4);
    read_burst(cycle, 3, 500, 32, 4, 1, '0);
    at = cycle + 4;
    activate(3, 500);
    read_burst(column_ready(3), 3, 500, 34, 4, 0, '0);
    at = column_ready(3) + 4;
    precharge(3);

    // four banks, seamless bursts of two
    keep_refreshed();
    mode(2, 0, 0);
    for (int other = 0; other < 4; other++) activate(other, 600 + other);
    cycle = write_ready(3);
    for (int other = 0; other < 4; other++) write_burst(cycle + 2*other, other, 600 + other, 40, 2, 0, '0, 7);
    cycle += 8;
    for (int other = 0; other < 4; other++) read_burst(cycle + 2*other, other, 600 + other, 40, 2, 0, '0);
    cycle += 8;
    for (int other = 0; other < 3; other++) read_burst(cycle + other, other, 600 + other, 41, 1, 0, '0);
    read_burst(cycle + 3, 3, 600 + 3, 41, 2, 0, '0);
    cycle = maximum(cycle + 5 + cas_latency, bus_free);
    cycle = maximum(cycle, active_cycle[0] + clocks(T_RAS) - recovery());
    write_burst(cycle, 0, 600, 60, 1, 1, '0, 8);
    write_burst(cycle + 1, 1, 601, 60, 2, 0, '0, 8);
    at = cycle + 3;
    for (int other = 1; other < 4; other++) precharge(other);
    activate(0, 600);
    read_burst(column_ready(0), 0, 600, 60, 2, 0, '0);
    at = column_ready(0) + 2;
    precharge(0);

    // byte masks on writes and reads
    keep_refreshed();
    mode(4, 0, 0);
    activate(1, 700);
    cycle = write_ready(1);
    write_burst(cycle, 1, 700, 0, 4, 0, '0, 9);
    write_burst(cycle + 4, 1, 700, 0, 4, 0, 32'h0000_f621, 10);
    read_burst(cycle + 8, 1, 700, 0, 4, 0, '0);
    read_burst(cycle + 12, 1, 700, 0, 4, 0, 32'h0000_a50f);
    at = cycle + 16;

    // read to write with DQM over the turnaround, write to read
    cycle = at;
    read_burst(cycle, 1, 700, 0, 3, 0, 32'h0000_0f00);
    cycle += cas_latency + 2;
    write_burst(cycle, 1, 700, 4, 4, 0, '0, 11);
    write_burst(cycle + 4, 1, 700, 8, 2, 0, '0, 12);
    read_burst(cycle + 6, 1, 700, 0, 4, 0, '0);
    read_burst(cycle + 10, 1, 700, 8, 4, 0, '0);
    read_burst(cycle + 14, 1, 700, 4, 4, 0, '0);
    at = cycle + 18;
    precharge(1);

    // PRECHARGE cuts a read and a masked write, BURST TERMINATE cuts a write
    keep_refreshed();
    mode(8, 0, 0);
    activate(2, 800);
    cycle = write_ready(2);
    write_burst(cycle, 2, 800, 16, 8, 0, '0, 13);
    cycle = maximum(cycle + 8, active_cycle[2] + clocks(T_RAS) - 3);
    read_burst(cycle, 2, 800, 16, 3, 0, '0);
    at = cycle + 3;
    precharge(2);
    activate(2, 800);
    cycle = write_ready(2);
    at = maximum(cycle + 1 + recovery(), active_cycle[2] + clocks(T_RAS));
    write_burst(cycle, 2, 800, 16, at - cycle, 0, 32'hffff_ff00, 14);
    precharge(2);
    activate(2, 800);
    cycle = write_ready(2);
    write_burst(cycle, 2, 800, 24, 3, 0, '0, 15);
    command(cycle + 3, TERMINATE, 0, 0);
    read_burst(cycle + 4, 2, 800, 16, 8, 0, '0);
    read_burst(cycle + 12, 2, 800, 24, 8, 0, '0);
    at = cycle + 20;
    precharge(2);

    // refresh at the longest interval
    for (int interval = 0; interval < 4; interval++) begin
      at = refresh_cycle + int'($floor(T_REFI / period + 1.0e-6));
      refresh();
    end
    command(refresh_cycle + int'($floor(T_REFI / period)) - 10, NOP, 0, 0);
  endtask

  // the controller stops refreshing for a while and initializes the part again
  task automatic lapse();
    int cycle;
    initialize(4);
    activate(0, 10);
    cycle = write_ready(0);
    write_burst(cycle, 0, 10, 0, 4, 0, '0, 1);
    read_burst(cycle + 4, 0, 10, 0, 4, 0, '0);
    at = cycle + 8;
    precharge(0);
    activate(1, 11);
    at += 4;
    slot_lapse[at] = 1;
    for (int n = at + 1; n < at + clocks(20000.0); n++) slot_cke[n] = 0;
    for (int column = 0; column < 4; column++) shadow[location(0, 10, column)] = 'x;
    bank_open[1] = 0;
    at += clocks(21000.0);
    precharge_all();
    refresh();
    refresh();
    mode(4, 0, 0);
    activate(0, 10);
    cycle = column_ready(0);
    read_burst(cycle, 0, 10, 0, 4, 0, '0);
    cycle = maximum(cycle + 4, bus_free);
    write_burst(cycle, 0, 10, 4, 4, 0, '0, 2);
    read_burst(cycle + 4, 0, 10, 4, 4, 0, '0);
    at = cycle + 8;
    precharge(0);
    at = refresh_cycle + int'($floor(T_REFI / period + 1.0e-6));
    refresh();
    command(at + 100, NOP, 0, 0);
  endtask

  // a refresh debt of REFRESH_POSTPONE intervals, then paid back at once
  task automatic postpone(input int extra);
    initialize(1);
    at = refresh_cycle + int'($floor(((REFRESH_POSTPONE + 1) * T_REFI + extra) / period + 1.0e-6));
    for (int count = 0; count <= REFRESH_POSTPONE; count++) refresh();
    at = refresh_cycle + int'($floor(T_REFI / period + 1.0e-6));
    refresh();
    command(refresh_cycle + int'($floor(T_REFI / period)) - 10, NOP, 0, 0);
  endtask

  // one fault each
  task automatic planted();
    int cycle;
    if (test == "power_up") begin
      at = 1 + clocks(T_POWER_UP / 2.0);
      precharge_all();
      refresh();
      refresh();
      mode(1, 0, 0);
      return;
    end
    if (test == "init_order") begin
      at = 1 + clocks(T_POWER_UP);
      refresh();
      precharge_all();
      refresh();
      refresh();
      mode(1, 0, 0);
      return;
    end

    initialize(1);
    activate(0, 1);
    cycle = active_cycle[0];
    if (test == "trcd") read_burst(cycle + clocks(T_RCD) - 1, 0, 1, 0, 1, 0, '0);
    else if (test == "trp") begin
      command(cycle + clocks(T_RAS), PRECHARGE, 0, 0);
      command(maximum(cycle + clocks(T_RAS) + 1, cycle + clocks(T_RC)), ACTIVE, 0, 1);
    end else if (test == "tras_min") command(cycle + clocks(T_RCD), PRECHARGE, 0, 0);
    else if (test == "tras_auto") read_burst(cycle + clocks(T_RCD), 0, 1, 0, 1, 1, '0);
    else if (test == "tras_max") command(cycle + clocks(T_RAS_MAX + 1000.0), PRECHARGE, 0, 0);
    else if (test == "trc") begin
      command(cycle + 3, PRECHARGE, 0, 0);
      command(cycle + 3 + clocks(T_RP), ACTIVE, 0, 1);
    end else if (test == "trrd") command(cycle + clocks(T_RRD) - 1, ACTIVE, 1, 1);
    else if (test == "trfc") begin
      at = precharge_ready(0);
      precharge(0);
      refresh();
      command(refresh_cycle + clocks(T_RFC) - 1, ACTIVE, 0, 1);
    end else if (test == "twr") begin
      write_burst(cycle + clocks(T_RAS), 0, 1, 0, 1, 0, '0, 1);
      command(cycle + clocks(T_RAS) + recovery() - 1, PRECHARGE, 0, 0);
    end else if (test == "twr_auto") begin
      write_burst(cycle + clocks(T_RAS), 0, 1, 0, 1, 1, '0, 1);
      command(cycle + clocks(T_RAS) + recovery() + clocks(T_RP) - 1, ACTIVE, 0, 1);
    end else if (test == "tmrd") begin
      at = precharge_ready(0);
      precharge(0);
      mode(1, 0, 0);
      command(mode_cycle + T_MRD_CK - 1, ACTIVE, 0, 1);
    end else if (test == "cas_latency") read_burst(column_ready(0), 0, 1, 0, 1, 0, '0);
    else if (test == "cas_reserved") begin
      at = precharge_ready(0);
      precharge(0);
      command(idle_ready(), LOAD_MODE, 0, 'h010);
    end else if (test == "mode_reserved") begin
      at = precharge_ready(0);
      precharge(0);
      command(idle_ready(), LOAD_MODE, 0, 'h024);
    end else if (test == "read_idle") command(column_ready(0), READ, 1, 0);
    else if (test == "write_idle") command(column_ready(0), WRITE, 1, 0);
    else if (test == "active_open") command(cycle + clocks(T_RC), ACTIVE, 0, 2);
    else if (test == "refresh_open") command(cycle + clocks(T_RAS), REFRESH, 0, 0);
    else if (test == "refresh") command(refresh_cycle + clocks(T_REFI + 200.0), NOP, 0, 0);
    else if (test == "conflict_write") begin
      write_burst(column_ready(0), 0, 1, 0, 1, 0, '0, 1);
      command(column_ready(0) + 1, READ, 0, 0);
      write_burst(column_ready(0) + 1 + cas_latency, 0, 1, 1, 1, 0, '0, 2);
    end else if (test == "conflict_same") begin
      write_burst(column_ready(0), 0, 1, 0, 1, 0, '0, 1);
      command(column_ready(0) + 1, READ, 0, 0);
      write_burst(column_ready(0) + 1 + cas_latency, 0, 1, 0, 1, 0, '0, 1);
    end else if (test == "conflict_drive") begin
      write_burst(column_ready(0), 0, 1, 0, 1, 0, '0, 1);
      command(column_ready(0) + 1, READ, 0, 0);
      slot_drive[column_ready(0) + 1 + cas_latency] = 1;
      slot_data[column_ready(0) + 1 + cas_latency] = '1;
      last_slot = maximum(last_slot, column_ready(0) + 4 + cas_latency);
    end else if (test == "a12") command(active_ready(1), ACTIVE, 1, 'h1000);
    else if (test == "cke") begin
      slot_cke[cycle + 4] = 0;
      last_slot = maximum(last_slot, cycle + 8);
    end else if (test == "unknown") begin
      slot_command[cycle + 4] = 4'bx111;
      last_slot = maximum(last_slot, cycle + 8);
    end else if (test == "tis" || test == "tih" || test == "late_capture") begin
      write_burst(write_ready(0), 0, 1, 0, 1, 0, '0, 1);
      read_burst(write_ready(0) + 1, 0, 1, 0, 1, 0, '0);
      at = write_ready(0) + 4;
      precharge(0);
    end else $fatal(1, "sdram_model_tb: no test named %s", test);
  endtask

  // pins for edge n, set launch after edge n-1
  task automatic apply(input int n);
    if (slot_lapse[n]) model.refresh_lapse();
    cke = slot_cke[n];
    {cs_n, ras_n, cas_n, we_n} = slot_command[n];
    ba = slot_bank[n];
    a = slot_address[n];
    dqm = slot_mask[n];
    drive = slot_drive[n];
    drive_data = slot_data[n];
  endtask

  task automatic check(input int n);
    logic [7:0] lane_data, expected;
    for (int lane = 0; lane < 4; lane++) begin
      lane_data = dq[8*lane +: 8];
      expected = slot_expect_data[n][8*lane +: 8];
      if (slot_expect[n][lane]) lanes_checked += 1;
      if (slot_expect[n][lane] && lane_data !== expected) begin
        mismatches += 1;
        $display("sdram_model_tb: read data mismatch at edge %0d, byte lane %0d: %h, expected %h", n, lane, lane_data,
                 expected);
      end
`ifndef VERILATOR
      if (!slot_expect[n][lane] && !slot_drive[n] && lane_data !== 8'bz) begin
        mismatches += 1;
        $display("sdram_model_tb: byte lane %0d driven at edge %0d where it must be released (%h)", lane, n, lane_data);
      end
`endif
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "legal";
    if (!$value$plusargs("period=%f", period)) period = 10.0;
    if (!$value$plusargs("cl=%d", cas_latency)) cas_latency = 2;
    if (!$value$plusargs("launch=%f", launch)) launch = period / 2.0;
    if (!$value$plusargs("capture=%f", capture)) capture = 0.0;

    for (int n = 0; n < SLOTS; n++) begin
      slot_command[n] = NOP;
      slot_bank[n] = 0;
      slot_address[n] = 0;
      slot_mask[n] = 4'h0;
      slot_cke[n] = 1;
      slot_drive[n] = 0;
      slot_data[n] = '0;
      slot_expect[n] = 4'h0;
      slot_expect_data[n] = '0;
      slot_lapse[n] = 0;
    end
    for (int bank = 0; bank < 4; bank++) begin
      active_cycle[bank] = -100000;
      precharge_cycle[bank] = -100000;
      write_cycle[bank] = -100000;
      bank_open[bank] = 0;
    end

    if (test == "legal") legal();
    else if (test == "lapse") lapse();
    else if (test == "postpone") postpone(0);
    else if (test == "postpone_over") postpone(200);
    else planted();
    if (last_slot + 8 >= SLOTS) $fatal(1, "sdram_model_tb: sequence of %0d edges is too long", last_slot);
    $display("sdram_model_tb: %s, %0d edges, clock %0.2f ns, CAS latency %0d, launch %0.2f ns, capture %0.2f ns",
             test, last_slot, period, cas_latency, launch, capture);

    fork
      forever #(period / 2.0) clk = ~clk;
    join_none

    apply(1);
    for (int n = 1; n <= last_slot + 8; n++) begin
      @(posedge clk);
      if (capture <= launch) begin
        #(capture) check(n);
        #(launch - capture) apply(n + 1);
      end else begin
        #(launch) apply(n + 1);
        #(capture - launch) check(n);
      end
    end

    $display("sdram_model_tb: %0d byte lanes of read data checked", lanes_checked);
    if (mismatches == 0) $display("sdram_model_tb: PASS");
    else $display("sdram_model_tb: FAIL, %0d byte lanes wrong", mismatches);
    model.report();
    if (mismatches != 0) $fatal(1, "sdram_model_tb: %0d byte lanes wrong", mismatches);
    $finish;
  end

endmodule
