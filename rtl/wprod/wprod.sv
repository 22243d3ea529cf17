module wprod #(
  parameter logic [7:0] CARRIER = 8'h0A
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        inv_done_valid,
  output logic        inv_done_ready,
  input  logic [31:0] inv_done_seq,
  input  logic [31:0] inv_done_reg,
  input  logic [1:0]  inv_done_est_slot,
  input  logic [15:0] inv_done_flags,

  output logic [9:0]  cp_rd_addr,
  input  logic [39:0] cp_rd_data,
  output logic [5:0]  cp_rd_block,
  input  logic [7:0]  cp_rd_exp,
  output logic        wp_busy,

  output logic [1:0]  est_rd_slot,
  output logic [7:0]  est_rd_addr,
  input  logic [31:0] est_rd_data,
  output logic        est_free_valid,
  output logic [1:0]  est_free_slot,

  output logic        txf_valid,
  input  logic        txf_ready,
  output logic [31:0] txf_data,
  output logic        txf_last,
  input  logic        txf_space
);

  localparam logic signed [7:0] EZ = -8'sd128;

  // Comparisons are written as logic, because a carry chain costs two more cells at each end
  // and most of these compare with a constant.
  function automatic logic above(input logic [9:0] a, input logic [9:0] b);
    logic result;
    result = 1'b0;
    for (int i = 0; i < 10; i++)
      result = a[i] != b[i] ? a[i] : result;
    return result;
  endfunction

  function automatic logic [2:0] increment(input logic [2:0] value);
    return {value[2] ^ (value[1] & value[0]), value[1] ^ value[0], !value[0]};
  endfunction

  function automatic logic above_signed(input logic signed [9:0] a, input logic signed [9:0] b);
    return above({~a[9], a[8:0]}, {~b[9], b[8:0]});
  endfunction

  typedef enum logic [2:0] {IDLE, LOAD, COMPUTE, FINISH, LAYERS, SPACE, FRAME} state_t;

  state_t state;
  logic [11:0] count;
  logic        frame_mode, frame_issue;
  logic [8:0]  frame_word;

  assign frame_mode = state == FRAME;

  // group descriptor
  logic [31:0] seq, regularization;
  logic [15:0] flags;
  logic [1:0]  est_slot;

  // estimate copy, even and odd layers apart so that both lanes read in one cycle
  logic [31:0] even_qq, odd_qq;
  logic [6:0]  est_rd_index, est_write_index;
  logic        est_read;

  // row-block maxima of the copy exponents, taken as the eight exponents of a row arrive
  logic signed [7:0] row_max [8];
  logic signed [7:0] run_max, next_max;
  logic              run_live, next_live, exp_live;

  // loading

  logic [8:0] load_count;
  logic       loading;
  logic       load_valid, load_valid_q;
  logic [7:0] load_addr, load_addr_q;

  // products over count = {bi, lp, r, j} for row 4bi + r, layers 2lp and 2lp + 1 and column j
  logic [2:0] issue_bi;
  logic [1:0] issue_lp, issue_r;
  logic [4:0] issue_j;

  assign {issue_bi, issue_lp, issue_r, issue_j} = count;
  assign cp_rd_addr = {issue_bi, issue_j[4:2], issue_r, issue_j[1:0]};
  // the exponents are read while loading and then the exponent of each product's block
  assign cp_rd_block = state == COMPUTE ? {issue_bi, issue_j[4:2]} : load_count[5:0];
  assign est_rd_slot = est_slot;
  assign est_rd_addr = load_count[7:0];
  assign est_rd_index = {issue_lp, issue_j};

  assign exp_live = signed'(cp_rd_exp) != EZ;
  assign next_live = exp_live || (run_live && load_addr_q[2:0] != 3'd0);
  assign next_max = run_live && load_addr_q[2:0] != 3'd0
                    && !(exp_live && above_signed(10'(signed'(cp_rd_exp)), 10'(run_max))) ? run_max : signed'(cp_rd_exp);

  always_ff @(posedge clk) begin
    load_valid   <= loading && !load_count[8];
    load_valid_q <= load_valid;
    load_addr    <= load_count[7:0];
    load_addr_q  <= load_addr;

    if (load_valid_q && load_addr_q[7:6] == 2'd0) begin
      run_max  <= next_max;
      run_live <= next_live;
      if (load_addr_q[2:0] == 3'd7) row_max[load_addr_q[5:3]] <= next_max;
    end
  end

  // The copy is read only in COMPUTE, and a layer pair is loaded long before its first product,
  // so no address is read in the cycle it is written.
  assign est_write_index = {load_addr_q[7:6], load_addr_q[4:0]};
  assign est_read = state == COMPUTE;

  ram_sdp #(.WIDTH(32), .DEPTH(128)) u_est_even (
    .clk,
    .write_enable  (load_valid_q && !load_addr_q[5]),
    .write_address (est_write_index),
    .write_data    (est_rd_data),
    .read_enable   (est_read),
    .read_address  (est_rd_index),
    .output_enable (1'b1),
    .read_data     (even_qq)
  );

  ram_sdp #(.WIDTH(32), .DEPTH(128)) u_est_odd (
    .clk,
    .write_enable  (load_valid_q && load_addr_q[5]),
    .write_address (est_write_index),
    .write_data    (est_rd_data),
    .read_enable   (est_read),
    .read_address  (est_rd_index),
    .output_enable (1'b1),
    .read_data     (odd_qq)
  );

  // product pipeline control. Products never pause in COMPUTE, so the count tells which copy
  // exponent is on the port, and the terms are counted as they finish. A product is ready six
  // cycles after its issue.
  logic [6:1]        issued;
  logic              product_valid, term_last;
  logic [9:0]        term_count;
  logic [2:0]        term_bi, term_bj;
  logic [1:0]        term_r, term_lp;
  logic signed [7:0] block_exp;

  assign product_valid = issued[6];
  assign {term_bi, term_lp, term_r, term_bj} = term_count;

  always_ff @(posedge clk) begin
    issued <= {issued[5:1], state == COMPUTE} & {6{!rst}};
    // the exponent of a block read with its last product, held until that product's term ends
    if (count[1:0] == 2'd1) block_exp <= signed'(cp_rd_exp);
    if (term_last) term_count <= term_count + 10'd1;
    if (state == IDLE) term_count <= '0;
  end

  // Each 20x16 product is the 18x16 product of the upper bits plus the estimate times the low
  // two bits. The low products are sums of estimates that are zeroed by the copy's low bits.
  // The upper products take the operands into the multipliers' input registers and leave
  // through their output registers, and the low sums wait a cycle for them.
  logic signed [19:0] copy_re, copy_im;
  logic signed [17:0] copy_re_hi, copy_im_hi;
  logic signed [15:0] h_re [2], h_im [2];

  assign copy_re = cp_rd_data[19:0];
  assign copy_im = cp_rd_data[39:20];
  assign copy_re_hi = copy_re[19:2];
  assign copy_im_hi = copy_im[19:2];
  assign h_re[0] = even_qq[15:0];
  assign h_im[0] = even_qq[31:16];
  assign h_re[1] = odd_qq[15:0];
  assign h_im[1] = odd_qq[31:16];

  logic signed [35:0] pp_rr [2], pp_ii [2], pp_ri [2], pp_ir [2];
  logic signed [15:0] gate_rr [2][2], gate_ii [2][2], gate_ri [2][2], gate_ir [2][2];
  logic signed [34:0] high_re [2], high_im [2];
  logic signed [18:0] low_sum_re [2], low_sum_im [2], low_late_re [2], low_late_im [2];
  logic signed [36:0] prod [4];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    mult18 u_rr (.clk, .enable(1'b1), .a(copy_re_hi), .b(18'(h_re[lane])), .product(pp_rr[lane]));
    mult18 u_ii (.clk, .enable(1'b1), .a(copy_im_hi), .b(18'(h_im[lane])), .product(pp_ii[lane]));
    mult18 u_ri (.clk, .enable(1'b1), .a(copy_re_hi), .b(18'(h_im[lane])), .product(pp_ri[lane]));
    mult18 u_ir (.clk, .enable(1'b1), .a(copy_im_hi), .b(18'(h_re[lane])), .product(pp_ir[lane]));
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int b = 0; b < 2; b++) begin
        gate_rr[lane][b] <= copy_re[b] ? h_re[lane] : '0;
        gate_ii[lane][b] <= copy_im[b] ? h_im[lane] : '0;
        gate_ri[lane][b] <= copy_re[b] ? h_im[lane] : '0;
        gate_ir[lane][b] <= copy_im[b] ? h_re[lane] : '0;
      end

      high_re[lane]    <= 35'(pp_rr[lane]) - 35'(pp_ii[lane]);
      high_im[lane]    <= 35'(pp_ri[lane]) + 35'(pp_ir[lane]);
      low_sum_re[lane] <= 19'(gate_rr[lane][0]) + (19'(gate_rr[lane][1]) <<< 1)
                          - 19'(gate_ii[lane][0]) - (19'(gate_ii[lane][1]) <<< 1);
      low_sum_im[lane] <= 19'(gate_ri[lane][0]) + (19'(gate_ri[lane][1]) <<< 1)
                          + 19'(gate_ir[lane][0]) + (19'(gate_ir[lane][1]) <<< 1);
      low_late_re[lane] <= low_sum_re[lane];
      low_late_im[lane] <= low_sum_im[lane];

      prod[2 * lane]     <= (37'(high_re[lane]) <<< 2) + 37'(low_late_re[lane]);
      prod[2 * lane + 1] <= (37'(high_im[lane]) <<< 2) + 37'(low_late_im[lane]);
    end
  end

  // Block terms, one per part: 0 and 1 are re and im of the even layer, 2 and 3 of the odd one.
  // The running sums clear behind the last product. Part 0 goes straight to the alignment and
  // the other three follow from a shift register, one per cycle.
  logic signed [38:0] term_sum [4], term_run [4], term_held [1:3];

  assign term_last = product_valid && count[1:0] == 2'd1;

  always_comb
    for (int k = 0; k < 4; k++) term_sum[k] = term_run[k] + 39'(prod[k]);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      term_run[k] <= term_last || !product_valid ? '0 : term_sum[k];
    if (term_last) begin
      for (int k = 1; k < 4; k++) term_held[k] <= term_sum[k];
    end else begin
      term_held[1] <= term_held[2];
      term_held[2] <= term_held[3];
    end
  end

  // term data, held for the four cycles in which its parts are shown
  logic [5:0]        term_shift;
  logic              term_live, term_first, term_final;
  logic [6:0]        term_slot, add_slot;
  logic              add_final;
  logic signed [8:0] exp_gap;

  assign exp_gap = 9'(row_max[term_bi]) - 9'(block_exp);

  always_ff @(posedge clk) begin
    if (term_last) begin
      term_shift <= above_signed(10'(exp_gap), 10'sd45) ? 6'd45 : 6'(exp_gap);
      term_live  <= block_exp != EZ;
      term_first <= term_bj == 3'd0;
      term_final <= term_bj == 3'd7;
      term_slot  <= {term_bi, term_r, term_lp};
    end
    add_final <= term_final;
    add_slot  <= term_slot;
  end

  // Alignment: a term enters at 2**6 of its own weight, so a block six below the row maximum is
  // unshifted. In a frame the same shifter and adder round the imaginary parts of the weights.
  logic signed [38:0] shown;
  logic [57:0]        weight_q;
  logic [5:0]         quant_shift;
  logic [3:0]         align_step, add_step;
  logic signed [48:0] aligned;
  logic signed [48:0] ring [4];
  logic signed [48:0] acc_sum;
  logic               add_valid;
  logic [1:0]         add_part;

  always_ff @(posedge clk) begin
    if (term_last) shown <= term_sum[0];
    else if (frame_mode) shown <= 39'($signed(weight_q[47:24])) <<< 10;
    else shown <= term_held[1];
    align_step <= {align_step[2:0], term_last} & {4{!rst}};
    add_step   <= align_step & {4{!rst}};
    if (frame_mode || term_live)
      aligned <= 49'($signed({shown, 6'd0})) >>> (frame_mode ? quant_shift : term_shift);
    else
      aligned <= '0;
  end

  assign add_valid = add_step != '0;
  assign add_part = {add_step[3] | add_step[2], add_step[3] | add_step[1]};
  assign acc_sum = aligned + ring[3];

  // The ring holds the four sums of a row and layer pair and turns every cycle without an
  // enable. This holds because the products never pause in COMPUTE, so the parts follow one per
  // cycle and each sum comes round to the adder exactly when its next part arrives.
  always_ff @(posedge clk) begin
    ring[0] <= acc_sum;
    ring[1] <= ring[0];
    ring[2] <= ring[1];
    if (frame_mode) ring[3] <= 49'sd1;
    else if (align_step != '0 && term_first) ring[3] <= '0;
    else ring[3] <= ring[2];
  end

  // accumulator store, re and im apart, address {bi, r, lp, lane, part}
  logic        store_write;
  logic [8:0]  store_addr;
  logic [48:0] store_data;
  logic        store_read;
  logic [8:0]  read_addr;
  logic [48:0] read_q;

  always_ff @(posedge clk) begin
    store_write <= add_valid && add_final && !frame_mode && !rst;
    store_addr  <= {add_slot, add_part};
    store_data  <= acc_sum;
  end

  // The row pass reads a row block only after its last value is stored, while the stores go on
  // in the next row block.
  ram_sdp #(.WIDTH(49), .DEPTH(512)) u_acc_store (
    .clk,
    .write_enable  (store_write),
    .write_address (store_addr),
    .write_data    (store_data),
    .read_enable   (store_read),
    .read_address  (read_addr),
    .output_enable (1'b1),
    .read_data     (read_q)
  );

  // Row-block width w, from the magnitude bits of all its values ORed together. With the top
  // byte g and bit b of those bits, w is 8g + b + 1 and the row exponent less 15 is
  // row_max - {4 - g, ~b}. A block without magnitude bits (only zeros and minus ones) takes
  // g = -1 and b = 7, so w = 0.
  logic [47:0]       bits_run;
  logic              run_end, lengths_valid, block_end;
  logic [2:0]        run_bi, lengths_bi, block_end_bi;
  logic [5:0]        byte_live;
  logic [2:0]        byte_top [6];
  logic signed [3:0] top_byte;
  logic [2:0]        top_bit;
  logic [5:0]        width;
  logic signed [6:0] width_base;
  // width and row exponent f less the 15 of the quantizer
  logic [15:0]       row_info [8];
  logic [2:0]        info_pick;
  logic [15:0]       info_picked;

  always_comb begin
    top_byte = -4'sd1;
    top_bit = 3'd7;
    for (int g = 0; g < 6; g++)
      if (byte_live[g]) begin
        top_byte = 4'(g);
        top_bit = byte_top[g];
      end
  end

  assign width = top_byte[3] ? 6'd0 : {top_bit == 3'd7 ? increment(top_byte[2:0]) : top_byte[2:0], increment(top_bit)};
  assign width_base = {4'sd4 - top_byte, ~top_bit};

  always_ff @(posedge clk) begin
    // the run is cleared behind the row block's last value, long before the next block starts
    if (store_write) bits_run <= bits_run | (store_data[47:0] ^ {48{store_data[48]}});
    run_end <= store_write && store_addr[5:0] == 6'd63 && !rst;
    run_bi  <= store_addr[8:6];
    if (run_end || state == IDLE || rst) bits_run <= '0;

    lengths_valid <= run_end && !rst;
    lengths_bi    <= run_bi;
    for (int g = 0; g < 6; g++) begin
      byte_live[g] <= bits_run[8 * g +: 8] != '0;
      for (int b = 0; b < 8; b++)
        if (bits_run[8 * g + b]) byte_top[g] <= 3'(b);
    end

    block_end    <= lengths_valid && !rst;
    block_end_bi <= lengths_bi;
    if (lengths_valid) row_info[lengths_bi] <= {width, 10'(row_max[lengths_bi]) - 10'(width_base)};
  end

  // Normalize to 24 bits by taking bits w to w - 24 and rounding at the lowest. The shift of
  // {value, 24 zeros} right by w takes its large steps first, so that each step keeps only the
  // bits that the later ones can reach.
  function automatic logic signed [24:0] window(input logic signed [48:0] value, input logic [5:0] shift);
    logic [87:0] shifted;
    logic [55:0] by_32;
    logic [39:0] by_16;
    logic [31:0] by_8;
    logic [27:0] by_4;
    logic [25:0] by_2;
    shifted = {{15{value[48]}}, value, 24'd0};
    by_32 = shift[5] ? shifted[87:32] : shifted[55:0];
    by_16 = shift[4] ? by_32[55:16] : by_32[39:0];
    by_8 = shift[3] ? by_16[39:8] : by_16[31:0];
    by_4 = shift[2] ? by_8[31:4] : by_8[27:0];
    by_2 = shift[1] ? by_4[27:2] : by_4[25:0];
    return shift[0] ? by_2[25:1] : by_2[24:0];
  endfunction

  function automatic logic signed [23:0] round_row(input logic signed [24:0] top);
    if (top == 25'sh0ff_ffff) return 24'sh7f_ffff;
    return top[24:1] + 24'(top[0]);
  endfunction

  function automatic logic [4:0] length24(input logic signed [23:0] value);
    logic [22:0] magnitude_bits;
    logic [4:0]  length;
    magnitude_bits = value[22:0] ^ {23{value[23]}};
    length = '0;
    for (int b = 0; b < 23; b++)
      if (magnitude_bits[b]) length = 5'(b + 1);
    return length;
  endfunction

  // Row pass, one part per cycle, which keeps the row-block mantissas for the frame. In a
  // frame the same shifter and rounding take the real parts of the weights. The store is
  // addressed with the pass's next step, so that its output register keeps the one-cycle read
  // of the pass.
  logic       pass_active, pass_pending, pass_start;
  logic [2:0] pass_bi, pass_pending_bi;
  logic [5:0] pass_step;

  assign pass_start = !pass_active && pass_pending && !block_end;
  assign store_read = !rst && (pass_active ? pass_step != 6'd63 : pass_start);
  assign read_addr  = {pass_active ? pass_bi : pass_pending_bi, pass_active ? pass_step + 6'd1 : 6'd0};

  logic               r1_valid, d_valid, r2_valid, r3_valid;
  logic [2:0]         r1_bi, d_bi, r2_bi, r3_bi;
  logic [5:0]         r1_step, d_step, r2_step, r3_step;
  logic signed [48:0] d_data;
  logic [5:0]         d_shift;
  logic signed [9:0]  d_base, r2_base, r3_base;
  logic signed [24:0] r2_value;
  logic signed [23:0] r3_value, r3_re;
  logic [4:0]         r3_length, re_length;
  logic               re_live;

  // row-block mantissas and their lengths, address {bi, r, l}
  logic [7:0]  weight_addr;

  // quantizer distance, ready with weight_q
  logic signed [9:0]  quant_distance;
  logic [5:0]         quant_rs;

  // the real part is shifted by d + 8, the step 63 taking every d from 56 on
  assign quant_rs = quant_distance[9:6] != '0 || quant_distance[5:3] == 3'd7 ? 6'd63
                    : {increment(quant_distance[5:3]), quant_distance[2:0]};

  always_ff @(posedge clk) begin
    r1_valid <= pass_active && !rst;
    r1_bi    <= pass_bi;
    r1_step  <= pass_step;

    // the block RAM output is registered once before the shift
    d_valid <= r1_valid && !rst;
    d_bi    <= r1_bi;
    d_step  <= r1_step;
    d_data  <= frame_mode ? 49'($signed(weight_q[23:0])) : read_q;
    d_shift <= frame_mode ? quant_rs : info_picked[15:10];
    d_base  <= info_picked[9:0];

    r2_valid <= d_valid && !rst;
    r2_bi    <= d_bi;
    r2_step  <= d_step;
    r2_base  <= d_base;
    r2_value <= window(d_data, d_shift);

    r3_valid <= r2_valid && !rst;
    r3_bi    <= r2_bi;
    r3_step  <= r2_step;
    r3_base  <= r2_base;
    r3_value <= round_row(r2_value);
  end

  assign r3_length = length24(r3_value);

  always_ff @(posedge clk)
    if (r3_valid && !r3_step[0]) begin
      r3_re     <= r3_value;
      re_length <= r3_length;
      re_live   <= r3_value != '0;
    end

  // The store is written only in the row passes and read only in the frame, a step ahead of
  // the frame word, so that weight_q follows its step by one cycle.
  ram_sdp #(.WIDTH(58), .DEPTH(256)) u_weight_store (
    .clk,
    .write_enable  (r3_valid && r3_step[0]),
    .write_address ({r3_bi, r3_step[5:1]}),
    .write_data    ({r3_length, re_length, r3_value, r3_re}),
    .read_enable   (frame_mode),
    .read_address  (weight_addr),
    .output_enable (1'b1),
    .read_data     (weight_q)
  );

  // Layer statistics. The weights of a row block come in layer order and the frame is written
  // layer by layer, so the layers rotate by one after each weight of a row pass and after every
  // 32 weights of a frame, and the current layer is always at place 0. A row pass has 32
  // weights, so the layers are in order again at its end.
  logic [7:0]        layer_live, layer_high, layer_low;
  logic signed [7:0] layer_exp [8];
  logic              layer_turn;
  logic signed [9:0] base_q;

  logic              r4_valid, r4_live;
  logic [4:0]        r4_width;
  logic signed [9:0] r4_candidate;

  assign info_picked = row_info[info_pick];
  assign r4_candidate = base_q + $signed({5'd0, r4_width});

  always_ff @(posedge clk) begin
    base_q   <= r3_base;
    r4_valid <= r3_valid && r3_step[0] && !rst;
    r4_live  <= re_live || r3_value != '0;
    r4_width <= above(10'(r3_length), 10'(re_length)) ? r3_length : re_length;
  end

  // Each weight's exponent is limited before the maximum is taken, which gives the same layer
  // exponent since the limit is monotonic. A layer overflows when any weight is above the range
  // or every weight below it.
  logic              r5_valid, r5_live, r5_high, r5_low;
  logic signed [7:0] r5_exp;

  assign layer_turn = r5_valid || (frame_issue && !frame_word[8] && frame_word[4:0] == 5'd31);

  always_ff @(posedge clk) begin
    r5_valid <= r4_valid && !rst;
    r5_live  <= r4_live;
    r5_high  <= above_signed(r4_candidate, 10'sd127);
    r5_low   <= above_signed(-10'sd127, r4_candidate);
    r5_exp   <= above_signed(r4_candidate, 10'sd127) ? 8'sd127
              : above_signed(-10'sd127, r4_candidate) ? -8'sd127 : r4_candidate[7:0];
  end

  always_ff @(posedge clk) begin
    if (layer_turn) begin
      for (int l = 0; l < 7; l++) layer_exp[l] <= layer_exp[l + 1];
      layer_live <= {layer_live[0] || r5_live, layer_live[7:1]};
      layer_high <= {layer_high[0] || (r5_live && r5_high), layer_high[7:1]};
      layer_low  <= {layer_low[0] && !(r5_live && !r5_low), layer_low[7:1]};
      layer_exp[7] <= r5_live && above_signed(10'(r5_exp), 10'(layer_exp[0])) ? r5_exp : layer_exp[0];
    end
    if (state == IDLE) begin
      layer_live <= '0;
      layer_high <= '0;
      layer_low <= '1;
      for (int l = 0; l < 8; l++) layer_exp[l] <= EZ;
    end

    if (block_end) begin
      pass_pending <= 1'b1;
      pass_pending_bi <= block_end_bi;
    end
    if (pass_active) begin
      pass_step <= pass_step + 6'd1;
      if (pass_step == 6'd63) pass_active <= 1'b0;
    end else if (pass_start) begin
      pass_active <= 1'b1;
      pass_pending <= 1'b0;
      pass_bi <= pass_pending_bi;
      pass_step <= '0;
    end
    if (rst) begin
      pass_active <= 1'b0;
      pass_pending <= 1'b0;
    end
  end

  // layer overflow, gathered in LAYERS
  logic overflow;

  // Frame steps: 507 to 511 the header, 0 to 255 the weights, 258 the CRC after two idle steps
  // that let the CRC take in the last weight.
  logic [8:0] frame_word_next;

  assign frame_issue = frame_mode && frame_word != 9'd259;
  assign frame_word_next = state != FRAME || rst ? 9'd507 : frame_issue ? frame_word + 9'd1 : frame_word;
  assign weight_addr = {frame_word_next[4:0], frame_word_next[7:5]};
  assign info_pick = frame_mode ? frame_word[4:2] : r1_bi;

  // Quantizer: the weight is round_shift(wm, s) limited to 16 bits, with d = s + 15 and the
  // window of 17 bits that holds the result and its rounding bit. The real part takes the row
  // pass's shifter as {wm, 24 zeros} >> (d + 8) and the imaginary part the alignment shifter as
  // wm << 16 >> d. A part whose length exceeds d saturates.
  logic [4:0]        word_valid;
  logic [2:0]        word_kind [1:5];
  logic [4:3]        limit_re, limit_im, zero_re, zero_im;
  logic [4:2]        negative_re, negative_im;
  logic [4:0]        length_re, length_im;
  logic signed [9:0] distance_q;
  logic [16:0]       round_im;
  logic [15:0]       weight_re, weight_im;

  // a rounded 2**15 saturates as well
  function automatic logic [15:0] saturate(input logic [16:0] rounded, input logic limit, input logic negative);
    logic high, low;
    high = !rounded[16] && rounded[15];
    low = limit && negative;
    return limit || high ? {low, {15{!low}}} : rounded[15:0];
  endfunction

  function automatic logic over(input logic [4:0] length, input logic signed [9:0] distance);
    return distance[9] || above(10'(length), distance);
  endfunction

  always_ff @(posedge clk) begin
    word_valid[0] <= frame_issue && frame_word != 9'd256 && frame_word != 9'd257 && !rst;
    // the kind of word is the step's low bits for the header and CRC steps and zero for a weight
    word_kind[1]  <= frame_word[8] ? frame_word[2:0] : 3'd0;
    for (int s = 1; s < 5; s++) word_valid[s] <= word_valid[s - 1] && !rst;
    for (int s = 2; s <= 5; s++) word_kind[s] <= word_kind[s - 1];

    quant_distance <= 10'(layer_exp[0]) - $signed(info_picked[9:0]);

    // weight_q and quant_distance are ready here
    quant_shift <= quant_distance[9] ? 6'd0 : above(quant_distance, 10'd45) ? 6'd45 : quant_distance[5:0];
    // the lengths are registered first, because the block RAM output is late
    length_re      <= weight_q[52:48];
    length_im      <= weight_q[57:53];
    distance_q     <= quant_distance;
    negative_re[2] <= weight_q[23];
    negative_im[2] <= weight_q[47];
    limit_re[3]    <= over(length_re, distance_q);
    limit_im[3]    <= over(length_im, distance_q);
    zero_re[3]     <= length_re == '0 && !negative_re[2];
    zero_im[3]     <= length_im == '0 && !negative_im[2];
    limit_re[4]    <= limit_re[3];
    limit_im[4]    <= limit_im[3];
    zero_re[4]     <= zero_re[3];
    zero_im[4]     <= zero_im[3];
    negative_re[4:3] <= negative_re[3:2];
    negative_im[4:3] <= negative_im[3:2];

    round_im <= acc_sum[17:1];

    weight_re <= word_kind[4] != '0 || zero_re[4] ? '0 : saturate(r3_value[16:0], limit_re[4], negative_re[4]);
    weight_im <= word_kind[4] != '0 || zero_im[4] ? '0 : saturate(round_im, limit_im[4], negative_im[4]);
  end

  // frame words
  logic [31:0] frame_data;
  logic        frame_data_valid, frame_data_crc;
  logic [31:0] crc;

  function automatic logic [31:0] crc_next(input logic [31:0] value, input logic [31:0] data);
    logic [31:0] c;
    c = value ^ data;
    for (int b = 0; b < 32; b++)
      c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : c >> 1;
    return c;
  endfunction

  // header and CRC words, each zero outside its own cycle
  logic [31:0] show_h0, show_seq, show_h2, show_h3, show_reg, show_crc;

  always_ff @(posedge clk) begin
    show_h0  <= word_kind[4] == 3'd3 ? {8'h02, CARRIER, flags | (overflow ? 16'h0002 : 16'h0000)} : '0;
    show_seq <= word_kind[4] == 3'd4 ? seq : '0;
    show_h2  <= word_kind[4] == 3'd5 ? {layer_exp[3], layer_exp[2], layer_exp[1], layer_exp[0]} : '0;
    show_h3  <= word_kind[4] == 3'd6 ? {layer_exp[7], layer_exp[6], layer_exp[5], layer_exp[4]} : '0;
    show_reg <= word_kind[4] == 3'd7 ? regularization : '0;
    show_crc <= word_kind[4] == 3'd2 ? ~crc : '0;

    frame_data       <= show_h0 | show_seq | show_h2 | show_h3 | show_reg | show_crc | {weight_im, weight_re};
    frame_data_valid <= word_valid[4] && !rst;
    frame_data_crc   <= word_kind[5] == 3'd2;

    if (frame_data_valid && !frame_data_crc) crc <= crc_next(crc, frame_data);
    if (state != FRAME || rst) crc <= 32'hFFFF_FFFF;
  end

  // Output queue: a whole frame fits, so words are written without waiting and leave as the
  // transmit FIFO takes them. A word is fetched into the block RAM's read stage and then moved
  // to its output register, which drives the FIFO and holds the word until it is taken.
  logic [8:0]  queue_head, queue_tail;
  logic        queue_read, queue_move, fetched, fetched_last;
  logic        out_valid, out_last, out_taken;

  assign txf_valid  = frame_mode && out_valid;
  assign txf_last   = out_last;
  assign out_taken  = out_valid && txf_ready;
  assign queue_move = !out_valid || out_taken;
  assign queue_read = queue_head != queue_tail && (!fetched || queue_move);

  ram_sdp #(.WIDTH(32), .DEPTH(512)) u_queue (
    .clk,
    .write_enable  (frame_data_valid),
    .write_address (queue_tail),
    .write_data    (frame_data),
    .read_enable   (queue_read),
    .read_address  (queue_head),
    .output_enable (queue_move),
    .read_data     (txf_data)
  );

  always_ff @(posedge clk) begin
    if (frame_data_valid) queue_tail <= queue_tail + 9'd1;
    if (queue_read) begin
      queue_head <= queue_head + 9'd1;
      // the last word is the one at address 261
      fetched_last <= queue_head == 9'd261;
    end
    if (queue_read) fetched <= 1'b1;
    else if (queue_move) fetched <= 1'b0;
    if (queue_move) begin
      out_valid <= fetched;
      out_last <= fetched_last;
    end
    frame_word <= frame_word_next;

    if (state != FRAME || rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      fetched <= 1'b0;
      fetched_last <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end
  end

  // control
  assign inv_done_ready = state == IDLE;
  // the last copy read is issued at the end of COMPUTE and returns two cycles later
  assign wp_busy = state == LOAD || state == COMPUTE || (state == FINISH && count[11:2] == '0 && count[1:0] != 2'd3);

  always_ff @(posedge clk) begin
    est_free_valid <= 1'b0;

    // two more cycles bring in the last reads
    if (loading) begin
      load_count <= load_count + 9'd1;
      if (load_count == 9'd257) begin
        loading <= 1'b0;
        est_free_valid <= 1'b1;
        est_free_slot <= est_slot;
      end
    end

    case (state)
      IDLE: begin
        count <= '0;
        if (inv_done_valid) begin
          seq <= inv_done_seq;
          regularization <= inv_done_reg;
          flags <= inv_done_flags;
          est_slot <= inv_done_est_slot;
          load_count <= '0;
          loading <= 1'b1;
          state <= LOAD;
        end
      end

      // the exponents are all read and layers 0 and 1 are ahead of the products
      LOAD: begin
        if (load_count == 9'd64) state <= COMPUTE;
      end

      COMPUTE: begin
        count <= count + 12'd1;
        if (count == 12'hfff) state <= FINISH;
      end

      FINISH: begin
        count <= count + 12'd1;
        if (count[11:5] != '0 && !pass_active && !pass_pending && !r1_valid && !d_valid && !r2_valid && !r3_valid
            && !r4_valid && !r5_valid)
          state <= LAYERS;
      end

      LAYERS: begin
        overflow <= (layer_high | (layer_low & layer_live)) != '0;
        state <= SPACE;
      end

      SPACE: if (txf_space) state <= FRAME;

      FRAME: if (txf_valid && txf_ready && txf_last) state <= IDLE;

      default: state <= IDLE;
    endcase

    if (rst) begin
      state <= IDLE;
      count <= '0;
      loading <= 1'b0;
    end
  end

endmodule
