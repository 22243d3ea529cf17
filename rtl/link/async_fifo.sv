module async_fifo #(
  parameter int WIDTH      = 34,
  parameter int ADDR_BITS  = 9,
  parameter bit COMMIT     = 1'b0,
  parameter bit HOLD_WRITE = 1'b1
) (
  input  logic                 wclk,
  input  logic                 wrst,
  input  logic                 w_valid,
  input  logic [WIDTH-1:0]     w_data,
  input  logic                 w_last,
  output logic                 w_ready,
  output logic [ADDR_BITS:0]   w_level,

  input  logic                 rclk,
  input  logic                 rrst,
  output logic                 r_valid,
  output logic [WIDTH-1:0]     r_data,
  input  logic                 r_ready,
  output logic                 r_flush
);

  localparam int DEPTH = 1 << ADDR_BITS;

  typedef logic [ADDR_BITS:0] pointer_t;
  typedef logic [2:0]         epoch_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  // the write side converts the read pointer in two steps, upper bits first
  localparam int UPPER = (ADDR_BITS + 1) / 2;

  function automatic pointer_t upper_binary(pointer_t value);
    for (int i = ADDR_BITS - 1; i > ADDR_BITS - UPPER; i--)
      value[i] = value[i+1] ^ value[i];
    return value;
  endfunction

  function automatic pointer_t lower_binary(pointer_t value);
    for (int i = ADDR_BITS - UPPER; i >= 0; i--)
      value[i] = value[i+1] ^ value[i];
    return value;
  endfunction

  function automatic epoch_t next_epoch(epoch_t value);
    epoch_t binary;
    binary[2] = value[2];
    binary[1] = binary[2] ^ value[1];
    binary[0] = binary[1] ^ value[0];
    binary    = binary + 1'b1;
    return binary ^ (binary >> 1);
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  // paired reset: a side in reset holds, and counts the reset in its epoch
  // (gray code) on its first clock after release. the other side clears its
  // pointers while it sees the hold or a new epoch, and echoes the epoch. a
  // side stops holding once the echo of its own epoch comes back, and neither
  // side moves data while it holds or clears. an echo of an earlier reset never
  // matches, so two resets in quick succession are safe.
  // the epochs, echoes and their synchronizers are never reset, so a side whose
  // clock stops must be held in reset. the hold crosses in two stages and the
  // pointers and epochs in three, so the hold is always seen first. a side
  // leaving reset takes the other side to hold until it hears otherwise.
  // the first two pointer stages run free, so nothing gates a pointer before
  // its first stage; only the third clears while a side holds. a side is
  // released only after the other side has cleared its pointer and echoed,
  // which takes longer than two stages, so the free stages hold zero by then

  pointer_t w_pointer;
  pointer_t w_gray;
  pointer_t w_read_meta;
  pointer_t w_read_delay;
  pointer_t w_read_sync;
  pointer_t w_read_split;
  pointer_t w_read_binary;
  pointer_t w_used;
  logic     w_full;
  logic     w_hold;
  logic     w_hold_next;
  logic     w_fresh;
  logic     w_bump;
  logic [1:0] w_peer_hold;
  logic     w_clearing;
  logic     w_clearing_next;
  logic     w_released;
  logic     w_open;
  logic     w_discard;
  logic     w_accept;

  pointer_t r_pointer;
  pointer_t r_gray;
  pointer_t r_write_meta;
  pointer_t r_write_delay;
  pointer_t r_write_sync;
  logic     r_empty;
  logic     r_hold;
  logic     r_fresh;
  logic     r_bump;
  logic [1:0] r_peer_hold;
  logic     r_clearing;
  logic     r_cleared;
  logic     r_released;
  logic     r_fetch;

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
  // the writer's handshake starts at flops. the echo takes its third stage
  // as a compare with the epoch, and released is registered from the next
  // values of its terms. clearing is taken a cycle after the synchronizers,
  // which delays the hold and the epoch alike
  always_ff @(posedge wclk) begin
    w_returned <= w_peer_echo[1] == (w_bump ? next_epoch(w_epoch) : w_epoch);
    w_renewed  <= w_peer_epoch[1] != (w_clearing ? w_peer_epoch[2] : w_echo);
  end

  assign w_clearing_next = w_peer_hold[1] || w_renewed;
  assign w_hold_next     = w_hold && !(!w_fresh && !w_bump && w_returned);

  // the level may miss the write of the cycle before, so users keep one
  // word in hand, and reads reach it late, which only overstates it. full is
  // taken from the level two words early, which covers the writes of the two
  // cycles that it misses
  assign w_used   = w_pointer - w_read_binary;
  assign w_ready  = w_released && (w_discard || !w_full);
  assign w_accept = w_valid && w_ready && !w_discard;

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
      w_hold        <= 1'b1;
      w_fresh       <= 1'b1;
      w_bump        <= 1'b0;
      w_peer_hold   <= '1;
      w_clearing    <= 1'b1;
      w_released    <= 1'b0;
      w_read_meta   <= '0;
      w_read_delay  <= '0;
      w_read_sync   <= '0;
      w_read_split  <= '0;
      w_read_binary <= '0;
      w_level       <= pointer_t'(DEPTH);
      w_full        <= 1'b1;
    end else begin
      w_fresh       <= 1'b0;
      w_bump        <= w_fresh;
      w_hold        <= w_hold_next;
      w_peer_hold   <= {w_peer_hold[0], r_hold};
      w_clearing    <= w_clearing_next;
      w_released    <= !w_hold_next && !w_clearing_next;
      w_read_meta   <= r_gray;
      w_read_delay  <= w_read_meta;
      w_read_sync   <= w_released ? w_read_delay : '0;
      w_read_split  <= w_released ? upper_binary(w_read_sync) : '0;
      w_read_binary <= w_released ? lower_binary(w_read_split) : '0;
      w_level       <= w_released ? w_used : pointer_t'(DEPTH);
      w_full        <= w_level >= pointer_t'(DEPTH - 2);
    end

  always_ff @(posedge wclk or posedge wrst)
    if (wrst) begin
      w_pointer <= '0;
      w_gray    <= '0;
      w_open    <= 1'b0;
      w_discard <= 1'b0;
    end else if (w_clearing) begin
      // the tail of a frame cut by the other side's reset is swallowed
      // A writer that drops refused words may pass a frame's last word, or start a frame, while
      // the FIFO clears, so its discard follows the words it offers.
      w_pointer <= '0;
      w_gray    <= '0;
      w_open    <= 1'b0;
      if (!HOLD_WRITE && w_valid)
        w_discard <= !w_last;
      else if (w_open)
        w_discard <= 1'b1;
    end else begin
      if (w_valid && w_ready && w_last)
        w_discard <= 1'b0;

      if (w_accept) begin
        w_pointer <= w_pointer + 1'b1;
        w_open    <= !w_last;
        if (!COMMIT || w_last)
          w_gray <= to_gray(w_pointer + 1'b1);
      end
    end

  always_ff @(posedge wclk)
    if (w_accept)
      memory[w_pointer[ADDR_BITS-1:0]] <= w_data;

  // read side
  assign r_clearing = r_peer_hold[1] || r_peer_epoch[2] != r_echo;
  assign r_released = !r_hold && !r_clearing;
  assign r_empty    = r_gray == r_write_sync;
  assign r_fetch    = r_released && !r_empty && (!r_valid || r_ready);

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
      r_hold        <= 1'b1;
      r_fresh       <= 1'b1;
      r_bump        <= 1'b0;
      r_peer_hold   <= '1;
      r_write_meta  <= '0;
      r_write_delay <= '0;
      r_write_sync  <= '0;
      r_cleared     <= 1'b1;
      r_flush       <= 1'b0;
    end else begin
      r_fresh       <= 1'b0;
      r_bump        <= r_fresh;
      r_peer_hold   <= {r_peer_hold[0], w_hold};
      r_write_meta  <= w_gray;
      r_write_delay <= r_write_meta;
      r_write_sync  <= r_released ? r_write_delay : '0;
      r_cleared     <= r_clearing;
      r_flush       <= r_clearing && !r_cleared;
      if (r_hold && !r_fresh && !r_bump && r_peer_echo[2] == r_epoch)
        r_hold <= 1'b0;
    end

  always_ff @(posedge rclk or posedge rrst)
    if (rrst) begin
      r_pointer <= '0;
      r_gray    <= '0;
      r_valid   <= 1'b0;
    end else if (r_clearing) begin
      r_pointer <= '0;
      r_gray    <= '0;
      r_valid   <= 1'b0;
    end else if (r_fetch) begin
      r_pointer <= r_pointer + 1'b1;
      r_gray    <= to_gray(r_pointer + 1'b1);
      r_valid   <= 1'b1;
    end else if (r_ready) begin
      r_valid <= 1'b0;
    end

  always_ff @(posedge rclk)
    if (r_fetch)
      r_data <= memory[r_pointer[ADDR_BITS-1:0]];

endmodule
