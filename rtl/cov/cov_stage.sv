// rst also clears the imaginary accumulators synchronously, because their
// set/reset input is taken by the clear after every entry
/* verilator lint_off SYNCASYNCNET */
module cov_stage #(
  parameter logic [7:0] CARRIER = 8'h0A,
  parameter int         MW      = 24
) (
  input  logic            clk,
  input  logic            rst,

  input  logic            cfg_valid,
  input  logic            cfg_enable,
  input  logic [31:0]     cfg_reg,

  input  logic            rxf_valid,
  output logic            rxf_ready,
  input  logic [1:0]      rxf_tag,
  input  logic [31:0]     rxf_data,

  output logic            ld_valid,
  input  logic            ld_ready,
  output logic            ld_slot,
  output logic [5:0]      ld_block,
  output logic [3:0]      ld_elem,
  output logic [MW-1:0]   ld_re,
  output logic [MW-1:0]   ld_im,
  output logic [7:0]      ld_exp,

  output logic            ld_done_valid,
  input  logic            ld_done_ready,
  output logic            ld_done_slot,
  output logic [31:0]     ld_done_seq,
  output logic [31:0]     ld_done_reg,
  output logic [1:0]      ld_done_est_slot,
  output logic [15:0]     ld_done_flags,

  input  logic [1:0]      est_rd_slot,
  input  logic [7:0]      est_rd_addr,
  output logic [31:0]     est_rd_data,
  input  logic            est_free_valid,
  input  logic [1:0]      est_free_slot,

  output logic            cnt_accept,
  output logic            cnt_drop,
  output logic            cnt_bad,
  output logic            cnt_gap,

  output logic            tap_valid,
  output logic [36:0]     tap_value,
  output logic [2:0]      tap_row,
  output logic [2:0]      tap_col,
  output logic [3:0]      tap_elem,
  output logic            tap_part,
  output logic [5:0]      tap_length
);
/* verilator lint_on SYNCASYNCNET */

  localparam logic [1:0] TAG_NEXT = 2'b00;
  localparam logic [1:0] TAG_HEAD = 2'b01;
  localparam logic [1:0] TAG_GOOD = 2'b10;
  localparam logic [1:0] TAG_BAD  = 2'b11;

  localparam logic [9:0]  PAYLOAD    = 10'd770;
  localparam logic [31:0] HEAD_WORD  = {8'h01, CARRIER, 16'h0000};
  localparam logic [31:0] COUNT_WORD = 32'd768;

  // frame intake

  logic       take;
  logic       head, ending, claim, drop, accept, discard, gap;
  logic       frame_open, header_bad;
  logic [9:0] word_count;
  logic [31:0] frame_seq;
  logic       fill_pilot;
  logic [1:0] fill_est;

  logic [1:0] pilot_used, pilot_ready;
  logic       pilot_alloc;
  logic [3:0] est_used;
  logic [1:0] est_alloc;

  logic        discard_seen, have_last;
  logic [31:0] last_seq;

  // two entries are cheaper in flip-flops than in LUT RAM
  (* ram_style = "logic" *) logic [31:0] slot_seq   [2];
  (* ram_style = "logic" *) logic [1:0]  slot_est   [2];
  (* ram_style = "logic" *) logic [15:0] slot_flags [2];

  logic       cov_free;
  logic       cov_free_slot;

  assign take = rxf_valid && rxf_ready;
  assign head = take && rxf_tag == TAG_HEAD;
  assign ending = take && frame_open && (rxf_tag == TAG_GOOD || rxf_tag == TAG_BAD);
  assign accept = ending && rxf_tag == TAG_GOOD && !header_bad && word_count == PAYLOAD;

  // an open frame holds exactly the slots at the allocation pointers, and a
  // new head discards it, so those slots count as free for the new frame
  assign claim = head && cfg_enable && (frame_open || (!pilot_used[pilot_alloc] && !est_used[est_alloc]));
  assign drop = head && cfg_enable && !claim;
  assign discard = (ending && !accept) || (head && frame_open);
  assign gap = have_last && frame_seq != last_seq + 32'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) rxf_ready <= 1'b0;
    else     rxf_ready <= 1'b1;

  logic       pilot_write;
  logic       pilot_write_slot;
  logic [8:0] pilot_write_addr;
  logic       est_write;
  logic [9:0] est_write_addr;
  logic [31:0] write_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_open   <= 1'b0;
      header_bad   <= 1'b0;
      word_count   <= '0;
      fill_pilot   <= 1'b0;
      fill_est     <= '0;
      pilot_write  <= 1'b0;
      est_write    <= 1'b0;
    end else begin
      pilot_write <= 1'b0;
      est_write   <= 1'b0;

      if (head) begin
        frame_open <= claim;
        header_bad <= rxf_data != HEAD_WORD;
        word_count <= '0;
        fill_pilot <= pilot_alloc;
        fill_est   <= est_alloc;
      end else if (ending) begin
        frame_open <= 1'b0;
      end else if (take && frame_open && rxf_tag == TAG_NEXT) begin
        if (word_count == 10'd1 && rxf_data != COUNT_WORD)
          header_bad <= 1'b1;
        if (word_count >= 10'd2 && word_count < 10'd514)
          pilot_write <= 1'b1;
        if (word_count >= 10'd514 && word_count < PAYLOAD)
          est_write <= 1'b1;
        if (word_count <= PAYLOAD)
          word_count <= word_count + 10'd1;
      end
    end

  always_ff @(posedge clk) begin
    if (take && frame_open && rxf_tag == TAG_NEXT && word_count == 10'd0)
      frame_seq <= rxf_data;
    pilot_write_slot <= fill_pilot;
    pilot_write_addr <= 9'(word_count - 10'd2);
    est_write_addr   <= {fill_est, 8'(word_count - 10'd514)};
    write_data       <= rxf_data;
  end

  // slot bookkeeping

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pilot_used   <= '0;
      pilot_ready  <= '0;
      pilot_alloc  <= 1'b0;
      est_used     <= '0;
      est_alloc    <= '0;
      discard_seen <= 1'b0;
      have_last    <= 1'b0;
      last_seq     <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if ((discard && fill_pilot == s[0]) || (cov_free && cov_free_slot == s[0]))
          pilot_used[s] <= 1'b0;
        if (claim && pilot_alloc == s[0])
          pilot_used[s] <= 1'b1;
        if (cov_free && cov_free_slot == s[0])
          pilot_ready[s] <= 1'b0;
        if (accept && fill_pilot == s[0])
          pilot_ready[s] <= 1'b1;
      end

      for (int s = 0; s < 4; s++) begin
        if ((discard && fill_est == s[1:0]) || (est_free_valid && est_free_slot == s[1:0]))
          est_used[s] <= 1'b0;
        if (claim && est_alloc == s[1:0])
          est_used[s] <= 1'b1;
      end

      if (accept) begin
        pilot_alloc  <= ~pilot_alloc;
        est_alloc    <= est_alloc + 2'd1;
        have_last    <= 1'b1;
        last_seq     <= frame_seq;
        discard_seen <= 1'b0;
      end
      if (discard || drop || (head && !cfg_enable))
        discard_seen <= 1'b1;
    end

  always_ff @(posedge clk)
    if (accept) begin
      slot_seq[fill_pilot]   <= frame_seq;
      slot_est[fill_pilot]   <= fill_est;
      slot_flags[fill_pilot] <= {12'd0, discard_seen, gap, 2'b00};
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cnt_accept <= 1'b0;
      cnt_drop   <= 1'b0;
      cnt_bad    <= 1'b0;
      cnt_gap    <= 1'b0;
    end else begin
      cnt_accept <= accept;
      cnt_drop   <= drop;
      cnt_bad    <= discard;
      cnt_gap    <= accept && gap;
    end

  // Pilot slots, three copies for three reads a cycle. A slot is read only after it has been
  // filled, and a read is enabled only for an issued entry, so no read meets a write.

  logic [9:0]  read_addr [3];
  logic [31:0] read_data [3];
  logic        read_issued;

  for (genvar k = 0; k < 3; k++) begin : g_pilot
    ram_sdp #(.WIDTH(32), .DEPTH(1024)) u_copy (
      .clk,
      .write_enable  (pilot_write),
      .write_address ({pilot_write_slot, pilot_write_addr}),
      .write_data    (write_data),
      .read_enable   (read_issued),
      .read_address  (read_addr[k]),
      .output_enable (1'b1),
      .read_data     (read_data[k])
    );
  end

  // Estimate ring, read two cycles ahead of its data. Only a slot whose frame has been accepted
  // and not yet freed is read, because the weight product's address rests on its last slot,
  // which the intake may be filling again.
  logic [3:0] est_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      est_ready <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (est_free_valid && est_free_slot == s[1:0])
          est_ready[s] <= 1'b0;
        if (accept && fill_est == s[1:0])
          est_ready[s] <= 1'b1;
      end
    end

  ram_sdp #(.WIDTH(32), .DEPTH(1024)) u_est (
    .clk,
    .write_enable  (est_write),
    .write_address (est_write_addr),
    .write_data    (write_data),
    .read_enable   (est_ready[est_rd_slot]),
    .read_address  ({est_rd_slot, est_rd_addr}),
    .output_enable (1'b1),
    .read_data     (est_rd_data)
  );

  // covariance issue

  localparam int T_V     = 0;
  localparam int T_FIRST = 1;
  localparam int T_LAST  = 2;
  localparam int T_BANK  = 3;
  localparam int T_IDX0  = 4;
  localparam int T_IDX1  = 8;
  localparam int T_DG0   = 12;
  localparam int T_DG1   = 13;
  localparam int T_SEL   = 14;
  localparam int T_SLOT  = 15;
  localparam int T_BLAST = 16;
  localparam int T_GEND  = 17;
  localparam int TW      = 18;

  logic        run;
  logic        cov_ptr;
  logic        group_slot;
  logic [31:0] group_reg;
  logic [31:0] group_seq;
  logic [1:0]  group_est;
  logic [15:0] group_flags;
  logic [2:0]  blk_row, blk_col, pair;
  logic [3:0]  pilot;
  logic        issue_bank;

  logic [1:0]  bank_busy, bank_full;
  (* ram_style = "logic" *) logic [2:0] bank_row [2];
  (* ram_style = "logic" *) logic [2:0] bank_col [2];
  logic [1:0]  bank_glast;
  logic        bank_free_index;
  logic        bank_free;

  logic [31:0] done_seq, done_reg;
  logic [1:0]  done_est;
  logic [15:0] done_flags;

  logic        diag_blk, last_pair, last_blk, blk_start, issue;
  logic [1:0]  off0, off1, off2;
  logic [3:0]  idx0, idx1;
  logic        dg0, dg1, sel1;

  assign diag_blk  = blk_row == blk_col;
  assign last_pair = diag_blk ? pair == 3'd4 : pair == 3'd7;
  assign last_blk  = blk_row == 3'd7;
  assign blk_start = pilot == 4'd0 && pair == 3'd0;
  assign issue     = run && !(blk_start && bank_busy[issue_bank]);

  // entry pairs. the two lanes always share an operand, so three reads a
  // cycle suffice
  function automatic logic [8:0] pair_plan(input logic diag, input logic [2:0] pair_index);
    if (!diag)
      return {pair_index[2:1], pair_index[0], 1'b0, pair_index[0], 1'b1, 3'b000};
    case (pair_index)
      3'd0:    return {2'd0, 2'd0, 2'd1, 3'b010};
      3'd1:    return {2'd0, 2'd2, 2'd3, 3'b000};
      3'd2:    return {2'd1, 2'd1, 2'd2, 3'b010};
      3'd3:    return {2'd2, 2'd2, 2'd3, 3'b010};
      default: return {2'd1, 2'd3, 2'd3, 3'b101};
    endcase
  endfunction

  assign {off0, off1, off2, sel1, dg0, dg1} = pair_plan(diag_blk, pair);
  assign idx0 = {off0, off1};
  assign idx1 = sel1 ? {off2, off2} : {off0, off2};

  logic [TW-1:0] tag [10];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      run        <= 1'b0;
      cov_ptr    <= 1'b0;
      blk_row    <= '0;
      blk_col    <= '0;
      pair       <= '0;
      pilot      <= '0;
      issue_bank <= 1'b0;
      bank_busy  <= '0;
      tag[0]     <= '0;
    end else begin
      tag[0] <= '0;

      if (!run && pilot_ready[cov_ptr] && cfg_valid) begin
        run     <= 1'b1;
        blk_row <= '0;
        blk_col <= '0;
        pair    <= '0;
        pilot   <= '0;
      end

      if (issue) begin
        tag[0][T_V]             <= 1'b1;
        tag[0][T_FIRST]         <= pilot == 4'd0;
        tag[0][T_LAST]          <= pilot == 4'd15;
        tag[0][T_BANK]          <= issue_bank;
        tag[0][T_IDX0+:4]       <= idx0;
        tag[0][T_IDX1+:4]       <= idx1;
        tag[0][T_DG0]           <= dg0;
        tag[0][T_DG1]           <= dg1;
        tag[0][T_SEL]           <= sel1;
        tag[0][T_SLOT]          <= group_slot;
        tag[0][T_BLAST]         <= last_pair && pilot == 4'd15;
        tag[0][T_GEND]          <= last_pair && pilot == 4'd15 && last_blk;

        pilot <= pilot + 4'd1;
        if (pilot == 4'd15) begin
          pair <= pair + 3'd1;
          if (last_pair) begin
            pair       <= '0;
            issue_bank <= ~issue_bank;
            if (blk_col == 3'd7) begin
              blk_row <= blk_row + 3'd1;
              blk_col <= blk_row + 3'd1;
            end else begin
              blk_col <= blk_col + 3'd1;
            end
            if (last_blk) begin
              run     <= 1'b0;
              cov_ptr <= ~cov_ptr;
            end
          end
        end
      end

      if (bank_free)
        bank_busy[bank_free_index] <= 1'b0;
      if (issue && blk_start)
        bank_busy[issue_bank] <= 1'b1;
    end

  // the hand-over of a group is latched when its last block is issued. the
  // group after it cannot reach its own last block before the hand-over,
  // because both banks fill first
  always_ff @(posedge clk) begin
    if (!run) begin
      group_slot  <= cov_ptr;
      group_reg   <= cfg_reg;
      group_seq   <= slot_seq[cov_ptr];
      group_est   <= slot_est[cov_ptr];
      group_flags <= slot_flags[cov_ptr];
    end

    read_addr[0] <= {group_slot, pilot, blk_row, off0};
    read_addr[1] <= {group_slot, pilot, blk_col, off1};
    read_addr[2] <= {group_slot, pilot, blk_col, off2};

    if (issue && blk_start) begin
      bank_row[issue_bank]   <= blk_row;
      bank_col[issue_bank]   <= blk_col;
      bank_glast[issue_bank] <= last_blk;
    end

    if (issue && blk_start && last_blk) begin
      done_seq   <= group_seq;
      done_reg   <= group_reg;
      done_est   <= group_est;
      done_flags <= group_flags;
    end
  end

  // multiply and accumulate, two lanes of y_i conj(y_j). the four sums of an
  // entry pair finish on four successive cycles, so that they can be written
  // one a cycle without a multiplexer. an imaginary sum is taken from its
  // adder and the accumulator cleared on the same edge, which needs no
  // multiplexer in front of the adder

  logic signed [15:0] x0_re, x0_im, y0_re, y0_im, x1_re, x1_im, y1_re, y1_im;
  logic signed [35:0] product [8];
  logic signed [31:0] prod [8];
  logic signed [32:0] sum0_re, sum0_im, sum1_re, sum1_im;
  logic signed [32:0] late0_im [2], late1_re [2], late1_im [4];
  logic signed [36:0] next0_im, next1_im;
  logic signed [36:0] acc0_re, acc0_im, acc1_re, acc1_im;
  logic signed [36:0] reg_term;

  // group_reg holds for every first pilot of its group, since it changes only
  // after the last issue and a last pair starts 15 cycles before that
  assign reg_term = 37'(group_reg);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int i = 1; i < 10; i++)
        tag[i] <= '0;
    end else begin
      for (int i = 1; i < 10; i++)
        tag[i] <= tag[i-1];
    end

  assign read_issued = tag[0][T_V];

  // The operands are registered inside the multipliers, and the products leave through their
  // output registers, so the operand select is the only logic between a block RAM and a block.
  assign {x0_im, x0_re} = read_data[0];
  assign {y0_im, y0_re} = read_data[1];
  assign {x1_im, x1_re} = tag[2][T_SEL] ? read_data[1] : read_data[0];
  assign {y1_im, y1_re} = read_data[2];

  mult18 u_prod0 (.clk, .enable(1'b1), .a(18'(x0_re)), .b(18'(y0_re)), .product(product[0]));
  mult18 u_prod1 (.clk, .enable(1'b1), .a(18'(x0_im)), .b(18'(y0_im)), .product(product[1]));
  mult18 u_prod2 (.clk, .enable(1'b1), .a(18'(x0_im)), .b(18'(y0_re)), .product(product[2]));
  mult18 u_prod3 (.clk, .enable(1'b1), .a(18'(x0_re)), .b(18'(y0_im)), .product(product[3]));
  mult18 u_prod4 (.clk, .enable(1'b1), .a(18'(x1_re)), .b(18'(y1_re)), .product(product[4]));
  mult18 u_prod5 (.clk, .enable(1'b1), .a(18'(x1_im)), .b(18'(y1_im)), .product(product[5]));
  mult18 u_prod6 (.clk, .enable(1'b1), .a(18'(x1_im)), .b(18'(y1_re)), .product(product[6]));
  mult18 u_prod7 (.clk, .enable(1'b1), .a(18'(x1_re)), .b(18'(y1_im)), .product(product[7]));

  always_comb
    for (int k = 0; k < 8; k++) prod[k] = 32'(product[k]);

  always_ff @(posedge clk) begin
    sum0_re <= 33'(prod[0]) + 33'(prod[1]);
    sum0_im <= 33'(prod[2]) - 33'(prod[3]);
    sum1_re <= 33'(prod[4]) + 33'(prod[5]);
    sum1_im <= 33'(prod[6]) - 33'(prod[7]);

    late0_im[0] <= sum0_im;
    late0_im[1] <= late0_im[0];
    late1_re[0] <= sum1_re;
    late1_re[1] <= late1_re[0];
    late1_im[0] <= sum1_im;
    for (int i = 1; i < 4; i++)
      late1_im[i] <= late1_im[i-1];

    if (tag[5][T_V])
      acc0_re <= (tag[5][T_FIRST] ? (tag[5][T_DG0] ? reg_term : 37'sd0) : acc0_re) + 37'(sum0_re);
    if (tag[7][T_V])
      acc1_re <= (tag[7][T_FIRST] ? (tag[7][T_DG1] ? reg_term : 37'sd0) : acc1_re) + 37'(late1_re[1]);
  end

  assign next0_im = acc0_im + 37'(late0_im[1]);
  assign next1_im = acc1_im + 37'(late1_im[3]);

  always_ff @(posedge clk) begin
    if (rst || (tag[7][T_V] && tag[7][T_LAST]))
      acc0_im <= '0;
    else if (tag[7][T_V])
      acc0_im <= next0_im;
    if (rst || (tag[9][T_V] && tag[9][T_LAST]))
      acc1_im <= '0;
    else if (tag[9][T_V])
      acc1_im <= next1_im;
  end

  // block buffer in block RAM, re and im of every upper entry of both banks.
  // a finished sum is copied into a register that is zero in every other
  // cycle, and the four registers are ORed onto the write port

  logic [36:0] done0_re, done0_im, done1_re, done1_im, write_value;
  logic [3:0]  write_step;
  logic        write_bank, write_blast;
  logic [3:0]  write_idx0, write_idx1;
  logic [5:0]  write_addr;

  always_ff @(posedge clk) begin
    done0_re <= tag[6][T_V] && tag[6][T_LAST] ? acc0_re : '0;
    done0_im <= tag[7][T_V] && tag[7][T_LAST] ? next0_im : '0;
    done1_re <= tag[8][T_V] && tag[8][T_LAST] ? acc1_re : '0;
    done1_im <= tag[9][T_V] && tag[9][T_LAST] ? next1_im : '0;
    if (tag[6][T_V] && tag[6][T_LAST]) begin
      write_bank  <= tag[6][T_BANK];
      write_idx0  <= tag[6][T_IDX0+:4];
      write_idx1  <= tag[6][T_IDX1+:4];
      write_blast <= tag[6][T_BLAST];
    end
  end

  assign write_value = done0_re | done0_im | done1_re | done1_im;
  assign write_addr  = {write_bank, write_step[2] || write_step[3] ? write_idx1 : write_idx0,
                        write_step[1] || write_step[3]};

  // bit length by nibbles, which maps shallower than a plain priority loop
  function automatic logic [5:0] bit_length(input logic [35:0] v);
    logic [5:0] n;
    logic [1:0] top;
    n = '0;
    for (int g = 0; g < 9; g++) begin
      top = v[4*g+3] ? 2'd3 : v[4*g+2] ? 2'd2 : v[4*g+1] ? 2'd1 : 2'd0;
      if (v[4*g+:4] != 4'd0)
        n = 6'(4 * g + 1) + 6'(top);
    end
    return n;
  endfunction

  // block magnitude, over the entries as they are written. the negated
  // imaginary parts below the diagonal of a diagonal block are not examined,
  // because a positive semidefinite covariance never gives them more bits
  // than the diagonal

  logic [35:0] block_or;
  logic        block_neg, block_close;
  (* ram_style = "logic" *) logic [5:0] bank_shift [2];
  logic [1:0]  bank_nz;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_step  <= '0;
      block_close <= 1'b0;
      block_or    <= '0;
      block_neg   <= 1'b0;
      bank_full   <= '0;
      cov_free    <= 1'b0;
    end else begin
      write_step  <= {write_step[2:0], tag[6][T_V] && tag[6][T_LAST]};
      block_close <= write_step[3] && write_blast;
      cov_free    <= tag[6][T_V] && tag[6][T_LAST] && tag[6][T_GEND];
      if (bank_free)
        bank_full[bank_free_index] <= 1'b0;
      if (block_close) begin
        bank_full[write_bank] <= 1'b1;
        block_or  <= '0;
        block_neg <= 1'b0;
      end else begin
        block_or  <= block_or | (write_value[35:0] ^ {36{write_value[36]}});
        block_neg <= block_neg | write_value[36];
      end
    end

  always_ff @(posedge clk) begin
    cov_free_slot <= tag[6][T_SLOT];
    if (block_close) begin
      bank_shift[write_bank] <= bit_length(block_or);
      bank_nz[write_bank]    <= block_or != '0 || block_neg;
    end
  end

  // block normalizer. an upper entry is read once, re and im on two cycles,
  // and gives its element and the mirrored one, so one shifter makes an
  // element a cycle. a diagonal block sends its four diagonal elements first

  localparam int SW = 36 - MW;

  localparam logic [1:0] K_OFF   = 2'd0;
  localparam logic [1:0] K_DIAG  = 2'd1;
  localparam logic [1:0] K_UPPER = 2'd2;

  logic        norm_active, norm_hold, norm_ptr, norm_diag, norm_glast, norm_empty;
  logic [4:0]  norm_pass;
  logic [2:0]  norm_row, norm_col;
  logic [5:0]  norm_shift;
  logic [7:0]  norm_exp;
  logic [SW-1:0] norm_mask;
  logic        norm_start, start_diag, advance, pass_last;
  logic [3:0]  start_drop;
  logic [3:0]  pass_idx;
  logic [1:0]  pass_kind;
  logic        pass_part;

  assign advance   = !ld_valid || ld_ready;
  assign pass_last = norm_diag ? norm_pass == 5'd15 : norm_pass == 5'd31;

  assign bank_free       = norm_active && advance && pass_last;
  assign start_diag      = bank_row[norm_ptr] == bank_col[norm_ptr];
  assign start_drop      = bank_shift[norm_ptr] > 6'(MW) ? 4'(bank_shift[norm_ptr] - 6'(MW)) : 4'd0;
  assign bank_free_index = norm_ptr;

  function automatic logic [3:0] upper_idx(input logic [2:0] entry);
    case (entry)
      3'd0:    return 4'd1;
      3'd1:    return 4'd2;
      3'd2:    return 4'd3;
      3'd3:    return 4'd6;
      3'd4:    return 4'd7;
      default: return 4'd11;
    endcase
  endfunction

  logic [2:0] upper_entry;

  assign upper_entry = 3'((norm_pass - 5'd4) >> 1);
  assign pass_part  = norm_diag && norm_pass < 5'd4 ? 1'b0 : norm_pass[0];
  assign pass_kind  = !norm_diag ? K_OFF : norm_pass < 5'd4 ? K_DIAG : K_UPPER;
  assign pass_idx   = !norm_diag ? norm_pass[4:1]
                    : norm_pass < 5'd4 ? {norm_pass[1:0], norm_pass[1:0]}
                    : upper_idx(upper_entry);

  // pipeline: read, register, align, round and send

  logic [8:0]  side [1:3];
  logic [MW:0] aligned, aligned_q;
  logic        sticky, aligned_sticky;
  logic signed [MW-1:0] mant, mirror_mant, re_hold, mirror_hold;
  logic        result_im, result_re;
  logic [3:0]  idx_hold;
  logic        mirror_due, diag_due, last_due, ld_last;

  // side fields: valid, last, kind, part, idx
  localparam int S_V    = 8;
  localparam int S_LAST = 7;
  localparam int S_KIND = 5;
  localparam int S_PART = 4;

  // The bank being filled is never the bank being read, and a read is enabled only for a pass,
  // so no read meets a write. The output register holds the word while the load waits.
  logic [35:0] held_value;
  logic        buffer_read;
  logic [5:0]  buffer_addr;

  assign buffer_read = advance && (norm_active || norm_start);
  assign buffer_addr = {norm_ptr, norm_active ? {pass_idx, pass_part} : 5'd0};

  ram_sdp #(.WIDTH(36), .DEPTH(64)) u_buffer (
    .clk,
    .write_enable  (write_step != 4'd0),
    .write_address (write_addr),
    .write_data    (write_value[35:0]),
    .read_enable   (buffer_read),
    .read_address  (buffer_addr),
    .output_enable (advance),
    .read_data     (held_value)
  );

  // an entry is held in 36 bits. an off-diagonal entry lies in (-2**35, 2**35],
  // so its top bit is the sign except for +2**35, and a diagonal element is
  // non-negative
  logic [1:0]  held_kind;
  logic        held_part, held_top;
  logic [MW:0] shifted;

  assign held_kind = side[2][S_KIND+:2];
  assign held_part = side[2][S_PART];
  assign held_top  = held_kind == K_DIAG && !held_part ? 1'b0 : held_value[35] && held_value[34:0] != '0;
  assign shifted   = (MW+1)'({held_value, MW'(0)} >> norm_shift);
  assign aligned   = norm_shift == 6'd36 ? {held_top, shifted[MW-1:0]} : shifted;
  assign sticky    = (held_value[SW-1:0] & norm_mask) != '0;

  // round half up and saturate, and the mirrored imaginary part, which is the
  // negated rounded mantissa off the diagonal and the rounding of the exact
  // negation below the diagonal of a diagonal block
  logic [MW-1:0] upper, lower;
  logic          upper_max, upper_min, round_bit, up_carry, down_carry;
  localparam logic [MW-1:0] MANT_MAX = {1'b0, {(MW-1){1'b1}}};
  localparam logic [MW-1:0] MANT_MIN = {1'b1, {(MW-1){1'b0}}};

  logic [1:0] result_kind;

  assign result_kind = side[3][S_KIND+:2];
  assign upper       = aligned_q[MW:1];
  assign lower       = ~aligned_q[MW:1];
  assign round_bit   = aligned_q[0];
  assign upper_max   = upper == MANT_MAX;
  assign upper_min   = upper == MANT_MIN;
  assign up_carry    = round_bit && !upper_max;
  assign down_carry  = result_kind == K_UPPER ? !(round_bit && aligned_sticky) && !upper_min
                                              : (!round_bit || upper_max) && !upper_min;
  assign mant        = upper + MW'(up_carry);
  assign mirror_mant = lower + MW'(down_carry);

  assign result_im = side[3][S_V] && side[3][S_PART];
  assign result_re = side[3][S_V] && !side[3][S_PART];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      norm_active   <= 1'b0;
      norm_hold     <= 1'b0;
      norm_ptr      <= 1'b0;
      norm_pass     <= '0;
      for (int k = 1; k <= 3; k++)
        side[k] <= '0;
      mirror_due    <= 1'b0;
      diag_due      <= 1'b0;
      last_due      <= 1'b0;
      ld_valid      <= 1'b0;
      ld_done_valid <= 1'b0;
      ld_slot       <= 1'b0;
    end else begin
      if (advance) begin
        side[1] <= {norm_active, pass_last, pass_kind, pass_part, pass_idx};
        if (norm_start)
          side[1] <= {1'b1, 1'b0, start_diag ? K_DIAG : K_OFF, 1'b0, 4'd0};
        for (int k = 2; k <= 3; k++)
          side[k] <= side[k-1];

        if (norm_active) begin
          norm_pass <= norm_pass + 5'd1;
          if (pass_last) begin
            norm_active <= 1'b0;
            norm_ptr    <= ~norm_ptr;
          end
        end

        if (norm_start) begin
          norm_active <= 1'b1;
          norm_pass   <= 5'd1;
          norm_hold   <= bank_glast[norm_ptr];
        end

        mirror_due <= result_im;
        diag_due   <= result_re && result_kind == K_DIAG;
        last_due   <= result_im && side[3][S_LAST];
        ld_valid   <= result_im || mirror_due || diag_due;
      end

      if (ld_valid && ld_ready && ld_last)
        ld_done_valid <= 1'b1;
      if (ld_done_valid && ld_done_ready) begin
        ld_done_valid <= 1'b0;
        norm_hold     <= 1'b0;
        ld_slot       <= ~ld_slot;
      end
    end

  assign norm_empty = !norm_active && side[1][S_V] == 1'b0 && side[2][S_V] == 1'b0
                   && side[3][S_V] == 1'b0 && !mirror_due && !diag_due;
  // the first pass is issued with the start, so a block begins one cycle
  // after its bank is full
  assign norm_start = norm_empty && !norm_hold && bank_full[norm_ptr] && advance;

  always_ff @(posedge clk) begin
    if (norm_start) begin
      norm_diag  <= start_diag;
      norm_glast <= bank_glast[norm_ptr];
      norm_row   <= bank_row[norm_ptr];
      norm_col   <= bank_col[norm_ptr];
      norm_shift <= bank_shift[norm_ptr];
      norm_exp   <= bank_nz[norm_ptr] ? 8'(bank_shift[norm_ptr] - 6'(MW - 1)) : 8'h80;
      for (int k = 0; k < SW; k++)
        norm_mask[k] <= start_drop > 4'(k);
    end

    if (norm_start && bank_glast[norm_ptr]) begin
      ld_done_seq      <= done_seq;
      ld_done_reg      <= done_reg;
      ld_done_est_slot <= done_est;
      ld_done_flags    <= done_flags;
    end

    if (advance) begin
      aligned_q      <= aligned;
      aligned_sticky <= sticky;
      if (side[3][S_V]) begin
        idx_hold <= side[3][3:0];
        if (side[3][S_PART])
          mirror_hold <= mirror_mant;
        else
          re_hold <= mant;
      end

      ld_re <= re_hold;
      if (result_im)
        ld_im <= mant;
      else if (mirror_due)
        ld_im <= mirror_hold;
      else
        ld_im <= '0;
      ld_block <= mirror_due ? {norm_col, norm_row} : {norm_row, norm_col};
      if (result_im)
        ld_elem <= side[3][3:0];
      else if (mirror_due)
        ld_elem <= {idx_hold[1:0], idx_hold[3:2]};
      else
        ld_elem <= idx_hold;
      ld_exp  <= norm_exp;
      ld_last <= mirror_due && last_due && norm_glast;
    end
  end

  assign ld_done_slot = ld_slot;

  // capture tap: each upper entry as it leaves the buffer, exact and with
  // its sign restored, and the bit length of its block
  assign tap_valid  = advance && side[2][S_V];
  assign tap_value  = {held_top, held_value};
  assign tap_row    = norm_row;
  assign tap_col    = norm_col;
  assign tap_elem   = side[2][3:0];
  assign tap_part   = held_part;
  assign tap_length = norm_shift;

endmodule
