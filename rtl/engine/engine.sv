module engine (
  input  logic        clk,
  input  logic        rst,

  input  logic        ld_valid,
  output logic        ld_ready,
  input  logic        ld_slot,
  input  logic [5:0]  ld_block,
  input  logic [3:0]  ld_elem,
  input  logic [23:0] ld_re,
  input  logic [23:0] ld_im,
  input  logic [7:0]  ld_exp,

  input  logic        ld_done_valid,
  output logic        ld_done_ready,
  input  logic        ld_done_slot,
  input  logic [31:0] ld_done_seq,
  input  logic [31:0] ld_done_reg,
  input  logic [1:0]  ld_done_est_slot,
  input  logic [15:0] ld_done_flags,

  output logic        piv_valid,
  output logic [3:0]  piv_index,
  output logic [17:0] piv_re,
  output logic [17:0] piv_im,
  output logic [9:0]  piv_exp,
  output logic        piv_last,
  input  logic        inv_valid,
  input  logic [3:0]  inv_index,
  input  logic [34:0] inv_re,
  input  logic [34:0] inv_im,
  input  logic [9:0]  inv_exp,
  input  logic        inv_flag,
  input  logic        inv_last,

  input  logic [9:0]  cp_rd_addr,
  output logic [39:0] cp_rd_data,
  input  logic [5:0]  cp_rd_block,
  output logic [7:0]  cp_rd_exp,
  input  logic        wp_busy,

  output logic        inv_done_valid,
  input  logic        inv_done_ready,
  output logic [31:0] inv_done_seq,
  output logic [31:0] inv_done_reg,
  output logic [1:0]  inv_done_est_slot,
  output logic [15:0] inv_done_flags,

  output logic [15:0] cycles_last,
  output logic [19:0] busy_last,
  output logic [15:0] pivot_stall_last,
  output logic [15:0] copy_stall_last
);

  import engine_pkg::*;

  localparam int FIELD_READ = engine_schedule::FIELD_READ;
  localparam int FIELD_PRESTART = engine_schedule::FIELD_PRESTART;
  localparam int FIELD_COPY = engine_schedule::FIELD_COPY;
  localparam int FIELD_PIVOT = engine_schedule::FIELD_PIVOT;
  localparam int FIELD_COPY_BEGIN = engine_schedule::FIELD_COPY_BEGIN;
  localparam int FIELD_END = engine_schedule::FIELD_END;
  localparam int FIELD_COPY_INDEX = engine_schedule::FIELD_COPY_INDEX;
  localparam int FIELD_CAPTURE = engine_schedule::FIELD_CAPTURE;
  localparam int FIELD_GROUP = engine_schedule::FIELD_GROUP;

  // problem control
  typedef enum logic [1:0] {IDLE, PRIME, ACTIVE, DONE} state_t;
  state_t state;
  logic   slot;
  logic   init;
  logic   run;
  logic [15:0] flags;
  logic        overflow, clamp;

  logic   stage_empty;

  assign ld_done_ready = !rst && state == IDLE && stage_empty;
  assign inv_done_valid = state == DONE;
  assign inv_done_flags = flags;

  // tick sequencer
  localparam int TICK_BITS = engine_schedule::TICK_BITS;

  function automatic logic [TICK_BITS*512-1:0] tick_rom();
    logic [TICK_BITS*512-1:0] image;
    for (int t = 0; t < 512; t++)
      image[TICK_BITS * t +: TICK_BITS] = t < engine_schedule::TICKS ?
                                          engine_schedule::TICK_IMAGE[TICK_BITS * t +: TICK_BITS] : '0;
    return image;
  endfunction

  localparam logic [TICK_BITS*512-1:0] TICK_ROM = tick_rom();

  logic [TICK_BITS-1:0] rom_q, word;
  logic [8:0]  tick;
  logic [3:0]  phase;

  // The ROM answers two cycles after its address, so PRIME finds word 0 only because the address
  // has been 0 since the cycle of a reset or the DONE state.
  ram_sdp #(.WIDTH(TICK_BITS), .DEPTH(512), .INIT(TICK_ROM)) u_ticks (
    .clk,
    .write_enable(1'b0), .write_address('0), .write_data('0),
    .read_enable(1'b1), .read_address(state == ACTIVE && !rst ? tick + 9'd1 : 9'd0),
    .output_enable(1'b1), .read_data(rom_q)
  );

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && state == PRIME && rom_q != TICK_ROM[TICK_BITS-1:0])
      $fatal(1, "engine: the tick ROM does not show word 0 as the problem starts");
`endif

  // pivot bookkeeping
  logic [3:0]  delivered, broadcast, sent;
  logic        pivot_ready;
  logic        halt_pivot, halt_copy, halt_end;

  // The two counters are compared on their next values into a register, which keeps the compare
  // off the path into run.
  logic [3:0]  delivered_next, broadcast_next;
  logic        broadcast_end;

  assign delivered_next = rst || init ? 4'd0 : delivered + 4'(inv_valid && inv_last);
  assign broadcast_next = rst || init ? 4'd0 : broadcast + 4'(broadcast_end);

  always_ff @(posedge clk)
    pivot_ready <= delivered_next != broadcast_next;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && pivot_ready != (delivered != broadcast))
      $fatal(1, "engine: the registered pivot ready differs from the counters");
`endif

  // Only phase 15 of a running tick looks ahead, so the three flags of the next word are taken
  // from the ROM at phase 14, which keeps the slow ROM output off the path into run.
  logic [2:0] next_flags;

  always_ff @(posedge clk)
    if (run && phase == 4'd14) next_flags <= rom_q[FIELD_PIVOT +: 3];

  always_comb begin
    logic [2:0] upcoming;
    upcoming = run ? next_flags : word[FIELD_PIVOT +: 3];
    halt_pivot = upcoming[0] && !pivot_ready;
    halt_copy = upcoming[1] && wp_busy;
    halt_end = upcoming[2];
  end

  logic edge_next;
  assign edge_next = !run || phase == 4'd15;

  always_ff @(posedge clk)
    if (rst) begin
      state <= IDLE;
      phase <= '0;
      tick <= '0;
    end else begin
      case (state)
        IDLE:
          if (ld_done_valid && stage_empty) begin
            state <= PRIME;
            slot <= ld_done_slot;
            inv_done_seq <= ld_done_seq;
            inv_done_reg <= ld_done_reg;
            inv_done_est_slot <= ld_done_est_slot;
            flags <= ld_done_flags;
          end
        PRIME: begin
          state <= ACTIVE;
          word <= rom_q;
          phase <= '0;
          tick <= '0;
        end
        ACTIVE: begin
          if (run) begin
            phase <= phase + 4'd1;
            if (phase == 4'd15) begin
              tick <= tick + 9'd1;
              word <= rom_q;
            end
          end
          if (!run && halt_end) begin
            state <= DONE;
            flags <= flags | {14'd0, overflow, clamp};
          end
        end
        DONE:
          if (inv_done_ready) state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end

  // run, init and their copies
  // Every lane and bank takes the freeze from its own register, each holding the same value as
  // run in every cycle, so that no single net carries the clock enable of the whole engine. The
  // copies are kept apart from synthesis, which would merge them back into one register.
  logic       run_next, init_next;
  logic [8:0] run_lane, run_bank, init_lane;
  logic       run_copy;

  assign init_next = !rst && state == IDLE && ld_done_valid && stage_empty;

  always_comb
    if (rst) run_next = 1'b0;
    else if (state == ACTIVE) run_next = !edge_next || !(halt_pivot || halt_copy || halt_end);
    else run_next = run;

  always_ff @(posedge clk) begin
    init <= init_next;
    run <= run_next;
  end

  for (genvar m = 0; m < 9; m++) begin : g_copy
    logic run_lane_q, run_bank_q, init_lane_q;

    (* keep *) always_ff @(posedge clk) run_lane_q <= run_next;
    (* keep *) always_ff @(posedge clk) run_bank_q <= run_next;
    (* keep *) always_ff @(posedge clk) init_lane_q <= init_next;

    assign run_lane[m] = run_lane_q;
    assign run_bank[m] = run_bank_q;
    assign init_lane[m] = init_lane_q;
  end

  (* keep *) always_ff @(posedge clk) run_copy <= run_next;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (run_lane != {9{run}} || run_bank != {9{run}} || run_copy != run || init_lane != {9{init}})
      $fatal(1, "engine: a copy of run or init differs from the original");
`endif

  // lanes and banks
  logic [8:0][70:0] bus;
  logic [3:0]       bus_elem, lane_elem;
  logic [2:0][47:0] group_bus;
  logic [52:0]      pivot_bus, pivot_stage;
  logic [8:0]       wb_valid, wb_overflow, lane_busy, bank_ld_ready;
  logic [3:0]       wb_elem [9];
  logic [47:0]      wb_data [9];
  logic [7:0]       wb_exp [9];
  logic [5:0]       wb_block [9];
  logic [3:0]       wb_version [9];

  // load stage
  // The stage is a register and a spare behind it, so ld_ready comes from the spare alone. A
  // word's bank and local index are decoded on the way in. Each bank promises a cycle ahead
  // that its port is free of write-backs, so the stage's enables start from registers, and the
  // offer to a bank does not wait for its ready. The running problem's slot takes no load words,
  // and a problem starts only once both registers are empty, because they may hold its last word.
  logic        stage_valid, stage_slot, stage_open, stage_taken, stage_load, engaged;
  logic [8:0]  stage_bank, bank_offer;
  logic [2:0]  stage_local;
  logic [3:0]  stage_elem;
  logic [47:0] stage_data;
  logic [7:0]  stage_exp;

  logic        spare_free, spare_slot;
  logic [8:0]  spare_bank;
  logic [2:0]  spare_local;
  logic [3:0]  spare_elem;
  logic [47:0] spare_data;
  logic [7:0]  spare_exp;

  // bank and local index of the incoming block
  // The bank is formed from the steps between column and row, in the low two bits and in the top
  // bit apart, and the local index bit by bit, without an adder, so that the decode and the
  // stage's input select stay within three LUTs. The kept nets hold that split through mapping.
  (* keep *) logic [6:0]      low_step;
  (* keep *) logic [8:0]      bank_down, bank_up;
  (* keep *) logic            low_below, even_local;
  logic [2:0] high_step;
  logic [8:0] ld_bank;
  logic [2:0] ld_local;

  always_comb begin
    logic [2:0] row, column;
    {row, column} = ld_block;

    low_step = '0;
    for (int c = 0; c < 4; c++)
      for (int r = 0; r < 4; r++)
        if (column[1:0] == 2'(c) && row[1:0] == 2'(r)) low_step[c - r + 3] = 1'b1;
    high_step = {column[2] && !row[2], column[2] == row[2], !column[2] && row[2]};

    bank_down = '0;
    bank_up = '0;
    for (int l = 0; l < 7; l++) begin
      if (high_step[0] && low_step[l]) bank_down[(l + 2) % 9] = 1'b1;
      if (high_step[1] && low_step[l]) bank_down[(l + 6) % 9] = 1'b1;
      if (high_step[2] && low_step[l]) bank_up[(l + 10) % 9] = 1'b1;
    end
    ld_bank = bank_down | bank_up;

    low_below = column[1:0] < row[1:0];
    ld_local[0] = row[0] ^ (high_step[0] || high_step[1] && low_below);
    even_local = row[1] ^ (high_step[0] || high_step[1] && row[1] && !column[1]);
    ld_local[1] = row[0] ? row[1] : even_local;
    ld_local[2] = row[2] && !(row[1:0] == 2'd0 && !column[2]);
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && ld_valid && {ld_bank, ld_local} != {9'b1 << bank_of(ld_block[5:3], ld_block[2:0]),
                                                    local_of(ld_block[5:3], ld_block[2:0])})
      $fatal(1, "engine: block %0d decoded to bank %b local %0d", ld_block, ld_bank, ld_local);
`endif

  assign ld_ready = !rst && spare_free;
  assign stage_empty = !stage_valid && spare_free;
  assign stage_open = stage_valid && !(engaged && stage_slot == slot);
  assign bank_offer = stage_open ? stage_bank : 9'd0;

  // take, in two kept halves
  // Every enable of the stage and the spare is one LUT after the halves, so three after the
  // registers.
  (* keep *) logic [4:0] pair_ready;
  (* keep *) logic [1:0] take_part;

  for (genvar k = 0; k < 4; k++) begin : g_pair
    assign pair_ready[k] = |(stage_bank[2 * k +: 2] & bank_ld_ready[2 * k +: 2]);
  end
  assign pair_ready[4] = stage_bank[8] && bank_ld_ready[8];
  assign take_part[0] = stage_open && |pair_ready[2:0];
  assign take_part[1] = stage_open && |pair_ready[4:3];
  assign stage_taken = |take_part;
  assign stage_load = !stage_valid || stage_taken;

  // The spare takes a word when the stage holds one it cannot pass on. Its flag is kept free
  // rather than valid, so that the stage's load enable is its input unchanged.
  (* keep *) logic incoming;

  assign incoming = !spare_free || ld_valid;

  always_ff @(posedge clk)
    if (rst) begin
      stage_valid <= 1'b0;
      spare_free <= 1'b1;
    end else begin
      if (stage_load) stage_valid <= incoming;
      if (incoming) spare_free <= stage_load;
    end

  always_ff @(posedge clk)
    if (spare_free) begin
      spare_slot <= ld_slot;
      spare_bank <= ld_bank;
      spare_local <= ld_local;
      spare_elem <= ld_elem;
      spare_data <= {ld_im, ld_re};
      spare_exp <= ld_exp;
    end

  always_ff @(posedge clk)
    if (stage_load) begin
      if (!spare_free) begin
        stage_slot <= spare_slot;
        stage_bank <= spare_bank;
        stage_local <= spare_local;
        stage_elem <= spare_elem;
        stage_data <= spare_data;
        stage_exp <= spare_exp;
      end else begin
        stage_slot <= ld_slot;
        stage_bank <= ld_bank;
        stage_local <= ld_local;
        stage_elem <= ld_elem;
        stage_data <= {ld_im, ld_re};
        stage_exp <= ld_exp;
      end
    end

  // state != IDLE, held as its own register for the offer
  always_ff @(posedge clk)
    if (rst) engaged <= 1'b0;
    else if (state == IDLE) engaged <= ld_done_valid && stage_empty;
    else if (state == DONE && inv_done_ready) engaged <= 1'b0;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && engaged != (state != IDLE))
      $fatal(1, "engine: the load stage's copy of the state differs from the state");
`endif

  // Bank 0's read field is {valid, local, version} and the others' {valid, local}, at 4 (m + 1)
  // above the version. Only the tag on bus 0 is read, so every bank is given bank 0's version.
  for (genvar m = 0; m < 9; m++) begin : g_lane
    engine_lane #(.LANE(m)) u_lane (
      .clk, .rst, .run(run_lane[m]), .init(init_lane[m]),
      .pre_start(phase == 4'd0 && word[FIELD_PRESTART + m]),
      .capture(word[FIELD_CAPTURE + 3 * m +: 3]),
      .own_bus(bus[m][55:0]), .group_bus, .bus_elem(lane_elem), .pivot_bus(pivot_stage),
      .wb_valid(wb_valid[m]), .wb_elem(wb_elem[m]), .wb_data(wb_data[m]), .wb_exp(wb_exp[m]),
      .wb_block(wb_block[m]), .wb_version(wb_version[m]), .wb_overflow(wb_overflow[m]),
      .busy(lane_busy[m])
    );

    engine_bank #(.BANK(m)) u_bank (
      .clk, .rst, .run(run_bank[m]), .slot, .phase,
      .read_valid(word[FIELD_READ + 4 * m + 7]), .read_local(word[FIELD_READ + 4 * m + 4 +: 3]),
      .read_version(word[FIELD_READ +: 4]),
      .wb_valid(wb_valid[m]), .wb_elem(wb_elem[m]), .wb_data(wb_data[m]), .wb_exp(wb_exp[m]),
      .wb_block(wb_block[m]), .wb_version(wb_version[m]),
      .ld_valid(bank_offer[m]), .ld_ready(bank_ld_ready[m]),
      .ld_slot(stage_slot), .ld_local(stage_local), .ld_elem(stage_elem), .ld_data(stage_data),
      .ld_exp(stage_exp),
      .bus(bus[m])
    );
  end

  // Every bus transfer starts with element 0 three cycles into its tick, so one delayed copy of
  // the phase names the element on all nine buses, and one more on the group buses.
  logic [3:0][3:0] elem_delay;

  always_ff @(posedge clk)
    if (run) elem_delay <= {elem_delay[2:0], phase};

  assign bus_elem = elem_delay[2];
  assign lane_elem = elem_delay[3];

  // group buses
  // Bank b reaches the lanes' crossbars over group bus b % 3, which carries the bank the tick
  // word names for it, three cycles after the tick starts. The group bus register sits between
  // the banks and the lanes and cuts the crossbar in two.
  logic [2:0][5:0]  group_delay;

  always_ff @(posedge clk)
    if (run) group_delay <= {group_delay[1:0], word[FIELD_GROUP +: 6]};

  logic [8:0][47:0] narrow_bus;

  for (genvar b = 0; b < 9; b++) begin : g_narrow
    assign narrow_bus[b] = {bus[b][55:48], bus[b][47:28], bus[b][23:4]};
  end

  always_ff @(posedge clk)
    if (run)
      for (int g = 0; g < 3; g++)
        case (group_delay[2][2 * g +: 2])
          2'd0: group_bus[g] <= narrow_bus[g];
          2'd1: group_bus[g] <= narrow_bus[g + 3];
          default: group_bus[g] <= narrow_bus[g + 6];
        endcase

  // inverse copy takes its buses three cycles after the tick starts
  logic [1:0][9:0]  take_delay;
  logic [2:0][9:0]  index_delay;
  logic [1:0][4:0]  take_select;

  always_ff @(posedge clk)
    if (rst || init) begin
      take_delay <= '0;
      take_select <= '0;
    end else if (run) begin
      take_delay <= {take_delay[0], word[FIELD_COPY +: 10]};
      for (int i = 0; i < 5; i++) begin
        take_select[0][i] <= take_delay[1][4] &&
                             (i == 4 ? take_delay[1][3:0] > 4'd3 : take_delay[1][3:0] == 4'(i));
        take_select[1][i] <= take_delay[1][9] &&
                             (i == 0 ? take_delay[1][8:5] < 4'd5 || take_delay[1][8:5] > 4'd8
                                     : take_delay[1][8:5] == 4'(4 + i));
      end
    end

  always_ff @(posedge clk)
    if (run) index_delay <= {index_delay[1:0], word[FIELD_COPY_INDEX + 6 +: 5], word[FIELD_COPY_INDEX +: 5]};

  engine_copy u_copy (
    .clk, .run(run_copy),
    .take_select,
    .take_index({index_delay[2][9:5], index_delay[2][4:0]}),
    .bus, .bus_elem,
    .cp_rd_addr, .cp_rd_data, .cp_rd_block, .cp_rd_exp
  );

  // pivot block to the leaf
  // Only its first appearance on bank 0's bus is sent.
  logic        pivot_hit;
  assign pivot_hit = run && sent < 4'd8 && bus[0][70] &&
                     bus[0][69:64] == {sent[2:0], sent[2:0]} && bus[0][63:60] == sent;

  // 18-bit leaf operand
  function automatic logic [17:0] pivot_narrow(input logic [18:0] top);
    return top[18:1] + 18'(top[0] && top[18:1] != 18'h1ffff);
  endfunction

  always_ff @(posedge clk)
    if (rst || init) begin
      sent <= '0;
      piv_valid <= 1'b0;
      piv_last <= 1'b0;
    end else begin
      piv_valid <= pivot_hit;
      piv_last <= pivot_hit && bus[0][59:56] == 4'd15;
      piv_index <= bus[0][59:56];
      piv_re <= pivot_narrow(bus[0][23:5]);
      piv_im <= pivot_narrow(bus[0][47:29]);
      piv_exp <= bus[0][55:48] == EZ ? 10'(signed'(EZ)) : 10'(signed'(bus[0][55:48])) + 10'sd6;
      if (pivot_hit && bus[0][59:56] == 4'd15) sent <= sent + 4'd1;
    end

  // P' from the leaf into the shared buffer
  // Element i is one word, its high parts read for broadcast entry i and its low parts for entry
  // 16 + i. A read is dropped only in the cycle the leaf writes the word it addresses.
  logic [9:0]  pivot_exp;
  logic [4:0]  pivot_read;
  logic [1:0]  pivot_half;
  logic [71:0] pivot_q;
  logic        pivot_read_enable;

  assign pivot_read_enable = run && !(inv_valid && inv_index == pivot_read[3:0]);

  ram_sdp #(.WIDTH(72), .DEPTH(16)) u_pivot_buffer (
    .clk,
    .write_enable(inv_valid), .write_address(inv_index),
    .write_data({1'b0, inv_im[16:0], 1'b0, inv_re[16:0], inv_im[34:17], inv_re[34:17]}),
    .read_enable(pivot_read_enable), .read_address(pivot_read[3:0]),
    .output_enable(run), .read_data(pivot_q)
  );

  always_ff @(posedge clk)
    if (run) pivot_half <= {pivot_half[0], pivot_read[4]};

  always_ff @(posedge clk)
    if (inv_valid) pivot_exp <= inv_exp;

  always_ff @(posedge clk)
    if (rst || init) begin
      delivered <= '0;
      clamp <= 1'b0;
    end else if (inv_valid) begin
      clamp <= clamp || inv_flag;
      if (inv_last) delivered <= delivered + 4'd1;
    end

  // pivot broadcast, high words first
  // Entry n is addressed three cycles before it is on the pivot bus, entry 0 in every cycle
  // outside a broadcast and entry 1 as the broadcast begins.
  logic        casting, start_cast;
  logic [4:0]  entry;

  assign start_cast = !casting && phase == 4'd1 && word[FIELD_PIVOT];
  assign pivot_read = casting ? entry + 5'd2 : {4'd0, start_cast};
  assign broadcast_end = run && casting && entry == 5'd31;

  always_ff @(posedge clk)
    if (rst || init) begin
      casting <= 1'b0;
      broadcast <= '0;
      entry <= '0;
      pivot_bus <= '0;
    end else if (run) begin
      if (start_cast) begin
        casting <= 1'b1;
        entry <= '0;
      end else if (casting) begin
        entry <= entry + 5'd1;
        if (entry == 5'd31) begin
          casting <= 1'b0;
          broadcast <= broadcast + 4'd1;
        end
      end
      pivot_bus[52:36] <= {casting, broadcast[0], entry, pivot_exp};
      pivot_bus[35:0] <= !casting ? '0 : pivot_half[1] ? pivot_q[71:36] : pivot_q[35:0];
    end

  // the first pivot stage, held once for all nine lanes
  // The word is zero outside a broadcast, which the lanes' narrowing adders rely on.
  always_ff @(posedge clk)
    if (rst) pivot_stage <= '0;
    else if (run) pivot_stage <= pivot_bus;

  // flags and counters
  logic [15:0] cycles, pivot_stall, copy_stall;
  logic [19:0] busy;

  always_ff @(posedge clk)
    if (rst || init) begin
      cycles <= '0;
      busy <= '0;
      pivot_stall <= '0;
      copy_stall <= '0;
      overflow <= 1'b0;
    end else if (state == ACTIVE) begin
      cycles <= cycles + 16'd1;
      if (run) busy <= busy + 20'($countones(lane_busy));
      if (!run && word[FIELD_PIVOT] && phase == 4'd0) pivot_stall <= pivot_stall + 16'd1;
      if (!run && word[FIELD_COPY_BEGIN] && phase == 4'd0) copy_stall <= copy_stall + 16'd1;
      if (run && |(wb_valid & wb_overflow)) overflow <= 1'b1;
    end

  always_ff @(posedge clk)
    if (rst) begin
      cycles_last <= '0;
      busy_last <= '0;
      pivot_stall_last <= '0;
      copy_stall_last <= '0;
    end else if (state == ACTIVE && !run && word[FIELD_END]) begin
      cycles_last <= cycles;
      busy_last <= busy;
      pivot_stall_last <= pivot_stall;
      copy_stall_last <= copy_stall;
    end

endmodule
