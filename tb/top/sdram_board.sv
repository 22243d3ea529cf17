`timescale 1ps/1ps
module sdram_board #(
  parameter int RING_RECORDS = 10631,
  parameter int FIRST_WORD   = 0
) (
  input  logic        sdram_clk,
  input  logic        sdram_cke,
  input  logic        sdram_cs_n,
  input  logic        sdram_ras_n,
  input  logic        sdram_cas_n,
  input  logic        sdram_we_n,
  input  logic [1:0]  sdram_ba,
  input  logic [12:0] sdram_a,
  input  logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // int indices into small arrays use only their low bits
  /* verilator lint_off UNUSEDSIGNAL */

  localparam int  RECORD_WORDS = 789;
  localparam int  CLOCK_NS     = 10;
  localparam int  TRFC_CYCLES  = 7;
  localparam int  JOIN_CYCLES  = 8;
  localparam int  COV_LAST_OFFSET = 532;

  // board delays of the interface timing budget. The late corner has the longest clock pin
  // delay, 5.0 ns, and the early one the shortest, 3.0 ns. The command pads are 0.5 ns faster or
  // slower than the clock pad and the clock trace 0.2 ns longer or shorter, whichever narrows
  // the read window at the image.
  real clock_pad_ps   = 5000.0;
  real command_pad_ps = 4500.0;
  real clock_skew_ps  = 200.0;
  real flight_ps      = 500.0;

  initial
    if ($test$plusargs("sdram_early")) begin
      clock_pad_ps   = 3000.0;
      command_pad_ps = 3500.0;
      clock_skew_ps  = -200.0;
    end

  logic        part_clk = 1'b0;
  logic        part_cke = 1'b0;
  logic        part_cs_n = 1'b1;
  logic        part_ras_n = 1'b1;
  logic        part_cas_n = 1'b1;
  logic        part_we_n = 1'b1;
  logic [1:0]  part_ba = '0;
  logic [12:0] part_a = '0;
  logic [3:0]  part_dqm = '1;
  wire  [31:0] part_dq;

  // Transport delays. Verilator takes the value of a delayed nonblocking assignment when it
  // lands, so a signal must not change again within one delay. The clock's delay exceeds its
  // half period and is therefore split into three stages.
  logic clock_stage [2] = '{1'b0, 1'b0};

  always @(sdram_clk)      clock_stage[0] <= #((clock_pad_ps + clock_skew_ps + flight_ps) / 3.0) sdram_clk;
  always @(clock_stage[0]) clock_stage[1] <= #((clock_pad_ps + clock_skew_ps + flight_ps) / 3.0) clock_stage[0];
  always @(clock_stage[1]) part_clk       <= #((clock_pad_ps + clock_skew_ps + flight_ps) / 3.0) clock_stage[1];
  always @(sdram_cke)   part_cke   <= #(command_pad_ps + flight_ps) sdram_cke;
  always @(sdram_cs_n)  part_cs_n  <= #(command_pad_ps + flight_ps) sdram_cs_n;
  always @(sdram_ras_n) part_ras_n <= #(command_pad_ps + flight_ps) sdram_ras_n;
  always @(sdram_cas_n) part_cas_n <= #(command_pad_ps + flight_ps) sdram_cas_n;
  always @(sdram_we_n)  part_we_n  <= #(command_pad_ps + flight_ps) sdram_we_n;
  always @(sdram_ba)    part_ba    <= #(command_pad_ps + flight_ps) sdram_ba;
  always @(sdram_a)     part_a     <= #(command_pad_ps + flight_ps) sdram_a;
  always @(sdram_dqm)   part_dqm   <= #(command_pad_ps + flight_ps) sdram_dqm;

  sdram_model model (
    .sdram_clk(part_clk), .sdram_cke(part_cke), .sdram_cs_n(part_cs_n),
    .sdram_ras_n(part_ras_n), .sdram_cas_n(part_cas_n), .sdram_we_n(part_we_n),
    .sdram_ba(part_ba), .sdram_a(part_a), .sdram_dqm(part_dqm), .sdram_dq(part_dq)
  );

  // data bus. The simulators cannot tell who drives a net, so the direction follows the part's
  // own output enables: read data goes back to the image after a flight time, and the image's
  // side is copied to the part whenever no read data is on its way back.
  logic [3:0]  return_on = '0;
  logic [31:0] return_value = '0;
  logic [3:0]  forward_on = '1;
  logic [31:0] forward_value = '0;

  always @(model.lane_enable)  return_on    <= #(flight_ps) model.lane_enable;
  always @(model.lane_value)   return_value <= #(flight_ps) model.lane_value;
  always @(return_on)          forward_on   <= #(command_pad_ps + flight_ps) ~return_on;
  always @(sdram_dq)           forward_value <= #(command_pad_ps + flight_ps) sdram_dq;

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    assign sdram_dq[8*lane +: 8] = return_on[lane] ? return_value[8*lane +: 8] : 8'bz;
    assign part_dq[8*lane +: 8]  = forward_on[lane] && !model.lane_enable[lane]
                                   ? forward_value[8*lane +: 8] : 8'bz;
  end

  // the image drives a lane that carries read data. Verilator resolves the bus as the OR of its
  // drivers, so only a one driven over a zero is seen there
  int conflicts = 0;

  always @(posedge sdram_clk)
    for (int lane = 0; lane < 4; lane++)
      if (return_on[lane] && sdram_dq[8*lane +: 8] !== return_value[8*lane +: 8]) begin
        conflicts++;
        if (conflicts <= 4)
          $display("%0t sdram_board: byte lane %0d reads %h at the image while the part returns %h",
                   $time, lane, sdram_dq[8*lane +: 8], return_value[8*lane +: 8]);
      end

  // command monitor at the part
  localparam logic [3:0] C_MODE      = 4'b0000;
  localparam logic [3:0] C_REFRESH   = 4'b0001;
  localparam logic [3:0] C_PRECHARGE = 4'b0010;
  localparam logic [3:0] C_ACTIVE    = 4'b0011;
  localparam logic [3:0] C_WRITE     = 4'b0100;
  localparam logic [3:0] C_READ      = 4'b0101;

  longint cycle = 0;
  int     actives = 0;
  int     writes = 0;
  int     reads = 0;
  int     precharges = 0;
  int     refreshes = 0;
  int     modes = 0;
  int     out_of_ring = 0;

  logic [11:0] open_row [4];
  int          record_carrier [RING_RECORDS];

  // the last write seen, for events timed on the record being written
  int      write_record = -1;
  int      write_offset = -1;
  int      write_carrier = -1;
  realtime write_ps = 0.0;

  // per record since mark(): words written, openings (C0 with bit 15 set), closings
  int record_writes [RING_RECORDS];
  int record_opens [RING_RECORDS];
  int record_closes [RING_RECORDS];
  bit record_pending [RING_RECORDS];

  // records opened since mark(), in the order of their openings
  int          log_record [$];
  int          log_carrier [$];
  logic [31:0] log_seq [$];

  // bus use since mark()
  realtime mark_ps = 0.0;
  longint  mark_cycle = 0;
  int      window_writes = 0;
  int      window_refreshes = 0;
  longint  busy_cycles = 0;
  longint  refresh_cycles = 0;
  longint  refresh_gap_max = 0;
  longint  refresh_gap_min = 0;
  realtime first_open_ps = 0.0;
  realtime last_open_ps = 0.0;
  int      writes_at_first_open = 0;
  int      writes_at_last_open = 0;
  int      opens = 0;

  longint  last_command_cycle = -1000;
  longint  precharge_all_cycle = -1000;
  longint  refresh_cycle = -1;

  // Parts as the pins show them. A part runs from its first PRECHARGE or ACTIVE after the last
  // WRITE to its last WRITE. The words around an AUTO REFRESH are counted as adjacent, because
  // the refresh budget carries that time.
  localparam int COV_PART_WORDS    = 531;
  localparam int WEIGHT_PART_WORDS = 259;

  bit          bank_open [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit          open_at_write [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [11:0] row_at_write [4];
  longint      row_command_cycle = -1;
  bit          refresh_since_write = 1'b0;
  longint      last_write_cycle = -1;

  int          part_record = -1;
  bit          part_weights = 1'b0;
  longint      part_start = 0;
  longint      part_cycles = 0;
  int          part_words = 0;

  // part figures since mark(), a record's once its weight part follows its covariance part
  int          record_cov_cycles [RING_RECORDS];
  int          records_measured = 0;
  int          record_min = 0;
  int          record_max = 0;
  int          parts_measured = 0;
  int          parts_cut = 0;
  int          part_stalls = 0;
  int          part_refreshes = 0;
  longint      stall_gap_max = 0;
  longint      row_gap_max = 0;
  longint      cov_min = 0;
  longint      cov_max = 0;
  longint      weight_min = 0;
  longint      weight_max = 0;

  initial
    foreach (record_carrier[k]) record_carrier[k] = -1;

  task automatic mark();
    foreach (record_writes[k]) begin
      record_writes[k] = 0;
      record_opens[k]  = 0;
      record_closes[k] = 0;
      record_pending[k] = 1'b0;
    end
    log_record       = {};
    log_carrier      = {};
    log_seq          = {};
    mark_ps          = $realtime;
    mark_cycle       = cycle;
    window_writes    = 0;
    window_refreshes = 0;
    busy_cycles      = 0;
    refresh_cycles   = 0;
    refresh_gap_max  = 0;
    refresh_gap_min  = 0;
    opens            = 0;
    out_of_ring      = 0;
    foreach (record_cov_cycles[k])
      record_cov_cycles[k] = 0;
    records_measured = 0;
    record_min       = 0;
    record_max       = 0;
    parts_measured = 0;
    parts_cut      = 0;
    part_stalls    = 0;
    part_refreshes = 0;
    stall_gap_max  = 0;
    row_gap_max    = 0;
    cov_min        = 0;
    cov_max        = 0;
    weight_min     = 0;
    weight_max     = 0;
  endtask

  // a part whose words are all written is kept against its record, one begun before mark() is not
  function automatic void part_end();
    int total;
    if (part_record < 0)
      return;
    if (part_start >= mark_cycle) begin
      if (part_words != (part_weights ? WEIGHT_PART_WORDS : COV_PART_WORDS)) begin
        parts_cut++;
      end else if (part_weights) begin
        if (record_cov_cycles[part_record] != 0) begin
          total = record_cov_cycles[part_record] + int'(part_cycles);
          record_min = records_measured == 0 || total < record_min ? total : record_min;
          record_max = total > record_max ? total : record_max;
          records_measured++;
          record_cov_cycles[part_record] = 0;
        end
        weight_min = weight_min == 0 || part_cycles < weight_min ? part_cycles : weight_min;
        weight_max = part_cycles > weight_max ? part_cycles : weight_max;
        parts_measured++;
      end else begin
        record_cov_cycles[part_record] = int'(part_cycles);
        cov_min = cov_min == 0 || part_cycles < cov_min ? part_cycles : cov_min;
        cov_max = part_cycles > cov_max ? part_cycles : cov_max;
        parts_measured++;
      end
    end
    part_record = -1;
  endfunction

  // a WRITE of a part, with the gap since the part's previous WRITE. A gap in which the row was
  // already open is a stall, unless a refresh came between
  function automatic void part_write(input int record, input bit weights, input logic [1:0] bank,
                                     input logic [11:0] row);
    longint gap;
    if (record != part_record || weights != part_weights) begin
      part_end();
      part_record  = record;
      part_weights = weights;
      part_start   = row_command_cycle >= 0 ? row_command_cycle : cycle;
      part_cycles  = cycle - part_start + 1;
      part_words   = 0;
    end else begin
      gap = cycle - last_write_cycle;
      if (refresh_since_write) begin
        part_cycles += 1;
        if (part_start >= mark_cycle)
          part_refreshes++;
      end else begin
        part_cycles += gap;
        if (open_at_write[bank] && row_at_write[bank] == row) begin
          if (gap > 1 && part_start >= mark_cycle) begin
            part_stalls++;
            if (gap > stall_gap_max)
              stall_gap_max = gap;
          end
        end else if (gap > row_gap_max && part_start >= mark_cycle) begin
          row_gap_max = gap;
        end
      end
    end
    part_words++;
    last_write_cycle    = cycle;
    row_command_cycle   = -1;
    refresh_since_write = 1'b0;
    open_at_write       = bank_open;
    row_at_write        = open_row;
    if (part_words == (weights ? WEIGHT_PART_WORDS : COV_PART_WORDS))
      part_end();
  endfunction

  function automatic int opened_records();
    int count;
    count = 0;
    foreach (record_opens[k])
      count += record_opens[k] != 0 ? 1 : 0;
    return count;
  endfunction

  function automatic int highest_record();
    int highest;
    highest = -1;
    foreach (record_writes[k])
      if (record_writes[k] != 0)
        highest = k;
    return highest;
  endfunction

  always @(posedge part_clk) begin : monitor
    logic [3:0]  command;
    longint      word;
    int          record;
    int          offset;
    logic [31:0] data;
    cycle++;
    command = {part_cs_n, part_ras_n, part_cas_n, part_we_n};
    if (part_cke === 1'b1 && !part_cs_n && command != 4'b0111) begin
      // activity runs that lie closer than tRFC are joined
      if (cycle - last_command_cycle <= JOIN_CYCLES)
        busy_cycles += cycle - last_command_cycle;
      else
        busy_cycles += 1;
      last_command_cycle = cycle;
      case (command)
        C_MODE:      modes++;
        C_ACTIVE: begin
          actives++;
          open_row[part_ba]  = part_a[11:0];
          bank_open[part_ba] = 1'b1;
          if (row_command_cycle < 0)
            row_command_cycle = cycle;
        end
        C_PRECHARGE: begin
          precharges++;
          if (part_a[10]) begin
            precharge_all_cycle = cycle;
            bank_open           = '{1'b0, 1'b0, 1'b0, 1'b0};
            row_command_cycle   = -1;
            refresh_since_write = 1'b1;
          end else begin
            bank_open[part_ba] = 1'b0;
            if (row_command_cycle < 0)
              row_command_cycle = cycle;
          end
        end
        C_REFRESH: begin
          row_command_cycle   = -1;
          refresh_since_write = 1'b1;
          refreshes++;
          window_refreshes++;
          refresh_cycles += (cycle - precharge_all_cycle <= JOIN_CYCLES ? cycle - precharge_all_cycle : 0)
                            + TRFC_CYCLES;
          if (refresh_cycle >= mark_cycle && refresh_cycle >= 0) begin
            if (cycle - refresh_cycle > refresh_gap_max)
              refresh_gap_max = cycle - refresh_cycle;
            if (refresh_gap_min == 0 || cycle - refresh_cycle < refresh_gap_min)
              refresh_gap_min = cycle - refresh_cycle;
          end
          refresh_cycle = cycle;
        end
        C_READ: begin
          reads++;
          row_command_cycle = -1;
        end
        C_WRITE: begin
          writes++;
          window_writes++;
          word   = longint'(open_row[part_ba]) * 2048 + longint'(part_ba) * 512 + longint'(part_a[8:0])
                   - FIRST_WORD;
          data   = part_dq;
          if (word < 0 || word >= longint'(RING_RECORDS) * RECORD_WORDS) begin
            out_of_ring++;
          end else begin
            record = int'(word / RECORD_WORDS);
            offset = int'(word % RECORD_WORDS);
            record_writes[record]++;
            if (offset == 0) begin
              record_carrier[record] = data[23:16] == 8'h0A ? 0 : data[23:16] == 8'h0B ? 1 : -1;
              record_pending[record] = data[15];
              if (data[15]) begin
                record_opens[record]++;
                if (opens == 0) begin
                  first_open_ps        = $realtime;
                  writes_at_first_open = window_writes - 1;
                end
                opens++;
                last_open_ps        = $realtime;
                writes_at_last_open = window_writes - 1;
              end else begin
                record_closes[record]++;
              end
            end
            if (offset == 1 && record_pending[record]) begin
              record_pending[record] = 1'b0;
              log_record.push_back(record);
              log_carrier.push_back(record_carrier[record]);
              log_seq.push_back(data);
            end
            part_write(record, offset inside {3, 4} || offset > COV_LAST_OFFSET || (offset == 0 && !data[15]),
                       part_ba, open_row[part_ba]);
            write_record  = record;
            write_offset  = offset;
            write_carrier = record_carrier[record];
            write_ps      = $realtime;
          end
        end
        default: ;
      endcase
    end
  end

  // figures of the bus since mark(), over the span between the first and the last record opened
  task automatic report_bus(input string what);
    real span_us;
    real window_us;
    real write_mbps;
    longint window_cycles;
    window_cycles = cycle - mark_cycle;
    window_us     = real'(window_cycles) * CLOCK_NS / 1.0e3;
    span_us       = (last_open_ps - first_open_ps) / 1.0e6;
    write_mbps    = span_us > 0.0 ? real'(writes_at_last_open - writes_at_first_open) * 32.0 / span_us : 0.0;
    $display("%s: %0d writes, %0d records opened, %0d refreshes in %0.1f us (%0d cycles)", what,
             window_writes, opens, window_refreshes, window_us, window_cycles);
    $display("%s: writes %0.1f Mb/s between the first and the last record opened (%0.1f us), %0.1f%% of 3.2 Gb/s",
             what, write_mbps, span_us, write_mbps / 32.0);
    $display("%s: bus busy %0.2f%%, refresh %0.2f%%, refresh interval %0d to %0d cycles", what,
             window_cycles > 0 ? 100.0 * real'(busy_cycles) / real'(window_cycles) : 0.0,
             window_cycles > 0 ? 100.0 * real'(refresh_cycles) / real'(window_cycles) : 0.0,
             refresh_gap_min, refresh_gap_max);
  endtask

  task automatic report_parts(input string what);
    $display("%s: %0d parts written whole at the pins, %0d cut, %0d refreshes inside them left out; covariance part %0d to %0d cycles for %0d words, weight part %0d to %0d cycles for %0d words",
             what, parts_measured, parts_cut, part_refreshes, cov_min, cov_max, COV_PART_WORDS, weight_min,
             weight_max, WEIGHT_PART_WORDS);
    $display("%s: %0d records with both parts, %0d to %0d cycles a record without refresh; longest WRITE gap %0d cycles across a row change, %0d in an open row (%0d such gaps)",
             what, records_measured, record_min, record_max, row_gap_max, stall_gap_max, part_stalls);
  endtask

  function automatic real write_rate_mbps();
    real span_us;
    span_us = (last_open_ps - first_open_ps) / 1.0e6;
    return span_us > 0.0 ? real'(writes_at_last_open - writes_at_first_open) * 32.0 / span_us : 0.0;
  endfunction

  function automatic real busy_share();
    return cycle > mark_cycle ? real'(busy_cycles) / real'(cycle - mark_cycle) : 0.0;
  endfunction

  function automatic real refresh_share();
    return cycle > mark_cycle ? real'(refresh_cycles) / real'(cycle - mark_cycle) : 0.0;
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

endmodule
