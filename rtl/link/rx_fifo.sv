module rx_fifo #(
  parameter int ADDR_BITS = 9
) (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic        w_valid,
  input  logic [1:0]  w_tag,
  input  logic [31:0] w_data,
  input  logic        w_last,
  output logic        w_ready,
  output logic        w_room,

  input  logic        clk,
  input  logic        rst,
  output logic        rxf_valid,
  output logic [1:0]  rxf_tag,
  output logic [31:0] rxf_data,
  input  logic        rxf_ready
);

  localparam logic [31:0] LINK_RESET = 32'h0000_0008;

  logic [ADDR_BITS:0] level;
  logic               fifo_valid;
  logic [33:0]        fifo_data;
  logic               fifo_ready;
  logic               flush;
  logic               open;
  logic               open_next;
  logic [1:0]         fifo_tag;
  logic               closing;
  logic               out_valid;
  logic               out_ready;
  logic [1:0]         out_tag;
  logic [31:0]        out_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic               slice_empty;
  /* verilator lint_on UNUSEDSIGNAL */

  async_fifo #(.WIDTH(34), .ADDR_BITS(ADDR_BITS), .COMMIT(1'b0), .HOLD_WRITE(1'b0)) u_fifo (
    .wclk(rx_clk), .wrst(rx_rst),
    .w_valid, .w_data({w_tag, w_data}), .w_last, .w_ready, .w_level(level),
    .rclk(clk), .rrst(rst),
    .r_valid(fifo_valid), .r_data(fifo_data), .r_ready(fifo_ready), .r_flush(flush)
  );

  // a data word needs four free entries, so its closing marker always fits
  // under the two words that the fifo keeps in hand. level and room are both
  // registered and may each miss one write
  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) w_room <= 1'b0;
    else        w_room <= level <= (ADDR_BITS+1)'((1 << ADDR_BITS) - 4);

  // a frame cut by a receive-side reset is closed here, so the solver never
  // waits for the rest of it
  assign fifo_tag = fifo_data[33:32];

  always_comb begin
    open_next = open;
    if (fifo_valid && fifo_ready)
      open_next = fifo_tag == 2'b01 || (open && fifo_tag == 2'b00);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      open    <= 1'b0;
      closing <= 1'b0;
    end else if (closing) begin
      if (out_ready) begin
        closing <= 1'b0;
        open    <= 1'b0;
      end
    end else begin
      open    <= open_next;
      closing <= flush && open_next;
    end

  assign out_valid  = closing || fifo_valid;
  assign out_tag    = closing ? 2'b11 : fifo_valid ? fifo_tag : 2'b00;
  assign out_data   = closing ? LINK_RESET : fifo_data[31:0];
  assign fifo_ready = out_ready && !closing;

  // output register
  // The block RAM is read without its output register, so a word goes through a slice before
  // the framing checks of the covariance stage see it.
  stream_slice #(.WIDTH(34)) u_slice (
    .clk, .rst,
    .in_valid(out_valid), .in_ready(out_ready), .in_data({out_tag, out_data}),
    .out_valid(rxf_valid), .out_ready(rxf_ready), .out_data({rxf_tag, rxf_data}),
    .empty(slice_empty)
  );

endmodule
