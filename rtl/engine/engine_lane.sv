module engine_lane #(
  parameter int LANE = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             run,
  input  logic             init,
  input  logic             pre_start,

  input  logic [55:0]      own_bus,
  input  logic [2:0][47:0] group_bus,
  input  logic [3:0]       bus_elem,
  input  logic [2:0]       capture,
  input  logic [52:0]      pivot_bus,

  output logic             wb_valid,
  output logic [3:0]       wb_elem,
  output logic [47:0]      wb_data,
  output logic [7:0]       wb_exp,
  output logic [5:0]       wb_block,
  output logic [3:0]       wb_version,
  output logic             wb_overflow,
  output logic             busy
);

  import engine_pkg::*;
  import engine_schedule::lane_op;

  // op sequencing
  logic [6:0]  index;
  logic [11:0] next_code;
  logic [11:0] code;
  logic        code_parity;
  logic [4:0]  lead;
  logic        leading;
  logic        start;
  logic        running;
  logic [6:0]  cycle;

  // A block's column follows from its row in the lane's own bank, so the table's bj is not read.
  function automatic logic [2:0] column_of(input logic [2:0] row);
    logic [3:0] sum;
    sum = 4'(row) + 4'(LANE);
    return sum >= 4'd9 ? 3'(sum - 4'd9) : sum[2:0];
  endfunction

  // The op runs its cycle 0 in the cycle after start. Start is registered one count early,
  // to keep the lead counter off the path into the op table.
  always_ff @(posedge clk)
    if (rst || init) begin
      index <= '0;
      start <= 1'b0;
      leading <= 1'b0;
      lead <= '0;
      running <= 1'b0;
      cycle <= '0;
      code <= '0;
      code_parity <= 1'b1;
    end else if (run) begin
      start <= !pre_start && leading && lead == 5'd2;
      if (pre_start) begin
        leading <= 1'b1;
        lead <= 5'd31;
      end else if (leading) begin
        lead <= lead - 5'd1;
        if (lead == 5'd0) leading <= 1'b0;
      end
      if (start) begin
        index <= index + 7'd1;
        code <= next_code;
        code_parity <= index[0];
        running <= 1'b1;
        cycle <= '0;
      end else if (running) begin
        cycle <= cycle + 7'd1;
        if (cycle == op_last(code[10:9])) running <= 1'b0;
      end
    end

  assign busy = running;

  // next op capture
  // The crossbar context switches four cycles after an op starts and the compare context one
  // cycle later, so that each follows the bus cycle it serves.
  logic [4:0] switch_delay;

  always_ff @(posedge clk)
    if (rst) switch_delay <= '0;
    else if (run) switch_delay <= {switch_delay[3:0], start};

  typedef struct packed {
    logic       parity;
    logic       s_narrow;
    logic       negate;
    logic [1:0] group_x;
    logic [1:0] group_s;
  } capture_t;

  function automatic logic [1:0] group_of(input logic [3:0] bank);
    return bank >= 4'd6 ? 2'(bank - 4'd6) : bank >= 4'd3 ? 2'(bank - 4'd3) : bank[1:0];
  endfunction

  function automatic capture_t decode(input logic [10:0] op, input logic parity);
    logic [1:0] op_kind;
    logic [2:0] op_level, op_bi, op_bj;
    logic       s_narrow;
    {op_kind, op_level, op_bi, op_bj} = op;
    s_narrow = op_kind != KIND_SCHUR;
    return {parity, s_narrow, op_kind == KIND_SCHUR || op_kind == KIND_COLUMN,
            group_of(bank_of(op_bi, op_level)),
            s_narrow ? group_of(4'(LANE)) : group_of(bank_of(op_level, op_bj))};
  endfunction

  // op table
  // The table lives in the upper half of the D memory, with each op's capture context decoded
  // ahead. It is read whenever the D port is idle, which it is in the cycle after every start,
  // and its word is taken from the output register two cycles later unless a held D element
  // kept it out. The next op is therefore known three cycles after its index moves.
  function automatic logic [18:0] table_word(input int position);
    logic [8:0] upper;
    upper = 9'(lane_op(LANE, position) >> 3);
    return {decode({upper[7:0], column_of(upper[2:0])}, 1'b0), upper, column_of(upper[2:0])};
  endfunction

  function automatic logic [128 * 19 - 1:0] table_image();
    logic [128 * 19 - 1:0] image;
    for (int position = 0; position < 128; position++) image[19 * position +: 19] = table_word(position);
    return image;
  endfunction

  // the table is evaluated while the design is elaborated, for the memory's initial contents
  localparam logic [128 * 19 - 1:0] TABLE = table_image();
  localparam logic [18:0] FIRST_OP = TABLE[18:0];

  logic [18:0] next_op;
  logic        table_read, table_issued, table_landed;
  logic        d_read, d_hold;
  // the table holds no parity, which is the index's
  /* verilator lint_off UNUSEDSIGNAL */
  capture_t    next_context;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [35:0] xp_data;
  logic [47:0] d_raw;

  assign next_code = next_op[11:0];
  assign next_context = next_op[18:12];

`ifndef SYNTHESIS
  // the table read after a start, and its word three cycles after the start
  logic [2:0] started;

  always @(posedge clk)
    if (rst || init) started <= '0;
    else if (run) begin
      started <= {started[1:0], start};
      if (started[0] && !table_read)
        $error("lane %0d: the D port is busy in the cycle after a start", LANE);
      if (started[2] && !table_landed)
        $error("lane %0d: the op table word is not taken three cycles after a start", LANE);
    end
`endif

  always_ff @(posedge clk)
    if (rst || init) begin
      table_issued <= 1'b0;
      table_landed <= 1'b0;
      next_op <= FIRST_OP;
    end else if (run) begin
      table_issued <= table_read;
      table_landed <= table_issued && !d_hold;
      if (table_landed) next_op <= d_raw[18:0];
    end

  capture_t cross_ctx;
  // The compare context is the crossbar context a cycle later, and its group fields are unused.
  /* verilator lint_off UNUSEDSIGNAL */
  capture_t match_ctx;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk)
    if (rst || init) begin
      cross_ctx <= FIRST_OP[18:12];
      match_ctx <= FIRST_OP[18:12];
    end else if (run) begin
      if (switch_delay[3]) cross_ctx <= {~code_parity, next_context[5:0]};
      if (switch_delay[4]) match_ctx <= cross_ctx;
    end

  // capture strobes
  // The tick word names the transfers a lane takes, {own bus D, crossbar S, crossbar X}. Delayed
  // by three cycles a strobe covers the bus transfer of its tick, and by four its group bus.
  logic [4:0][2:0] strobe;

  always_ff @(posedge clk)
    if (rst || init) strobe <= '0;
    else if (run) strobe <= {strobe[3:0], capture};

  // crossbar, exponent and the top 20 bits of each part
  // The own bus passes one more register, to arrive with the group buses.
  logic [47:0]      cross_word;
  logic [51:0]      cross_q;
  logic [55:0]      own_d, own_q;

  // the element index comes from the engine, so it does not pass the crossbar
  assign cross_word = group_bus[strobe[3][0] ? cross_ctx.group_x : cross_ctx.group_s];

  always_ff @(posedge clk)
    if (run) begin
      cross_q <= {bus_elem, cross_word};
      own_d <= own_bus;
      own_q <= own_d;
    end

  logic hit_x, hit_s, hit_d;

  assign hit_x = strobe[4][0];
  assign hit_s = strobe[4][1];
  assign hit_d = strobe[4][2];

  logic        hit_x_q;
  logic [3:0]  x_element;
  logic [37:0] x_top;
  logic        x_parity;

  always_ff @(posedge clk)
    if (rst) hit_x_q <= 1'b0;
    else if (run) hit_x_q <= hit_x;

  always_ff @(posedge clk)
    if (run) begin
      // X and P' meet in the narrowing adder, each register holding zero while the other writes
      x_top <= hit_x ? {cross_q[39:21], cross_q[19:1]} : '0;
      x_element <= cross_q[51:48];
      x_parity <= match_ctx.parity;
    end

  // operand narrowing
  // Rounding the top 19 bits by 1 equals rounding the 24-bit part by 6.
  function automatic logic [17:0] narrow(input logic [18:0] top, input logic [17:0] other);
    return top[18:1] + other + 18'(top[0] && top[18:1] != 18'h1ffff);
  endfunction

  // S is stored as a top word b for the multiplier and a low part l of 0 to 4, weighing 4b + l.
  // Schur and column panel operands are stored negated, so the products need no sign change:
  // -y is the inverted b and 4 - l, which keeps -(-2**19). A panel operand is the narrowed top
  // word with its rounding carry in l, so panel products come out four times too large.
  function automatic logic [20:0] operand(input logic [19:0] y, input logic narrowed, input logic negate);
    logic round;
    round = y[1] && y[19:2] != 18'h1ffff;
    if (narrowed) return {y[19:2] ^ {18{negate}}, round ^ negate, 2'd0};
    return {y[19:2] ^ {18{negate}}, negate ? 3'd4 - {1'b0, y[1:0]} : {1'b0, y[1:0]}};
  endfunction

  // operand memory writes
  logic        xp_we;
  logic [6:0]  xp_waddr;
  logic [35:0] xp_wdata;
  // The operand exponents are read once, as the op starts, and the captures for the following op
  // begin only after its capture context switches, so one register each is enough.
  logic [7:0]  exp_x, exp_s, exp_d;
  logic [9:0]  exp_p [2];

  // the lane's own pivot stages
  logic [52:0] pivot_q;
  logic [52:36] pivot_tag;
  logic [35:0] pivot_word;

  always_ff @(posedge clk)
    if (rst) begin
      pivot_q <= '0;
      pivot_tag <= '0;
    end else if (run) begin
      pivot_q <= pivot_bus;
      pivot_tag <= pivot_q[52:36];
    end

  always_ff @(posedge clk)
    if (run) pivot_word <= pivot_q[35:0];

  always_ff @(posedge clk)
    if (rst) begin
      xp_we <= 1'b0;
    end else if (run) begin
      xp_we <= hit_x_q || pivot_tag[52];
      xp_wdata <= {narrow(x_top[37:19], pivot_word[35:18]), narrow(x_top[18:0], pivot_word[17:0])};
      if (pivot_tag[52]) begin
        xp_waddr <= {1'b1, pivot_tag[51:46]};
        exp_p[pivot_tag[51]] <= pivot_tag[45:36];
      end else begin
        xp_waddr <= {2'b00, x_parity, x_element};
      end
      if (hit_x) exp_x <= cross_q[47:40];
      if (hit_d) exp_d <= own_q[55:48];
      if (hit_s) exp_s <= cross_q[47:40];
    end

`ifndef SYNTHESIS
  // the narrowing adder takes one of X and P'
  always @(posedge clk)
    if (!rst && run && hit_x_q && pivot_tag[52])
      $error("lane %0d: an X capture meets a P' write", LANE);
`endif

  logic [1:0] kind;

  assign kind = code[10:9];

  // operand memories
  // X and P' are read as each product needs them. Captures for an op two ahead and the pivot of
  // the level after next arrive only after the op that reads their words has ended, so no word
  // is read and written in one cycle.
  logic [41:0] y_data;

  // multiply-accumulate pipeline
  typedef struct packed {
    logic       valid;
    logic       parity;
    logic [1:0] kind;
    logic [3:0] element;
    logic       pass;
    logic [1:0] k;
    logic       identity;
    logic       level_odd;
  } mac_ctl_t;

  mac_ctl_t ctl [9];
  mac_ctl_t ctl_in;
  // each tap reads only the fields its stage needs
  /* verilator lint_off UNUSEDSIGNAL */
  mac_ctl_t at_address, at_swap, at_operand, at_fetch, at_read, at_lead, at_sum, at_combine, at_late;
  /* verilator lint_on UNUSEDSIGNAL */

  assign at_address = ctl[0];
  assign at_swap = ctl[1];
  assign at_operand = ctl[2];
  assign at_fetch = ctl[3];
  assign at_read = ctl[4];
  assign at_lead = ctl[5];
  assign at_sum = ctl[6];
  assign at_combine = ctl[7];
  assign at_late = ctl[8];

  always_comb begin
    ctl_in = '0;
    ctl_in.valid = running;
    ctl_in.parity = code_parity;
    ctl_in.kind = kind;
    ctl_in.k = cycle[1:0];
    if (kind == KIND_SCHUR) begin
      ctl_in.element = cycle[5:2];
      ctl_in.pass = 1'b0;
    end else begin
      ctl_in.element = kind == KIND_COLUMN ? {cycle[4:3], cycle[6:5]} : cycle[6:3];
      ctl_in.pass = cycle[2];
    end
    ctl_in.identity = kind == KIND_DIAG && cycle[1:0] == cycle[4:3];
    ctl_in.level_odd = code[6];
  end

  always_ff @(posedge clk)
    if (rst) begin
      for (int s = 0; s < 9; s++) ctl[s] <= '0;
    end else if (run) begin
      ctl[0] <= ctl_in;
      for (int s = 1; s < 9; s++) ctl[s] <= ctl[s-1];
    end

  // operand read addresses
  // Each address is formed from the op cycle's control and registered beside its block, which it
  // enters a cycle after the op cycle it serves. Only the reads of a running op are enabled,
  // because an idle read may address a word as a capture writes it.
  logic [6:0] xp_read;
  logic [4:0] y_read;

  always_ff @(posedge clk)
    if (run) begin
      logic [1:0] r, c;
      logic       column;
      {r, c} = ctl_in.element;
      column = ctl_in.kind == KIND_COLUMN;
      y_read <= {ctl_in.parity, column ? {r, ctl_in.k} : {ctl_in.k, c}};
      if (ctl_in.kind == KIND_SCHUR) xp_read <= {2'b00, ctl_in.parity, r, ctl_in.k};
      else xp_read <= {1'b1, ctl_in.level_odd, ctl_in.pass, column ? {ctl_in.k, c} : {r, ctl_in.k}};
    end

  // D and S are written straight from the capture registers. X waits two cycles more for the
  // narrowing adder it shares with P'.
  ram_sdp #(.WIDTH(36), .DEPTH(128)) u_xp (
    .clk,
    .write_enable(run && xp_we), .write_address(xp_waddr), .write_data(xp_wdata),
    .read_enable(run && at_address.valid), .read_address(xp_read),
    .output_enable(run), .read_data(xp_data)
  );

  ram_sdp #(.WIDTH(42), .DEPTH(32)) u_y (
    .clk,
    .write_enable(run && hit_s), .write_address({match_ctx.parity, cross_q[51:48]}),
    .write_data({operand(cross_q[39:20], match_ctx.s_narrow, match_ctx.negate),
                 operand(cross_q[19:0], match_ctx.s_narrow, match_ctx.negate)}),
    .read_enable(run && at_address.valid), .read_address(y_read),
    .output_enable(run), .read_data(y_data)
  );

  // D is read as its element nears the combine, so it needs no buffer. The output register holds
  // D for a second cycle, and the port reads the op table in the other cycles, which include the
  // cycle after a start.
  function automatic logic [48 * 256 - 1:0] d_image();
    logic [48 * 256 - 1:0] image;
    for (int word = 0; word < 256; word++)
      image[48 * word +: 48] = word < 128 ? 48'd0 : 48'(TABLE[19 * (word - 128) +: 19]);
    return image;
  endfunction

  assign d_read = at_swap.valid && at_swap.k == 2'd3 && at_swap.kind == KIND_SCHUR;
  assign d_hold = at_fetch.valid && at_fetch.k == 2'd3 && at_fetch.kind == KIND_SCHUR;
  assign table_read = !d_read && !d_hold;

  ram_sdp #(.WIDTH(48), .DEPTH(256), .INIT(d_image())) u_d (
    .clk,
    .write_enable(run && hit_d), .write_address({3'b000, match_ctx.parity, cross_q[51:48]}),
    .write_data(own_q[47:0]),
    .read_enable(run && (d_read || table_read)),
    .read_address(d_read ? {3'b000, at_swap.parity, at_swap.element} : {1'b1, index}),
    .output_enable(run && !d_hold), .read_data(d_raw)
  );

  // An 18 x 20 product is an 18 x 18 multiply of the top bits plus the low part added beside it.
  // The multipliers hold their operands and products in their own registers. The fabric keeps a
  // copy of X for the low parts.
  logic signed [17:0] a_re, a_im, b_re, b_im;
  logic signed [35:0] p_rr, p_ii, p_ri, p_ir;
  logic signed [36:0] high_re, high_im;
  logic signed [20:0] early_re, early_im, low_re, low_im;
  logic [3:0][17:0]   one;
  logic signed [38:0] sum_re, sum_im;
  logic signed [40:0] acc_re, acc_im, total_re, total_im, held_im;

  // low products
  // The operand times l is taken apart as l[0] + 2 l[1] + 4 l[2], and l is 0 to 4, so l[1] and
  // l[2] are never both set. The l[0] parts are registers cleared rather than muxed.
  logic [35:0]      operand_word;
  logic [3:0][17:0] low_operand;
  logic [3:0]       low_one;
  logic [2:1]       weight_re, weight_im;

  assign operand_word = xp_data;
  assign low_operand = {operand_word[35:18], operand_word[17:0], operand_word[35:18], operand_word[17:0]};
  assign low_one = at_operand.kind == KIND_DIAG ? '0 : {y_data[0], y_data[21], y_data[21], y_data[0]};

  for (genvar n = 0; n < 4; n++) begin : low_part
    always_ff @(posedge clk)
      if (run) begin
        if (low_one[n]) one[n] <= low_operand[n];
        else one[n] <= '0;
      end
  end

  function automatic logic signed [19:0] scaled(input logic signed [17:0] x, input logic [2:1] l);
    return l[1] ? 20'(x) <<< 1 : l[2] ? 20'(x) <<< 2 : 20'sd0;
  endfunction

  // each part is kept as an adder of its own, which takes fewer cells than the merged sum
  (* keep *) logic [3:0][19:0] part;

  assign part[0] = 20'(signed'(one[0])) + scaled(a_re, weight_re);
  assign part[1] = 20'(signed'(one[1])) + scaled(a_im, weight_im);
  assign part[2] = 20'(signed'(one[2])) + scaled(a_re, weight_im);
  assign part[3] = 20'(signed'(one[3])) + scaled(a_im, weight_re);

  assign total_re = acc_re + 41'(sum_re);
  assign total_im = acc_im + 41'(sum_im);

  // S operand, or the identity of a pivot store
  always_comb
    if (at_operand.kind == KIND_DIAG) begin
      b_re = at_operand.identity ? 18'sd65536 : 18'sd0;
      b_im = 18'sd0;
    end else begin
      b_re = y_data[20:3];
      b_im = y_data[41:24];
    end

  mult18 u_rr (.clk, .enable(run), .a(operand_word[17:0]), .b(b_re), .product(p_rr));
  mult18 u_ii (.clk, .enable(run), .a(operand_word[35:18]), .b(b_im), .product(p_ii));
  mult18 u_ri (.clk, .enable(run), .a(operand_word[17:0]), .b(b_im), .product(p_ri));
  mult18 u_ir (.clk, .enable(run), .a(operand_word[35:18]), .b(b_re), .product(p_ir));

  always_ff @(posedge clk)
    if (run) begin
      a_re <= operand_word[17:0];
      a_im <= operand_word[35:18];
      weight_re <= at_operand.kind == KIND_DIAG ? 2'd0 : y_data[2:1];
      weight_im <= at_operand.kind == KIND_DIAG ? 2'd0 : y_data[23:22];

      early_re <= 21'(signed'(part[0])) - 21'(signed'(part[1]));
      early_im <= 21'(signed'(part[2])) + 21'(signed'(part[3]));
      high_re <= 37'(p_rr) - 37'(p_ii);
      high_im <= 37'(p_ri) + 37'(p_ir);
      low_re <= early_re;
      low_im <= early_im;
      sum_re <= {high_re + 37'(low_re >>> 2), low_re[1:0]};
      sum_im <= {high_im + 37'(low_im >>> 2), low_im[1:0]};
      if (at_sum.k == 2'd3) held_im <= total_im;
    end

  // The accumulator is cleared as it takes the last product of an element, so the sum of the
  // first product needs no mux in front of the adder.
  always_ff @(posedge clk)
    if (run) begin
      if (at_lead.k == 2'd0) begin
        acc_re <= '0;
        acc_im <= '0;
      end else begin
        acc_re <= total_re;
        acc_im <= total_im;
      end
    end

  // op constants, one set per parity
  logic [2:0]  const_delay;
  logic        const_parity;
  (* ram_style = "logic" *) logic [11:0] const_code [2];
  (* ram_style = "logic" *) logic [5:0]  lower_shift [2];
  logic        first_high [2];
  logic        present_first [2], present_second [2];
  (* ram_style = "logic" *) logic signed [11:0] top_exp [2];

  always_ff @(posedge clk)
    if (rst) const_delay <= '0;
    else if (run) const_delay <= {const_delay[1:0], start};

  always_ff @(posedge clk)
    if (run && start) const_parity <= index[0];

  // combine term tops
  // Each top is exponent plus width, with the narrowing offsets folded in. Both tops are kept 70
  // low, which leaves their difference alone and saves the block exponent a constant.
  logic signed [11:0] e_first, e_second;
  logic               p_first, p_second;
  logic signed [11:0] top_one, top_two, top_diff, top_rdiff;
  logic               q_first, q_second;

  // Only a Schur op has a second top of its own, a panel's low pass sits 17 below its high pass.
  always_comb begin
    logic signed [11:0] ex_a, ex_b, offset;
    ex_a = code[10:9] == KIND_SCHUR ? 12'(signed'(exp_x)) : 12'(signed'(exp_p[code[6]]));
    ex_b = code[10:9] == KIND_DIAG ? 12'sd0 : 12'(signed'(exp_s));
    case (code[10:9])
      KIND_SCHUR: offset = -12'sd20;
      KIND_DIAG: offset = -12'sd30;
      default: offset = -12'sd8;
    endcase
    e_first = ex_a + ex_b + offset;
    e_second = 12'(signed'(exp_d)) - 12'sd46;
    p_first = code[10:9] == KIND_DIAG ||
              (exp_s != EZ && (code[10:9] != KIND_SCHUR || exp_x != EZ));
    p_second = code[10:9] == KIND_SCHUR ? exp_d != EZ : p_first;
  end

`ifndef SYNTHESIS
  // The last elements of a transfer may arrive after the exponents are read, but none may change
  // an exponent before the switch to the next op.
  logic exponents_read;

  always @(posedge clk)
    if (rst || init) exponents_read <= 1'b0;
    else if (run) begin
      if (const_delay[0]) exponents_read <= 1'b1;
      else if (switch_delay[4]) exponents_read <= 1'b0;
      if (exponents_read && (hit_x && cross_q[47:40] != exp_x || hit_s && cross_q[47:40] != exp_s
                             || hit_d && own_q[55:48] != exp_d))
        $error("lane %0d: an operand exponent changes after its op has started", LANE);
    end
`endif

  // three stages, before the first combine
  always_ff @(posedge clk)
    if (run) begin
      if (const_delay[0]) begin
        top_one <= e_first;
        top_two <= e_second;
        q_first <= p_first;
        q_second <= p_second;
      end
      if (const_delay[1]) begin
        top_diff <= top_one - top_two;
        top_rdiff <= top_two - top_one;
      end
      if (const_delay[2]) begin
        logic first_on_top;
        logic signed [11:0] distance;
        first_on_top = code[10:9] != KIND_SCHUR || (q_first && (!q_second || top_diff >= 0));
        distance = first_on_top ? top_diff : top_rdiff;
        const_code[const_parity] <= code;
        lower_shift[const_parity] <= |distance[11:6] ? 6'd63 : distance[5:0];
        first_high[const_parity] <= first_on_top;
        present_first[const_parity] <= q_first;
        present_second[const_parity] <= q_second;
        top_exp[const_parity] <= first_on_top ? top_one : top_two;
      end
    end

  // combine
  // Every term passes one shifter, the real part and then the imaginary part. A Schur op sends
  // D and then -S, a panel op S_hi and then S_lo, and the second term is added to the first.
  typedef struct packed {
    logic       valid;
    logic       second;
    logic       imag;
    logic       parity;
    logic [3:0] element;
  } shift_tag_t;

  logic signed [23:0] d_re_q, d_im_q;
  logic signed [40:0] s_re_q, s_im_q;
  logic signed [47:0] shift_in, shift_q;
  logic [5:0]         shift_amount, shift_amount_q;
  shift_tag_t         shift_tag, shift_tag_q, fine_tag;
  logic signed [47:0] fine_q, first_one, first_two, out_value;
  logic               out_valid, out_imag;
  logic [3:0]         out_element;
  logic               out_parity;

  // shifter sources
  // Each source register holds its term only in the cycle the term enters the shifter and is
  // zero otherwise, so the sources are merged with an OR. An absent term stays zero.
  logic load_d_re, load_d_im, load_s_re, load_s_im;

  assign load_d_re = at_read.valid && at_read.k == 2'd3 && at_read.kind == KIND_SCHUR;
  assign load_d_im = at_lead.valid && at_lead.k == 2'd3 && at_lead.kind == KIND_SCHUR;
  assign load_s_re = at_sum.valid && at_sum.k == 2'd3;
  logic [23:0] d_im_held;

  always_ff @(posedge clk)
    if (run && load_d_re) d_im_held <= d_raw[47:24];

  assign load_s_im = at_combine.valid && at_combine.k == 2'd3;

  always_ff @(posedge clk)
    if (run) begin
      d_re_q <= '0;
      d_im_q <= '0;
      s_re_q <= '0;
      s_im_q <= '0;
      if (load_d_re && present_second[at_read.parity]) d_re_q <= d_raw[23:0];
      if (load_d_im && present_second[at_lead.parity]) d_im_q <= d_im_held;
      if (load_s_re && present_first[at_sum.parity]) s_re_q <= total_re;
      if (load_s_im && present_first[at_combine.parity]) s_im_q <= held_im;
    end

  assign shift_in = (48'(d_re_q) <<< 23) | (48'(d_im_q) <<< 23) | (48'(s_re_q) <<< 7) | (48'(s_im_q) <<< 7);

`ifndef SYNTHESIS
  // one source at a time
  always @(posedge clk)
    if (!rst && run && 32'(load_d_re) + 32'(load_d_im) + 32'(load_s_re) + 32'(load_s_im) > 1)
      $error("lane %0d: two terms enter the shifter in one cycle", LANE);
`endif

  always_comb begin
    // like the taps above, the entry is read only in the fields the shifter needs
    /* verilator lint_off UNUSEDSIGNAL */
    mac_ctl_t entry;
    /* verilator lint_on UNUSEDSIGNAL */
    logic d_term, imag;
    d_term = 1'b0;
    imag = 1'b0;
    if (at_lead.valid && at_lead.k == 2'd3 && at_lead.kind == KIND_SCHUR) begin
      d_term = 1'b1;
      entry = at_lead;
    end else if (at_sum.valid && at_sum.k == 2'd3 && at_sum.kind == KIND_SCHUR) begin
      d_term = 1'b1;
      imag = 1'b1;
      entry = at_sum;
    end else if (at_combine.valid && at_combine.k == 2'd3) begin
      entry = at_combine;
    end else begin
      imag = 1'b1;
      entry = at_late;
    end
    shift_tag.valid = d_term || (entry.valid && entry.k == 2'd3);
    shift_tag.imag = imag;
    shift_tag.second = !d_term && (entry.kind == KIND_SCHUR || entry.pass);
    shift_tag.parity = entry.parity;
    shift_tag.element = entry.element;
    // the top term stays in place, a panel's fourfold high sum moves down one place, its low sum
    // 17 more
    if (entry.kind != KIND_SCHUR)
      shift_amount = entry.pass ? 6'd18 : 6'd1;
    else if (d_term == first_high[entry.parity])
      shift_amount = lower_shift[entry.parity];
    else
      shift_amount = 6'd0;
  end

  // largest steps first
  always_ff @(posedge clk)
    if (run) begin
      logic signed [47:0] x;
      shift_q <= shift_in;
      shift_amount_q <= shift_amount;
      x = shift_q;
      if (shift_amount_q[5]) x = x >>> 32;
      if (shift_amount_q[4]) x = x >>> 16;
      if (shift_amount_q[3]) x = x >>> 8;
      if (shift_amount_q[2]) x = x >>> 4;
      if (shift_amount_q[1]) x = x >>> 2;
      if (shift_amount_q[0]) x = x >>> 1;
      fine_q <= x;
    end

  always_ff @(posedge clk)
    if (rst) begin
      shift_tag_q <= '0;
      fine_tag <= '0;
      out_valid <= 1'b0;
      out_imag <= 1'b0;
    end else if (run) begin
      shift_tag_q <= shift_tag;
      fine_tag <= shift_tag_q;
      out_valid <= fine_tag.valid && fine_tag.second;
      out_imag <= fine_tag.imag;
    end

  always_ff @(posedge clk)
    if (run) begin
      // terms arrive as first real, first imaginary, second real, second imaginary, so the
      // first term of each part is two terms back
      if (fine_tag.valid) begin
        first_one <= fine_q;
        first_two <= first_one;
      end
      out_value <= first_two + fine_q;
      out_element <= fine_tag.element;
      out_parity <= fine_tag.parity;
    end

  // staging and the block magnitude
  // staging is written once per element, when the imaginary part arrives
  // A single buffer is enough, because the write-back reads every element before the next op
  // writes it.
  (* ram_style = "distributed" *) logic [95:0] stage [16];
  logic [47:0] held_re;
  logic [46:0] magnitude;
  // A block is zero when no value is negative and the folded magnitude is zero.
  logic        negative;
  logic        final_parity;
  logic        norm_go;

  always_ff @(posedge clk)
    if (run && out_valid) begin
      if (out_imag) stage[out_element] <= {out_value, held_re};
      else held_re <= out_value;
    end

  // The block magnitude is read in the cycle after the last element and cleared at its end. The
  // next element arrives three cycles later at the earliest.
  always_ff @(posedge clk)
    if (rst) begin
      magnitude <= '0;
      negative <= 1'b0;
      norm_go <= 1'b0;
    end else if (run) begin
      norm_go <= out_valid && out_imag && out_element == 4'd15;
      if (norm_go) begin
        magnitude <= '0;
        negative <= 1'b0;
      end else if (out_valid) begin
        magnitude <= magnitude | (out_value[46:0] ^ {47{out_value[47]}});
        negative <= negative || out_value[47];
      end
    end

  always_ff @(posedge clk)
    if (run && out_valid && out_imag && out_element == 4'd15) final_parity <= out_parity;

  // normalize amount and block exponent
  // A row panel result keeps 20 bits, left-aligned in the 24-bit field.
  logic [5:0]  bits, bits_q;
  logic [1:0]  norm_step;
  logic        narrow_result;
  logic signed [11:0] top_sel;
  logic [5:0]  norm_shift;
  logic signed [11:0] block_exp;
  logic        zero_raw, block_zero, block_overflow;
  logic [7:0]  block_exp8;

  // highest set bit of {magnitude, 0}: the highest byte holding a one, then its top bit
  always_comb begin
    logic [47:0] x;
    logic [5:0]  any;
    logic [2:0]  position [6];
    logic [2:0]  group;
    x = {magnitude, 1'b0};
    group = 3'd0;
    for (int g = 0; g < 6; g++) begin
      any[g] = |x[8 * g +: 8];
      position[g] = 3'd0;
      for (int b = 1; b < 8; b++)
        if (x[8 * g + b]) position[g] = 3'(b);
      if (any[g]) group = 3'(g);
    end
    bits = {group, position[group]};
  end

  always_ff @(posedge clk)
    if (rst) norm_step <= '0;
    else if (run) norm_step <= {norm_step[0], norm_go};

  always_ff @(posedge clk)
    if (run && norm_go) begin
      bits_q <= bits;
      narrow_result <= const_code[final_parity][10:9] == KIND_ROW;
      top_sel <= top_exp[final_parity];
      wb_block <= const_code[final_parity][5:0];
      wb_version <= {1'b0, const_code[final_parity][8:6]} + 4'd1;
      // the top bit is zero only for an all-zero magnitude
      zero_raw <= !(negative || bits != 6'd0) ||
                  !(present_first[final_parity] || present_second[final_parity]);
    end

  always_ff @(posedge clk)
    if (run && norm_step[0]) begin
      norm_shift <= bits_q;
      block_exp <= top_sel + 12'(bits_q);
    end

  always_ff @(posedge clk)
    if (run && norm_step[1]) begin
      block_zero <= zero_raw;
      block_overflow <= 1'b0;
      block_exp8 <= block_exp[7:0];
      if (zero_raw || block_exp < -12'sd127) begin
        block_zero <= 1'b1;
        block_exp8 <= EZ;
      end else if (block_exp > 12'sd127) begin
        block_exp8 <= 8'sd127;
        block_overflow <= 1'b1;
      end
    end

  // write-back
  // Element 0 is written 18 cycles after the op ends, which the schedule relies on. The block's
  // exponent, index and version are held from before its first element to after its last.
  assign wb_exp = block_exp8;

  logic        wb_run;
  logic [3:0]  wb_count;
  logic        read_valid;
  logic [3:0]  read_element;
  logic [47:0] read_re, read_im;

  // the stage is read a cycle after the count, straight into the coarse shifter
  assign {read_im, read_re} = stage[read_element];
  logic [5:0]  right;
  logic [30:0] coarse_re, coarse_im;
  logic        round_valid;
  logic [3:0]  round_element;
  logic        sign_re, sign_im;

  always_ff @(posedge clk)
    if (rst) begin
      wb_run <= 1'b0;
      wb_count <= '0;
    end else if (run) begin
      if (norm_step[0]) begin
        wb_run <= 1'b1;
        wb_count <= '0;
      end else if (wb_run) begin
        wb_count <= wb_count + 4'd1;
        if (wb_count == 4'd15) wb_run <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (run && norm_step[1]) right <= norm_shift;

  // largest steps first keeps the intermediate words narrow
  // Every bit from the block's top bit up is a sign bit, so only the 24 bits below the top pass
  // the shifter and the sign is taken from the top of the staged value.
  function automatic logic [30:0] coarse(input logic [47:0] value, input logic [2:0] eighths);
    logic signed [71:0] x;
    x = {value, 24'd0};
    if (eighths[2]) x = x >>> 32;
    if (eighths[1]) x = x >>> 16;
    if (eighths[0]) x = x >>> 8;
    return x[30:0];
  endfunction

  function automatic logic [23:0] fine(input logic [30:0] value, input logic [2:0] steps);
    logic [30:0] x;
    x = value;
    if (steps[2]) x = x >> 4;
    if (steps[1]) x = x >> 2;
    if (steps[0]) x = x >> 1;
    return x[23:0];
  endfunction

  // round and saturate
  // Only the largest positive mantissa can round over, so it is kept instead.
  // A row panel result rounds at bit 4. Its low four bits are cleared in the output register.
  function automatic logic [23:0] finish(input logic [24:0] shifted, input logic is_row);
    logic full;
    full = shifted[24:5] == 20'h7ffff && (is_row || shifted[4:1] == 4'hf);
    return shifted[24:1] + {19'd0, is_row && shifted[4] && !full, 3'd0, !is_row && shifted[0] && !full};
  endfunction

  logic [24:0] fine_re, fine_im;
  logic        fine_valid;
  logic [3:0]  fine_element;

  always_ff @(posedge clk)
    if (rst) begin
      read_valid <= 1'b0;
      round_valid <= 1'b0;
      fine_valid <= 1'b0;
    end else if (run) begin
      read_valid <= wb_run;
      round_valid <= read_valid;
      fine_valid <= round_valid;
    end

  always_ff @(posedge clk)
    if (run) begin
      read_element <= wb_count;
      coarse_re <= coarse(read_re, right[5:3]);
      coarse_im <= coarse(read_im, right[5:3]);
      round_element <= read_element;
      fine_re <= {sign_re, fine(coarse_re, right[2:0])};
      fine_im <= {sign_im, fine(coarse_im, right[2:0])};
      sign_re <= read_re[47];
      sign_im <= read_im[47];
      fine_element <= round_element;
    end

`ifndef SYNTHESIS
  // the sign bits and the clearing of the magnitude above
  always @(posedge clk)
    if (!rst && run) begin
      if (read_valid && !block_zero && ((signed'(read_re) >>> right) != -48'sd1 && (signed'(read_re) >>> right) != 48'sd0
                                     || (signed'(read_im) >>> right) != -48'sd1 && (signed'(read_im) >>> right) != 48'sd0))
        $error("lane %0d: staged element %0d reaches above the block's top bit", LANE, read_element);
      if (norm_go && out_valid)
        $error("lane %0d: an element arrives as the block magnitude is cleared", LANE);
    end

  // staging hazard check
  // The next op may write an element in the cycle the write-back reads it, never earlier.
  logic [15:0] unread;

  always @(posedge clk)
    if (rst || init) unread <= '0;
    else if (run) begin
      if (read_valid) unread[read_element] <= 1'b0;
      if (out_valid && out_imag) begin
        if (unread[out_element] && !(read_valid && read_element == out_element))
          $error("lane %0d: staged element %0d is overwritten before its write-back", LANE, out_element);
        unread[out_element] <= 1'b1;
      end
    end
`endif

  always_ff @(posedge clk)
    if (rst) wb_valid <= 1'b0;
    else if (run) begin
      wb_valid <= fine_valid;
      wb_elem <= fine_element;
      wb_data <= block_zero ? 48'd0 :
                 {finish(fine_im, narrow_result), finish(fine_re, narrow_result)};
      if (narrow_result) begin
        wb_data[27:24] <= 4'd0;
        wb_data[3:0] <= 4'd0;
      end
      wb_overflow <= fine_valid && fine_element == 4'd0 && block_overflow;
    end

endmodule
