`timescale 1ps/1ps
module front_end
  import uws_top_tb_pkg::*;
#(
  parameter int  CARRIER         = 0,
  parameter real PPM_CENTRE      = 150.0,
  parameter real PPM_SWING       = 100.0,
  parameter real SWING_PERIOD_US = 700.0,
  parameter real PAIR1_SKEW_PS   = 0.0
) (
  input  logic        enable,
  input  logic        clock_stop,

  output logic        line_clk,
  output logic [1:0]  line_data,

  // a new regularization needs the host before the frame that carries it
  output logic        reg_request,
  output logic [31:0] reg_value,
  output int          reg_after_frames,
  input  logic        reg_granted,

  output int          frames_sent,
  output int          group_now,
  output int          word_now,
  output logic        done
);

  localparam real UI_PS = 1.0e6 / 480.0;

  logic [1:0]  launch = '0;
  entry_t      entries [$];
  logic [31:0] words [$];
  real         edge_ps = 0.0;
  real         ppm = 0.0;

  initial begin
    line_clk         = 1'b0;
    reg_request      = 1'b0;
    reg_value        = '0;
    reg_after_frames = 0;
    frames_sent      = 0;
    group_now        = -1;
    word_now         = 0;
    done             = 1'b0;
  end

  // pair 1 lags pair 0 by a board skew
  assign line_data[0] = launch[0];
  assign #(PAIR1_SKEW_PS) line_data[1] = launch[1];

  // edges are placed on absolute times, so rounding never accumulates
  task automatic send_word(input logic [31:0] word);
    real ui;
    for (int b = 15; b >= 0; b--) begin
      ppm = PPM_CENTRE + PPM_SWING * $sin(6.283185307179586 * edge_ps / (SWING_PERIOD_US * 1.0e6));
      ui  = UI_PS / (1.0 + ppm * 1.0e-6);
      #(edge_ps - $realtime);
      if (!clock_stop)
        launch = {word[16 + b], word[b]};
      #(ui / 2.0);
      if (!clock_stop)
        line_clk = !line_clk;
      edge_ps = edge_ps + ui;
    end
  endtask

  initial begin : source
    int          idles;
    int          solved;
    logic [31:0] last_reg;
    read_index(vector_file("index.txt"), CARRIER, entries);
    read_words(vector_file({CARRIER == 0 ? "a" : "b", "_rx.hex"}), words);
    foreach (entries[i])
      if (entries[i].rx_offset + entries[i].rx_words > words.size())
        $fatal(1, "front end %s: receive file too short", carrier_name(CARRIER));

    solved = 0;
    foreach (entries[i]) begin
      idles = 0;

      // the first frame always waits for the host, so the chain has its value
      if (i == 0 || entries[i].reg_value != last_reg) begin
        while (reg_granted) begin
          send_word(IDLE);
          idles++;
        end
        reg_value        = entries[i].reg_value;
        reg_after_frames = solved;
        reg_request      = 1'b1;
        while (!reg_granted) begin
          send_word(IDLE);
          idles++;
        end
        reg_request = 1'b0;
      end
      last_reg = entries[i].reg_value;

      while (!enable) begin
        send_word(IDLE);
        idles++;
      end

      for (int n = idles; n < entries[i].gap; n++)
        send_word(IDLE);

      first_input_ps[CARRIER][entries[i].group] = $realtime;
      group_now = entries[i].group;
      for (int n = 0; n < entries[i].rx_words; n++) begin
        word_now = n;
        send_word(words[entries[i].rx_offset + n]);
      end
      last_input_ps[CARRIER][entries[i].group] = $realtime;
      group_now = -1;
      frames_sent++;
      if (entries[i].tx_offset >= 0)
        solved++;
    end

    // a front end stopped after its last frame sends nothing until its clock runs again
    done = 1'b1;
    forever begin
      if (clock_stop) begin
        wait (!clock_stop);
        edge_ps = $realtime;
      end
      send_word(IDLE);
    end
  end

endmodule
