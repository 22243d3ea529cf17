`timescale 1ps/1ps
module rx_channel_tb;

  parameter int    PAIR0_DELAY_BITS = 0;
  parameter int    PAIR1_DELAY_BITS = 5;
  parameter int    PAIR1_DELAY_PS   = 400;
  parameter real   DRIFT_PPM        = 300.0;
  parameter string FRAMES           = "rx_frames.hex";

  localparam int          FRAME_WORDS = 773;
  localparam int          FRAME_COUNT = 24;
  localparam logic [31:0] IDLE        = 32'hB4C7_1E3A;
  localparam real         UI          = 1.0e6 / 480.0;

  logic [31:0] frames [FRAME_COUNT * FRAME_WORDS];
  int          errors = 0;

  // clocks
  logic solve_clk    = 1'b0;
  logic sequence_clk = 1'b0;

  always #5556 solve_clk = !solve_clk;
  always #10000 sequence_clk = !sequence_clk;

  // line source
  // every bit is launched half a bit before the forwarded clock edge; the bit
  // time wanders by up to DRIFT_PPM around 480 Mb/s
  logic        fwd_clk  = 1'b0;
  logic [1:0]  pad      = '0;
  logic        clock_on = 1'b1;
  logic [31:0] line_queue [$];
  longint      words_sent = 0;
  real         ppm = 0.0;
  real         ppm_step = 0.02;

  task automatic send_bit(input logic bit0, input logic bit1);
    real ui;
    ui = UI * (1.0 + ppm * 1.0e-6);
    ppm = ppm + ppm_step;
    if (ppm > DRIFT_PPM || ppm < -DRIFT_PPM)
      ppm_step = -ppm_step;
    pad[0] = bit0;
    pad[1] <= #(PAIR1_DELAY_PS) bit1;
    #(ui / 2.0);
    if (clock_on)
      fwd_clk = !fwd_clk;
    #(ui / 2.0);
  endtask

  initial begin : source
    logic [31:0] word;
    logic [63:0] history0;
    logic [63:0] history1;
    history0 = {4{IDLE[15:0]}};
    history1 = {4{IDLE[31:16]}};
    forever begin
      word = line_queue.size() != 0 ? line_queue.pop_front() : IDLE;
      for (int b = 15; b >= 0; b--) begin
        history0 = {history0[62:0], word[b]};
        history1 = {history1[62:0], word[16 + b]};
        send_bit(history0[PAIR0_DELAY_BITS], history1[PAIR1_DELAY_BITS]);
      end
      words_sent++;
    end
  end

  // dut
  logic        rx_clk;
  logic        rx_rst;
  logic        rx_hold = 1'b1;
  logic        solve_rst;
  logic        solve_hold = 1'b1;
  logic        sequence_rst = 1'b1;
  logic        restart = 1'b0;
  logic        restart_busy;
  logic        activity;
  logic        rxf_valid;
  logic [1:0]  rxf_tag;
  logic [31:0] rxf_data;
  logic        rxf_ready;
  logic        aligned;
  logic        ev_frame_good, ev_crc_error, ev_length_error, ev_align_loss, ev_overrun;

  reset_sync u_rx_reset    (.clk(rx_clk),    .arst(rx_hold),    .rst(rx_rst));
  reset_sync u_solve_reset (.clk(solve_clk), .arst(solve_hold), .rst(solve_rst));

  rx_channel dut (
    .pad_clk(fwd_clk), .pad_data(pad),
    .sequence_clk, .sequence_rst, .restart, .restart_busy,
    .rx_clk, .rx_rst, .activity,
    .clk(solve_clk), .rst(solve_rst),
    .rxf_valid, .rxf_tag, .rxf_data, .rxf_ready,
    .aligned, .ev_frame_good, .ev_crc_error, .ev_length_error, .ev_align_loss, .ev_overrun
  );

  // the link keeps each word for four cycles and takes four to fold it into
  // the crc, which needs the words at least four cycles apart
  int since_word = 4;

  always @(posedge rx_clk) begin
    if (dut.u_link.word_valid) begin
      if (since_word < 4) begin
        $display("error: words %0d cycles apart", since_word);
        errors++;
      end
      since_word = 0;
    end
    since_word++;
  end

  // no unknown control output once a domain is out of reset. the reduction
  // stands in for $isunknown, which icarus gets wrong on a concatenation
  always @(posedge solve_clk)
    if (!solve_rst && (^{rxf_valid, rxf_tag}) === 1'bx) begin
      $display("%0t error: unknown solver-side control output %b", $time, {rxf_valid, rxf_tag});
      errors++;
    end

  always @(posedge rx_clk)
    if (!rx_rst && (^{aligned, ev_frame_good, ev_crc_error, ev_length_error,
                               ev_align_loss, ev_overrun}) === 1'bx) begin
      $display("%0t error: unknown receive-side control output %b", $time, {aligned, ev_frame_good, ev_crc_error, ev_length_error, ev_align_loss, ev_overrun});
      errors++;
    end

  int good_events = 0, crc_events = 0, length_events = 0, align_events = 0, overrun_events = 0;

  always @(posedge rx_clk) begin
    good_events    += ev_frame_good;
    crc_events     += ev_crc_error;
    length_events  += ev_length_error;
    align_events   += ev_align_loss;
    overrun_events += ev_overrun;
  end

  // expected verdicts, in order; an optional entry may be missing
  int          expected_seq [$];
  logic [31:0] expected_reasons [$];
  bit          expected_optional [$];
  int          verdicts = 0;
  int          good_verdicts = 0, crc_verdicts = 0, length_verdicts = 0;

  function automatic void expect_frame(int seq, logic [31:0] reasons, bit optional = 1'b0);
    expected_seq.push_back(seq);
    expected_reasons.push_back(reasons);
    expected_optional.push_back(optional);
  endfunction

  function automatic void pop_expected;
    void'(expected_seq.pop_front());
    void'(expected_reasons.pop_front());
    void'(expected_optional.pop_front());
  endfunction

  function automatic void verdict(int seq, logic [31:0] reasons);
    verdicts++;
    while (expected_seq.size() != 0 && expected_optional[0] && expected_seq[0] != seq)
      pop_expected();
    if (expected_seq.size() == 0) begin
      $display("error: unexpected verdict seq %0d reasons %h", seq, reasons);
      errors++;
    end else if (expected_seq[0] != seq || expected_reasons[0] != reasons) begin
      $display("error: verdict seq %0d reasons %h, expected seq %0d reasons %h",
               seq, reasons, expected_seq[0], expected_reasons[0]);
      errors++;
      pop_expected();
    end else begin
      $display("%0t verdict seq %0d reasons %h", $time, seq, reasons);
      good_verdicts   += reasons == 0;
      crc_verdicts    += reasons[0];
      length_verdicts += reasons[1];
      pop_expected();
    end
  endfunction

  // solver-side checker with random stalls
  logic [31:0] collected [FRAME_WORDS];
  int          count = 0;
  bit          open = 1'b0;
  int unsigned lfsr = 32'h1234_5678;

  always @(posedge solve_clk) begin
    lfsr = lfsr ^ (lfsr << 13);
    lfsr = lfsr ^ (lfsr >> 17);
    lfsr = lfsr ^ (lfsr << 5);
    rxf_ready <= lfsr[2:0] != 0;
  end

  always @(posedge solve_clk) begin
    if (solve_rst) begin
      open  = 1'b0;
      count = 0;
    end else if (rxf_valid && rxf_ready) begin
      case (rxf_tag)
        2'b01: begin
          if (open) begin
            $display("error: frame head inside an open frame");
            errors++;
          end
          open = 1'b1;
          count = 0;
          collected[count++] = rxf_data;
        end
        2'b00: begin
          if (!open) begin
            $display("error: stale word %h outside a frame", rxf_data);
            errors++;
          end else if (count < FRAME_WORDS) begin
            collected[count++] = rxf_data;
          end
        end
        default: begin
          if (!open) begin
            $display("error: frame end outside a frame");
            errors++;
          end else if (rxf_tag == 2'b10) begin
            int seq;
            seq = int'(collected[1]);
            if (count != FRAME_WORDS - 2 || seq >= FRAME_COUNT) begin
              $display("error: good frame with %0d words, seq %0d", count, seq);
              errors++;
            end else begin
              for (int i = 0; i < count; i++)
                if (collected[i] != frames[seq * FRAME_WORDS + 1 + i]) begin
                  $display("error: frame %0d word %0d is %h, sent %h", seq, i, collected[i],
                           frames[seq * FRAME_WORDS + 1 + i]);
                  errors++;
                  break;
                end
              if (rxf_data != frames[seq * FRAME_WORDS + FRAME_WORDS - 1]) begin
                $display("error: frame %0d crc word %h", seq, rxf_data);
                errors++;
              end
            end
            verdict(seq, 0);
          end else begin
            verdict(count > 1 ? int'(collected[1]) : -1, rxf_data);
          end
          open = 1'b0;
        end
      endcase
    end
  end

  // stimulus
  task automatic queue_frame(int seq);
    for (int i = 0; i < FRAME_WORDS; i++)
      line_queue.push_back(frames[seq * FRAME_WORDS + i]);
  endtask

  task automatic queue_idle(int words);
    for (int i = 0; i < words; i++)
      line_queue.push_back(IDLE);
  endtask

  longint target;

  task drain;
    while (line_queue.size() != 0)
      @(posedge sequence_clk);
  endtask

  task wait_words(input longint words);
    target = words_sent + words;
    wait (words_sent >= target);
  endtask

  initial begin
    string path;
    if (!$value$plusargs("frames=%s", path))
      path = FRAMES;
    $readmemh(path, frames);
    if (frames[0] !== 32'hD5E6_1A2B || frames[FRAME_COUNT * FRAME_WORDS - 1] === 'x)
      $fatal(1, "frame file %s missing or short", path);

    #50000;
    sequence_rst = 1'b0;
    rx_hold      = 1'b0;
    solve_hold   = 1'b0;
    queue_idle(40);
    drain();
    if (!aligned) begin
      $display("error: no alignment on idle");
      errors++;
    end

    // good frames, the second one right behind the first
    expect_frame(0, 0);
    expect_frame(1, 0);
    expect_frame(2, 0);
    queue_frame(0);
    queue_idle(1);
    queue_frame(1);
    queue_idle(3);
    queue_frame(2);
    queue_idle(8);

    // crc, short, long and payload-count errors
    expect_frame(3, 32'h1);
    line_queue.push_back(frames[3 * FRAME_WORDS]);
    for (int i = 1; i < FRAME_WORDS; i++)
      line_queue.push_back(frames[3 * FRAME_WORDS + i] ^ (i == 100 ? 32'h0001_0000 : 0));
    queue_idle(4);

    expect_frame(4, 32'h2);
    for (int i = 0; i < 400; i++)
      line_queue.push_back(frames[4 * FRAME_WORDS + i]);
    queue_idle(4);

    expect_frame(5, 32'h2);
    queue_frame(5);
    line_queue.push_back(32'h1234_5678);
    line_queue.push_back(32'h9ABC_DEF0);
    queue_idle(4);

    expect_frame(6, 32'h2);
    queue_frame(6);
    queue_idle(4);

    expect_frame(7, 0);
    queue_frame(7);
    queue_idle(8);
    drain();

    // garbage between frames costs the alignment, which must come back on idle
    line_queue.push_back(32'h0F0F_0F0F);
    line_queue.push_back(32'h3C3C_3C3C);
    line_queue.push_back(32'h5555_AAAA);
    queue_idle(24);
    drain();
    if (align_events == 0) begin
      $display("error: garbage between frames went unnoticed");
      errors++;
    end
    expect_frame(9, 0);
    queue_frame(9);
    queue_idle(8);
    drain();

    // receive reset alone in mid-frame: the solver sees the frame closed as bad
    expect_frame(8, 32'h8);
    queue_frame(8);
    wait_words(300);
    rx_hold = 1'b1;
    #200000;
    rx_hold = 1'b0;
    drain();
    queue_idle(24);
    expect_frame(11, 0);
    queue_frame(11);
    queue_idle(8);
    drain();

    // solver reset alone in mid-frame: the frame vanishes, no stale word follows
    expect_frame(10, 32'h8, 1'b1);
    queue_frame(10);
    wait_words(300);
    solve_hold = 1'b1;
    #100000;
    solve_hold = 1'b0;
    drain();
    expect_frame(13, 0);
    queue_idle(4);
    queue_frame(13);
    queue_idle(8);
    drain();

    // forwarded clock lost in mid-frame, then the supervisor's restart
    expect_frame(12, 32'h8);
    queue_frame(12);
    wait_words(200);
    clock_on = 1'b0;
    #3000000;
    rx_hold = 1'b1;
    #5000000;
    clock_on = 1'b1;
    drain();
    #10000000;
    @(posedge sequence_clk) restart <= 1'b1;
    @(posedge sequence_clk) restart <= 1'b0;
    wait (restart_busy);
    wait (!restart_busy);
    rx_hold = 1'b0;
    queue_idle(24);
    expect_frame(14, 0);
    expect_frame(15, 0);
    queue_frame(14);
    queue_idle(1);
    queue_frame(15);
    queue_idle(16);
    drain();
    #2000000;

    foreach (expected_seq[i])
      if (!expected_optional[i]) begin
        $display("error: frame %0d never reached a verdict", expected_seq[i]);
        errors++;
      end
    $display("rx events: good %0d, crc %0d, length %0d, alignment %0d, overrun %0d",
             good_events, crc_events, length_events, align_events, overrun_events);
    // every judged frame is counted once for each rule that it fails
    if (good_events != good_verdicts || crc_events != crc_verdicts
        || length_events != length_verdicts) begin
      $display("error: events good %0d, crc %0d, length %0d against verdicts %0d, %0d, %0d",
               good_events, crc_events, length_events, good_verdicts, crc_verdicts,
               length_verdicts);
      errors++;
    end
    if (errors != 0)
      $fatal(1, "rx_channel_tb: %0d errors", errors);
    $display("rx_channel_tb: %0d frames judged, no errors", verdicts);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "rx_channel_tb: timeout");
  end

endmodule
