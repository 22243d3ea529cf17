// each side's reset also crosses to the other side as data
/* verilator lint_off SYNCASYNCNET */
module ctrl_settings #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] INIT = '0
) (
  input  logic             ctrl_clk,
  input  logic             ctrl_rst,
  input  logic [WIDTH-1:0] copy,
  input  logic             send,
  output logic             delivered,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] settings,
  output logic             settings_valid
);
/* verilator lint_on SYNCASYNCNET */

  // control side

  logic             req, pending, ack_seen, dst_in_reset, launch;
  logic             ack, ctrl_alive, req_seen;
  logic [WIDTH-1:0] send_data;

  ctrl_sync #(.INIT(1'b1)) u_dst_rst (.clk(ctrl_clk), .rst(ctrl_rst), .d(dst_rst),        .q(dst_in_reset));
  ctrl_sync               u_ack     (.clk(ctrl_clk), .rst(ctrl_rst), .d(ack),            .q(ack_seen));
  ctrl_sync #(.INIT(1'b1)) u_valid   (.clk(ctrl_clk), .rst(ctrl_rst), .d(settings_valid), .q(delivered));

  // a destination that has lost its settings is sent the copy again, which is
  // harmless because settings are whole values. delivered starts set, so a
  // control reset never overwrites a running destination with its reset copy
  assign launch = !dst_in_reset && (pending || send || !delivered) && ack_seen == req;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) begin
      req     <= 1'b0;
      pending <= 1'b0;
    end else if (dst_in_reset) begin
      req     <= 1'b0;
      pending <= 1'b0;
    end else if (launch) begin
      req     <= ~req;
      pending <= 1'b0;
    end else if (send) begin
      pending <= 1'b1;
    end

  // send_data has no reset, because the destination can still take a request
  // for two of its edges after the control domain has been reset. launch is
  // low throughout a control reset, since dst_in_reset starts set
  initial send_data = INIT;

  always_ff @(posedge ctrl_clk)
    if (launch)
      send_data <= copy;

  // destination side. the liveness of the control side passes one stage
  // fewer than the request, so a control reset is seen no later than the
  // request it clears

  // the reset itself crosses, with no gate before the first stage, and is inverted after it
  logic ctrl_down;

  ctrl_sync #(.INIT(1'b1)) u_alive (.clk(dst_clk), .rst(dst_rst), .d(ctrl_rst), .q(ctrl_down));

  assign ctrl_alive = !ctrl_down;
  ctrl_sync #(.STAGES(3)) u_req  (.clk(dst_clk), .rst(dst_rst), .d(req),       .q(req_seen));

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      ack            <= 1'b0;
      settings       <= INIT;
      settings_valid <= 1'b0;
    end else if (!ctrl_alive) begin
      ack <= 1'b0;
    end else if (req_seen != ack) begin
      ack            <= req_seen;
      settings       <= send_data;
      settings_valid <= 1'b1;
    end

endmodule
