module ctrl_clock_monitor #(
  parameter int LOST_CYCLES   = 100,
  parameter int STEADY_CYCLES = 5000,
  parameter int ALIGN_CYCLES  = 10000,
  parameter int PULSE_CYCLES  = 8,
  parameter int SETTLE_CYCLES = 100
) (
  input  logic clk,
  input  logic rst,

  input  logic activity,
  input  logic aligned,

  output logic present,
  output logic hold,
  output logic restart,
  output logic lost_event
);

  typedef enum logic [2:0] {WATCH, RUN, LOST, PULSE, SETTLE} state_t;

  localparam int CW = $clog2(ALIGN_CYCLES + STEADY_CYCLES + 1);

  state_t          state;
  logic [CW-1:0]   count;
  logic [7:0]      gap;
  logic            toggle_seen, toggle_last, aligned_seen, quiet;

  // the toggle and its last level are sampled through the reset, so the first
  // compare after it sees two levels of the toggle and never a reset value
  ctrl_sync #(.STAGES(2), .RESET(1'b0)) u_toggle (.clk(clk), .rst(rst), .d(activity), .q(toggle_seen));
  ctrl_sync #(.STAGES(2)) u_aligned (.clk(clk), .rst(rst), .d(aligned),  .q(aligned_seen));

  // cycles since the last edge of the activity toggle
  always_ff @(posedge clk)
    toggle_last <= toggle_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      gap <= '0;
    end else begin
      if (toggle_seen != toggle_last)
        gap <= '0;
      else if (gap != 8'hFF)
        gap <= gap + 8'd1;
    end

  assign quiet = gap >= 8'(LOST_CYCLES);

  // after a control reset the clock is first watched, so a running receiver
  // is neither held nor restarted
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state      <= WATCH;
      count      <= '0;
      lost_event <= 1'b0;
    end else begin
      lost_event <= 1'b0;
      count      <= count + 1'b1;
      case (state)
        WATCH:
          if (quiet) begin
            state <= LOST;
            count <= '0;
          end else if (count == CW'(LOST_CYCLES)) begin
            state <= RUN;
            count <= '0;
          end
        RUN:
          if (quiet) begin
            state      <= LOST;
            count      <= '0;
            lost_event <= 1'b1;
          end else if (aligned_seen) begin
            count <= '0;
          end else if (count == CW'(ALIGN_CYCLES)) begin
            state <= PULSE;
            count <= '0;
          end
        LOST:
          if (quiet)
            count <= '0;
          else if (count == CW'(STEADY_CYCLES)) begin
            state <= PULSE;
            count <= '0;
          end
        PULSE:
          if (count == CW'(PULSE_CYCLES)) begin
            state <= SETTLE;
            count <= '0;
          end
        default:
          if (quiet) begin
            state <= LOST;
            count <= '0;
          end else if (count == CW'(SETTLE_CYCLES)) begin
            state <= RUN;
            count <= '0;
          end
      endcase
    end

  assign present = state == RUN || state == WATCH;
  assign hold    = state == LOST || state == PULSE || state == SETTLE;
  assign restart = state == PULSE;

endmodule
