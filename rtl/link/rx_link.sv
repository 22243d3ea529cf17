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

  typedef enum logic [1:0] {HUNT, FRAME, VERDICT, LONG} state_t;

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
  logic        crc_step;
  logic        crc_clear;
  logic        word_valid;
  logic [31:0] word;
  logic [31:0] assembled;
  logic [31:0] data_term;
  logic [31:0] data_term_next;
  logic        is_idle;
  logic        is_start;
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

  assign assembled = later ? {half[1], other} : {other, half[0]};

  always_ff @(posedge clk) begin
    word_valid <= locked[0] && locked[1] && strobe[later] && !relock && !rst;
    word       <= assembled;
    is_idle    <= assembled == IDLE;
    is_start   <= assembled == START;
  end

  // framing
  state_t      state;
  logic [9:0]  index;
  logic [10:0] timeout;
  logic [$clog2(LOSS_WORDS+1)-1:0] bad_run;
  logic        last_idle;
  logic        open;
  logic        overrun;
  logic        length_bad;
  logic        crc_ok;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [31:0] crc_shifted;
  logic [31:0] crc_word;

  crc32_word u_crc (.crc_in(crc), .data(32'd0), .crc_out(crc_shifted));

  // the crc is linear, so the word's share is taken a cycle after the word and
  // the register steps one cycle behind the framing
  crc32_word u_data_term (.crc_in(32'd0), .data(word), .crc_out(data_term_next));

  assign crc_next = crc_shifted ^ data_term;

  always_ff @(posedge clk) begin
    data_term <= data_term_next;
    if (crc_clear)
      crc <= 32'hFFFF_FFFF;
    else if (crc_step)
      crc <= crc_next;
  end

  // both pairs locked, registered before it leaves the receive domain
  logic both_locked;

  assign both_locked = locked[0] && locked[1];

  always_ff @(posedge clk)
    aligned <= both_locked && !rst;

  // fifo write and verdict
  logic       write;
  logic [1:0] write_tag;
  logic       write_last;
  logic [31:0] write_data;
  logic       finish;
  logic [4:0] reasons;

  always_comb begin
    write      = 1'b0;
    write_tag  = TAG_NEXT;
    write_last = 1'b0;
    write_data = word;
    finish     = 1'b0;
    reasons    = '0;

    if (word_valid)
      case (state)
        FRAME:
          if (last_idle && (is_idle || is_start)) begin
            finish     = 1'b1;
            reasons[1] = 1'b1;
          end else if (index != LAST_INDEX[9:0]) begin
            write     = 1'b1;
            write_tag = index == 0 ? TAG_HEAD : TAG_NEXT;
          end
        VERDICT: begin
          finish     = 1'b1;
          reasons[0] = !crc_ok;
          reasons[1] = length_bad || !is_idle;
        end
        default: ;
      endcase

    if (finish) begin
      reasons[4] = overrun;
      write      = open;
      write_last = 1'b1;
      write_tag  = reasons == 0 ? TAG_GOOD : TAG_BAD;
      write_data = reasons == 0 ? crc_word : {27'd0, reasons};
    end
  end

  // data words need room for the closing marker behind them
  assign fifo_valid = write && (write_last || (fifo_room && !overrun));
  assign fifo_tag   = write_tag;
  assign fifo_data  = write_data;
  assign fifo_last  = write_last;

  always_ff @(posedge clk) begin
    relock          <= 1'b0;
    ev_frame_good   <= 1'b0;
    ev_crc_error    <= 1'b0;
    ev_length_error <= 1'b0;
    ev_align_loss   <= 1'b0;
    ev_overrun      <= 1'b0;

    if (rst) begin
      state      <= HUNT;
      index      <= '0;
      bad_run    <= '0;
      last_idle  <= 1'b0;
      open       <= 1'b0;
      overrun    <= 1'b0;
      length_bad <= 1'b0;
      crc_ok     <= 1'b0;
      crc_clear  <= 1'b0;
      crc_step   <= 1'b0;
      timeout    <= '0;
    end else begin
      if (write && !write_last) begin
        if (fifo_valid && fifo_ready)
          open <= 1'b1;
        else
          overrun <= 1'b1;
      end

      if (finish) begin
        open            <= 1'b0;
        overrun         <= 1'b0;
        ev_frame_good   <= reasons == 0;
        ev_crc_error    <= reasons[0];
        ev_length_error <= reasons[1];
        ev_overrun      <= reasons[4];
      end

      if (!both_locked) begin
        state   <= HUNT;
        bad_run <= '0;
      end else if (word_valid) begin
        last_idle <= is_idle;

        case (state)
          HUNT:
            if (is_start) begin
              state   <= FRAME;
              bad_run <= '0;
            end else if (is_idle) begin
              bad_run <= '0;
            end else if (bad_run == $bits(bad_run)'(LOSS_WORDS - 1)) begin
              relock        <= 1'b1;
              ev_align_loss <= 1'b1;
              bad_run       <= '0;
            end else begin
              bad_run <= bad_run + 1'b1;
            end

          FRAME:
            if (finish && !is_start)
              state <= HUNT;
            else if (!finish && index == LAST_INDEX[9:0])
              state <= VERDICT;

          VERDICT:
            if (is_start)
              state <= FRAME;
            else if (is_idle)
              state <= HUNT;
            else
              state <= LONG;

          LONG:
            if (is_start)
              state <= FRAME;
            else if (is_idle)
              state <= HUNT;

          default: ;
        endcase
      end

      // frame bookkeeping
      crc_clear <= 1'b0;
      crc_step  <= 1'b0;
      if (word_valid && both_locked) begin
        if (state != FRAME || finish) begin
          index      <= '0;
          crc_clear  <= 1'b1;
          length_bad <= 1'b0;
        end else begin
          index    <= index + 1'b1;
          crc_step <= index != LAST_INDEX[9:0];
          if (index == 2)
            length_bad <= word != PAYLOAD_WORDS;
          if (index == LAST_INDEX[9:0]) begin
            crc_word <= word;
            crc_ok   <= word == ~crc;
          end
        end
      end

      // a long frame that never returns to idle means alignment is gone
      if (state != LONG) begin
        timeout <= '0;
      end else if (word_valid) begin
        timeout <= timeout + 1'b1;
        if (timeout == $bits(timeout)'(LONG_TIMEOUT - 1)) begin
          state         <= HUNT;
          relock        <= 1'b1;
          ev_align_loss <= 1'b1;
        end
      end
    end
  end

endmodule
