// the solve reset also clears registers of the chain synchronously
/* verilator lint_off SYNCASYNCNET */
module capture_chain (
  input  logic        solve_clk,
  input  logic        solve_rst,
/* verilator lint_on SYNCASYNCNET */

  input  logic        cov_valid_in,
  input  logic [36:0] cov_value_in,
  input  logic [2:0]  cov_row_in,
  input  logic [2:0]  cov_col_in,
  input  logic [3:0]  cov_elem_in,
  input  logic        cov_part_in,
  input  logic [5:0]  cov_length_in,
  input  logic [31:0] cov_seq_in,

  input  logic        frame_valid_in,
  input  logic [31:0] frame_data_in,
  input  logic        frame_last_in,

  input  logic        sdram_clk,
  input  logic        sdram_rst,
  output logic        released,
  input  logic        enable,

  output logic        cov_ready,
  output logic [2:0]  cov_tag,
  output logic [31:0] cov_number,
  output logic [7:0]  cov_exponent,
  input  logic        cov_read,
  input  logic [8:0]  cov_address,
  output logic [35:0] cov_data,
  input  logic [5:0]  shift_block,
  output logic [4:0]  shift_value,
  input  logic        cov_free,

  output logic        weight_ready,
  output logic [2:0]  weight_tag,
  output logic        weight_lost,
  output logic [14:0] weight_flags,
  output logic [31:0] weight_low,
  output logic [31:0] weight_high,
  input  logic        weight_read,
  input  logic [7:0]  weight_address,
  output logic [31:0] weight_data,
  input  logic        weight_free,

  input  logic        closed,
  output logic [3:0]  dropped
);

  // tap inputs registered, since the chain's stages lie apart from the crossing
  logic        cov_valid, cov_part, frame_valid, frame_last;
  logic [36:0] cov_value;
  logic [2:0]  cov_row, cov_col;
  logic [3:0]  cov_elem;
  logic [5:0]  cov_length;
  logic [31:0] cov_seq, frame_data;

  always_ff @(posedge solve_clk or posedge solve_rst)
    if (solve_rst) begin
      cov_valid   <= 1'b0;
      frame_valid <= 1'b0;
    end else begin
      cov_valid   <= cov_valid_in;
      frame_valid <= frame_valid_in;
    end

  always_ff @(posedge solve_clk) begin
    cov_value  <= cov_value_in;
    cov_row    <= cov_row_in;
    cov_col    <= cov_col_in;
    cov_elem   <= cov_elem_in;
    cov_part   <= cov_part_in;
    cov_length <= cov_length_in;
    cov_seq    <= cov_seq_in;
    frame_data <= frame_data_in;
    frame_last <= frame_last_in;
  end

  function automatic logic [1:0] gray2(input logic [1:0] value);
    return {value[1], value[1] ^ value[0]};
  endfunction

  function automatic logic [1:0] binary2(input logic [1:0] value);
    return {value[1], value[1] ^ value[0]};
  endfunction

  function automatic logic [3:0] gray4(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] binary4(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // word of an off-diagonal entry (i, j) less j: 30i - i(i-1)/2 - 1, as a
  // table of constants, since the product would take multipliers
  function automatic logic [8:0] row_base(input logic [4:0] i);
    logic [8:0] result;
    result = '0;
    for (int k = 0; k < 32; k++)
      if (i == 5'(k))
        result = 9'(30 * k - k * (k - 1) / 2 - 1);
    return result;
  endfunction

  logic w_released, r_released;

  capture_pair u_pair (
    .wclk(solve_clk), .wrst(solve_rst), .w_released,
    .rclk(sdram_clk), .rrst(sdram_rst), .r_released
  );

  assign released = r_released;

  // counts from the controller, three stages with the last cleared on hold
  logic [1:0] cov_rgray, weight_rgray;
  logic [3:0] closed_gray;
  logic       enable_out;
  logic [8:0] back_meta, back_delay, back_sync;

  always_ff @(posedge solve_clk) begin
    back_meta  <= {enable_out, closed_gray, weight_rgray, cov_rgray};
    back_delay <= back_meta;
  end

  always_ff @(posedge solve_clk or posedge solve_rst)
    if (solve_rst) back_sync <= '0;
    else           back_sync <= w_released ? back_delay : '0;

  logic       enable_seen;
  logic [1:0] cov_rptr_seen, weight_rptr_seen;
  logic [3:0] closed_seen;

  assign enable_seen      = back_sync[8];
  assign closed_seen      = binary4(back_sync[7:4]);
  assign weight_rptr_seen = binary2(back_sync[3:2]);
  assign cov_rptr_seen    = binary2(back_sync[1:0]);

  // solve side state
  logic [1:0] cov_wptr, weight_wptr;
  logic [3:0] opened, drop_count;
  logic [2:0] next_tag;
  logic [9:0] entry_count;
  logic [8:0] frame_count;
  logic       taking;

  // groups in flight, one bit each, from covariance start to weight frame
  logic [7:0] flight_taken;
  logic [2:0] flight_tag [8];
  logic [2:0] flight_head, flight_tail;

  // covariance part
  logic       group_start, group_last, take, take_now, commit_pending;
  logic [1:0] cov_wptr_next;
  logic [4:0] entry_i, entry_j;
  logic       entry_diag;

  logic        s1_valid, s1_first, s1_last, s1_high;
  logic [36:0] s1_value;
  logic [8:0]  s1_address;
  logic [5:0]  s1_length, s1_block;
  logic        s2_valid, s2_first, s2_last, s2_high, s2_slot;
  logic [36:0] s2_value;
  logic [8:0]  s2_address;
  logic [5:0]  s2_block;
  logic [4:0]  s2_shift;
  logic [5:0]  run_max, run_now;
  logic        nonzero, s1_slot;
  logic [2:0]  group_tag, s1_tag, s2_tag;
  logic [31:0] group_seq;
  logic [16:0] stored;

  assign group_start    = cov_valid && entry_count == 10'd0;
  assign group_last     = cov_valid && entry_count == 10'd1023;
  assign commit_pending = (s1_valid && s1_last) || (s2_valid && s2_last);
  assign cov_wptr_next  = cov_wptr + 2'(commit_pending);
  assign take           = w_released && enable_seen && 2'(cov_wptr_next - cov_rptr_seen) != 2'd2
                       && 4'(opened - closed_seen) < 4'd8;
  assign take_now       = group_start ? take : taking;

  assign entry_i    = {cov_row, cov_elem[3:2]};
  assign entry_j    = {cov_col, cov_elem[1:0]};
  assign entry_diag = entry_i == entry_j;

  always_ff @(posedge solve_clk or posedge solve_rst)
    if (solve_rst) begin
      entry_count  <= '0;
      taking       <= 1'b0;
      s1_valid     <= 1'b0;
      s2_valid     <= 1'b0;
      cov_wptr     <= '0;
      opened       <= '0;
      drop_count   <= '0;
      next_tag     <= '0;
      flight_taken <= '0;
      flight_head  <= '0;
      flight_tail  <= '0;
    end else begin
      if (cov_valid)
        entry_count <= entry_count + 10'd1;
      if (group_start)
        taking <= take;
      if (group_last)
        taking <= 1'b0;

      s1_valid <= cov_valid && take_now && w_released;
      s2_valid <= s1_valid && w_released;

      if (group_start) begin
        flight_taken[flight_tail] <= take;
        flight_tail               <= flight_tail + 3'd1;
        if (take) begin
          next_tag <= next_tag + 3'd1;
          opened   <= opened + 4'd1;
        end else if (enable_seen) begin
          drop_count <= drop_count + 4'd1;
        end
      end

      if (s2_valid && s2_last)
        cov_wptr <= cov_wptr + 2'd1;

      if (frame_valid && frame_count == 9'd0 && flight_head != flight_tail)
        flight_head <= flight_head + 3'd1;

      // the controller's end was reset: nothing written so far reaches it,
      // and the groups in flight keep their places but lose their parts
      if (!w_released) begin
        taking       <= 1'b0;
        s1_valid     <= 1'b0;
        s2_valid     <= 1'b0;
        cov_wptr     <= '0;
        opened       <= '0;
        drop_count   <= '0;
        flight_taken <= '0;
      end
    end

  always_ff @(posedge solve_clk) begin
    if (group_start) begin
      flight_tag[flight_tail] <= next_tag;
      group_tag               <= next_tag;
    end
    if (group_last)
      group_seq <= cov_seq;

    s1_first   <= group_start;
    s1_last    <= group_last;
    s1_value   <= cov_value;
    s1_length  <= cov_length;
    s1_block   <= {cov_row, cov_col};
    s1_high    <= entry_diag ? entry_i[0] : cov_part;
    s1_address <= entry_diag ? 9'd496 + 9'(entry_i[4:1]) : row_base(entry_i) + 9'(entry_j);
    s1_slot    <= cov_wptr_next[0];
    s1_tag     <= group_start ? next_tag : group_tag;
  end

  // truncation against the largest block bit length so far in the group
  assign run_now = s1_first || s1_length > run_max ? s1_length : run_max;

  always_ff @(posedge solve_clk) begin
    if (s1_valid)
      run_max <= run_now;
    s2_first   <= s1_first;
    s2_last    <= s1_last;
    s2_value   <= s1_value;
    s2_high    <= s1_high;
    s2_address <= s1_address;
    s2_block   <= s1_block;
    s2_slot    <= s1_slot;
    s2_tag     <= s1_tag;
    s2_shift   <= run_now > 6'd16 ? 5'(run_now - 6'd16) : 5'd0;
  end

  assign stored = 17'($signed(s2_value) >>> s2_shift);

  always_ff @(posedge solve_clk)
    if (s2_valid)
      nonzero <= (s2_first ? 1'b0 : nonzero) || s2_value != '0;

  // slot shift tables and descriptors, read by the controller only while
  // the slot is committed
  (* ram_style = "distributed" *) logic [4:0] shift_table [128];
  (* ram_style = "distributed" *) logic [42:0] cov_desc [2];
  logic        nonzero_group;

  assign nonzero_group = (!s2_first && nonzero) || s2_value != '0;

  always_ff @(posedge solve_clk) begin
    if (s2_valid)
      shift_table[{s2_slot, s2_block}] <= s2_shift;
    if (s2_valid && s2_last)
      cov_desc[s2_slot] <= {nonzero_group ? 8'(run_max) - 8'd15 : 8'h80, s2_tag, group_seq};
  end

  // weight part
  logic        frame_start, weight_taken, weight_writing, weight_slot_free, owed;
  logic [2:0]  weight_group, owed_tag;
  logic [14:0] frame_flags;
  logic [31:0] frame_low, frame_high;
  (* ram_style = "distributed" *) logic [82:0] weight_desc [2];
  logic        report, weight_commit;

  assign frame_start      = frame_valid && frame_count == 9'd0;
  assign weight_taken     = flight_head != flight_tail && flight_taken[flight_head];
  assign weight_slot_free = 2'(weight_wptr - weight_rptr_seen) != 2'd2;
  assign weight_commit    = frame_valid && frame_last && weight_writing;
  assign report           = owed && !weight_writing && !frame_valid && frame_count == 9'd0
                         && weight_slot_free && w_released;

  always_ff @(posedge solve_clk or posedge solve_rst)
    if (solve_rst) begin
      frame_count    <= '0;
      weight_writing <= 1'b0;
      weight_wptr    <= '0;
      owed           <= 1'b0;
    end else begin
      if (frame_valid)
        frame_count <= frame_last ? 9'd0 : frame_count + 9'd1;

      if (frame_start && weight_taken && w_released) begin
        if (weight_slot_free)
          weight_writing <= 1'b1;
        else
          owed <= 1'b1;
      end

      if (weight_commit) begin
        weight_writing <= 1'b0;
        weight_wptr    <= weight_wptr + 2'd1;
        owed           <= 1'b0;
      end

      if (report) begin
        weight_wptr <= weight_wptr + 2'd1;
        owed        <= 1'b0;
      end

      if (!w_released) begin
        weight_writing <= 1'b0;
        weight_wptr    <= '0;
        owed           <= 1'b0;
      end
    end

  always_ff @(posedge solve_clk) begin
    if (frame_start) begin
      weight_group <= flight_tag[flight_head];
      frame_flags  <= frame_data[14:0];
      if (weight_taken && !weight_slot_free)
        owed_tag <= flight_tag[flight_head];
    end
    if (frame_valid && frame_count == 9'd2)
      frame_low <= frame_data;
    if (frame_valid && frame_count == 9'd3)
      frame_high <= frame_data;
    if (weight_commit)
      weight_desc[weight_wptr[0]] <= {frame_high, frame_low, frame_flags, 1'b0, weight_group};
    else if (report)
      weight_desc[weight_wptr[0]] <= {64'd0, 15'd0, 1'b1, owed_tag};
  end

  // slots
  logic       weight_word;
  logic [1:0] cov_rptr, weight_rptr;
  logic [35:0] cov_data_0, cov_data_1;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] weight_word_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign weight_word = weight_writing && frame_valid && frame_count >= 9'd5 && frame_count < 9'd261;

  capture_ram u_cov_0 (
    .write_clk(solve_clk), .write_enable(s2_valid && !s2_slot), .write_mask(s2_high ? 2'b10 : 2'b01),
    .write_address(s2_address), .write_data({2{stored[16], stored}}),
    .read_clk(sdram_clk), .read_enable(cov_read && !cov_rptr[0]), .read_address(cov_address),
    .read_data(cov_data_0)
  );

  capture_ram u_cov_1 (
    .write_clk(solve_clk), .write_enable(s2_valid && s2_slot), .write_mask(s2_high ? 2'b10 : 2'b01),
    .write_address(s2_address), .write_data({2{stored[16], stored}}),
    .read_clk(sdram_clk), .read_enable(cov_read && cov_rptr[0]), .read_address(cov_address),
    .read_data(cov_data_1)
  );

  capture_ram u_weight (
    .write_clk(solve_clk), .write_enable(weight_word), .write_mask(2'b11),
    .write_address({weight_wptr[0], 8'(frame_count - 9'd5)}), .write_data({4'd0, frame_data}),
    .read_clk(sdram_clk), .read_enable(weight_read), .read_address({weight_rptr[0], weight_address}),
    .read_data(weight_word_data)
  );

  assign cov_data    = cov_rptr[0] ? cov_data_1 : cov_data_0;
  assign weight_data = weight_word_data[31:0];
  assign shift_value = shift_table[{cov_rptr[0], shift_block}];

  // controller side
  logic [7:0] ahead_meta, ahead_delay, ahead_sync;
  logic [1:0] cov_wgray, weight_wgray;
  logic [3:0] drop_gray, drop_seen, drop_last, closed_count;

  // the counts leave Gray-coded from flip-flops, so no glitch of the
  // conversion reaches a synchronizer
  always_ff @(posedge solve_clk or posedge solve_rst)
    if (solve_rst) begin
      cov_wgray    <= '0;
      weight_wgray <= '0;
      drop_gray    <= '0;
    end else begin
      cov_wgray    <= gray2(cov_wptr);
      weight_wgray <= gray2(weight_wptr);
      drop_gray    <= gray4(drop_count);
    end

  always_ff @(posedge sdram_clk) begin
    ahead_meta  <= {drop_gray, weight_wgray, cov_wgray};
    ahead_delay <= ahead_meta;
  end

  always_ff @(posedge sdram_clk or posedge sdram_rst)
    if (sdram_rst) ahead_sync <= '0;
    else           ahead_sync <= r_released ? ahead_delay : '0;

  assign drop_seen    = binary4(ahead_sync[7:4]);
  assign cov_ready    = r_released && ahead_sync[1:0] != gray2(cov_rptr);
  assign weight_ready = r_released && ahead_sync[3:2] != gray2(weight_rptr);

  assign {cov_exponent, cov_tag, cov_number} = cov_desc[cov_rptr[0]];
  assign {weight_high, weight_low, weight_flags, weight_lost, weight_tag} = weight_desc[weight_rptr[0]];

  always_ff @(posedge sdram_clk or posedge sdram_rst)
    if (sdram_rst) begin
      cov_rptr     <= '0;
      weight_rptr  <= '0;
      closed_count <= '0;
      drop_last    <= '0;
      dropped      <= '0;
      enable_out   <= 1'b0;
    end else if (!r_released) begin
      cov_rptr     <= '0;
      weight_rptr  <= '0;
      closed_count <= '0;
      drop_last    <= '0;
      dropped      <= '0;
      enable_out   <= 1'b0;
    end else begin
      if (cov_free)
        cov_rptr <= cov_rptr + 2'd1;
      if (weight_free)
        weight_rptr <= weight_rptr + 2'd1;
      if (closed)
        closed_count <= closed_count + 4'd1;
      drop_last  <= drop_seen;
      dropped    <= 4'(drop_seen - drop_last);
      enable_out <= enable;
    end

  always_ff @(posedge sdram_clk or posedge sdram_rst)
    if (sdram_rst) begin
      cov_rgray    <= '0;
      weight_rgray <= '0;
      closed_gray  <= '0;
    end else begin
      cov_rgray    <= gray2(cov_rptr);
      weight_rgray <= gray2(weight_rptr);
      closed_gray  <= gray4(closed_count);
    end

endmodule
