module ctrl_block #(
  parameter int LOST_CYCLES   = 100,
  parameter int STEADY_CYCLES = 5000,
  parameter int ALIGN_CYCLES  = 10000,
  parameter int HOLD_CYCLES   = 16,
  parameter int LAST_RECORD   = 10630
) (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        host_irq,

  input  logic        lock_ul,
  input  logic        lock_ur,
  input  logic        lock_ll,
  output logic [7:0]  hold,

  input  logic        rx_a_clk,
  input  logic        rx_a_rst,
  input  logic        rx_a_activity,
  output logic        rx_a_restart,
  input  logic        rx_a_aligned,
  input  logic        rx_a_crc_error,
  input  logic        rx_a_length_error,
  input  logic        rx_a_align_loss,

  input  logic        rx_b_clk,
  input  logic        rx_b_rst,
  input  logic        rx_b_activity,
  output logic        rx_b_restart,
  input  logic        rx_b_aligned,
  input  logic        rx_b_crc_error,
  input  logic        rx_b_length_error,
  input  logic        rx_b_align_loss,

  input  logic        solve_clk,
  input  logic        solve_a_rst,
  output logic        solve_a_cfg_valid,
  output logic        solve_a_enable,
  output logic [31:0] solve_a_reg,
  input  logic        solve_a_accept,
  input  logic        solve_a_drop,
  input  logic        solve_a_solved,
  input  logic        solve_a_clamp,
  input  logic        solve_a_gap,
  input  logic [15:0] solve_a_cycles,
  input  logic [19:0] solve_a_busy,
  input  logic [31:0] solve_a_latency,

  input  logic        solve_b_rst,
  output logic        solve_b_cfg_valid,
  output logic        solve_b_enable,
  output logic [31:0] solve_b_reg,
  input  logic        solve_b_accept,
  input  logic        solve_b_drop,
  input  logic        solve_b_solved,
  input  logic        solve_b_clamp,
  input  logic        solve_b_gap,
  input  logic [15:0] solve_b_cycles,
  input  logic [19:0] solve_b_busy,
  input  logic [31:0] solve_b_latency,

  input  logic        tx_a_clk,
  input  logic        tx_a_rst,
  input  logic        tx_a_sent,

  input  logic        tx_b_clk,
  input  logic        tx_b_rst,
  input  logic        tx_b_sent,

  input  logic        sdram_clk,
  input  logic        sdram_rst,
  output logic        capture_cfg_valid,
  output logic [31:0] capture_ctrl,
  output logic [31:0] read_index,
  output logic [7:0]  read_generation,
  input  logic [31:0] capture_status,

  input  logic        rb_valid,
  input  logic [31:0] rb_word,
  output logic        rb_pop,
  output logic        rb_restart,
  output logic [7:0]  rb_generation
);

  localparam logic [32:0] CHAIN_INIT = {1'b1, 32'h0001_0000};

  // host port and registers

  logic        req_valid, req_write;
  logic [14:0] req_addr;
  logic [31:0] req_wdata, rsp_data;
  logic        rsp_load;

  ctrl_spi u_spi (
    .clk       (ctrl_clk),
    .rst       (ctrl_rst),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .req_valid (req_valid),
    .req_write (req_write),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .rsp_data  (rsp_data),
    .rsp_load  (rsp_load)
  );

  logic [32:0]  chain_a_copy, chain_b_copy, chain_a_used, chain_b_used;
  logic [71:0]  sdram_copy, sdram_used;
  logic         chain_a_send, chain_b_send, sdram_send;
  logic         chain_a_fresh, chain_b_fresh, sdram_fresh;
  logic [6:0]   in_reset, reset_pulse;
  logic [1:0]   clock_present;
  logic [2:0]   delivered;
  logic [2:0]   lock;
  logic [415:0] counters_a, counters_b;
  logic [12:0]  stale_a, stale_b, stable_a, stable_b;
  logic [31:0]  capture_seen;

  ctrl_regs #(.LAST_RECORD(LAST_RECORD)) u_regs (
    .clk            (ctrl_clk),
    .rst            (ctrl_rst),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .rsp_data       (rsp_data),
    .chain_a_copy   (chain_a_copy),
    .chain_a_send   (chain_a_send),
    .chain_a_used   (chain_a_used),
    .chain_a_fresh  (chain_a_fresh),
    .chain_b_copy   (chain_b_copy),
    .chain_b_send   (chain_b_send),
    .chain_b_used   (chain_b_used),
    .chain_b_fresh  (chain_b_fresh),
    .sdram_copy     (sdram_copy),
    .sdram_send     (sdram_send),
    .sdram_used     (sdram_used),
    .sdram_fresh    (sdram_fresh),
    .in_reset       (in_reset),
    .clock_present  (clock_present),
    .lock           (lock),
    .delivered      (delivered),
    .counters_a     (counters_a),
    .stale_a        (stale_a),
    .stable_a       (stable_a),
    .counters_b     (counters_b),
    .stale_b        (stale_b),
    .stable_b       (stable_b),
    .rsp_load       (rsp_load),
    .capture_status (capture_seen),
    .rb_valid       (rb_valid),
    .rb_word        (rb_word),
    .rb_pop         (rb_pop),
    .rb_restart     (rb_restart),
    .reset_pulse    (reset_pulse),
    .irq            (host_irq)
  );

  ctrl_sync #(.WIDTH(3)) u_lock (
    .clk (ctrl_clk),
    .rst (ctrl_rst),
    .d   ({lock_ll, lock_ur, lock_ul}),
    .q   (lock)
  );

  // settings channels

  logic [32:0] chain_a_settings, chain_b_settings;
  logic [71:0] sdram_settings;

  ctrl_settings #(.WIDTH(33), .INIT(CHAIN_INIT)) u_set_a (
    .ctrl_clk       (ctrl_clk),
    .ctrl_rst       (ctrl_rst),
    .copy           (chain_a_copy),
    .send           (chain_a_send),
    .delivered      (delivered[0]),
    .dst_clk        (solve_clk),
    .dst_rst        (solve_a_rst),
    .settings       (chain_a_settings),
    .settings_valid (solve_a_cfg_valid)
  );

  ctrl_settings #(.WIDTH(33), .INIT(CHAIN_INIT)) u_set_b (
    .ctrl_clk       (ctrl_clk),
    .ctrl_rst       (ctrl_rst),
    .copy           (chain_b_copy),
    .send           (chain_b_send),
    .delivered      (delivered[1]),
    .dst_clk        (solve_clk),
    .dst_rst        (solve_b_rst),
    .settings       (chain_b_settings),
    .settings_valid (solve_b_cfg_valid)
  );

  // the read-back words are filtered on this side with the generation of the
  // last READ_INDEX write, which the copy holds
  assign rb_generation = sdram_copy[71:64];

  ctrl_settings #(.WIDTH(72)) u_set_sdram (
    .ctrl_clk       (ctrl_clk),
    .ctrl_rst       (ctrl_rst),
    .copy           (sdram_copy),
    .send           (sdram_send),
    .delivered      (delivered[2]),
    .dst_clk        (sdram_clk),
    .dst_rst        (sdram_rst),
    .settings       (sdram_settings),
    .settings_valid (capture_cfg_valid)
  );

  assign {solve_a_enable, solve_a_reg} = chain_a_settings;
  assign {solve_b_enable, solve_b_reg} = chain_b_settings;
  assign {read_generation, read_index, capture_ctrl} = sdram_settings;

  // receive domains: counters and clock supervision

  logic [95:0] rx_a_counts, rx_b_counts, rx_a_seen, rx_b_seen;
  logic        rx_a_aligned_counts, rx_b_aligned_counts;
  logic        rx_a_lost, rx_b_lost, rx_a_hold, rx_b_hold;
  logic        rx_a_stable, rx_b_stable;

  ctrl_counters #(.COUNT(3)) u_rx_a_counts (
    .clk         (rx_a_clk),
    .rst         (rx_a_rst),
    .event_pulse ({rx_a_align_loss, rx_a_length_error, rx_a_crc_error}),
    .total       (rx_a_counts),
    .aligned     (rx_a_aligned_counts)
  );

  ctrl_counters #(.COUNT(3)) u_rx_b_counts (
    .clk         (rx_b_clk),
    .rst         (rx_b_rst),
    .event_pulse ({rx_b_align_loss, rx_b_length_error, rx_b_crc_error}),
    .total       (rx_b_counts),
    .aligned     (rx_b_aligned_counts)
  );

  ctrl_fetch #(.WIDTH(96)) u_snap_rx_a (
    .src_clk      (rx_a_clk),
    .src_rst      (rx_a_rst),
    .values       (rx_a_counts),
    .ready        (rx_a_aligned_counts),
    .ctrl_clk     (ctrl_clk),
    .ctrl_rst     (ctrl_rst),
    .src_down     (1'b0),
    .snapshot     (rx_a_seen),
    .src_in_reset (in_reset[0]),
    .stable       (rx_a_stable)
  );

  ctrl_fetch #(.WIDTH(96)) u_snap_rx_b (
    .src_clk      (rx_b_clk),
    .src_rst      (rx_b_rst),
    .values       (rx_b_counts),
    .ready        (rx_b_aligned_counts),
    .ctrl_clk     (ctrl_clk),
    .ctrl_rst     (ctrl_rst),
    .src_down     (1'b0),
    .snapshot     (rx_b_seen),
    .src_in_reset (in_reset[1]),
    .stable       (rx_b_stable)
  );

  ctrl_clock_monitor #(
    .LOST_CYCLES   (LOST_CYCLES),
    .STEADY_CYCLES (STEADY_CYCLES),
    .ALIGN_CYCLES  (ALIGN_CYCLES)
  ) u_monitor_a (
    .clk        (ctrl_clk),
    .rst        (ctrl_rst),
    .activity   (rx_a_activity),
    .aligned    (rx_a_aligned),
    .present    (clock_present[0]),
    .hold       (rx_a_hold),
    .restart    (rx_a_restart),
    .lost_event (rx_a_lost)
  );

  ctrl_clock_monitor #(
    .LOST_CYCLES   (LOST_CYCLES),
    .STEADY_CYCLES (STEADY_CYCLES),
    .ALIGN_CYCLES  (ALIGN_CYCLES)
  ) u_monitor_b (
    .clk        (ctrl_clk),
    .rst        (ctrl_rst),
    .activity   (rx_b_activity),
    .aligned    (rx_b_aligned),
    .present    (clock_present[1]),
    .hold       (rx_b_hold),
    .restart    (rx_b_restart),
    .lost_event (rx_b_lost)
  );

  logic [63:0] clock_losses;
  logic        losses_aligned;

  ctrl_counters #(.COUNT(2)) u_losses (
    .clk         (ctrl_clk),
    .rst         (ctrl_rst),
    .event_pulse ({rx_b_lost, rx_a_lost}),
    .total       (clock_losses),
    .aligned     (losses_aligned)
  );

  // solver domains. the settings in use travel on a snapshot of their own,
  // which never waits for the counters

  logic [227:0] solve_a_values, solve_b_values, solve_a_seen, solve_b_seen;
  logic [159:0] solve_a_counts, solve_b_counts;
  logic         solve_a_aligned, solve_b_aligned;
  logic         solve_a_stable, solve_b_stable;

  ctrl_counters #(.COUNT(5)) u_solve_a_counts (
    .clk         (solve_clk),
    .rst         (solve_a_rst),
    .event_pulse ({solve_a_gap, solve_a_clamp, solve_a_solved, solve_a_drop, solve_a_accept}),
    .total       (solve_a_counts),
    .aligned     (solve_a_aligned)
  );

  ctrl_counters #(.COUNT(5)) u_solve_b_counts (
    .clk         (solve_clk),
    .rst         (solve_b_rst),
    .event_pulse ({solve_b_gap, solve_b_clamp, solve_b_solved, solve_b_drop, solve_b_accept}),
    .total       (solve_b_counts),
    .aligned     (solve_b_aligned)
  );

  assign solve_a_values = {solve_a_latency, solve_a_busy, solve_a_cycles, solve_a_counts};
  assign solve_b_values = {solve_b_latency, solve_b_busy, solve_b_cycles, solve_b_counts};

  ctrl_snapshot #(.WIDTH(33)) u_snap_solve_a (
    .src_clk      (solve_clk),
    .src_rst      (solve_a_rst),
    .values       (chain_a_settings),
    .ready        (1'b1),
    .ctrl_clk     (ctrl_clk),
    .ctrl_rst     (ctrl_rst),
    .snapshot     (chain_a_used),
    .src_in_reset (in_reset[2]),
    .fresh        (chain_a_fresh)
  );

  ctrl_snapshot #(.WIDTH(33)) u_snap_solve_b (
    .src_clk      (solve_clk),
    .src_rst      (solve_b_rst),
    .values       (chain_b_settings),
    .ready        (1'b1),
    .ctrl_clk     (ctrl_clk),
    .ctrl_rst     (ctrl_rst),
    .snapshot     (chain_b_used),
    .src_in_reset (in_reset[3]),
    .fresh        (chain_b_fresh)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  ctrl_fetch #(.WIDTH(228), .RESET_SYNC(1'b0)) u_snap_count_a (
    .src_clk      (solve_clk),
    .src_rst      (solve_a_rst),
    .values       (solve_a_values),
    .ready        (solve_a_aligned),
    .ctrl_clk     (ctrl_clk),
    .ctrl_rst     (ctrl_rst),
    .src_down     (in_reset[2]),
    .snapshot     (solve_a_seen),
    .src_in_reset (),
    .stable       (solve_a_stable)
  );

  ctrl_fetch #(.WIDTH(228), .RESET_SYNC(1'b0)) u_snap_count_b (
    .src_clk      (solve_clk),
    .src_rst      (solve_b_rst),
    .values       (solve_b_values),
    .ready        (solve_b_aligned),
    .ctrl_clk     (ctrl_clk),
    .ctrl_rst     (ctrl_rst),
    .src_down     (in_reset[3]),
    .snapshot     (solve_b_seen),
    .src_in_reset (),
    .stable       (solve_b_stable)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // transmit domains

  logic [31:0] tx_a_seen, tx_b_seen;
  logic [31:0] tx_a_frames, tx_b_frames;
  logic        tx_a_aligned, tx_b_aligned;
  logic        tx_a_stable, tx_b_stable;

  ctrl_counters #(.COUNT(1)) u_tx_a_counts (
    .clk         (tx_a_clk),
    .rst         (tx_a_rst),
    .event_pulse (tx_a_sent),
    .total       (tx_a_frames),
    .aligned     (tx_a_aligned)
  );

  ctrl_counters #(.COUNT(1)) u_tx_b_counts (
    .clk         (tx_b_clk),
    .rst         (tx_b_rst),
    .event_pulse (tx_b_sent),
    .total       (tx_b_frames),
    .aligned     (tx_b_aligned)
  );

  ctrl_fetch #(.WIDTH(32)) u_snap_tx_a (
    .src_clk      (tx_a_clk),
    .src_rst      (tx_a_rst),
    .values       (tx_a_frames),
    .ready        (tx_a_aligned),
    .ctrl_clk     (ctrl_clk),
    .ctrl_rst     (ctrl_rst),
    .src_down     (1'b0),
    .snapshot     (tx_a_seen),
    .src_in_reset (in_reset[4]),
    .stable       (tx_a_stable)
  );

  ctrl_fetch #(.WIDTH(32)) u_snap_tx_b (
    .src_clk      (tx_b_clk),
    .src_rst      (tx_b_rst),
    .values       (tx_b_frames),
    .ready        (tx_b_aligned),
    .ctrl_clk     (ctrl_clk),
    .ctrl_rst     (ctrl_rst),
    .src_down     (1'b0),
    .snapshot     (tx_b_seen),
    .src_in_reset (in_reset[5]),
    .stable       (tx_b_stable)
  );

  // capture domain

  logic [103:0] sdram_seen;

  ctrl_snapshot #(.WIDTH(104)) u_snap_sdram (
    .src_clk      (sdram_clk),
    .src_rst      (sdram_rst),
    .values       ({sdram_settings, capture_status}),
    .ready        (1'b1),
    .ctrl_clk     (ctrl_clk),
    .ctrl_rst     (ctrl_rst),
    .snapshot     (sdram_seen),
    .src_in_reset (in_reset[6]),
    .fresh        (sdram_fresh)
  );

  assign {sdram_used, capture_seen} = sdram_seen;

  // counter map of one carrier, in register order

  function automatic logic [415:0] counter_map(
    input logic [95:0]  rx_seen,
    input logic [195:0] solve_seen,
    input logic [31:0]  tx_seen,
    input logic [31:0]  latency,
    input logic [31:0]  losses
  );
    return {solve_seen[159:128],            // +12 sequence gaps
            latency,                        // +11 largest latency
            12'd0, solve_seen[195:176],     // +10 lane-busy cycles
            16'd0, solve_seen[175:160],     // +9 inversion cycles
            losses,                         // +8 clock losses
            solve_seen[127:96],             // +7 pivot clamps
            tx_seen[31:0],                  // +6 weight frames sent
            solve_seen[95:64],              // +5 groups solved
            solve_seen[63:32],              // +4 frames dropped
            rx_seen[95:64],                 // +3 alignment losses
            rx_seen[63:32],                 // +2 length errors
            rx_seen[31:0],                  // +1 CRC errors
            solve_seen[31:0]};              // +0 frames accepted
  endfunction

  // one flag per counter, taken from the domain that keeps it
  function automatic logic [12:0] domain_map(input logic rx_flag, input logic solve_flag, input logic tx_flag);
    return {solve_flag, solve_flag, solve_flag, solve_flag, 1'b0, solve_flag, tx_flag, solve_flag,
            solve_flag, rx_flag, rx_flag, rx_flag, solve_flag};
  endfunction

  assign counters_a = counter_map(rx_a_seen, solve_a_seen[195:0], tx_a_seen,
                                  solve_a_seen[227:196], clock_losses[31:0]);
  assign counters_b = counter_map(rx_b_seen, solve_b_seen[195:0], tx_b_seen,
                                  solve_b_seen[227:196], clock_losses[63:32]);
  assign stale_a    = domain_map(in_reset[0], in_reset[2], in_reset[4]);
  assign stale_b    = domain_map(in_reset[1], in_reset[3], in_reset[5]);
  assign stable_a   = domain_map(rx_a_stable, solve_a_stable, tx_a_stable) | {4'd0, losses_aligned, 8'd0};
  assign stable_b   = domain_map(rx_b_stable, solve_b_stable, tx_b_stable) | {4'd0, losses_aligned, 8'd0};

  // reset holds. a soft reset is stretched so that a slow or stopped
  // destination clock still sees it, since the hold is asynchronous there.
  // one count serves every bit, because two RESET writes are always more than
  // a hold apart on the host port
  logic [6:0] soft_hold;
  logic [4:0] hold_count;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) begin
      soft_hold  <= '0;
      hold_count <= '0;
    end else if (reset_pulse != 7'd0) begin
      soft_hold  <= soft_hold | reset_pulse;
      hold_count <= 5'(HOLD_CYCLES);
    end else if (hold_count != 5'd0) begin
      hold_count <= hold_count - 5'd1;
    end else begin
      soft_hold <= '0;
    end

  assign hold = {1'b0, soft_hold[6:2], soft_hold[1] | rx_b_hold, soft_hold[0] | rx_a_hold};

endmodule
