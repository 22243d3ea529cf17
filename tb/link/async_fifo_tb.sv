`timescale 1ps/1ps
module async_fifo_tb;

  parameter bit COMMIT     = 1'b1;
  parameter int ADDR_BITS  = 5;
  parameter int WRITE_HALF = 5556;
  parameter int READ_HALF  = 4167;
  parameter int RESETS     = 300;

  logic wclk = 1'b0, rclk = 1'b0;
  logic whold = 1'b1, rhold = 1'b1;
  logic wrst, rrst;

  always #(WRITE_HALF) wclk = !wclk;
  always #(READ_HALF) rclk = !rclk;

  reset_sync u_wreset (.clk(wclk), .arst(whold), .rst(wrst));
  reset_sync u_rreset (.clk(rclk), .arst(rhold), .rst(rrst));

  logic                 w_valid = 1'b0;
  logic [31:0]          w_data = '0;
  logic                 w_last = 1'b0;
  logic                 w_ready;
  logic [ADDR_BITS:0]   w_level;
  logic                 r_valid;
  logic [31:0]          r_data;
  logic                 r_ready = 1'b0;
  logic                 r_flush;

  async_fifo #(.WIDTH(32), .ADDR_BITS(ADDR_BITS), .COMMIT(COMMIT)) dut (
    .wclk, .wrst, .w_valid, .w_data, .w_last, .w_ready, .w_level,
    .rclk, .rrst, .r_valid, .r_data, .r_ready, .r_flush
  );

  int errors = 0;
  int frame_length [65536];

  // writer, word = {frame, index}
  int          frame = 0;
  int          index = 0;
  int unsigned wseed = 1;

  function automatic int unsigned step(input int unsigned value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  always @(posedge wclk) begin
    wseed = step(wseed);
    if (wrst) begin
      if (index != 0)
        frame++;
      index    = 0;
      w_valid <= 1'b0;
    end else begin
      if (w_valid && w_ready) begin
        if (w_last) begin
          frame++;
          index = 0;
        end else begin
          index++;
        end
      end
      if (index == 0 && !(w_valid && !w_ready))
        // frames stay shorter than the fifo, which must hold a whole one
        frame_length[frame % 65536] = 1 + int'(wseed % ((3 << ADDR_BITS) / 4));
      if ((w_valid && !w_ready) || wseed[31:30] != 0) begin
        w_valid <= 1'b1;
        w_data  <= {frame[15:0], index[15:0]};
        w_last  <= index == frame_length[frame % 65536] - 1;
      end else begin
        w_valid <= 1'b0;
      end
    end
  end

  // write-side flops against the plain expressions they stand for. clearing
  // lags its expression by one cycle, the read pointer's binary form lags the
  // third stage by two, and the ready flag never admits a write into a full
  // fifo
  typedef logic [ADDR_BITS:0] pointer_t;

  function automatic pointer_t binary(pointer_t gray);
    binary = gray;
    for (int i = ADDR_BITS - 1; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
  endfunction

  logic       clearing_term = 1'b1;
  logic [2:0] echo_stage = '0;
  pointer_t   sync_1 = '0, sync_2 = '0;
  logic [2:0] released_seen = '0;
  int         write_checks = 0;

  always @(posedge wclk) begin
    if (!wrst) begin
      write_checks++;
      if (dut.w_clearing !== clearing_term) begin
        $display("%0t error: clearing %b, term a cycle before %b", $time, dut.w_clearing,
                 clearing_term);
        errors++;
      end
      if (dut.w_released !== (!dut.w_hold && !dut.w_clearing)) begin
        $display("%0t error: released %b with hold %b clearing %b", $time, dut.w_released,
                 dut.w_hold, dut.w_clearing);
        errors++;
      end
      if (dut.w_renewed !== (dut.w_peer_epoch[2] != dut.w_echo)) begin
        $display("%0t error: renewed %b", $time, dut.w_renewed);
        errors++;
      end
      if (dut.w_returned !== (echo_stage == dut.w_epoch)) begin
        $display("%0t error: returned %b", $time, dut.w_returned);
        errors++;
      end
      if (&released_seen && dut.w_read_binary !== binary(sync_2)) begin
        $display("%0t error: read pointer %h, from %h", $time, dut.w_read_binary, sync_2);
        errors++;
      end
      if (w_ready && !dut.w_discard && dut.w_released
          && (dut.w_pointer ^ (dut.w_pointer >> 1))
             == {~dut.w_read_sync[ADDR_BITS -: 2], dut.w_read_sync[ADDR_BITS-2:0]}) begin
        $display("%0t error: ready with the fifo full", $time);
        errors++;
      end
    end
    clearing_term = dut.w_peer_hold[1] || dut.w_peer_epoch[2] != dut.w_echo;
    echo_stage    = dut.w_peer_echo[1];
    sync_2        = sync_1;
    sync_1        = dut.w_read_sync;
    released_seen = wrst ? '0 : {released_seen[1:0], dut.w_released};
  end

  // reader: every frame whole, in order, never twice
  int          expect_index = 0;
  int          current = -1;
  int          last_frame = -1;
  int          frames_seen = 0;
  int          words_seen = 0;
  int unsigned rseed = 99;

  always @(posedge rclk) begin
    rseed = step(rseed);
    r_ready <= rseed[1:0] != 0;
    if (rrst || r_flush) begin
      expect_index = 0;
    end else if (r_valid && r_ready) begin
      words_seen++;
      if (r_data[15:0] != expect_index[15:0]) begin
        $display("%0t error: word %h, expected index %0d", $time, r_data, expect_index);
        errors++;
      end
      if (expect_index == 0) begin
        current = int'(r_data[31:16]);
        if (current <= last_frame) begin
          $display("%0t error: frame %0d after frame %0d", $time, current, last_frame);
          errors++;
        end
      end else if (int'(r_data[31:16]) != current) begin
        $display("%0t error: word %h inside frame %0d", $time, r_data, current);
        errors++;
      end
      expect_index++;
      if (expect_index == frame_length[current % 65536]) begin
        last_frame   = current;
        frames_seen++;
        expect_index = 0;
      end
    end
  end

  // random resets of either side or both, and one access right after each
  int resets_w = 0, resets_r = 0, since_reset = 0;

  initial begin
    int unsigned seed;
    seed = 12345;
    #50000;
    whold = 1'b0;
    rhold = 1'b0;
    for (int i = 0; i < RESETS; i++) begin
      seed = step(seed);
      #(1000000 + (seed % 3000000));
      since_reset = frames_seen;
      seed = step(seed);
      if (seed[0] || seed[2:1] == 0) begin
        whold = 1'b1;
        resets_w++;
      end
      if (!seed[0] || seed[2:1] == 0) begin
        rhold = 1'b1;
        resets_r++;
      end
      #(10000 + (seed % 300000));
      whold = 1'b0;
      seed = step(seed);
      #(seed % 50000);
      rhold = 1'b0;
    end

    // one side twice, the second time just as the first handshake closes
    for (int i = 0; i < RESETS; i++) begin
      seed = step(seed);
      #(1000000 + (seed % 1000000));
      since_reset = frames_seen;
      if (seed[0]) whold = 1'b1;
      else         rhold = 1'b1;
      #50000;
      whold = 1'b0;
      rhold = 1'b0;
      seed = step(seed);
      #(seed % 200000);
      if (seed[31]) begin
        whold = 1'b1;
        resets_w++;
      end else begin
        rhold = 1'b1;
        resets_r++;
      end
      #(1000 + (seed % 9000));
      whold = 1'b0;
      rhold = 1'b0;
    end
    #2000000;
    if (frames_seen == since_reset) begin
      $display("error: no frame after the last reset");
      errors++;
    end
    $display("async_fifo_tb COMMIT=%0d: %0d frames, %0d words, %0d write resets, %0d read resets",
             COMMIT, frames_seen, words_seen, resets_w, resets_r);
    $display("async_fifo_tb: write side checked in %0d cycles", write_checks);
    if (errors != 0)
      $fatal(1, "async_fifo_tb: %0d errors", errors);
    $display("async_fifo_tb: no errors");
    $finish;
  end

endmodule
