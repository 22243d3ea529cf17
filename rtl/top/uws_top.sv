// Outputs of the link and supervisor blocks that the image does not use yet are left open.
/* verilator lint_off PINCONNECTEMPTY */
/* verilator lint_off UNUSEDSIGNAL */
module uws_top #(
  parameter int RING_RECORDS = 10631,
  parameter int FIRST_WORD   = 0
) (
  input  logic        ref_clk_ul,
  input  logic        ref_clk_ur,
  input  logic        ref_clk_ll,
  input  logic        board_rst_n,

  input  logic        rx_a_clk,
  input  logic [1:0]  rx_a_d,
  input  logic        rx_b_clk,
  input  logic [1:0]  rx_b_d,

  output logic        tx_a_clk,
  output logic        tx_a_d,
  output logic        tx_b_clk,
  output logic        tx_b_d,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        host_irq
);

  // clocks
  logic line_ul_clk, line_ul_quad_clk, solve_clk, lock_ul;
  logic line_ur_clk, line_ur_quad_clk, tx_b_seq_clk, lock_ur;
  logic sdram_core_clk, sdram_pin_clk, ctrl_clk, lock_ll;
  logic rx_a_word_clk, rx_b_word_clk, tx_a_word_clk, tx_b_word_clk;

  pll_upper u_pll_ul (
    .ref_clk(ref_clk_ul), .line_clk(line_ul_clk), .line_clk_quad(line_ul_quad_clk),
    .solve_clk(solve_clk), .locked(lock_ul)
  );

  pll_upper u_pll_ur (
    .ref_clk(ref_clk_ur), .line_clk(line_ur_clk), .line_clk_quad(line_ur_quad_clk),
    .solve_clk(tx_b_seq_clk), .locked(lock_ur)
  );

  pll_lower u_pll_ll (
    .ref_clk(ref_clk_ll), .sdram_clk(sdram_core_clk), .sdram_pin_clk(sdram_pin_clk),
    .ctrl_clk(ctrl_clk), .locked(lock_ll)
  );

  // resets
  logic [7:0] hold, domain_hold;
  logic       tx_a_start_busy, tx_b_start_busy;
  logic rx_a_rst, rx_b_rst, solve_a_rst, solve_b_rst, tx_a_rst, tx_b_rst, sdram_rst, ctrl_rst;
  logic tx_a_seq_rst, tx_b_seq_rst;

  domain_resets u_resets (
    .board_rst(!board_rst_n), .lock_ul, .lock_ur, .lock_ll, .hold(domain_hold),
    .rx_a_clk(rx_a_word_clk), .rx_b_clk(rx_b_word_clk), .solve_clk,
    .tx_a_clk(tx_a_word_clk), .tx_b_clk(tx_b_word_clk), .sdram_clk(sdram_core_clk), .ctrl_clk,
    .rx_a_rst, .rx_b_rst, .solve_a_rst, .solve_b_rst, .tx_a_rst, .tx_b_rst, .sdram_rst, .ctrl_rst
  );

  // a transmit domain stays in reset until its edge clock has restarted
  assign domain_hold = hold | {2'b00, tx_b_start_busy, tx_a_start_busy, 4'b0000};

  // the transmit start sequencers run on clocks of their own PLL that no edge clock stop touches
  reset_sync u_tx_a_seq_rst (.clk(solve_clk),    .arst(!board_rst_n | !lock_ul), .rst(tx_a_seq_rst));
  reset_sync u_tx_b_seq_rst (.clk(tx_b_seq_clk), .arst(!board_rst_n | !lock_ur), .rst(tx_b_seq_rst));

  // receive links
  logic        rxf_a_valid, rxf_a_ready, rxf_b_valid, rxf_b_ready;
  logic [1:0]  rxf_a_tag, rxf_b_tag;
  logic [31:0] rxf_a_data, rxf_b_data;
  logic        rx_a_restart, rx_b_restart, rx_a_activity, rx_b_activity;
  logic        rx_a_aligned, rx_a_good, rx_a_crc, rx_a_length, rx_a_loss;
  logic        rx_b_aligned, rx_b_good, rx_b_crc, rx_b_length, rx_b_loss;

  rx_channel u_rx_a (
    .pad_clk(rx_a_clk), .pad_data(rx_a_d),
    .sequence_clk(ctrl_clk), .sequence_rst(ctrl_rst), .restart(rx_a_restart), .restart_busy(),
    .rx_clk(rx_a_word_clk), .rx_rst(rx_a_rst), .activity(rx_a_activity),
    .clk(solve_clk), .rst(solve_a_rst),
    .rxf_valid(rxf_a_valid), .rxf_tag(rxf_a_tag), .rxf_data(rxf_a_data), .rxf_ready(rxf_a_ready),
    .aligned(rx_a_aligned), .ev_frame_good(rx_a_good), .ev_crc_error(rx_a_crc),
    .ev_length_error(rx_a_length), .ev_align_loss(rx_a_loss), .ev_overrun()
  );

  rx_channel u_rx_b (
    .pad_clk(rx_b_clk), .pad_data(rx_b_d),
    .sequence_clk(ctrl_clk), .sequence_rst(ctrl_rst), .restart(rx_b_restart), .restart_busy(),
    .rx_clk(rx_b_word_clk), .rx_rst(rx_b_rst), .activity(rx_b_activity),
    .clk(solve_clk), .rst(solve_b_rst),
    .rxf_valid(rxf_b_valid), .rxf_tag(rxf_b_tag), .rxf_data(rxf_b_data), .rxf_ready(rxf_b_ready),
    .aligned(rx_b_aligned), .ev_frame_good(rx_b_good), .ev_crc_error(rx_b_crc),
    .ev_length_error(rx_b_length), .ev_align_loss(rx_b_loss), .ev_overrun()
  );

  // solver chains
  logic        cfg_a_valid, cfg_a_enable, cfg_b_valid, cfg_b_enable;
  logic [31:0] cfg_a_reg, cfg_b_reg;
  logic        txf_a_valid, txf_a_ready, txf_a_last, txf_a_space;
  logic        txf_b_valid, txf_b_ready, txf_b_last, txf_b_space;
  logic [31:0] txf_a_data, txf_b_data;
  logic        a_accept, a_drop, a_bad, a_gap, a_solved, a_clamp;
  logic        b_accept, b_drop, b_bad, b_gap, b_solved, b_clamp;
  logic [15:0] a_cycles, b_cycles;
  logic [19:0] a_busy, b_busy;
  logic [31:0] a_latency, b_latency;

  logic [1:0]       cov_tap_valid, cov_tap_part, frame_tap_valid, frame_tap_last;
  logic [1:0][36:0] cov_tap_value;
  logic [1:0][2:0]  cov_tap_row, cov_tap_col;
  logic [1:0][3:0]  cov_tap_elem;
  logic [1:0][5:0]  cov_tap_length;
  logic [1:0][31:0] cov_tap_seq, frame_tap_data;

  solver_chain #(.CARRIER(8'h0A)) u_chain_a (
    .clk(solve_clk), .rst(solve_a_rst),
    .cfg_valid(cfg_a_valid), .cfg_enable(cfg_a_enable), .cfg_reg(cfg_a_reg),
    .rxf_valid(rxf_a_valid), .rxf_ready(rxf_a_ready), .rxf_tag(rxf_a_tag), .rxf_data(rxf_a_data),
    .txf_valid(txf_a_valid), .txf_ready(txf_a_ready), .txf_data(txf_a_data),
    .txf_last(txf_a_last), .txf_space(txf_a_space),
    .cnt_accept(a_accept), .cnt_drop(a_drop), .cnt_bad(a_bad), .cnt_gap(a_gap),
    .cnt_solved(a_solved), .cnt_clamp(a_clamp), .cycles_last(a_cycles), .busy_last(a_busy),
    .latency_max(a_latency),
    .cov_tap_valid(cov_tap_valid[0]), .cov_tap_value(cov_tap_value[0]), .cov_tap_row(cov_tap_row[0]),
    .cov_tap_col(cov_tap_col[0]), .cov_tap_elem(cov_tap_elem[0]), .cov_tap_part(cov_tap_part[0]),
    .cov_tap_length(cov_tap_length[0]), .cov_tap_seq(cov_tap_seq[0]),
    .frame_tap_valid(frame_tap_valid[0]), .frame_tap_data(frame_tap_data[0]),
    .frame_tap_last(frame_tap_last[0])
  );

  solver_chain #(.CARRIER(8'h0B)) u_chain_b (
    .clk(solve_clk), .rst(solve_b_rst),
    .cfg_valid(cfg_b_valid), .cfg_enable(cfg_b_enable), .cfg_reg(cfg_b_reg),
    .rxf_valid(rxf_b_valid), .rxf_ready(rxf_b_ready), .rxf_tag(rxf_b_tag), .rxf_data(rxf_b_data),
    .txf_valid(txf_b_valid), .txf_ready(txf_b_ready), .txf_data(txf_b_data),
    .txf_last(txf_b_last), .txf_space(txf_b_space),
    .cnt_accept(b_accept), .cnt_drop(b_drop), .cnt_bad(b_bad), .cnt_gap(b_gap),
    .cnt_solved(b_solved), .cnt_clamp(b_clamp), .cycles_last(b_cycles), .busy_last(b_busy),
    .latency_max(b_latency),
    .cov_tap_valid(cov_tap_valid[1]), .cov_tap_value(cov_tap_value[1]), .cov_tap_row(cov_tap_row[1]),
    .cov_tap_col(cov_tap_col[1]), .cov_tap_elem(cov_tap_elem[1]), .cov_tap_part(cov_tap_part[1]),
    .cov_tap_length(cov_tap_length[1]), .cov_tap_seq(cov_tap_seq[1]),
    .frame_tap_valid(frame_tap_valid[1]), .frame_tap_data(frame_tap_data[1]),
    .frame_tap_last(frame_tap_last[1])
  );

  // transmit links
  logic tx_a_sent, tx_b_sent;

  tx_channel u_tx_a (
    .line_clk(line_ul_clk), .line_clk_quad(line_ul_quad_clk),
    .sequence_clk(solve_clk), .sequence_rst(tx_a_seq_rst), .pll_locked(lock_ul),
    .start_busy(tx_a_start_busy),
    .tx_clk(tx_a_word_clk), .tx_rst(tx_a_rst),
    .clk(solve_clk), .rst(solve_a_rst),
    .txf_valid(txf_a_valid), .txf_data(txf_a_data), .txf_last(txf_a_last),
    .txf_ready(txf_a_ready), .txf_space(txf_a_space),
    .pad_clk(tx_a_clk), .pad_data(tx_a_d),
    .ev_frame_sent(tx_a_sent), .ev_frame_cut()
  );

  tx_channel u_tx_b (
    .line_clk(line_ur_clk), .line_clk_quad(line_ur_quad_clk),
    .sequence_clk(tx_b_seq_clk), .sequence_rst(tx_b_seq_rst), .pll_locked(lock_ur),
    .start_busy(tx_b_start_busy),
    .tx_clk(tx_b_word_clk), .tx_rst(tx_b_rst),
    .clk(solve_clk), .rst(solve_b_rst),
    .txf_valid(txf_b_valid), .txf_data(txf_b_data), .txf_last(txf_b_last),
    .txf_ready(txf_b_ready), .txf_space(txf_b_space),
    .pad_clk(tx_b_clk), .pad_data(tx_b_d),
    .ev_frame_sent(tx_b_sent), .ev_frame_cut()
  );

  // register bus and supervisor
  logic        capture_cfg_valid, rb_valid, rb_pop;
  logic [31:0] capture_ctrl, read_index, capture_status, rb_word;
  logic [7:0]  read_generation, rb_generation;
  logic [31:0] sdram_dq_out, sdram_dq_release, sdram_dq_in;

  ctrl_block #(.LAST_RECORD(RING_RECORDS - 1)) u_ctrl (
    .ctrl_clk, .ctrl_rst,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .host_irq,
    .lock_ul, .lock_ur, .lock_ll, .hold,

    .rx_a_clk(rx_a_word_clk), .rx_a_rst, .rx_a_activity, .rx_a_restart,
    .rx_a_aligned, .rx_a_crc_error(rx_a_crc), .rx_a_length_error(rx_a_length),
    .rx_a_align_loss(rx_a_loss),
    .rx_b_clk(rx_b_word_clk), .rx_b_rst, .rx_b_activity, .rx_b_restart,
    .rx_b_aligned, .rx_b_crc_error(rx_b_crc), .rx_b_length_error(rx_b_length),
    .rx_b_align_loss(rx_b_loss),

    .solve_clk,
    .solve_a_rst, .solve_a_cfg_valid(cfg_a_valid), .solve_a_enable(cfg_a_enable),
    .solve_a_reg(cfg_a_reg), .solve_a_accept(a_accept), .solve_a_drop(a_drop),
    .solve_a_solved(a_solved), .solve_a_clamp(a_clamp), .solve_a_gap(a_gap),
    .solve_a_cycles(a_cycles), .solve_a_busy(a_busy), .solve_a_latency(a_latency),
    .solve_b_rst, .solve_b_cfg_valid(cfg_b_valid), .solve_b_enable(cfg_b_enable),
    .solve_b_reg(cfg_b_reg), .solve_b_accept(b_accept), .solve_b_drop(b_drop),
    .solve_b_solved(b_solved), .solve_b_clamp(b_clamp), .solve_b_gap(b_gap),
    .solve_b_cycles(b_cycles), .solve_b_busy(b_busy), .solve_b_latency(b_latency),

    .tx_a_clk(tx_a_word_clk), .tx_a_rst, .tx_a_sent,
    .tx_b_clk(tx_b_word_clk), .tx_b_rst, .tx_b_sent,

    .sdram_clk(sdram_core_clk), .sdram_rst,
    .capture_cfg_valid, .capture_ctrl, .read_index, .read_generation, .capture_status,
    .rb_valid, .rb_word, .rb_pop, .rb_restart(), .rb_generation
  );

  // SDRAM capture
  capture #(.RING_RECORDS(RING_RECORDS), .FIRST_WORD(FIRST_WORD)) u_capture (
    .solve_clk, .solve_rst({solve_b_rst, solve_a_rst}),
    .cov_valid(cov_tap_valid), .cov_value(cov_tap_value), .cov_row(cov_tap_row), .cov_col(cov_tap_col),
    .cov_elem(cov_tap_elem), .cov_part(cov_tap_part), .cov_length(cov_tap_length), .cov_seq(cov_tap_seq),
    .frame_valid(frame_tap_valid), .frame_data(frame_tap_data), .frame_last(frame_tap_last),
    .sdram_core_clk, .sdram_pin_clk, .sdram_rst,
    .cfg_valid(capture_cfg_valid), .capture_ctrl, .read_index, .read_generation, .capture_status,
    .ctrl_clk, .ctrl_rst, .rb_generation, .rb_valid, .rb_word, .rb_pop,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba,
    .sdram_a, .sdram_dqm, .sdram_dq_out, .sdram_dq_release, .sdram_dq_in
  );

  // The data pads are instantiated here, so that the bus enable flip-flop of each pin drives its
  // T input without an inverter, and no module below the top has an inout port, which would keep
  // its scope cell in the netlist. Simulation of the RTL models them as tri-state drivers.
`ifdef SYNTHESIS
  for (genvar i = 0; i < 32; i++) begin : g_sdram_dq
    TRELLIS_IO #(.DIR("BIDIR")) u_pad (
      .B(sdram_dq[i]), .I(sdram_dq_out[i]), .T(sdram_dq_release[i]), .O(sdram_dq_in[i])
    );
  end
`else
  for (genvar i = 0; i < 32; i++) begin : g_sdram_dq
    assign sdram_dq[i] = sdram_dq_release[i] ? 1'bz : sdram_dq_out[i];
  end
  assign sdram_dq_in = sdram_dq;
`endif

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on PINCONNECTEMPTY */
