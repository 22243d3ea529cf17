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

// the counters are read in place from a shadow that the control side asks
// for, so they need no copy on the control side. the module sits with the
// handover snapshot of the settings, which it mirrors; each side's reset also
// crosses to the other side as data
/* verilator lint_off DECLFILENAME */
/* verilator lint_off SYNCASYNCNET */
module ctrl_fetch #(
  parameter int WIDTH      = 32,
  parameter bit RESET_SYNC = 1'b1
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] values,
  input  logic             ready,

  input  logic             ctrl_clk,
  input  logic             ctrl_rst,
  input  logic             src_down,
  output logic [WIDTH-1:0] snapshot,
  output logic             src_in_reset,
  output logic             stable
);
/* verilator lint_on SYNCASYNCNET */
/* verilator lint_on DECLFILENAME */

  // control side. a new snapshot is asked for whenever the last one has
  // arrived, and the shadow holds still from its arrival until the next
  // request, so it is read in place
  logic req, ack, ack_seen, req_seen, ctrl_down;

  ctrl_sync u_ack (.clk(ctrl_clk), .rst(ctrl_rst), .d(ack), .q(ack_seen));

  // a solver domain's reset is already synchronized for its settings, so it
  // comes in as src_down and this synchronizer is left without a load
  logic src_rst_seen;

  ctrl_sync #(.INIT(1'b1)) u_rst (.clk(ctrl_clk), .rst(ctrl_rst), .d(src_rst), .q(src_rst_seen));

  assign src_in_reset = RESET_SYNC ? src_rst_seen : src_down;

  // the request is withdrawn while the source is in reset, so a source that
  // leaves reset loads nothing until it is asked again
  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst)             req <= 1'b0;
    else if (src_in_reset)    req <= 1'b0;
    else if (ack_seen == req) req <= ~req;

  assign stable = ack_seen == req;

  // source side. the control reset passes one stage fewer than the request,
  // so it is seen no later than the request that it clears
  ctrl_sync #(.INIT(1'b1)) u_alive (.clk(src_clk), .rst(src_rst), .d(ctrl_rst), .q(ctrl_down));
  ctrl_sync #(.STAGES(3))  u_req   (.clk(src_clk), .rst(src_rst), .d(req),      .q(req_seen));

  logic load;

  assign load = !ctrl_down && ready && req_seen != ack;

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst)        ack <= 1'b0;
    else if (ctrl_down) ack <= 1'b0;
    else if (load)      ack <= req_seen;

  // the shadow is not reset, so it keeps the last snapshot of a source in reset
  logic [WIDTH-1:0] shadow;

  initial shadow = '0;

  always_ff @(posedge src_clk)
    if (load)
      shadow <= values;

  assign snapshot = shadow;

endmodule
