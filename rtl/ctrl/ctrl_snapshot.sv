// the source reset also crosses into the control domain as a status bit
/* verilator lint_off SYNCASYNCNET */
module ctrl_snapshot #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] values,
  input  logic             ready,

  input  logic             ctrl_clk,
  input  logic             ctrl_rst,
  output logic [WIDTH-1:0] snapshot,
  output logic             src_in_reset,
  output logic             fresh
);
/* verilator lint_on SYNCASYNCNET */

  // source side

  logic             req, ack, ack_seen, req_seen, running;
  logic [WIDTH-1:0] shadow;

  ctrl_sync u_ack (.clk(src_clk), .rst(src_rst), .d(ack), .q(ack_seen));

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst) begin
      req     <= 1'b0;
      running <= 1'b0;
    end else begin
      running <= 1'b1;
      if (running && ready && ack_seen == req) req <= ~req;
    end

  // the shadow is not reset, so a request cleared by a source reset hands
  // over the last snapshot again
  initial shadow = '0;

  always_ff @(posedge src_clk)
    if (running && ready && ack_seen == req)
      shadow <= values;

  // control side

  ctrl_sync               u_req (.clk(ctrl_clk), .rst(ctrl_rst), .d(req),     .q(req_seen));
  ctrl_sync #(.INIT(1'b1)) u_rst (.clk(ctrl_clk), .rst(ctrl_rst), .d(src_rst), .q(src_in_reset));

  // a request launched before a control reset can still be high after it and
  // hands over a shadow taken before the reset, so only the second snapshot
  // after the reset counts as fresh
  logic [1:0] taken;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) begin
      ack   <= 1'b0;
      taken <= '0;
    end else if (req_seen != ack) begin
      ack <= req_seen;
      if (!taken[1]) taken <= taken + 2'd1;
    end

  assign fresh = taken[1];

  // kept through a control reset, so reads return the last snapshot
  initial snapshot = '0;

  always_ff @(posedge ctrl_clk)
    if (req_seen != ack)
      snapshot <= shadow;

endmodule
