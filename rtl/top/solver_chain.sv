module solver_chain #(
  parameter logic [7:0] CARRIER = 8'h0A
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        cfg_valid,
  input  logic        cfg_enable,
  input  logic [31:0] cfg_reg,

  input  logic        rxf_valid,
  output logic        rxf_ready,
  input  logic [1:0]  rxf_tag,
  input  logic [31:0] rxf_data,

  output logic        txf_valid,
  input  logic        txf_ready,
  output logic [31:0] txf_data,
  output logic        txf_last,
  input  logic        txf_space,

  output logic        cnt_accept,
  output logic        cnt_drop,
  output logic        cnt_bad,
  output logic        cnt_gap,
  output logic        cnt_solved,
  output logic        cnt_clamp,
  output logic [15:0] cycles_last,
  output logic [19:0] busy_last,
  output logic [31:0] latency_max,

  output logic        cov_tap_valid,
  output logic [36:0] cov_tap_value,
  output logic [2:0]  cov_tap_row,
  output logic [2:0]  cov_tap_col,
  output logic [3:0]  cov_tap_elem,
  output logic        cov_tap_part,
  output logic [5:0]  cov_tap_length,
  output logic [31:0] cov_tap_seq,
  output logic        frame_tap_valid,
  output logic [31:0] frame_tap_data,
  output logic        frame_tap_last
);

  // covariance to engine
  logic        ld_valid, ld_ready, ld_slot;
  logic [5:0]  ld_block;
  logic [3:0]  ld_elem;
  logic [23:0] ld_re, ld_im;
  logic [7:0]  ld_exp;
  logic        ld_done_valid, ld_done_ready, ld_done_slot;
  logic [31:0] ld_done_seq, ld_done_reg;
  logic [1:0]  ld_done_est_slot;
  logic [15:0] ld_done_flags;

  // estimate ring
  logic [1:0]  est_rd_slot;
  logic [7:0]  est_rd_addr;
  logic [31:0] est_rd_data;
  logic        est_free_valid;
  logic [1:0]  est_free_slot;

  // engine and leaf
  logic        piv_valid, piv_last;
  logic [3:0]  piv_index;
  logic [17:0] piv_re, piv_im;
  logic [9:0]  piv_exp;
  logic        inv_valid, inv_flag, inv_last;
  logic [3:0]  inv_index;
  logic [34:0] inv_re, inv_im;
  logic [9:0]  inv_exp;

  // engine to weight product
  logic [9:0]  cp_rd_addr;
  logic [39:0] cp_rd_data;
  logic [5:0]  cp_rd_block;
  logic [7:0]  cp_rd_exp;
  logic        wp_busy;
  logic        inv_done_valid, inv_done_ready;
  logic [31:0] inv_done_seq, inv_done_reg;
  logic [1:0]  inv_done_est_slot;
  logic [15:0] inv_done_flags;

  cov_stage #(.CARRIER(CARRIER)) u_cov (
    .clk, .rst,
    .cfg_valid, .cfg_enable, .cfg_reg,
    .rxf_valid, .rxf_ready, .rxf_tag, .rxf_data,
    .ld_valid, .ld_ready, .ld_slot, .ld_block, .ld_elem, .ld_re, .ld_im, .ld_exp,
    .ld_done_valid, .ld_done_ready, .ld_done_slot, .ld_done_seq, .ld_done_reg,
    .ld_done_est_slot, .ld_done_flags,
    .est_rd_slot, .est_rd_addr, .est_rd_data, .est_free_valid, .est_free_slot,
    .cnt_accept, .cnt_drop, .cnt_bad, .cnt_gap,
    .tap_valid(cov_tap_valid), .tap_value(cov_tap_value), .tap_row(cov_tap_row),
    .tap_col(cov_tap_col), .tap_elem(cov_tap_elem), .tap_part(cov_tap_part),
    .tap_length(cov_tap_length)
  );

  // the group's sequence number is in place from the start of its last block
  assign cov_tap_seq = ld_done_seq;

  // load register slice
  // The covariance stage's pipeline enable and the engine's load stage lie apart in the chain, so
  // the handshake passes a register here in both directions. The problem is handed over only
  // when the slice is empty, because its last word may still be inside.
  logic        eng_ld_valid, eng_ld_ready, eng_ld_slot, load_empty;
  logic [5:0]  eng_ld_block;
  logic [3:0]  eng_ld_elem;
  logic [23:0] eng_ld_re, eng_ld_im;
  logic [7:0]  eng_ld_exp;
  logic        eng_ld_done_valid, eng_ld_done_ready;

  stream_slice #(.WIDTH(67)) u_load_slice (
    .clk, .rst,
    .in_valid(ld_valid), .in_ready(ld_ready),
    .in_data({ld_slot, ld_block, ld_elem, ld_re, ld_im, ld_exp}),
    .out_valid(eng_ld_valid), .out_ready(eng_ld_ready),
    .out_data({eng_ld_slot, eng_ld_block, eng_ld_elem, eng_ld_re, eng_ld_im, eng_ld_exp}),
    .empty(load_empty)
  );

  assign eng_ld_done_valid = ld_done_valid && load_empty;
  assign ld_done_ready = eng_ld_done_ready && load_empty;

  engine u_engine (
    .clk, .rst,
    .ld_valid(eng_ld_valid), .ld_ready(eng_ld_ready), .ld_slot(eng_ld_slot),
    .ld_block(eng_ld_block), .ld_elem(eng_ld_elem), .ld_re(eng_ld_re), .ld_im(eng_ld_im),
    .ld_exp(eng_ld_exp),
    .ld_done_valid(eng_ld_done_valid), .ld_done_ready(eng_ld_done_ready), .ld_done_slot, .ld_done_seq, .ld_done_reg,
    .ld_done_est_slot, .ld_done_flags,
    .piv_valid, .piv_index, .piv_re, .piv_im, .piv_exp, .piv_last,
    .inv_valid, .inv_index, .inv_re, .inv_im, .inv_exp, .inv_flag, .inv_last,
    .cp_rd_addr, .cp_rd_data, .cp_rd_block, .cp_rd_exp, .wp_busy,
    .inv_done_valid, .inv_done_ready, .inv_done_seq, .inv_done_reg, .inv_done_est_slot,
    .inv_done_flags,
    .cycles_last, .busy_last,
    /* verilator lint_off PINCONNECTEMPTY */
    .pivot_stall_last(), .copy_stall_last()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  leaf u_leaf (
    .clk, .rst,
    .piv_valid, .piv_index, .piv_re, .piv_im, .piv_exp, .piv_last,
    .inv_valid, .inv_index, .inv_re, .inv_im, .inv_exp, .inv_flag, .inv_last
  );

  wprod #(.CARRIER(CARRIER)) u_wprod (
    .clk, .rst,
    .inv_done_valid, .inv_done_ready, .inv_done_seq, .inv_done_reg, .inv_done_est_slot,
    .inv_done_flags,
    .cp_rd_addr, .cp_rd_data, .cp_rd_block, .cp_rd_exp, .wp_busy,
    .est_rd_slot, .est_rd_addr, .est_rd_data, .est_free_valid, .est_free_slot,
    .txf_valid, .txf_ready, .txf_data, .txf_last, .txf_space
  );

  // capture tap of the weight frame, H0 to CRC, as the transmit fifo takes it
  assign frame_tap_valid = txf_valid && txf_ready;
  assign frame_tap_data  = txf_data;
  assign frame_tap_last  = txf_last;

  assign cnt_solved = inv_done_valid & inv_done_ready;
  assign cnt_clamp  = cnt_solved & inv_done_flags[0];

  // latency from the crc verdict to the weight frame's last word in the transmit fifo
  // Every accepted group leaves exactly one weight frame, in order, and at most the four groups of
  // the estimate ring and one frame being written are in flight, so eight stamps are enough.
  logic [31:0] now;
  logic [31:0] stamp [8];
  logic [2:0]  stamp_head, stamp_tail;
  logic        frame_end;

  assign frame_end = txf_valid && txf_ready && txf_last;

  always_ff @(posedge clk)
    if (rst) begin
      now <= '0;
      stamp_head <= '0;
      stamp_tail <= '0;
      latency_max <= '0;
    end else begin
      now <= now + 32'd1;
      if (cnt_accept) begin
        stamp[stamp_tail] <= now;
        stamp_tail <= stamp_tail + 3'd1;
      end
      if (frame_end) begin
        stamp_head <= stamp_head + 3'd1;
        if (now - stamp[stamp_head] > latency_max) latency_max <= now - stamp[stamp_head];
      end
    end

endmodule
