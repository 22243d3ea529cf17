module rx_pair_align #(
  parameter logic [15:0] IDLE_HALF  = 16'h1E3A,
  parameter int          LOCK_COUNT = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  bits,
  input  logic [1:0]  cycle,
  input  logic        relock,
  output logic        locked,
  output logic [3:0]  boundary,
  output logic        strobe,
  output logic [15:0] half
);

  typedef enum logic [1:0] {SEARCH, CONFIRM, LOCKED} state_t;

  state_t       state;
  logic [3:0]   recent;
  logic [26:0]  stream;
  logic [15:0]  window [4];
  logic [15:0]  window_seen [4];
  logic [3:0]   low_match;
  logic [3:0]   high_match;
  logic [3:0]   match;
  logic [2:0]   seen;
  logic         seen_any;
  logic [1:0]   cycle_compared;
  logic [1:0]   cycle_seen;
  logic [1:0]   offset;
  logic [1:0]   phase;
  logic [$clog2(LOCK_COUNT+1)-1:0] count;
  logic         due;
  logic         hit;

  // landing flops for the long wire from the pins. bits[0] arrived first, and
  // halves are sent msb first. the stream holds two cycles more than a
  // window, for the halves that the search has just seen
  always_ff @(posedge clk) begin
    recent <= bits;
    stream <= {stream[22:0], recent[0], recent[1], recent[2], recent[3]};
  end

  always_comb
    for (int j = 0; j < 4; j++) begin
      window[j]      = stream[18-j -: 16];
      window_seen[j] = stream[26-j -: 16];
      match[j]       = low_match[j] && high_match[j];
    end

  // idle search at every bit position, a byte per cycle
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      low_match[j]  <= window[j][7:0] == IDLE_HALF[7:0];
      high_match[j] <= window[j][15:8] == IDLE_HALF[15:8];
    end
    cycle_compared <= cycle;

    seen       <= match[2:0];
    seen_any   <= |match;
    cycle_seen <= cycle_compared;
  end

  // due and hit are registered a cycle ahead. the cycle counts up by one
  // every clock, and hit lags a new offset by one cycle, which is never a
  // due cycle
  always_ff @(posedge clk) begin
    due <= state != SEARCH && cycle_compared == phase && !rst && !relock;
    hit <= match[offset];
  end

  always_ff @(posedge clk)
    if (rst || relock) begin
      state  <= SEARCH;
      count  <= '0;
      offset <= '0;
      phase  <= '0;
    end else begin
      case (state)
        SEARCH:
          if (seen_any) begin
            state  <= CONFIRM;
            count  <= 1;
            phase  <= cycle_seen;
            offset <= seen[0] ? 2'd0 : seen[1] ? 2'd1 : seen[2] ? 2'd2 : 2'd3;
          end
        CONFIRM:
          if (due) begin
            if (!hit)
              state <= SEARCH;
            else if (count == $bits(count)'(LOCK_COUNT - 1))
              state <= LOCKED;
            else
              count <= count + 1'b1;
          end
        default: ;
      endcase
    end

  always_ff @(posedge clk) begin
    strobe <= due && !rst && !relock;
    if (due)
      half <= window_seen[offset];
  end

  assign locked   = state == LOCKED;
  assign boundary = {phase, offset};

endmodule
