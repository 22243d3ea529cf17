module leaf (
  input  logic        clk,
  input  logic        rst,

  input  logic        piv_valid,
  input  logic [3:0]  piv_index,
  input  logic [17:0] piv_re,
  input  logic [17:0] piv_im,
  input  logic [9:0]  piv_exp,
  input  logic        piv_last,

  output logic        inv_valid,
  output logic [3:0]  inv_index,
  output logic [34:0] inv_re,
  output logic [34:0] inv_im,
  output logic [9:0]  inv_exp,
  output logic        inv_flag,
  output logic        inv_last
);

  localparam logic signed [11:0] EZL = -12'sd2048;

  typedef enum logic [1:0] {ROW, COL, SCHUR, OUT} kind_t;

  typedef enum logic [2:0] {IDLE, LOAD, RUN, DRAIN, OUTPUT} state_t;

  typedef enum logic [2:0] {P_IDLE, P_INJECT, P_NORM, P_SEED, P_REQUEST, P_WAIT, P_WRITE} pivot_state_t;

  // leaf number
  typedef struct packed {
    logic               zero;
    logic signed [11:0] e;
    logic signed [34:0] b;
    logic signed [34:0] a;
  } number_t;

  // seed table, T[i] = floor(2**17 / (1 + (2i + 1) / 1024) + 1/2) in integers
  function automatic logic [17*512-1:0] seed_image();
    logic [17*512-1:0] image;
    longint            d;
    for (int i = 0; i < 512; i++) begin
      d = 1025 + 2 * i;
      image[17 * i +: 17] = 17'(((64'sd1 <<< 28) + d) / (2 * d));
    end
    return image;
  endfunction

  localparam logic [17*512-1:0] SEEDS = seed_image();

  // The element store has one read port, shared by the row and column ops, the stored term of
  // the Schur update and the output, and the loaded elements. A read shows two cycles after its
  // address, and the port is enabled only for a read whose data is used, because a waiting op
  // points at the element that is about to be written.
  number_t    read_data, stored;
  logic [3:0] read_addr;
  logic       read_enable;
  logic       write_enable;
  logic [3:0] write_addr;
  number_t    write_data;

  ram_sdp #(.WIDTH($bits(number_t)), .DEPTH(16)) u_store (
    .clk,
    .write_enable, .write_address(write_addr), .write_data,
    .read_enable, .read_address(read_addr), .output_enable(1'b1), .read_data
  );

  state_t       state;
  pivot_state_t pivot_state;
  logic         busy;
  logic [1:0]   k, pk;
  logic [3:0]   pivot_dest;
  logic         level_active, r_ready, pivot_armed, clamp_flag;
  logic [15:0]  pending;
  logic signed [9:0] block_exp;
  logic signed [11:0] out_max;
  logic signed [12:0] out_eq;

  // ops of a level
  kind_t      op_kind;
  logic [1:0] op_row, op_col, op_step, op_index, part;
  logic [3:0] op_dest;
  logic [1:0] op_parts;
  logic       op_end;

  assign op_dest = {op_row, op_col};
  assign op_parts = op_kind == SCHUR ? 2'd3 : 2'd1;
  assign op_end = op_kind == SCHUR && part == 2'd3 && op_step == 2'd2 && op_index == 2'd2;

  // Loading stores the input as it comes, then every element but the first pivot is
  // normalized by the shared normalizer while the first reciprocal is formed. The pivot
  // itself is normalized from the raw value, which gives the same result.
  logic               load_valid;
  logic [3:0]         load_index;
  logic signed [17:0] load_re, load_im;
  logic               normalize_active, normalize_go, inject_first, inject_second;
  logic [3:0]         inject_dest, inject_wait_dest;
  logic [3:0]         side_addr;
  logic               pivot_start, pivot_go, pivot_first, pivot_second;
  logic signed [34:0] pivot_value;
  logic signed [11:0] pivot_exp;

  always_ff @(posedge clk) begin
    load_valid <= piv_valid && (state == IDLE || state == LOAD) && !rst;
    load_index <= piv_index;
    load_re    <= piv_re;
    load_im    <= piv_im;
    if (piv_valid && (state == IDLE || state == LOAD)) block_exp <= piv_exp;
  end

  // reciprocal
  logic [33:0]        pm;
  logic signed [11:0] pe;
  logic signed [34:0] x1;
  logic [1:0]         recip_step;
  logic               seed_wait;
  logic signed [34:0] r_m;
  logic signed [11:0] r_e;
  logic [16:0]        seed_q;

  // Schur panel operands, one part per entry at {index, part}
  logic [12:0]        row_head [4];
  logic [12:0]        col_head [4];
  logic [3:0] row_ready;

  // multipliers: a 35x35 product from four 18x18 products
  logic               m0_valid, m0_recip, m0_first, m0_last, m0_im, m0_neg;
  logic               m1_valid, m1_recip, m1_first, m1_last, m1_im, m1_neg;
  logic signed [35:0] m1_hh, m1_hl, m1_lh;
  // the low product is below 2**34
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0]        m1_ll;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               m2_valid, m2_recip, m2_first, m2_last, m2_im, m2_neg;
  logic signed [35:0] m2_hh;
  logic [33:0]        m2_ll;
  logic signed [36:0] m2_mid;
  logic               m3_valid, m3_recip, m3_first, m3_last, m3_im, m3_neg;
  logic signed [69:0] m3_p;

  // op details travel beside the products
  logic [3:0]         m_dest [4];
  kind_t              m_kind [4];
  logic signed [12:0] m_eq [4];
  logic               m_zero [4];
  logic               m_final [4];

  // Ops are issued two cycles ahead of the multipliers, while the row and column ops read their
  // element and the Schur ops their panel parts. The reciprocal goes straight to the
  // multipliers and keeps its second operand in r_m, which the panel ops of a level have used
  // up by then.
  logic recip_issue, recip_ahead, op_issue, op_read, issue_stall;
  logic stored_read, inject_wait;

  // A reciprocal step takes the multipliers from the operand stage, so no op may be issued two
  // cycles before it. The pivot state machine sees that cycle coming from the product in m2.
  assign recip_issue = pivot_state == P_REQUEST;
  assign recip_ahead = (pivot_state == P_SEED && !seed_wait)
                       || (pivot_state == P_WAIT && m2_valid && m2_recip && recip_step != 2'd3);
  assign issue_stall = (part == 2'd0 && pending[op_dest])
                       || (op_kind == SCHUR && !row_ready[op_col])
                       || (op_kind != SCHUR && (stored_read || inject_wait));
  assign op_issue = state == RUN && level_active && !normalize_active && !recip_ahead && !issue_stall;
  assign op_read = op_issue && op_kind != SCHUR;

  logic               fetch_valid, fetch_first, fetch_last, fetch_im, fetch_neg, fetch_final;
  logic [1:0]         fetch_row, fetch_col, fetch_part;
  kind_t              fetch_kind;

  always_ff @(posedge clk) begin
    fetch_valid <= (op_issue || state == OUTPUT) && !rst;
    fetch_first <= op_kind == SCHUR ? !part[0] : 1'b1;
    fetch_last  <= part == op_parts;
    fetch_im    <= op_kind == SCHUR ? part[1] : part[0];
    fetch_neg   <= op_kind == COL || (op_kind == SCHUR && part != 2'd1);
    fetch_final <= k == 2'd3;
    fetch_row   <= op_row;
    fetch_col   <= op_col;
    fetch_part  <= part;
    fetch_kind  <= op_kind;
  end

  logic               operand_valid, operand_first, operand_last, operand_im, operand_neg, operand_final;
  logic [1:0]         operand_row, operand_col, operand_part;
  kind_t              operand_kind;

  always_ff @(posedge clk) begin
    operand_valid <= fetch_valid && !rst;
    operand_first <= fetch_first;
    operand_last  <= fetch_last;
    operand_im    <= fetch_im;
    operand_neg   <= fetch_neg;
    operand_final <= fetch_final;
    operand_row   <= fetch_row;
    operand_col   <= fetch_col;
    operand_part  <= fetch_part;
    operand_kind  <= fetch_kind;
  end

  // the stored term is addressed while the last part of a Schur update or an output is in m0
  assign stored_read = m0_valid && !m0_recip && m0_last && m_kind[0][1];

  // panel parts, read at issue
  logic signed [34:0] x_part, y_part, read_part;
  logic               x_zero, y_zero;
  logic signed [11:0] x_exp, y_exp;
  logic               panel_read, col_part_write;

  assign panel_read = op_issue && op_kind == SCHUR;
  assign col_part_write = operand_valid && operand_kind == COL;

  ram_sdp #(.WIDTH(35), .DEPTH(8)) u_col_parts (
    .clk,
    .write_enable(col_part_write), .write_address({operand_row, operand_part[0]}),
    .write_data(read_part),
    .read_enable(panel_read), .read_address({op_row, part[0]}), .output_enable(1'b1),
    .read_data(x_part)
  );

  assign {x_zero, x_exp} = col_head[operand_row];
  assign {y_zero, y_exp} = row_head[operand_col];
  assign read_part = inject_second || (!inject_first && operand_part[0]) ? read_data.b : read_data.a;

  logic               mul_valid;
  logic signed [34:0] mul_a, mul_b;
  logic               mul_neg;
  logic signed [12:0] mul_eq;
  logic               mul_zero;

  always_comb begin
    mul_valid = recip_issue || operand_valid;
    mul_neg = recip_issue ? !recip_step[0] : operand_neg;
    mul_eq = operand_kind == SCHUR ? 13'(x_exp) + 13'(y_exp)
             : operand_kind == OUT ? out_eq : 13'(read_data.e) + 13'(r_e);
    mul_zero = operand_kind == SCHUR ? x_zero || y_zero : read_data.zero;
    if (recip_issue) begin
      mul_a = x1;
      mul_b = r_m;
    end else if (operand_kind == SCHUR) begin
      mul_a = x_part;
      mul_b = y_part;
    end else begin
      mul_a = read_part;
      mul_b = r_m;
    end
  end

  // the operands and products are held in the registers of the multiplier blocks
  logic signed [17:0] a_hi, b_hi, a_lo, b_lo;
  assign a_hi = mul_a[34:17];
  assign b_hi = mul_b[34:17];
  assign a_lo = {1'b0, mul_a[16:0]};
  assign b_lo = {1'b0, mul_b[16:0]};

  mult18 u_hh (.clk, .enable(1'b1), .a(a_hi), .b(b_hi), .product(m1_hh));
  mult18 u_hl (.clk, .enable(1'b1), .a(a_hi), .b(b_lo), .product(m1_hl));
  mult18 u_lh (.clk, .enable(1'b1), .a(a_lo), .b(b_hi), .product(m1_lh));
  mult18 u_ll (.clk, .enable(1'b1), .a(a_lo), .b(b_lo), .product(m1_ll));

  always_ff @(posedge clk) begin
    m0_valid <= mul_valid && !rst;
    m0_recip <= recip_issue;
    m0_first <= operand_first;
    m0_last  <= operand_last;
    m0_im    <= operand_im;
    m0_neg   <= mul_neg;
    m_dest[0]  <= {operand_row, operand_col};
    m_kind[0]  <= operand_kind;
    m_eq[0]    <= mul_eq;
    m_zero[0]  <= mul_zero;
    m_final[0] <= operand_final;

    m1_valid <= m0_valid && !rst;
    {m1_recip, m1_first, m1_last, m1_im, m1_neg} <= {m0_recip, m0_first, m0_last, m0_im, m0_neg};

    m2_valid <= m1_valid && !rst;
    {m2_recip, m2_first, m2_last, m2_im, m2_neg} <= {m1_recip, m1_first, m1_last, m1_im, m1_neg};
    m2_hh  <= m1_hh;
    m2_ll  <= m1_ll[33:0];
    m2_mid <= 37'(m1_hl) + 37'(m1_lh);

    m3_valid <= m2_valid && !rst;
    {m3_recip, m3_first, m3_last, m3_im, m3_neg} <= {m2_recip, m2_first, m2_last, m2_im, m2_neg};
    m3_p <= 70'({m2_hh, m2_ll}) + (70'(m2_mid) <<< 17);

    for (int s = 1; s < 4; s++) begin
      m_dest[s]  <= m_dest[s - 1];
      m_kind[s]  <= m_kind[s - 1];
      m_eq[s]    <= m_eq[s - 1];
      m_zero[s]  <= m_zero[s - 1];
      m_final[s] <= m_final[s - 1];
    end
  end

  // complex accumulation of the element products
  logic signed [70:0] acc, term;
  logic signed [46:0] acc_first;
  logic               acc_done;
  logic signed [34:0] acc_z_a, acc_z_b;
  logic [3:0]         acc_dest;
  kind_t              acc_kind;
  logic               acc_final, acc_q_big;
  logic [5:0]         acc_shift;
  logic signed [13:0] acc_ex;

  // a negative term is added as its complement with the carry in at the bottom, one adder
  logic signed [70:0] base;
  // bit 0 of the sum only carries the increment
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [71:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign term = m3_neg ? ~71'(m3_p) : 71'(m3_p);
  // the reciprocal steps subtract from a power of two, or take the product alone
  assign base = m3_recip ? {3'd0, recip_step == 2'd2, 31'd0, recip_step == 2'd0, 35'd0}
                : m3_first ? '0 : acc;
  assign sum = {base, 1'b1} + {term, m3_neg};

  // the stored term leaves the output register in m2 and is held for m3
  always_ff @(posedge clk)
    stored <= read_data;

  always_ff @(posedge clk) begin
    acc_done <= m3_valid && !m3_recip && m3_last && !rst;
    if (m3_valid && !m3_recip) begin
      acc <= sum[71:1];
      if (!m3_im) acc_first <= sum[71:25];
      if (!m3_im && m_kind[3] == OUT) acc_first <= '0;
    end
  end

  // Combine, one part per cycle: the larger term passes, the smaller is shifted down to it.
  // The output passes as a Schur update with no product, shifted down to the largest exponent,
  // so its gap is never negative.
  logic signed [13:0] distance;
  logic               z_live, q_live, product_top;
  logic [5:0]         pair_shift;
  logic               pair_q_big;
  logic signed [13:0] pair_ex;

  assign distance = 14'(m_eq[3]) - 14'(stored.e) + 14'sd36;
  assign z_live = m_kind[3][1] && !stored.zero;
  assign q_live = !m_zero[3];
  assign product_top = !z_live || m_kind[3] == OUT || (q_live && distance >= 0);

  // A shift of 48 or more leaves only the sign, so the shift is held at 63 beyond that. The
  // shift only matters when both terms are live, and then the distance has the sign its
  // branch expects. Exponents enter the normalizer less 34, so it only adds the bit length.
  always_comb begin
    pair_q_big = 1'b1;
    pair_shift = '0;
    pair_ex = 14'(m_eq[3]) - 14'sd10;
    if (m_kind[3][1]) begin
      if (product_top) begin
        pair_shift = distance[13:6] != '0 ? 6'd63 : distance[5:0];
      end else begin
        pair_q_big = 1'b0;
        pair_shift = distance[13:6] != '1 || distance[5:0] == '0 ? 6'd63 : -distance[5:0];
        pair_ex = 14'(stored.e) - 14'sd46;
      end
    end
  end

  // the details of an element are taken with its last part and held for both parts
  always_ff @(posedge clk)
    if (m3_valid && !m3_recip && m3_last) begin
      acc_dest  <= m_dest[3];
      acc_kind  <= m_kind[3];
      acc_final <= m_final[3];
      acc_q_big <= pair_q_big;
      acc_shift <= pair_shift;
      acc_ex    <= pair_ex;
      // only a Schur update and the output take the stored term
      acc_z_a    <= stored.a;
      acc_z_b    <= stored.b;
      if (!m_kind[3][1]) begin
        acc_z_a <= '0;
        acc_z_b <= '0;
      end
    end

  // the second part of an element follows the first on the next cycle
  logic               second;
  logic signed [46:0] second_q;

  // part selection into the combine
  logic               cin_valid, cin_first, cin_output, cin_final;
  logic signed [47:0] cin_q;
  logic signed [34:0] cin_z;
  logic               cin_q_big;
  logic [5:0]         cin_shift;
  logic signed [13:0] cin_ex;
  logic [3:0]         cin_dest;
  kind_t              cin_kind;

  assign cin_valid = acc_done || second;
  assign cin_first = !second;
  assign cin_final = acc_final;
  assign cin_q = second ? 48'(second_q) : 48'(acc_first);
  assign cin_z = second ? acc_z_b : acc_z_a;
  assign cin_q_big = acc_q_big;
  assign cin_shift = acc_shift;
  assign cin_ex = acc_ex;
  assign cin_dest = acc_dest;
  assign cin_kind = acc_kind;
  assign cin_output = acc_kind == OUT;

  always_ff @(posedge clk) begin
    second        <= acc_done && !rst;
    second_q      <= acc[70:24];
    if (acc_kind == OUT) second_q <= '0;
  end

  logic signed [47:0] q_term, z_term;

  // products enter at 2**24 of their exponent, the stored term at 2**12 of its own
  assign q_term = cin_q;
  assign z_term = 48'($signed({cin_z, 12'd0}));

  logic               c1_valid, c1_first, c1_output, c1_final;
  logic signed [47:0] c1_big, c1_small;
  logic signed [13:0] c1_ex;
  logic [3:0]         c1_dest;
  kind_t              c1_kind;

  always_ff @(posedge clk) begin
    c1_valid  <= cin_valid && !rst;
    c1_first  <= cin_first;
    c1_output <= cin_output;
    c1_final  <= cin_final;
    c1_big    <= cin_q_big ? q_term : z_term;
    c1_small  <= (cin_q_big ? z_term : q_term) >>> cin_shift;
    c1_ex     <= cin_ex;
    c1_dest   <= cin_dest;
    c1_kind   <= cin_kind;
  end

  logic               c2_valid, c2_first, c2_output, c2_final;
  logic signed [47:0] c2_sum;
  logic signed [13:0] c2_ex;
  logic [3:0]         c2_dest;
  kind_t              c2_kind;

  always_ff @(posedge clk) begin
    c2_valid  <= c1_valid && !rst;
    c2_first  <= c1_first;
    c2_output <= c1_output;
    c2_final  <= c1_final;
    c2_sum    <= c1_big + c1_small;
    c2_ex     <= c1_ex;
    c2_dest   <= c1_dest;
    c2_kind   <= c1_kind;
  end

  // normalize to 35 bits, one part per cycle, shared by ops, loads, pivot and output
  logic               n_in_valid, n_in_first, n_in_pivot, n_in_output, n_in_final;
  logic signed [47:0] n_in_value;
  logic signed [13:0] n_in_ex;
  logic [3:0]         n_in_dest;
  kind_t              n_in_kind;

  // Every entry is a pair of parts on consecutive cycles. The pivot enters from its own
  // register as its real part and a zero, in the two cycles after pivot_go, which waits for a
  // gap of two cycles in the ops. The loaded elements follow the first pivot while no op runs,
  // each read from the store two cycles before it enters. The read port rests in the cycle
  // after each read, so the output register holds the element for both parts.
  logic               n0_valid, n0_first;
  assign pivot_go = (pivot_start || pivot_state == P_INJECT) && !c1_valid && !cin_valid;
  assign normalize_go = normalize_active && side_addr != '0 && !inject_wait;

  always_comb begin
    n_in_valid = c2_valid;
    n_in_first = c2_first;
    n_in_pivot = 1'b0;
    n_in_output = c2_output;
    n_in_final = c2_final;
    n_in_value = c2_sum;
    n_in_ex = c2_ex;
    n_in_dest = c2_dest;
    n_in_kind = c2_kind;
    if (!c2_valid) begin
      n_in_valid = pivot_first || pivot_second || inject_first || inject_second;
      n_in_first = pivot_first || inject_first;
      n_in_pivot = pivot_first || pivot_second;
      n_in_output = 1'b0;
      n_in_final = 1'b0;
      n_in_value = {pivot_first ? pivot_value : pivot_second ? '0 : read_part, 13'd0};
      n_in_ex = 14'(n_in_pivot ? pivot_exp : read_data.e) - 14'sd47;
      n_in_dest = inject_dest;
      n_in_kind = COL;
    end
  end

  // bit length in two stages, each byte's own length first, then the highest live byte
  function automatic logic [5:0] byte_length(input logic [7:0] value, input int g);
    logic [5:0] length;
    length = '0;
    for (int b = 0; b < 8; b++)
      if (value[b]) length = 6'(8 * g + b + 1);
    return length;
  endfunction

  logic               n0_pivot, n0_output, n0_final;
  logic signed [47:0] n0_value;
  logic [46:0]        n0_bits;
  logic signed [13:0] n0_ex;
  logic [3:0]         n0_dest;
  kind_t              n0_kind;

  always_ff @(posedge clk) begin
    n0_valid  <= n_in_valid && !rst;
    n0_first  <= n_in_first;
    n0_pivot  <= n_in_pivot;
    n0_output <= n_in_output;
    n0_final  <= n_in_final;
    n0_value  <= n_in_value;
    n0_bits   <= n_in_value[46:0] ^ {47{n_in_value[47]}};
    n0_ex     <= n_in_ex;
    n0_dest   <= n_in_dest;
    n0_kind   <= n_in_kind;
  end

  logic               nb_valid, nb_first, nb_pivot, nb_output, nb_final, nb_live;
  logic signed [47:0] nb_value;
  logic [5:0]         nb_length [6];
  logic signed [13:0] nb_ex;
  logic [3:0]         nb_dest;
  kind_t              nb_kind;

  always_ff @(posedge clk) begin
    nb_valid  <= n0_valid && !rst;
    nb_first  <= n0_first;
    nb_pivot  <= n0_pivot;
    nb_output <= n0_output;
    nb_final  <= n0_final;
    nb_live   <= n0_value != '0;
    nb_value  <= n0_value;
    for (int g = 0; g < 6; g++)
      nb_length[g] <= byte_length(g == 5 ? {1'b0, n0_bits[46:40]} : n0_bits[8 * g +: 8], g);
    nb_ex     <= n0_ex;
    nb_dest   <= n0_dest;
    nb_kind   <= n0_kind;
  end

  logic               n1_valid, n1_first, n1_pivot, n1_output, n1_final, n1_live;
  logic signed [47:0] n1_value;
  logic [5:0]         n1_nb, n1_length, n1_pair_nb;
  logic signed [13:0] n1_ex;
  logic [3:0]         n1_dest;
  kind_t              n1_kind;

  always_comb begin
    n1_length = '0;
    for (int g = 0; g < 6; g++)
      if (nb_length[g] != '0) n1_length = nb_length[g];
  end

  always_ff @(posedge clk) begin
    n1_valid  <= nb_valid && !rst;
    n1_first  <= nb_first;
    n1_pivot  <= nb_pivot;
    n1_output <= nb_output;
    n1_final  <= nb_final;
    n1_live   <= nb_live;
    n1_value  <= nb_value;
    n1_nb     <= n1_length;
    n1_pair_nb <= n1_nb > n1_length ? n1_nb : n1_length;
    n1_ex     <= nb_ex;
    n1_dest   <= nb_dest;
    n1_kind   <= nb_kind;
  end

  // The first part of a pair waits a cycle for the length of the second, then both are
  // shifted by the length of the pair, the first when the second comes and the second after.
  logic               hold_valid, hold_live, hold_pivot;
  logic signed [47:0] hold_value;
  logic [5:0]         pair_nb;
  logic               pair_live, hold_output, hold_final;
  logic signed [13:0] hold_ex;
  logic [3:0]         hold_dest;
  kind_t              hold_kind;

  logic               s_valid, s_live;
  logic [5:0]         s_nb;

  assign s_valid = (n1_valid && !n1_first) || hold_valid;
  assign s_nb = hold_valid ? pair_nb : n1_pair_nb;
  assign s_live = hold_valid ? pair_live : hold_live || n1_live;

  logic               n2_valid, n2_first, n2_last, n2_pivot, n2_output, n2_final, n2_zero;
  logic signed [35:0] n2_value;
  logic signed [11:0] n2_ex;
  logic [3:0]         n2_dest;
  kind_t              n2_kind;

  always_ff @(posedge clk) begin
    if (n1_valid && n1_first) begin
      hold_value  <= n1_value;
      hold_live   <= n1_live;
      hold_pivot  <= n1_pivot;
      hold_output <= n1_output;
      hold_final  <= n1_final;
      hold_ex     <= n1_ex;
      hold_dest   <= n1_dest;
      hold_kind   <= n1_kind;
    end else if (n1_valid) begin
      hold_value <= n1_value;
      pair_nb    <= s_nb;
      pair_live  <= s_live;
    end
    hold_valid <= n1_valid && !n1_first && !rst;

    n2_valid  <= s_valid && !rst;
    n2_first  <= !hold_valid;
    n2_last   <= hold_valid;
    n2_pivot  <= hold_pivot;
    n2_output <= hold_output;
    n2_final  <= hold_final;
    n2_zero   <= !s_live;
    // the output is round_shift(a, ep - e), here from a << 12 shifted down and one back up
    n2_value  <= 36'((hold_value <<< (hold_output ? 6'd1 : 6'd47 - s_nb)) >>> 12);
    n2_ex     <= 12'(hold_ex + 14'(s_nb));
    n2_dest   <= hold_dest;
    n2_kind   <= hold_kind;
  end

  // Round at bit 13, where only the largest positive value can round past the top. The bits
  // below 12 cannot reach the result and are not kept. A zero result needs no clearing, since
  // its value is zero.
  logic signed [34:0] rounded;
  logic               round_over;

  assign rounded = n2_value[35:1] + 35'(n2_value[0]);
  assign round_over = n2_value == 36'h7_ffff_ffff;

  logic               n3_valid, n3_first, n3_last, n3_pivot, n3_output, n3_final, n3_zero;
  logic signed [34:0] n3_mant;
  logic signed [11:0] n3_e;
  logic [3:0]         n3_dest;
  kind_t              n3_kind;

  always_ff @(posedge clk) begin
    n3_valid  <= n2_valid && !rst;
    n3_first  <= n2_first;
    n3_last   <= n2_last;
    n3_pivot  <= n2_pivot;
    n3_output <= n2_output;
    n3_final  <= n2_final;
    n3_zero   <= n2_zero;
    n3_dest   <= n2_dest;
    n3_kind   <= n2_kind;
    n3_e      <= n2_ex;
    if (n2_zero) n3_e <= EZL;
    n3_mant   <= rounded;
    if (round_over) n3_mant <= 35'sh3_ffff_ffff;
  end

  // write-back of an element once both parts are rounded
  logic signed [34:0] first_mant;
  number_t            result;
  logic               result_valid, r_write;

  always_ff @(posedge clk)
    if (n3_valid && n3_first && !n3_last) first_mant <= n3_mant;

  assign result_valid = n3_valid && n3_last && !n3_first && !n3_output && !n3_pivot;
  assign result.zero = n3_zero;
  assign result.e = n3_e;
  assign result.a = first_mant;
  assign result.b = n3_mant;

  assign r_write = pivot_state == P_WRITE && !result_valid;

  // A row part is written before its row is marked ready, and a Schur op reads it no earlier
  // than the cycle after.
  logic row_part_write;
  assign row_part_write = n3_valid && !n3_output && !n3_pivot && n3_kind == ROW;

  ram_sdp #(.WIDTH(35), .DEPTH(8)) u_row_parts (
    .clk,
    .write_enable(row_part_write), .write_address({n3_dest[1:0], n3_last}), .write_data(n3_mant),
    .read_enable(panel_read), .read_address({op_col, part[0] ^ part[1]}), .output_enable(1'b1),
    .read_data(y_part)
  );

  always_comb begin
    write_enable = load_valid || result_valid || r_write;
    write_addr = n3_dest;
    write_data = result;
    if (load_valid) begin
      write_addr = load_index;
      write_data.zero = 1'b0;
      write_data.e = 12'(block_exp);
      write_data.b = 35'(load_im);
      write_data.a = 35'(load_re);
    end else if (!result_valid) begin
      write_addr = pivot_dest;
      write_data.zero = 1'b0;
      write_data.e = r_e;
      write_data.b = '0;
      write_data.a = r_m;
    end
  end

  always_comb begin
    read_enable = op_read || stored_read || normalize_go;
    read_addr = op_dest;
    if (stored_read) read_addr = m_dest[0];
    else if (normalize_go) read_addr = side_addr;
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && (32'(op_read) + 32'(stored_read) + 32'(normalize_go) > 1 || (inject_wait && read_enable)))
      $fatal(1, "leaf: two reads of the element store meet");

  always @(posedge clk)
    if (!rst && 32'(c2_valid) + 32'(pivot_first || pivot_second) + 32'(inject_first || inject_second) > 1)
      $fatal(1, "leaf: two entries meet at the normalizer");

  always @(posedge clk)
    if (!rst && recip_issue && operand_valid)
      $fatal(1, "leaf: a reciprocal step meets an op at the multipliers");
`endif

  // output, one element every two cycles in index order
  always_ff @(posedge clk) begin
    inv_valid <= n3_valid && n3_output && !n3_first && !rst;
    inv_last  <= n3_valid && n3_output && !n3_first && n3_dest == 4'd15 && !rst;
    inv_index <= n3_dest;
    inv_re    <= first_mant;
    inv_im    <= n3_mant;
    inv_flag  <= clamp_flag;
    inv_exp   <= out_max[11:9] != {3{out_max[11]}} ? {out_max[11], {9{!out_max[11]}}}
                 : out_max[9:0];
  end

  // recip product returns
  logic signed [34:0] x2;

  assign x2 = x1 + 35'(m3_p >>> 34);

  assign busy = load_valid || fetch_valid || operand_valid || inject_wait || inject_first || inject_second
                || pivot_first || pivot_second
                || m0_valid || m1_valid || m2_valid || m3_valid || acc_done || second
                || c1_valid || c2_valid || n0_valid || nb_valid || n1_valid || hold_valid
                || n2_valid || n3_valid;

  // The seed table is addressed with the normalized pivot as it arrives, so that the seed is
  // ready in the second P_SEED cycle.
  logic [8:0] seed_addr;
  assign seed_addr = !n3_zero && !n3_mant[34] ? n3_mant[32:24] : '0;

  ram_sdp #(.WIDTH(17), .DEPTH(512), .INIT(SEEDS)) u_seeds (
    .clk,
    .write_enable(1'b0), .write_address('0), .write_data('0),
    .read_enable(pivot_state == P_NORM && n3_valid && n3_pivot), .read_address(seed_addr),
    .output_enable(1'b1), .read_data(seed_q)
  );

  // The pivot of a level is taken as its element is loaded or written, which saves reading it
  // back from the store.
  always_ff @(posedge clk)
    if (load_valid && load_index == '0) begin
      pivot_value <= 35'(load_re);
      pivot_exp   <= 12'(block_exp);
    end else if (result_valid && n3_dest == {pk, pk}) begin
      pivot_value <= first_mant;
      pivot_exp   <= n3_e;
    end

  // pivot and reciprocal of the next level, overlapping the ops of the current one
  assign pivot_start = pivot_state == P_IDLE && pivot_armed && !pending[{pk, pk}];

  always_ff @(posedge clk) begin
    case (pivot_state)
      P_IDLE:
        if (pivot_start) begin
          pivot_armed <= 1'b0;
          pivot_dest <= {pk, pk};
          if (pivot_go) pivot_state <= P_NORM;
          else pivot_state <= P_INJECT;
        end

      P_INJECT:
        if (pivot_go) pivot_state <= P_NORM;

      P_NORM:
        if (n3_valid && n3_pivot) begin
          // a pivot that is zero or negative is clamped
          if (!n3_zero && !n3_mant[34]) begin
            pm <= n3_mant[33:0];
            pe <= n3_e;
          end else begin
            pm <= 34'sh2_0000_0000;
            pe <= 12'(block_exp) - 12'sd33;
            clamp_flag <= 1'b1;
          end
          seed_wait <= 1'b0;
          recip_step <= '0;
          pivot_state <= P_SEED;
        end

      P_SEED: begin
        seed_wait <= 1'b1;
        if (seed_wait) begin
          x1 <= 35'(seed_q);
          r_m <= 35'(pm[33:16]);
          pivot_state <= P_REQUEST;
        end
      end

      P_REQUEST: pivot_state <= P_WAIT;

      P_WAIT:
        if (m3_valid && m3_recip) begin
          case (recip_step)
            2'd0: r_m <= 35'(sum[71:18]);
            2'd1: begin
              x1 <= sum[35:1];
              r_m <= 35'(pm);
            end
            2'd2: r_m <= 35'(sum[71:34]);
            default: ;
          endcase
          recip_step <= recip_step + 2'd1;
          pivot_state <= P_REQUEST;
          if (recip_step == 2'd3) begin
            pivot_state <= P_WRITE;
            // r_e is -pe - 67, or one less when x2 needs a shift
            r_m <= x2[33] ? x2 : x2 <<< 1;
            r_e <= ~pe - (x2[33] ? 12'sd66 : 12'sd67);
          end
        end

      P_WRITE:
        if (r_write) pivot_state <= P_IDLE;

      default: pivot_state <= P_IDLE;
    endcase

    // The level may start while the last step is in m0, because its first row op takes r_m in
    // the cycle after the step ends. pk then moves on before r is written, so r keeps its own
    // address in pivot_dest.
    if (pivot_state == P_WAIT && m0_valid && m0_recip && recip_step == 2'd3) r_ready <= 1'b1;

    // the pivot of the next level is the first Schur result of this one
    if (op_issue && part == 2'd0 && op_kind == SCHUR && op_dest == {pk, pk}) pivot_armed <= 1'b1;

    if (state == LOAD && !busy) begin
      pk <= '0;
      pivot_armed <= 1'b1;
      clamp_flag <= 1'b0;
      r_ready <= 1'b0;
    end

    if (state == RUN && !level_active && r_ready) begin
      r_ready <= 1'b0;
      if (pk != 2'd3) pk <= pk + 2'd1;
    end

    if (rst) begin
      pivot_state <= P_IDLE;
      pivot_armed <= 1'b0;
      r_ready <= 1'b0;
      clamp_flag <= 1'b0;
      recip_step <= '0;
      pk <= '0;
    end
  end

  // largest exponent of the last level
  always_ff @(posedge clk) begin
    out_eq <= 13'(out_max) - 13'sd36;
    if (r_write && pivot_dest == 4'd15)
      out_max <= r_e;
    else if (result_valid && n3_final && !n3_zero && n3_e > out_max)
      out_max <= n3_e;
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (result_valid && n3_kind == ROW) begin
      row_head[n3_dest[1:0]] <= {result.zero, result.e};
      row_ready[n3_dest[1:0]] <= 1'b1;
    end

    if (op_issue && part == 2'd0) pending[op_dest] <= 1'b1;
    if (result_valid) pending[n3_dest] <= 1'b0;

    // the side read address walks the loaded elements after the first pivot
    inject_wait   <= normalize_go && !rst;
    inject_first  <= inject_wait && !rst;
    inject_second <= inject_first && !rst;
    pivot_first   <= pivot_go && !rst;
    pivot_second  <= pivot_first && !rst;
    if (normalize_go) inject_wait_dest <= side_addr;
    if (inject_wait) inject_dest <= inject_wait_dest;
    if ((pivot_go && normalize_active) || normalize_go) side_addr <= side_addr + 4'd1;
    if (normalize_go && side_addr == 4'd15) normalize_active <= 1'b0;

    if (col_part_write && operand_part == 2'd0)
      col_head[operand_row] <= {read_data.zero, read_data.e};

    case (state)
      IDLE, LOAD: begin
        if (piv_valid && piv_last) state <= LOAD;
        if (state == LOAD && !busy) begin
          level_active <= 1'b0;
          pending <= 16'hfffe;
          normalize_active <= 1'b1;
          side_addr <= '0;
          state <= RUN;
        end
      end

      RUN: begin
        if (!level_active && r_ready) begin
          k <= pk;
          level_active <= 1'b1;
          op_kind <= ROW;
          op_row <= pk;
          op_col <= pk + 2'd1;
          op_step <= '0;
          op_index <= '0;
          part <= '0;
          row_ready <= '0;
        end

        if (op_issue) begin
          part <= part + 2'd1;
          if (part == op_parts) begin
            part <= '0;
            op_step <= op_step + 2'd1;
            case (op_kind)
              ROW: begin
                op_col <= op_col + 2'd1;
                if (op_step == 2'd2) begin
                  op_kind <= COL;
                  op_step <= '0;
                  op_row <= k + 2'd1;
                  op_col <= k;
                end
              end
              COL: begin
                op_row <= op_row + 2'd1;
                if (op_step == 2'd2) begin
                  op_kind <= SCHUR;
                  op_step <= '0;
                  op_row <= k + 2'd1;
                  op_col <= k + 2'd1;
                end
              end
              default: begin
                op_col <= op_col + 2'd1;
                if (op_step == 2'd2) begin
                  op_step <= '0;
                  op_col <= k + 2'd1;
                  op_row <= op_row + 2'd1;
                  op_index <= op_index + 2'd1;
                end
              end
            endcase
            if (op_end) begin
              level_active <= 1'b0;
              if (k == 2'd3) state <= DRAIN;
            end
          end
        end
      end

      DRAIN: begin
        op_kind <= OUT;
        op_row <= '0;
        op_col <= '0;
        part <= '0;
        if (!busy && pending == '0) state <= OUTPUT;
      end

      // output ops, two parts per element in index order
      OUTPUT: begin
        part <= {1'b0, !part[0]};
        if (part[0]) {op_row, op_col} <= {op_row, op_col} + 4'd1;
        if (part[0] && op_dest == 4'd15) state <= IDLE;
      end

      default: state <= IDLE;
    endcase

    if (rst) begin
      state <= IDLE;
      k <= '0;
      level_active <= 1'b0;
      op_kind <= ROW;
      op_row <= '0;
      op_col <= '0;
      op_step <= '0;
      op_index <= '0;
      part <= '0;
      row_ready <= '0;
      pending <= '0;
      normalize_active <= 1'b0;
    end
  end

endmodule
