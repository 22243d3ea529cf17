module ctrl_counters #(
  parameter int COUNT = 1
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [COUNT-1:0]    event_pulse,
  output logic [32*COUNT-1:0] total,
  output logic                aligned
);

  // the low nibble of a counter is a plain counter. its wraps are added to
  // the upper 28 bits two bits a cycle while they turn round a ring of 14
  // cycles. total is valid only while aligned is high, once every turn, and
  // then lags an event by at most 29 cycles
  logic [3:0]       phase;
  logic             start;
  logic [COUNT-1:0] event_q;

  // the events come from across the die, so each is registered before it counts
  always_ff @(posedge clk or posedge rst)
    if (rst) event_q <= '0;
    else     event_q <= event_pulse;

  always_ff @(posedge clk or posedge rst)
    if (rst)        phase <= '0;
    else if (start) phase <= 4'd13;
    else            phase <= phase - 4'd1;

  assign start   = phase == 4'd0;
  assign aligned = start;

  for (genvar i = 0; i < COUNT; i++) begin : g_count
    logic [27:0] ring;
    logic [3:0]  low, low_next, low_seen;
    logic [1:0]  digit;
    logic        wrap, pending, carry_in, carry_out, carry;

    assign {wrap, low_next} = 5'(low) + 5'(event_q[i]);
    assign carry_in          = start ? pending || wrap : carry;
    assign digit     = {ring[1] ^ (ring[0] && carry_in), ring[0] ^ carry_in};
    assign carry_out = ring[1] && ring[0] && carry_in;

    assign total[32*i+:32] = {ring, low_seen};

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        ring     <= '0;
        low      <= '0;
        low_seen <= '0;
        pending  <= 1'b0;
        carry    <= 1'b0;
      end else begin
        low     <= low_next;
        ring    <= {digit, ring[27:2]};
        carry   <= carry_out;
        pending <= start ? 1'b0 : pending || wrap;
        if (start)
          low_seen <= low_next;
      end
  end

endmodule
