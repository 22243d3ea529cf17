`timescale 1ps/1ps
module weight_receiver
  import uws_top_tb_pkg::*;
#(
  parameter int CARRIER = 0
) (
  input  logic line_clk,
  input  logic line_data,
  input  logic finish,

  output int   frames_expected,
  output int   frames_done,
  output logic receiving,
  output int   words_received,
  output logic reported
);

  // int indices into small arrays use only their low bits
  /* verilator lint_off UNUSEDSIGNAL */

  localparam real CLOCK_GAP_PS   = 20.0e3;
  localparam real AFTERMATH_PS   = 30.0e6;

  entry_t      entries [$];
  logic [31:0] expected [$];
  int          groups [$];
  logic [31:0] frame [TX_FRAME_WORDS - 1];
  bit          quiet_was = 1'b0;
  bit          idle_ends_frame;
  int          frames_received;
  int          frames_matched;
  int          frames_lost;
  int          frames_cut;
  int          line_errors;
  int          next;
  int          missing;
  int          unexpected;
  bit          sequence_known;
  logic [31:0] last_seq;
  real         last_arrival_ps;
  real         first_arrival_ps;
  real         latency_max_ps;
  real         latency_min_ps;
  real         latency_sum_ps;
  int          latency_count;
  string       name;

  initial begin
    name             = {"weight ", carrier_name(CARRIER)};
    receiving        = 1'b0;
    words_received   = 0;
    frames_expected  = 0;
    frames_received  = 0;
    frames_matched   = 0;
    frames_lost      = 0;
    frames_cut       = 0;
    frames_done      = 0;
    line_errors      = 0;
    next             = 0;
    missing          = 0;
    unexpected       = 0;
    sequence_known   = 1'b0;
    last_seq         = '0;
    last_arrival_ps  = 0.0;
    first_arrival_ps = 0.0;
    latency_max_ps   = 0.0;
    latency_min_ps   = 0.0;
    latency_sum_ps   = 0.0;
    latency_count    = 0;
    reported         = 1'b0;
    read_index(vector_file("index.txt"), CARRIER, entries);
    read_words(vector_file({CARRIER == 0 ? "a" : "b", "_tx.hex"}), expected);
    foreach (entries[i])
      if (entries[i].tx_offset >= 0) begin
        if (entries[i].tx_offset != groups.size() * TX_FRAME_WORDS)
          $fatal(1, "%s: weight frames out of order in the index", name);
        groups.push_back(entries[i].group);
      end
    if (expected.size() != groups.size() * TX_FRAME_WORDS)
      $fatal(1, "%s: %0d words for %0d weight frames", name, expected.size(), groups.size());
    frames_expected = groups.size();

    // an idle word inside a frame marks a frame cut by the transmitter, unless
    // some weight word happens to equal it
    idle_ends_frame = 1'b1;
    foreach (expected[i])
      if (i % TX_FRAME_WORDS != 0 && expected[i] == IDLE)
        idle_ends_frame = 1'b0;
  end

  function automatic logic [31:0] expected_word(input int index, input int word);
    return expected[index * TX_FRAME_WORDS + word];
  endfunction

  function automatic bit near_disturbance(input real time_ps);
    return disturbed(CARRIER, time_ps - AFTERMATH_PS, time_ps) != 0;
  endfunction

  function automatic void frame_missing(input int index);
    int group;
    group = groups[index];
    if (disturbed(CARRIER, first_input_ps[CARRIER][group],
                  last_input_ps[CARRIER][group] + LATENCY_LIMIT_PS) != 0) begin
      frames_lost++;
      $display("%0t %s: frame %0d seq %h lost to a reset or a clock loss", $time, name, index,
               expected_word(index, 2));
    end else begin
      missing++;
      check(1'b0, $sformatf("%s: frame %0d with seq %h missing", name, index,
                            expected_word(index, 2)));
    end
  endfunction

  function automatic void frame_cut(input string how);
    frames_cut++;
    check(near_disturbance($realtime), $sformatf("%s: frame cut by %s", name, how));
    if (near_disturbance($realtime))
      $display("%0t %s: frame cut by %s after a reset or a clock loss", $time, name, how);
  endfunction

  function automatic void frame_done;
    logic [31:0] crc;
    logic [31:0] want;
    logic [31:0] mask;
    logic [31:0] domains;
    bit          gap;
    int          found;
    int          differences;
    int          group;
    real         latency;

    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < TX_FRAME_WORDS - 2; i++)
      crc = crc32_step(crc, frame[i]);
    crc = ~crc;

    // a transmit reset may leave the rest of a frame as noise on a running clock
    if (crc != frame[TX_FRAME_WORDS - 2] && near_disturbance($realtime)) begin
      frame_cut("noise with a bad crc");
      return;
    end

    frames_received++;
    check(crc == frame[TX_FRAME_WORDS - 2],
          $sformatf("%s: frame with seq %h has crc %h, computed %h", name, frame[1],
                    frame[TX_FRAME_WORDS - 2], crc));

    // expected frame by sequence number
    found = -1;
    for (int n = next; n < groups.size(); n++)
      if (expected_word(n, 2) == frame[1]) begin
        found = n;
        break;
      end
    if (found < 0) begin
      unexpected++;
      check(1'b0, $sformatf("%s: unexpected frame with seq %h after %0d expected frames", name,
                            frame[1], next));
      return;
    end
    for (int n = next; n < found; n++)
      frame_missing(n);
    next        = found + 1;
    frames_done = next;

    // the first group begun after a clock's return closes that clock loss
    group = groups[found];
    for (int i = 0; i < disturbances[CARRIER]; i++)
      if (disturbance_domain[CARRIER][i] == CLOCK_LOSS && disturbance_end_ps[CARRIER][i] == OPEN_PS &&
          disturbance_return_ps[CARRIER][i] != 0.0 &&
          first_input_ps[CARRIER][group] > disturbance_return_ps[CARRIER][i])
        disturbance_end_ps[CARRIER][i] = first_input_ps[CARRIER][group];

    // for a while after a reset the discard flag is free, since the bench cannot
    // tell which frames the chain discarded. after a solve or transmit reset the
    // gap flag is free too, because the chain's sequence differs from the line's
    domains = disturbed(CARRIER, $realtime - LATENCY_LIMIT_PS - AFTERMATH_PS, $realtime);
    gap     = sequence_known && frame[1] != last_seq + 1;

    differences = 0;
    for (int i = 0; i < TX_FRAME_WORDS - 1; i++) begin
      want = expected_word(found, i + 1);
      mask = '1;
      if (domains != 0 && i == 0) begin
        want[2] = gap;
        mask[3] = 1'b0;
        if (domains[2] || domains[3] || domains[4] || domains[5])
          mask[2] = 1'b0;
      end else if (domains != 0 && i == TX_FRAME_WORDS - 2) begin
        mask = '0;
      end
      if ((frame[i] & mask) !== (want & mask)) begin
        if (differences < 4)
          $display("%s: frame %0d word %0d is %h, expected %h", name, found, i + 1, frame[i],
                   want);
        differences++;
      end
    end
    check(differences == 0, $sformatf("%s: frame %0d seq %h has %0d words wrong", name, found,
                                      frame[1], differences));
    if (differences == 0)
      frames_matched++;
    frame_arrival_ps[CARRIER][group] = $realtime;
    frame_matched[CARRIER][group]    = differences == 0;
    frame_reg[CARRIER][group]        = frame[4];

    latency = $realtime - last_input_ps[CARRIER][group];
    if (latency_count == 0 || latency < latency_min_ps)
      latency_min_ps = latency;
    if (latency > latency_max_ps)
      latency_max_ps = latency;
    latency_sum_ps += latency;
    latency_count++;
    check(latency <= LATENCY_LIMIT_PS,
          $sformatf("%s: group %0d latency %0.2f us above 300 us", name, group, latency / 1.0e6));
    $display("%0t %s: frame %0d group %0d seq %h flags %h, latency %0.2f us", $time, name,
             found, group, frame[1], frame[0][15:0], latency / 1.0e6);

    if (frames_received == 1)
      first_arrival_ps = $realtime;
    last_arrival_ps = $realtime;
    last_seq        = frame[1];
    sequence_known  = 1'b1;
  endfunction

  // both clock edges sample the data pair, the first bit of a word is its msb.
  // a pause of the clock means a transmit reset, which ends any frame
  initial begin : sampler
    logic [31:0] history;
    logic        aligned;
    int          bit_count;
    int          word_count;
    real         last_edge_ps;
    history      = '0;
    aligned      = 1'b0;
    bit_count    = 0;
    word_count   = 0;
    last_edge_ps = 0.0;
    forever begin
      @(line_clk);
      if (last_edge_ps > 0.0 && $realtime - last_edge_ps > CLOCK_GAP_PS) begin
        if (receiving)
          frame_cut("a pause of the clock");
        receiving = 1'b0;
        aligned   = 1'b0;
      end
      last_edge_ps = $realtime;

      history = {history[30:0], line_data === 1'b1};
      if (!aligned) begin
        if (history == IDLE) begin
          aligned   = 1'b1;
          bit_count = 0;
        end
      end else if (++bit_count == 32) begin
        bit_count = 0;
        if (receiving) begin
          if (idle_ends_frame && history == IDLE) begin
            frame_cut("an idle word");
            receiving = 1'b0;
          end else begin
            frame[word_count] = history;
            word_count++;
            words_received = word_count;
            if (word_count == TX_FRAME_WORDS - 1) begin
              receiving = 1'b0;
              frame_done();
            end
          end
        end else if (history == START) begin
          receiving  = 1'b1;
          word_count = 0;
        end else if (history != IDLE) begin
          line_errors++;
          aligned = 1'b0;
          if (line_errors <= 4 || !near_disturbance($realtime))
            $display("%0t %s: word %h between frames, alignment dropped", $time, name, history);
          check(near_disturbance($realtime),
                $sformatf("%s: word %h between frames", name, history));
        end
      end
    end
  end

  initial begin : quiet
    real since_ps;
    since_ps = 0.0;
    forever begin
      @(line_clk or line_data);
      if ($realtime - since_ps >= QUIET_PS && quiet_was) begin
        quiet_from_ps[CARRIER] = since_ps;
        quiet_to_ps[CARRIER]   = $realtime;
      end
      since_ps  = $realtime;
      quiet_was = line_clk === 1'b0 && line_data === 1'b0;
    end
  end

  initial begin : report
    real span_us;
    wait (finish);
    for (int n = next; n < groups.size(); n++)
      frame_missing(n);
    next        = groups.size();
    frames_done = next;
    check(!receiving, $sformatf("%s: a frame was still open at the end", name));
    $display("%s: %0d frames expected, %0d received, %0d matched, %0d missing, %0d unexpected, %0d lost to resets and clock losses, %0d cut",
             name, frames_expected, frames_received, frames_matched, missing, unexpected,
             frames_lost, frames_cut);
    if (latency_count != 0)
      $display("%s: latency from last input word to last weight word %0.2f us min, %0.2f us mean, %0.2f us max (limit 300 us)",
               name, latency_min_ps / 1.0e6, latency_sum_ps / latency_count / 1.0e6,
               latency_max_ps / 1.0e6);
    if (frames_received > 1) begin
      span_us = (last_arrival_ps - first_arrival_ps) / 1.0e6;
      $display("%s: %0d frames in %0.1f us, %0.0f frames per second", name, frames_received - 1,
               span_us, (frames_received - 1) / span_us * 1.0e6);
    end
    reported = 1'b1;
  end

  /* verilator lint_on UNUSEDSIGNAL */

endmodule
