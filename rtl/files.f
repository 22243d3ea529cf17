# rtl sources in compile order, packages first
rtl/engine/engine_pkg.sv
rtl/engine/engine_schedule.sv
rtl/prims/dp16kd_cell.sv
rtl/prims/mult18.sv
rtl/prims/ram_sdp.sv
rtl/capture/capture.sv
rtl/capture/capture_cells.sv
rtl/capture/capture_chain.sv
rtl/capture/capture_ctrl.sv
rtl/capture/capture_io.sv
rtl/capture/capture_pair.sv
rtl/capture/capture_ram.sv
rtl/clk/clock_activity.sv
rtl/clk/domain_resets.sv
rtl/clk/edge_restart.sv
rtl/clk/pll_lower.sv
rtl/clk/pll_upper.sv
rtl/clk/reset_sync.sv
rtl/clk/rx_clocking.sv
rtl/clk/tx_clocking.sv
rtl/cov/cov_stage.sv
rtl/ctrl/ctrl_block.sv
rtl/ctrl/ctrl_clock_monitor.sv
rtl/ctrl/ctrl_counters.sv
rtl/ctrl/ctrl_regs.sv
rtl/ctrl/ctrl_settings.sv
rtl/ctrl/ctrl_snapshot.sv
rtl/ctrl/ctrl_spi.sv
rtl/ctrl/ctrl_sync.sv
rtl/engine/engine.sv
rtl/engine/engine_bank.sv
rtl/engine/engine_copy.sv
rtl/engine/engine_lane.sv
rtl/leaf/leaf.sv
rtl/link/async_fifo.sv
rtl/link/rx_channel.sv
rtl/link/rx_ddr.sv
rtl/link/rx_fifo.sv
rtl/link/rx_link.sv
rtl/link/rx_pair_align.sv
rtl/link/tx_channel.sv
rtl/link/tx_ddr.sv
rtl/link/tx_fifo.sv
rtl/link/tx_link.sv
rtl/top/stream_slice.sv
rtl/top/solver_chain.sv
rtl/top/uws_top.sv
rtl/wprod/wprod.sv
