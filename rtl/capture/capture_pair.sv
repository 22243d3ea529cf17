// paired reset of a crossing, as in the link FIFOs: a side in reset holds
// and counts the reset in its epoch (gray code) on its first clock after
// release. the other side clears while it sees the hold or a new epoch, and
// echoes the epoch. a side is released once the echo of its own epoch comes
// back. the hold crosses in two stages, so a user that passes its counts in
// three stages and clears the third while it is not released never sees a
// count of the other side from before a reset
module capture_pair (
  input  logic wclk,
  input  logic wrst,
  output logic w_released,

  input  logic rclk,
  input  logic rrst,
  output logic r_released
);

  typedef logic [2:0] epoch_t;

  function automatic epoch_t next_epoch(epoch_t value);
    epoch_t binary;
    binary[2] = value[2];
    binary[1] = binary[2] ^ value[1];
    binary[0] = binary[1] ^ value[0];
    binary    = binary + 1'b1;
    return binary ^ (binary >> 1);
  endfunction

  logic       w_hold, w_hold_next, w_fresh, w_bump, w_clearing, w_clearing_next;
  logic       r_clearing;
  logic [1:0] w_peer_hold;
  logic       r_hold, r_fresh, r_bump;
  logic [1:0] r_peer_hold;

  // the epochs, echoes and their synchronizers are never reset, so a side
  // whose clock stops must be held in reset
  /* verilator lint_off PROCASSINIT */
  epoch_t w_epoch = '0;
  epoch_t w_echo  = '0;
  epoch_t r_epoch = '0;
  epoch_t r_echo  = '0;
  epoch_t [2:0] w_peer_epoch = '0;
  epoch_t [1:0] w_peer_echo  = '0;
  epoch_t [2:0] r_peer_epoch = '0;
  epoch_t [2:0] r_peer_echo  = '0;
  logic   w_returned = 1'b1;
  logic   w_renewed  = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // write side
  always_ff @(posedge wclk) begin
    w_returned <= w_peer_echo[1] == (w_bump ? next_epoch(w_epoch) : w_epoch);
    w_renewed  <= w_peer_epoch[1] != (w_clearing ? w_peer_epoch[2] : w_echo);
  end

  assign w_clearing_next = w_peer_hold[1] || w_renewed;
  assign w_hold_next     = w_hold && !(!w_fresh && !w_bump && w_returned);

  always_ff @(posedge wclk) begin
    w_peer_epoch <= {w_peer_epoch[1:0], r_epoch};
    w_peer_echo  <= {w_peer_echo[0], r_echo};
    if (w_clearing)
      w_echo <= w_peer_epoch[2];
    if (w_bump)
      w_epoch <= next_epoch(w_epoch);
  end

  always_ff @(posedge wclk or posedge wrst)
    if (wrst) begin
      w_hold      <= 1'b1;
      w_fresh     <= 1'b1;
      w_bump      <= 1'b0;
      w_peer_hold <= '1;
      w_clearing  <= 1'b1;
      w_released  <= 1'b0;
    end else begin
      w_fresh     <= 1'b0;
      w_bump      <= w_fresh;
      w_hold      <= w_hold_next;
      w_peer_hold <= {w_peer_hold[0], r_hold};
      w_clearing  <= w_clearing_next;
      w_released  <= !w_hold_next && !w_clearing_next;
    end

  // read side
  assign r_clearing = r_peer_hold[1] || r_peer_epoch[2] != r_echo;
  assign r_released = !r_hold && !r_clearing;

  always_ff @(posedge rclk) begin
    r_peer_epoch <= {r_peer_epoch[1:0], w_epoch};
    r_peer_echo  <= {r_peer_echo[1:0], w_echo};
    if (r_clearing)
      r_echo <= r_peer_epoch[2];
    if (r_bump)
      r_epoch <= next_epoch(r_epoch);
  end

  always_ff @(posedge rclk or posedge rrst)
    if (rrst) begin
      r_hold      <= 1'b1;
      r_fresh     <= 1'b1;
      r_bump      <= 1'b0;
      r_peer_hold <= '1;
    end else begin
      r_fresh     <= 1'b0;
      r_bump      <= r_fresh;
      r_peer_hold <= {r_peer_hold[0], w_hold};
      if (r_hold && !r_fresh && !r_bump && r_peer_echo[2] == r_epoch)
        r_hold <= 1'b0;
    end

endmodule
