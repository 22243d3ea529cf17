module rx_link #(
  parameter logic [31:0] IDLE          = 32'hB4C7_1E3A,
  parameter logic [31:0] START         = 32'hD5E6_1A2B,
  parameter int          FRAME_WORDS   = 773,
  parameter int          PAYLOAD_WORDS = 768,
  parameter int          LOSS_WORDS    = 2,
  parameter int          LONG_TIMEOUT  = 1024
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [3:0]  pair0_bits,
  input  logic [3:0]  pair1_bits,

  output logic        fifo_valid,
  output logic [1:0]  fifo_tag,
  output logic [31:0] fifo_data,
  output logic        fifo_last,
  input  logic        fifo_ready,
  input  logic        fifo_room,

  output logic        aligned,
  output logic        ev_frame_good,
  output logic        ev_crc_error,
  output logic        ev_length_error,
  output logic        ev_align_loss,
  output logic        ev_overrun
);

  localparam int LAST_INDEX = FRAME_WORDS - 2;

  localparam logic [1:0] TAG_NEXT = 2'b00;
  localparam logic [1:0] TAG_HEAD = 2'b01;
  localparam logic [1:0] TAG_GOOD = 2'b10;
  localparam logic [1:0] TAG_BAD  = 2'b11;

  logic [1:0]  cycle;
  logic        relock;
  logic        locked [2];
  logic [3:0]  boundary [2];
  logic        strobe [2];
  logic [15:0] half [2];
  logic [15:0] held [2];

  // free-running word phase shared by both pairs
  always_ff @(posedge clk)
    if (rst) cycle <= '0;
    else     cycle <= cycle + 1'b1;

  rx_pair_align #(.IDLE_HALF(IDLE[15:0])) u_align0 (
    .clk, .rst, .bits(pair0_bits), .cycle, .relock,
    .locked(locked[0]), .boundary(boundary[0]), .strobe(strobe[0]), .half(half[0])
  );

  rx_pair_align #(.IDLE_HALF(IDLE[31:16])) u_align1 (
    .clk, .rst, .bits(pair1_bits), .cycle, .relock,
    .locked(locked[1]), .boundary(boundary[1]), .strobe(strobe[1]), .half(half[1])
  );

  // word assembly
  // the pair whose half ends later, by less than half a word, completes the
  // word with the other pair's half from this cycle or from its hold register
  logic signed [3:0] skew;
  logic        later;
  logic        word_valid;
  logic [31:0] word;
  logic [15:0] other;

  always_ff @(posedge clk) begin
    if (strobe[0]) held[0] <= half[0];
    if (strobe[1]) held[1] <= half[1];
  end

  assign skew = boundary[1] - boundary[0];

  // the boundaries move only while searching
  always_ff @(posedge clk)
    later <= skew >= 0;

  assign other = later ? (strobe[0] ? half[0] : held[0])
                       : (strobe[1] ? half[1] : held[1]);

  // a word stays in place until the next one, four cycles later
  always_ff @(posedge clk) begin
    word_valid <= locked[0] && locked[1] && strobe[later] && !relock && !rst;
    if (strobe[later])
      word <= later ? {half[1], other} : {other, half[0]};
  end

  // word class, compared a byte per cycle. current keeps the word for the
  // framing, which steps three cycles after it
  logic        classified;
  logic        decoded;
  logic        step;
  logic [31:0] current;
  logic [3:0]  idle_byte;
  logic [3:0]  start_byte;
  logic [3:0]  count_byte;
  logic        is_idle;
  logic        is_start;
  logic        is_count;
  logic        ends;
  logic        last_idle;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      idle_byte[b]  <= word[8*b +: 8] == IDLE[8*b +: 8];
      start_byte[b] <= word[8*b +: 8] == START[8*b +: 8];
      count_byte[b] <= word[8*b +: 8] == 8'(PAYLOAD_WORDS >> (8*b));
    end
    if (word_valid)
      current <= word;

    is_idle  <= &idle_byte;
    is_start <= &start_byte;
    is_count <= &count_byte;

    // an idle word followed by an idle or start word cuts a frame short
    ends     <= last_idle && (&idle_byte || &start_byte);
  end

  always_ff @(posedge clk)
    if (rst) begin
      classified <= 1'b0;
      decoded    <= 1'b0;
      step       <= 1'b0;
    end else begin
      classified <= word_valid;
      decoded    <= classified;
      step       <= decoded;
    end

  // framing state, one flop per state, and the terms it reads, all settled
  // before the next step
  logic        hunt;
  logic        in_frame;
  logic        verdict;
  logic        long_frame;
  logic [9:0]  index;
  logic        at_head;
  logic        at_count;
  logic        at_last;
  logic [10:0] timeout;
  logic        timeout_end;
  logic [$clog2(LOSS_WORDS+1)-1:0] bad_run;
  logic        both_locked;
  logic        open;
  logic        overrun;
  logic        placed;
  logic        length_bad;
  logic        compare;
  logic        check;
  logic [3:0]  crc_byte;
  logic        crc_ok;
  logic        crc_clear;
  logic        crc_step;
  logic [31:0] crc;
  logic [31:0] crc_word;

  always_ff @(posedge clk) begin
    at_head     <= index == 0;
    at_count    <= index == 2;
    at_last     <= index == LAST_INDEX[9:0];
    timeout_end <= timeout == $bits(timeout)'(LONG_TIMEOUT - 1);
  end

  // both pairs locked. a lock ends only on a relock, which the framing raises
  // on a step itself, so this flop is low again before the next step
  always_ff @(posedge clk) begin
    both_locked <= locked[0] && locked[1] && !rst;
    aligned     <= both_locked && !rst;
  end

  // crc over four cycles: the word is folded into the register, each group
  // of four fold bits is advanced by 32 bits on its own, which the crc's
  // linearity allows, and the groups are summed in two steps. the next word
  // is folded in the cycle after the result
  localparam logic [1023:0] COLUMNS = columns();

  // column j holds the crc of a register with only bit j set, advanced by a
  // word of zeros
  function automatic logic [1023:0] columns();
    logic [31:0] value;
    for (int j = 0; j < 32; j++) begin
      value = 32'd1 << j;
      for (int i = 0; i < 32; i++)
        value = {1'b0, value[31:1]} ^ ({32{value[0]}} & 32'hEDB8_8320);
      columns[32*j +: 32] = value;
    end
  endfunction

  logic [31:0] fold;
  logic [31:0] group_next [8];
  logic [31:0] group [8];
  logic [31:0] sum [2];
  logic        fold_step;
  logic        group_step;
  logic        sum_step;

  for (genvar g = 0; g < 8; g++) begin : g_group
    for (genvar i = 0; i < 32; i++) begin : g_bit
      localparam logic [3:0] TAPS = {COLUMNS[32*(4*g+3) + i], COLUMNS[32*(4*g+2) + i],
                                     COLUMNS[32*(4*g+1) + i], COLUMNS[32*(4*g) + i]};
      assign group_next[g][i] = ^(fold[4*g +: 4] & TAPS);
    end
  end

  always_ff @(posedge clk) begin
    if (crc_step)
      fold <= crc ^ current;

    for (int g = 0; g < 8; g++)
      group[g] <= group_next[g];

    for (int h = 0; h < 2; h++)
      sum[h] <= group[4*h] ^ group[4*h+1] ^ group[4*h+2] ^ group[4*h+3];

    if (rst) begin
      fold_step  <= 1'b0;
      group_step <= 1'b0;
      sum_step   <= 1'b0;
    end else begin
      fold_step  <= crc_step;
      group_step <= fold_step;
      sum_step   <= group_step;
    end

    if (crc_clear)
      crc <= 32'hFFFF_FFFF;
    else if (sum_step)
      crc <= sum[0] ^ sum[1];
  end

  // the crc word is compared a byte per cycle once the last estimate word is
  // in, and the result is there for the plan of the word after it
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++)
      crc_byte[b] <= current[8*b +: 8] == ~crc[8*b +: 8];
    if (rst)
      crc_ok <= 1'b0;
    else if (check)
      crc_ok <= &crc_byte;
  end

  // plan of the step, taken a cycle ahead from the word class and the state,
  // which moves only on a step
  logic        plan_finish;
  logic        plan_write;
  logic        plan_marker;
  logic        plan_last;
  logic        plan_length;
  logic        plan_restart;
  logic        plan_good;
  logic [4:0]  plan_reasons;
  logic [1:0]  plan_tag;
  logic        plan_loss;
  logic        plan_hunt;
  logic        plan_frame;
  logic        plan_verdict;
  logic        plan_long;
  logic [$bits(bad_run)-1:0] plan_bad_run;

  logic        passed;

  assign passed = crc_ok && !length_bad && !overrun && is_idle;

  always_ff @(posedge clk) begin
    plan_finish  <= verdict || (in_frame && ends);
    plan_write   <= in_frame && !ends && !at_last;
    plan_marker  <= (verdict || (in_frame && ends)) && open;
    plan_last    <= in_frame && !ends && at_last;
    plan_length  <= in_frame && !ends && at_count;
    plan_restart <= !in_frame || ends;
    plan_good    <= verdict && passed;

    plan_reasons    <= '0;
    plan_reasons[0] <= verdict && !crc_ok;
    plan_reasons[1] <= in_frame || length_bad || !is_idle;
    plan_reasons[4] <= overrun;

    if (verdict)
      plan_tag <= passed ? TAG_GOOD : TAG_BAD;
    else if (in_frame && ends)
      plan_tag <= TAG_BAD;
    else
      plan_tag <= at_head ? TAG_HEAD : TAG_NEXT;

    // next state
    plan_hunt    <= (!is_start && (hunt || (in_frame && ends) || ((verdict || long_frame) && is_idle)))
                 || (long_frame && timeout_end);
    plan_frame   <= ((hunt || verdict) && is_start) || (in_frame && (ends ? is_start : !at_last))
                 || (long_frame && is_start && !timeout_end);
    plan_verdict <= in_frame && !ends && at_last;
    plan_long    <= (verdict || (long_frame && !timeout_end)) && !is_start && !is_idle;

    // alignment loss, on garbage between frames or on a long frame that
    // never returns to idle
    plan_loss <= (hunt && !is_start && !is_idle && bad_run == $bits(bad_run)'(LOSS_WORDS - 1))
              || (long_frame && timeout_end);
    if (!hunt || is_start || is_idle || bad_run == $bits(bad_run)'(LOSS_WORDS - 1))
      plan_bad_run <= hunt ? '0 : bad_run;
    else
      plan_bad_run <= bad_run + 1'b1;
  end

  // the write leaves a cycle after the step, and its acceptance is taken
  // back a cycle later. data words need room for the closing marker
  logic [31:0] verdict_data;

  assign verdict_data = plan_tag == TAG_GOOD ? crc_word : {27'd0, plan_reasons};

  always_ff @(posedge clk) begin
    fifo_tag  <= plan_tag;
    fifo_data <= plan_finish ? verdict_data : current;
    fifo_last <= plan_finish;
  end

  always_ff @(posedge clk) begin
    relock          <= 1'b0;
    ev_frame_good   <= 1'b0;
    ev_crc_error    <= 1'b0;
    ev_length_error <= 1'b0;
    ev_align_loss   <= 1'b0;
    ev_overrun      <= 1'b0;

    if (rst) begin
      hunt       <= 1'b1;
      in_frame   <= 1'b0;
      verdict    <= 1'b0;
      long_frame <= 1'b0;
      index      <= '0;
      bad_run    <= '0;
      last_idle  <= 1'b0;
      open       <= 1'b0;
      overrun    <= 1'b0;
      placed     <= 1'b0;
      fifo_valid <= 1'b0;
      length_bad <= 1'b0;
      compare    <= 1'b0;
      check      <= 1'b0;
      crc_clear  <= 1'b0;
      crc_step   <= 1'b0;
      timeout    <= '0;
    end else begin
      fifo_valid <= step && (plan_marker || (plan_write && fifo_room && !overrun));
      placed     <= step && plan_write;

      if (placed) begin
        if (fifo_valid && fifo_ready)
          open <= 1'b1;
        else
          overrun <= 1'b1;
      end

      if (step && plan_finish) begin
        open            <= 1'b0;
        overrun         <= 1'b0;
        ev_frame_good   <= plan_good;
        ev_crc_error    <= plan_reasons[0];
        ev_length_error <= plan_reasons[1];
        ev_overrun      <= plan_reasons[4];
      end

      if (!both_locked) begin
        hunt       <= 1'b1;
        in_frame   <= 1'b0;
        verdict    <= 1'b0;
        long_frame <= 1'b0;
        bad_run    <= '0;
      end else if (step) begin
        hunt          <= plan_hunt;
        in_frame      <= plan_frame;
        verdict       <= plan_verdict;
        long_frame    <= plan_long;
        bad_run       <= plan_bad_run;
        last_idle     <= is_idle;
        relock        <= plan_loss;
        ev_align_loss <= plan_loss;
      end

      if (!long_frame)
        timeout <= '0;
      else if (step)
        timeout <= timeout + 1'b1;

      // frame bookkeeping
      crc_clear <= 1'b0;
      crc_step  <= 1'b0;
      compare   <= 1'b0;
      check     <= compare;
      if (step && both_locked) begin
        if (plan_restart) begin
          index      <= '0;
          crc_clear  <= 1'b1;
          length_bad <= 1'b0;
        end else begin
          index    <= index + 1'b1;
          crc_step <= !plan_last;
          if (plan_length)
            length_bad <= !is_count;
          if (plan_last) begin
            crc_word <= current;
            compare  <= 1'b1;
          end
        end
      end
    end
  end

endmodule
