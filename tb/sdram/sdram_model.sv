`timescale 1ns / 1ps

module sdram_model #(
  parameter real T_POWER_UP = 100000.0,
  parameter real T_CK_CL2 = 10.0,
  parameter real T_CK_CL3 = 7.0,
  parameter real T_RCD = 18.0,
  parameter real T_RP = 18.0,
  parameter real T_RC = 60.0,
  parameter real T_RAS = 42.0,
  parameter real T_RAS_MAX = 100000.0,
  parameter real T_RRD = 12.0,
  parameter real T_RFC = 66.0,
  parameter real T_WR = 15.0,
  parameter int  T_WR_CK = 2,
  parameter int  T_MRD_CK = 2,
  parameter real T_REFI = 7800.0,
  parameter int  REFRESH_POSTPONE = 0,
  parameter real T_AC = 5.4,
  parameter real T_OH = 2.5,
  parameter real T_LZ = 1.0,
  parameter real T_HZ = 5.4,
  parameter real T_IS = 1.5,
  parameter real T_IH = 0.8
) (
  input  wire        sdram_clk,
  input  wire        sdram_cke,
  input  wire        sdram_cs_n,
  input  wire        sdram_ras_n,
  input  wire        sdram_cas_n,
  input  wire        sdram_we_n,
  input  wire [1:0]  sdram_ba,
  input  wire [12:0] sdram_a,
  input  wire [3:0]  sdram_dqm,
  inout  wire [31:0] sdram_dq
);

  localparam int BANKS = 4;
  localparam int ROWS = 4096;
  localparam int COLUMNS = 512;
  localparam real EPSILON = 0.001;
  localparam real LONG_AGO = -1.0e9;

  typedef enum logic [2:0] {
    LOAD_MODE = 3'b000,
    REFRESH   = 3'b001,
    PRECHARGE = 3'b010,
    ACTIVE    = 3'b011,
    WRITE     = 3'b100,
    READ      = 3'b101,
    TERMINATE = 3'b110,
    NOP       = 3'b111
  } command_t;

  typedef enum int {
    V_RCD, V_RP, V_RAS, V_RAS_MAX, V_RC, V_RRD, V_RFC, V_WR, V_MRD, V_CAS_LATENCY, V_MODE,
    V_BANK_STATE, V_REFRESH, V_BUS_CONFLICT, V_A12, V_POWER_UP, V_INITIALIZATION, V_CKE,
    V_IS, V_IH, V_UNKNOWN, V_KINDS
  } violation_t;

  typedef enum int {POWER_WAIT, INIT_PRECHARGED, INIT_ONE_REFRESH, INIT_REFRESHED, READY} init_t;

  function automatic string check_name(input violation_t kind);
    case (kind)
      V_RCD:            return "tRCD";
      V_RP:             return "tRP";
      V_RAS:            return "tRAS min";
      V_RAS_MAX:        return "tRAS max";
      V_RC:             return "tRC";
      V_RRD:            return "tRRD";
      V_RFC:            return "tRFC";
      V_WR:             return "tWR";
      V_MRD:            return "tMRD";
      V_CAS_LATENCY:    return "CAS latency";
      V_MODE:           return "mode register";
      V_BANK_STATE:     return "bank state";
      V_REFRESH:        return "refresh interval";
      V_BUS_CONFLICT:   return "bus conflict";
      V_A12:            return "A12";
      V_POWER_UP:       return "power-up";
      V_INITIALIZATION: return "initialization";
      V_CKE:            return "CKE";
      V_IS:             return "tIS";
      V_IH:             return "tIH";
      V_UNKNOWN:        return "unknown input";
      default:          return "?";
    endcase
  endfunction

  function automatic string command_name(input command_t command);
    case (command)
      LOAD_MODE: return "LOAD MODE REGISTER";
      REFRESH:   return "AUTO REFRESH";
      PRECHARGE: return "PRECHARGE";
      ACTIVE:    return "ACTIVE";
      WRITE:     return "WRITE";
      READ:      return "READ";
      TERMINATE: return "BURST TERMINATE";
      default:   return "NOP";
    endcase
  endfunction

  // violation log
  int violations [V_KINDS];
  int violation_total = 0;
  bit reported = 0;

  task automatic flag(input violation_t kind, input int bank, input string detail);
    violations[kind] += 1;
    violation_total += 1;
    if (bank < 0)
      $error("sdram_model: %s: at %0.2f ns, bank -: %s", check_name(kind), $realtime, detail);
    else
      $error("sdram_model: %s: at %0.2f ns, bank %0d: %s", check_name(kind), $realtime, bank, detail);
  endtask

  function automatic int violation_count();
    return violation_total;
  endfunction

  function automatic string summary();
    string text;
    if (violation_total == 0) return "sdram_model: no violations";
    text = $sformatf("sdram_model: %0d violations:", violation_total);
    for (int kind = 0; kind < V_KINDS; kind++)
      if (violations[kind] != 0)
        text = {text, $sformatf(" %s %0d", check_name(violation_t'(kind)), violations[kind])};
    return text;
  endfunction

  // call before $finish, because Verilator ignores the exit status set in a final block
  task automatic report();
    reported = 1;
    $display("%s", summary());
    if (violation_total != 0) $fatal(1, "sdram_model: %0d violations", violation_total);
  endtask

  final
    if (!reported) begin
      $display("%s", summary());
      if (violation_total != 0) $fatal(1, "sdram_model: %0d violations", violation_total);
    end

  // storage
  logic [31:0] memory [0:BANKS*ROWS*COLUMNS-1];
  bit row_written [0:BANKS*ROWS-1];

  // mode register
  int  mode_cas_latency = 2;
  int  mode_burst_length = 1;
  bit  mode_interleave = 0;
  bit  mode_single_write = 0;

  // bank state
  bit        bank_open [BANKS];
  bit [11:0] bank_row [BANKS];
  realtime   activate_time [BANKS];
  realtime   precharge_time [BANKS];
  bit        precharge_auto_write [BANKS];
  realtime   write_time [BANKS];
  longint    write_cycle [BANKS];
  bit        ras_max_flagged [BANKS];
  bit        auto_pending [BANKS];
  bit        auto_write [BANKS];
  longint    auto_start_cycle [BANKS];

  // burst in progress
  bit        burst_active = 0;
  bit        burst_write = 0;
  int        burst_bank = 0;
  bit [11:0] burst_row = 0;
  bit [8:0]  burst_start = 0;
  int        burst_index = 0;
  int        burst_length = 1;

  // read pipeline, indexed by edges left until the capture edge
  bit        pipe_valid [1:3];
  bit [22:0] pipe_address [1:3];

  // output drivers
  logic [3:0]  lane_enable = 4'b0;
  logic [31:0] lane_value = 'x;
  logic [3:0]  output_lanes = 4'b0;
  logic [31:0] output_data = 'x;
  logic [3:0]  mask_previous = 4'b0;
  realtime     release_time = LONG_AGO;

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    assign sdram_dq[8*lane +: 8] = lane_enable[lane] ? lane_value[8*lane +: 8] : 8'bz;
  end

  logic [3:0] lane_enable_last = 4'b0;
  always @(lane_enable) begin
    if ((lane_enable_last & ~lane_enable) != 4'b0) release_time = $realtime;
    lane_enable_last = lane_enable;
  end

  // clock and sequence state
  longint  cycle = 0;
  realtime edge_time = LONG_AGO;
  realtime period = 0.0;
  init_t   init_state = POWER_WAIT;
  bit      power_started = 0;
  bit      power_checked = 0;
  realtime power_start = 0.0;
  bit      lapse = 0;
  bit      cke_flagged = 0;
  realtime refresh_time = LONG_AGO;
  bit      refresh_tracking = 0;
  bit      refresh_flagged = 0;
  realtime refresh_deadline = 0.0;
  longint  mode_cycle = -1000;

  initial begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_open[bank] = 0;
      bank_row[bank] = 0;
      activate_time[bank] = LONG_AGO;
      precharge_time[bank] = LONG_AGO;
      precharge_auto_write[bank] = 0;
      write_time[bank] = LONG_AGO;
      write_cycle[bank] = -1000;
      ras_max_flagged[bank] = 0;
      auto_pending[bank] = 0;
      auto_write[bank] = 0;
      auto_start_cycle[bank] = 0;
    end
    for (int kind = 0; kind < V_KINDS; kind++) violations[kind] = 0;
    for (int stage = 1; stage <= 3; stage++) begin
      pipe_valid[stage] = 0;
      pipe_address[stage] = 0;
    end
    if (T_POWER_UP < 100000.0)
      $display("sdram_model: power-up wait shortened to %0.2f ns for simulation, the part needs 100 us", T_POWER_UP);
    if (!(T_LZ <= T_OH && T_OH <= T_AC && T_OH <= T_HZ))
      $fatal(1, "sdram_model: output delays must satisfy T_LZ <= T_OH <= T_AC and T_OH <= T_HZ");
  end

  // setup and hold
  // a change inside the hold window of the last edge is flagged here, and setup is checked at
  // the edge once it is known whether the group was sampled
  realtime control_change = LONG_AGO, command_change = LONG_AGO;
  realtime mask_change = LONG_AGO, data_change = LONG_AGO;
  realtime control_hold = LONG_AGO, command_hold = LONG_AGO;
  realtime mask_hold = LONG_AGO, data_hold = LONG_AGO;

  always @(sdram_cke or sdram_cs_n) begin
    if ($realtime >= edge_time && $realtime < control_hold - EPSILON)
      flag(V_IH, -1, $sformatf("CKE or CS# changed %0.2f ns after the edge, T_IH is %0.2f ns",
                                $realtime - edge_time, T_IH));
    control_change = $realtime;
  end

  always @(sdram_ras_n or sdram_cas_n or sdram_we_n or sdram_ba or sdram_a) begin
    if ($realtime >= edge_time && $realtime < command_hold - EPSILON)
      flag(V_IH, -1, $sformatf("command or address changed %0.2f ns after the edge, T_IH is %0.2f ns",
                                $realtime - edge_time, T_IH));
    command_change = $realtime;
  end

  always @(sdram_dqm) begin
    if ($realtime >= edge_time && $realtime < mask_hold - EPSILON)
      flag(V_IH, -1, $sformatf("DQM changed %0.2f ns after the edge, T_IH is %0.2f ns",
                                $realtime - edge_time, T_IH));
    mask_change = $realtime;
  end

  always @(sdram_dq) begin
    if ($realtime >= edge_time && $realtime < data_hold - EPSILON)
      flag(V_IH, -1, $sformatf("write data changed %0.2f ns after the edge, T_IH is %0.2f ns",
                                $realtime - edge_time, T_IH));
    data_change = $realtime;
  end

  task automatic check_setup(input realtime change, input string group);
    if ($realtime - change < T_IS - EPSILON)
      flag(V_IS, -1, $sformatf("%s changed %0.2f ns before the edge, T_IS is %0.2f ns",
                                group, $realtime - change, T_IS));
  endtask

  // bank helpers
  function automatic bit [8:0] burst_column(input bit [8:0] start, input int index);
    int block;
    if (burst_length == 0) return 9'(int'(start) + index);
    block = burst_length - 1;
    if (mode_interleave) return 9'((int'(start) & ~block) | ((int'(start) ^ index) & block));
    return 9'((int'(start) & ~block) | ((int'(start) + index) & block));
  endfunction

  task automatic start_auto_precharge(input int bank);
    if ($realtime - activate_time[bank] < T_RAS - EPSILON)
      flag(V_RAS, bank, $sformatf("auto precharge starts %0.2f ns after ACTIVE, T_RAS is %0.2f ns",
                                   $realtime - activate_time[bank], T_RAS));
    bank_open[bank] = 0;
    auto_pending[bank] = 0;
    precharge_time[bank] = $realtime;
    precharge_auto_write[bank] = auto_write[bank];
  endtask

  // the auto precharge of a stopped read starts at this edge, that of a write after the write
  // recovery
  task automatic stop_burst();
    if (burst_active) begin
      burst_active = 0;
      if (auto_pending[burst_bank] && !burst_write) start_auto_precharge(burst_bank);
    end
  endtask

  // a bank that is still precharging, named after the write recovery when an auto precharge
  // followed a write
  task automatic check_precharged(input int bank, input string what);
    realtime since = $realtime - precharge_time[bank];
    if (since < T_RP - EPSILON) begin
      if (precharge_auto_write[bank])
        flag(V_WR, bank, $sformatf("%s %0.2f ns after the last write data with auto precharge, T_WR and T_RP need %0.2f ns",
                                    what, $realtime - write_time[bank], $realtime - write_time[bank] + T_RP - since));
      else
        flag(V_RP, bank, $sformatf("%s %0.2f ns after PRECHARGE, T_RP is %0.2f ns", what, since, T_RP));
    end
  endtask

  task automatic close_bank(input int bank);
    if (burst_active && burst_bank == bank) stop_burst();
    if (auto_pending[bank]) begin
      flag(V_BANK_STATE, bank, "PRECHARGE to a bank with auto precharge in progress");
      auto_pending[bank] = 0;
    end
    if (bank_open[bank]) begin
      if ($realtime - activate_time[bank] < T_RAS - EPSILON)
        flag(V_RAS, bank, $sformatf("PRECHARGE %0.2f ns after ACTIVE, T_RAS is %0.2f ns",
                                     $realtime - activate_time[bank], T_RAS));
      if (cycle - write_cycle[bank] < longint'(T_WR_CK) || $realtime - write_time[bank] < T_WR - EPSILON)
        flag(V_WR, bank, $sformatf("PRECHARGE %0d clocks (%0.2f ns) after the last write data, T_WR is %0d clocks and %0.2f ns",
                                    cycle - write_cycle[bank], $realtime - write_time[bank], T_WR_CK, T_WR));
      bank_open[bank] = 0;
      precharge_time[bank] = $realtime;
      precharge_auto_write[bank] = 0;
    end
  endtask

  task automatic load_mode(input bit [1:0] bank_bits, input bit [11:0] address);
    case (address[6:4])
      3'd2: mode_cas_latency = 2;
      3'd3: mode_cas_latency = 3;
      default: flag(V_CAS_LATENCY, -1, $sformatf("mode register CAS latency code %0d is not supported (2 and 3 are)",
                                                  address[6:4]));
    endcase
    case (address[2:0])
      3'd0: mode_burst_length = 1;
      3'd1: mode_burst_length = 2;
      3'd2: mode_burst_length = 4;
      3'd3: mode_burst_length = 8;
      3'd7: mode_burst_length = 0;
      default: flag(V_MODE, -1, $sformatf("burst length code %0d is reserved", address[2:0]));
    endcase
    mode_interleave = address[3];
    if (address[2:0] == 3'd7 && address[3])
      flag(V_MODE, -1, "full-page bursts must be sequential");
    if (address[8:7] != 2'b00) flag(V_MODE, -1, $sformatf("operating mode %0d is reserved", address[8:7]));
    mode_single_write = address[9];
    if (address[11:10] != 2'b00 || bank_bits != 2'b00)
      flag(V_MODE, -1, "BA1, BA0, A11 and A10 must be low with LOAD MODE REGISTER");
  endtask

  // forget what refresh kept
  task automatic lose_contents();
    for (int row = 0; row < BANKS*ROWS; row++)
      if (row_written[row]) begin
        for (int column = 0; column < COLUMNS; column++) memory[row*COLUMNS + column] = 'x;
        row_written[row] = 0;
      end
  endtask

  // a controller testbench calls this when the controller stops refreshing without power loss,
  // as in a reset of its clock domain
  task automatic refresh_lapse();
    lapse = 1;
    refresh_tracking = 0;
    refresh_flagged = 0;
    lose_contents();
  endtask

  // command edge
  command_t   command;
  bit [1:0]   bank_bits;
  bit [11:0]  address;
  logic [3:0] lanes_next;
  logic [31:0] data_next;
  bit         write_edge;
  bit         unknown;
  bit [22:0]  location;

  always @(posedge sdram_clk) begin : command_edge
    cycle += 1;
    if (edge_time > LONG_AGO) period = $realtime - edge_time;
    edge_time = $realtime;
    write_edge = 0;

    // read pipeline advances
    pipe_valid[1] = pipe_valid[2];
    pipe_address[1] = pipe_address[2];
    pipe_valid[2] = pipe_valid[3];
    pipe_address[2] = pipe_address[3];
    pipe_valid[3] = 0;

    // another driver on lanes that carry read data
    for (int lane = 0; lane < 4; lane++)
      if (output_lanes[lane] && !$isunknown(output_data[8*lane +: 8])
          && sdram_dq[8*lane +: 8] !== output_data[8*lane +: 8]) begin
        flag(V_BUS_CONFLICT, -1, $sformatf("byte lane %0d reads %h while the model drives %h",
                                           lane, sdram_dq[8*lane +: 8], output_data[8*lane +: 8]));
        break;
      end

    // write recovery of an auto precharge, then the start of a read's auto precharge
    for (int bank = 0; bank < BANKS; bank++)
      if (auto_pending[bank] && !(burst_active && burst_bank == bank)) begin
        if (auto_write[bank]) begin
          if (cycle - write_cycle[bank] >= longint'(T_WR_CK) && $realtime - write_time[bank] >= T_WR - EPSILON)
            start_auto_precharge(bank);
        end else if (cycle >= auto_start_cycle[bank]) begin
          start_auto_precharge(bank);
        end
      end

    // row open too long, refresh overdue
    for (int bank = 0; bank < BANKS; bank++)
      if (bank_open[bank] && !lapse && !ras_max_flagged[bank]
          && $realtime - activate_time[bank] > T_RAS_MAX + EPSILON) begin
        flag(V_RAS_MAX, bank, $sformatf("row %0d open for %0.2f ns, T_RAS_MAX is %0.2f ns",
                                        bank_row[bank], $realtime - activate_time[bank], T_RAS_MAX));
        ras_max_flagged[bank] = 1;
      end
    if (refresh_tracking && !refresh_flagged && $realtime > refresh_deadline + EPSILON) begin
      flag(V_REFRESH, -1, $sformatf("%0.2f ns since the last AUTO REFRESH, T_REFI %0.2f ns with %0d postponed allowed",
                                    $realtime - refresh_time, T_REFI, REFRESH_POSTPONE));
      refresh_flagged = 1;
    end

    // decode
    bank_bits = sdram_ba;
    address = sdram_a[11:0];
    unknown = 0;
    command = NOP;
    if (sdram_cke !== 1'b1) begin
      if (sdram_cke !== 1'b0) begin
        flag(V_UNKNOWN, -1, "CKE is unknown");
      end else if (init_state == POWER_WAIT) begin
        power_started = 0;
      end else if (lapse) begin
        stop_burst();
        for (int stage = 1; stage <= 3; stage++) pipe_valid[stage] = 0;
        init_state = POWER_WAIT;
        power_checked = 1;
      end else if (!cke_flagged) begin
        flag(V_CKE, -1, "CKE low after initialization began; clock suspend and power-down are not modelled");
        cke_flagged = 1;
      end
    end else begin
      cke_flagged = 0;
      if (init_state == POWER_WAIT && !power_started) begin
        power_started = 1;
        power_start = $realtime;
      end
    end

    if (sdram_cke === 1'b1 || (sdram_cke === 1'b0 && !lapse && init_state != POWER_WAIT)) begin
      if ($isunknown(sdram_cs_n)) begin
        flag(V_UNKNOWN, -1, "CS# is unknown");
        unknown = 1;
      end else if (sdram_cs_n == 1'b0) begin
        if ($isunknown({sdram_ras_n, sdram_cas_n, sdram_we_n})) begin
          flag(V_UNKNOWN, -1, "RAS#, CAS# or WE# is unknown with CS# low");
          unknown = 1;
        end else begin
          command = command_t'({sdram_ras_n, sdram_cas_n, sdram_we_n});
        end
      end
    end

    if (command != NOP && command != TERMINATE && command != REFRESH && $isunknown({sdram_ba, sdram_a[11:0]})) begin
      flag(V_UNKNOWN, -1, $sformatf("bank or address is unknown with %s", command_name(command)));
      command = NOP;
    end

    if (command != NOP) begin
      if (sdram_a[12] !== 1'b0)
        flag(V_A12, int'(bank_bits), $sformatf("A12 high with %s; the ball is not connected on the 256-Mbit part",
                                                command_name(command)));

      // power-up and initialization order
      if (init_state == POWER_WAIT && !power_checked) begin
        power_checked = 1;
        if (!power_started || $realtime - power_start < T_POWER_UP - EPSILON)
          flag(V_POWER_UP, -1, $sformatf("%s after %0.2f ns of clock with CKE high and NOP, T_POWER_UP is %0.2f ns",
                                         command_name(command), power_started ? $realtime - power_start : 0.0,
                                         T_POWER_UP));
      end
      case (init_state)
        POWER_WAIT:
          if (command == PRECHARGE && address[10]) init_state = INIT_PRECHARGED;
          else flag(V_INITIALIZATION, -1, $sformatf("%s where PRECHARGE ALL must come first", command_name(command)));
        INIT_PRECHARGED:
          if (command == REFRESH) init_state = INIT_ONE_REFRESH;
          else flag(V_INITIALIZATION, -1, $sformatf("%s where the first AUTO REFRESH must come", command_name(command)));
        INIT_ONE_REFRESH:
          if (command == REFRESH) init_state = INIT_REFRESHED;
          else flag(V_INITIALIZATION, -1, $sformatf("%s where the second AUTO REFRESH must come", command_name(command)));
        INIT_REFRESHED:
          if (command == LOAD_MODE) init_state = READY;
          else if (command != REFRESH) begin
            flag(V_INITIALIZATION, -1, $sformatf("%s where LOAD MODE REGISTER must come", command_name(command)));
          end
        default: ;
      endcase

      // command spacing shared by every bank
      if ($realtime - refresh_time < T_RFC - EPSILON)
        flag(V_RFC, -1, $sformatf("%s %0.2f ns after AUTO REFRESH, T_RFC is %0.2f ns",
                                  command_name(command), $realtime - refresh_time, T_RFC));
      if (cycle - mode_cycle < longint'(T_MRD_CK))
        flag(V_MRD, -1, $sformatf("%s %0d clocks after LOAD MODE REGISTER, T_MRD is %0d clocks",
                                  command_name(command), cycle - mode_cycle, T_MRD_CK));

      case (command)
        ACTIVE: begin
          if (auto_pending[bank_bits] && auto_write[bank_bits] && !(burst_active && burst_bank == int'(bank_bits)))
            flag(V_WR, int'(bank_bits), $sformatf("ACTIVE %0.2f ns after the last write data with auto precharge, T_WR and T_RP not yet met",
                                                  $realtime - write_time[bank_bits]));
          else if (bank_open[bank_bits])
            flag(V_BANK_STATE, int'(bank_bits), $sformatf("ACTIVE to a bank with row %0d open", bank_row[bank_bits]));
          else
            check_precharged(int'(bank_bits), "ACTIVE");
          if ($realtime - activate_time[bank_bits] < T_RC - EPSILON)
            flag(V_RC, int'(bank_bits), $sformatf("ACTIVE %0.2f ns after ACTIVE, T_RC is %0.2f ns",
                                                  $realtime - activate_time[bank_bits], T_RC));
          for (int other = 0; other < BANKS; other++)
            if (other != int'(bank_bits) && $realtime - activate_time[other] < T_RRD - EPSILON)
              flag(V_RRD, int'(bank_bits), $sformatf("ACTIVE %0.2f ns after ACTIVE to bank %0d, T_RRD is %0.2f ns",
                                                    $realtime - activate_time[other], other, T_RRD));
          if (burst_active && burst_bank == int'(bank_bits)) stop_burst();
          auto_pending[bank_bits] = 0;
          bank_open[bank_bits] = 1;
          bank_row[bank_bits] = address[11:0];
          activate_time[bank_bits] = $realtime;
          ras_max_flagged[bank_bits] = 0;
        end

        READ, WRITE: begin
          if (!bank_open[bank_bits]) begin
            flag(V_BANK_STATE, int'(bank_bits), $sformatf("%s to an idle bank", command_name(command)));
          end else if (auto_pending[bank_bits]) begin
            flag(V_BANK_STATE, int'(bank_bits), $sformatf("%s to a bank with auto precharge in progress",
                                                          command_name(command)));
          end else begin
            if ($realtime - activate_time[bank_bits] < T_RCD - EPSILON)
              flag(V_RCD, int'(bank_bits), $sformatf("%s %0.2f ns after ACTIVE, T_RCD is %0.2f ns",
                                                     command_name(command), $realtime - activate_time[bank_bits], T_RCD));
            if (command == READ && mode_cas_latency == 2 && period < T_CK_CL2 - EPSILON)
              flag(V_CAS_LATENCY, int'(bank_bits), $sformatf("READ with CAS latency 2 at a clock period of %0.2f ns, T_CK_CL2 is %0.2f ns",
                                                             period, T_CK_CL2));
            if (command == READ && mode_cas_latency == 3 && period < T_CK_CL3 - EPSILON)
              flag(V_CAS_LATENCY, int'(bank_bits), $sformatf("READ with CAS latency 3 at a clock period of %0.2f ns, T_CK_CL3 is %0.2f ns",
                                                             period, T_CK_CL3));
            if (address[10] && mode_burst_length == 0)
              flag(V_MODE, int'(bank_bits), $sformatf("%s with auto precharge in full-page mode", command_name(command)));
            stop_burst();
            if (command == WRITE)
              for (int stage = 1; stage <= 3; stage++) pipe_valid[stage] = 0;
            burst_active = 1;
            burst_write = command == WRITE;
            burst_bank = int'(bank_bits);
            burst_row = bank_row[bank_bits];
            burst_start = address[8:0];
            burst_index = 0;
            burst_length = command == WRITE && mode_single_write ? 1 : mode_burst_length;
            if (address[10] && mode_burst_length != 0) begin
              auto_pending[bank_bits] = 1;
              auto_write[bank_bits] = command == WRITE;
            end
          end
        end

        TERMINATE: begin
          if (burst_active && auto_pending[burst_bank])
            flag(V_BANK_STATE, burst_bank, "BURST TERMINATE of a burst with auto precharge");
          stop_burst();
        end

        PRECHARGE: begin
          if (address[10])
            for (int bank = 0; bank < BANKS; bank++) close_bank(bank);
          else
            close_bank(int'(bank_bits));
        end

        REFRESH, LOAD_MODE: begin
          for (int bank = 0; bank < BANKS; bank++)
            if (bank_open[bank] || auto_pending[bank])
              flag(V_BANK_STATE, bank, $sformatf("%s with a row open", command_name(command)));
            else
              check_precharged(bank, command_name(command));
          if (command == REFRESH) begin
            if (!refresh_tracking || refresh_flagged) begin
              refresh_deadline = $realtime + (REFRESH_POSTPONE + 1) * T_REFI;
              refresh_tracking = !lapse;
              refresh_flagged = 0;
            end else if (refresh_deadline + T_REFI < $realtime + (REFRESH_POSTPONE + 1) * T_REFI) begin
              refresh_deadline = refresh_deadline + T_REFI;
            end else begin
              refresh_deadline = $realtime + (REFRESH_POSTPONE + 1) * T_REFI;
            end
            refresh_time = $realtime;
          end else begin
            load_mode(bank_bits, address);
            mode_cycle = cycle;
            if (lapse && init_state == READY) begin
              lapse = 0;
              refresh_tracking = 1;
              refresh_flagged = 0;
              refresh_deadline = refresh_time + (REFRESH_POSTPONE + 1) * T_REFI;
            end
          end
        end

        default: ;
      endcase
    end

    // burst data at this edge
    if (burst_active) begin
      location = {burst_bank[1:0], burst_row, burst_column(burst_start, burst_index)};
      if (burst_write) begin
        write_edge = 1;
        if (lane_enable != 4'b0 || $realtime - release_time < T_IS - EPSILON)
          flag(V_BUS_CONFLICT, burst_bank, $sformatf("write data edge while the model drives read data on byte lanes %b",
                                                     lane_enable | output_lanes));
        for (int lane = 0; lane < 4; lane++)
          if (sdram_dqm[lane] === 1'b0) begin
            memory[location][8*lane +: 8] = sdram_dq[8*lane +: 8];
            write_cycle[burst_bank] = cycle;
            write_time[burst_bank] = $realtime;
            row_written[location[22:9]] = 1;
          end
      end else begin
        pipe_valid[mode_cas_latency] = 1;
        pipe_address[mode_cas_latency] = location;
      end
      burst_index += 1;
      if (burst_length != 0 && burst_index == burst_length) begin
        burst_active = 0;
        if (auto_pending[burst_bank] && !burst_write) auto_start_cycle[burst_bank] = cycle + 1;
      end
    end

    // setup and the hold windows of what this edge sampled
    check_setup(control_change, "CKE or CS#");
    control_hold = $realtime + T_IH;
    if (sdram_cs_n === 1'b0 || unknown) begin
      check_setup(command_change, "command or address");
      command_hold = $realtime + T_IH;
    end
    if (write_edge || pipe_valid[2]) begin
      if ($isunknown(sdram_dqm)) flag(V_UNKNOWN, -1, "DQM is unknown while it masks data");
      check_setup(mask_change, "DQM");
      mask_hold = $realtime + T_IH;
    end
    if (write_edge) begin
      check_setup(data_change, "write data");
      data_hold = $realtime + T_IH;
    end

    // read data for the next edge, DQM taken two edges before it
    lanes_next = pipe_valid[1] ? ~mask_previous : 4'b0;
    data_next = memory[pipe_address[1]];
    if ((lanes_next | output_lanes) != 4'b0) begin
      lane_enable <= #(T_LZ) lanes_next | output_lanes;
      lane_value <= #(T_OH) 'x;
      lane_value <= #(T_AC) data_next;
      lane_enable <= #(T_HZ) lanes_next;
    end
    output_lanes = lanes_next;
    output_data = data_next;
    mask_previous = sdram_dqm;
  end

endmodule
