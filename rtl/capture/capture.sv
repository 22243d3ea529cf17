module capture #(
  parameter int RING_RECORDS   = 10631,
  parameter int FIRST_WORD     = 0,
  parameter int INIT_CYCLES    = 10240,
  parameter int REFRESH_CYCLES = 750,
  parameter int DISARM_CYCLES  = 30000
) (
  input  logic             solve_clk,
  input  logic [1:0]       solve_rst,

  input  logic [1:0]       cov_valid,
  input  logic [1:0][36:0] cov_value,
  input  logic [1:0][2:0]  cov_row,
  input  logic [1:0][2:0]  cov_col,
  input  logic [1:0][3:0]  cov_elem,
  input  logic [1:0]       cov_part,
  input  logic [1:0][5:0]  cov_length,
  input  logic [1:0][31:0] cov_seq,

  input  logic [1:0]       frame_valid,
  input  logic [1:0][31:0] frame_data,
  input  logic [1:0]       frame_last,

  input  logic             sdram_core_clk,
  input  logic             sdram_pin_clk,
  input  logic             sdram_rst,
  input  logic             cfg_valid,
  input  logic [31:0]      capture_ctrl,
  input  logic [31:0]      read_index,
  input  logic [7:0]       read_generation,
  output logic [31:0]      capture_status,

  input  logic             ctrl_clk,
  input  logic             ctrl_rst,
  input  logic [7:0]       rb_generation,
  output logic             rb_valid,
  output logic [31:0]      rb_word,
  input  logic             rb_pop,

  output logic             sdram_clk,
  output logic             sdram_cke,
  output logic             sdram_cs_n,
  output logic             sdram_ras_n,
  output logic             sdram_cas_n,
  output logic             sdram_we_n,
  output logic [1:0]       sdram_ba,
  output logic [12:0]      sdram_a,
  output logic [3:0]       sdram_dqm,
  output logic [31:0]      sdram_dq_out,
  output logic [31:0]      sdram_dq_release,
  input  logic [31:0]      sdram_dq_in
);

  logic [1:0]       released, enable, cov_ready, cov_read, cov_free;
  logic [1:0][2:0]  cov_tag, weight_tag;
  logic [1:0][31:0] cov_number, weight_low, weight_high, weight_data;
  logic [1:0][7:0]  cov_exponent;
  logic [8:0]       cov_address;
  logic [1:0][35:0] cov_data;
  logic [5:0]       shift_block;
  logic [1:0][4:0]  shift_value;
  logic [1:0]       weight_ready, weight_lost, weight_read, weight_free, closed;
  logic [1:0][14:0] weight_flags;
  logic [7:0]       weight_address;
  logic [1:0][3:0]  dropped;

  for (genvar c = 0; c < 2; c++) begin : g_chain
    capture_chain u_chain (
      .solve_clk, .solve_rst(solve_rst[c]),
      .cov_valid_in(cov_valid[c]), .cov_value_in(cov_value[c]), .cov_row_in(cov_row[c]), .cov_col_in(cov_col[c]),
      .cov_elem_in(cov_elem[c]), .cov_part_in(cov_part[c]), .cov_length_in(cov_length[c]), .cov_seq_in(cov_seq[c]),
      .frame_valid_in(frame_valid[c]), .frame_data_in(frame_data[c]), .frame_last_in(frame_last[c]),
      .sdram_clk(sdram_core_clk), .sdram_rst, .released(released[c]), .enable(enable[c]),
      .cov_ready(cov_ready[c]), .cov_tag(cov_tag[c]), .cov_number(cov_number[c]),
      .cov_exponent(cov_exponent[c]), .cov_read(cov_read[c]), .cov_address, .cov_data(cov_data[c]),
      .shift_block, .shift_value(shift_value[c]), .cov_free(cov_free[c]),
      .weight_ready(weight_ready[c]), .weight_tag(weight_tag[c]), .weight_lost(weight_lost[c]),
      .weight_flags(weight_flags[c]), .weight_low(weight_low[c]), .weight_high(weight_high[c]),
      .weight_read(weight_read[c]), .weight_address, .weight_data(weight_data[c]),
      .weight_free(weight_free[c]), .closed(closed[c]), .dropped(dropped[c])
    );
  end

  logic        rb_write;
  logic [39:0] rb_data;
  logic [4:0]  rb_level;

  logic        cmd_cke, cmd_drive;
  logic [3:0]  cmd_code, cmd_mask;
  logic [1:0]  cmd_bank;
  logic [12:0] cmd_address;
  logic [31:0] cmd_data, read_data;

  capture_ctrl #(
    .RING_RECORDS(RING_RECORDS), .FIRST_WORD(FIRST_WORD), .INIT_CYCLES(INIT_CYCLES),
    .REFRESH_CYCLES(REFRESH_CYCLES), .DISARM_CYCLES(DISARM_CYCLES)
  ) u_ctrl (
    .clk(sdram_core_clk), .rst(sdram_rst),
    .cfg_valid, .capture_ctrl, .read_index, .read_generation, .capture_status,
    .released, .enable,
    .cov_ready, .cov_tag, .cov_number, .cov_exponent, .cov_read, .cov_address, .cov_data,
    .shift_block, .shift_value, .cov_free,
    .weight_ready, .weight_tag, .weight_lost, .weight_flags, .weight_low, .weight_high,
    .weight_read, .weight_address, .weight_data, .weight_free,
    .closed, .dropped,
    .rb_write, .rb_data, .rb_level,
    .cmd_cke, .cmd_code, .cmd_bank, .cmd_address, .cmd_mask, .cmd_data, .cmd_drive, .read_data
  );

  capture_io u_io (
    .clk(sdram_core_clk), .pin_clk(sdram_pin_clk),
    .cmd_cke, .cmd_code, .cmd_bank, .cmd_address, .cmd_mask, .cmd_data, .cmd_drive, .read_data,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba,
    .sdram_a, .sdram_dqm, .sdram_dq_out, .sdram_dq_release, .sdram_dq_in
  );

  // read-back words to the register bus, tagged with their generation. a
  // word of an older generation is dropped before it is ever shown
  logic        rb_ready, fifo_valid;
  logic [39:0] fifo_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        fifo_ready, fifo_flush;
  /* verilator lint_on UNUSEDSIGNAL */

  async_fifo #(.WIDTH(40), .ADDR_BITS(4)) u_readback (
    .wclk(sdram_core_clk), .wrst(sdram_rst), .w_valid(rb_write), .w_data(rb_data), .w_last(1'b1),
    .w_ready(fifo_ready), .w_level(rb_level),
    .rclk(ctrl_clk), .rrst(ctrl_rst), .r_valid(fifo_valid), .r_data(fifo_data), .r_ready(rb_ready),
    .r_flush(fifo_flush)
  );

  assign rb_valid = fifo_valid && fifo_data[39:32] == rb_generation;
  assign rb_word  = fifo_data[31:0];
  assign rb_ready = rb_pop || (fifo_valid && fifo_data[39:32] != rb_generation);

endmodule
