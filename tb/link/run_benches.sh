#!/usr/bin/env bash
# link, fifo and pll benches under icarus; any failing bench fails the script
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/links/benches}
mkdir -p "$out"

PYTHONPATH=model python3 tb/link/make_rx_frames.py "$out/rx_frames.hex"

rtl="rtl/link/*.sv rtl/clk/*.sv rtl/top/stream_slice.sv"

iverilog -g2012 -o "$out/pll.vvp" -s pll_tb tb/link/pll_tb.sv tb/prims/EHXPLLL.sv rtl/clk/pll_upper.sv rtl/clk/pll_lower.sv
vvp -n "$out/pll.vvp" | tee "$out/pll.log"

iverilog -g2012 -o "$out/rx.vvp" -s rx_channel_tb tb/link/rx_channel_tb.sv tb/prims/*.sv $rtl
vvp -n "$out/rx.vvp" +frames="$out/rx_frames.hex" | tee "$out/rx.log" | grep -v verdict

# pair skew at both ends of the range that the aligner resolves
iverilog -g2012 -o "$out/rx_skew.vvp" -s rx_channel_tb -Prx_channel_tb.PAIR0_DELAY_BITS=8 \
  -Prx_channel_tb.PAIR1_DELAY_BITS=0 -Prx_channel_tb.DRIFT_PPM=1000.0 tb/link/rx_channel_tb.sv tb/prims/*.sv $rtl
vvp -n "$out/rx_skew.vvp" +frames="$out/rx_frames.hex" | tee "$out/rx_skew.log" | grep -v verdict

iverilog -g2012 -o "$out/tx.vvp" -s tx_channel_tb tb/link/tx_channel_tb.sv tb/prims/*.sv $rtl
vvp -n "$out/tx.vvp" | tee "$out/tx.log" | grep -v received

# paired reset under random resets of either side, both fifo modes, both clock orders
for mode in "1 5556 4167" "0 4167 5556"; do
  set -- $mode
  iverilog -g2012 -o "$out/fifo_$1.vvp" -s async_fifo_tb -Pasync_fifo_tb.COMMIT=$1 \
    -Pasync_fifo_tb.WRITE_HALF=$2 -Pasync_fifo_tb.READ_HALF=$3 \
    tb/link/async_fifo_tb.sv rtl/link/async_fifo.sv rtl/clk/reset_sync.sv
  vvp -n "$out/fifo_$1.vvp" | tee "$out/fifo_$1.log"
done

# a bench that stops without its closing line fails too
for log in pll rx rx_skew tx fifo_1 fifo_0; do
  grep -q "no errors" "$out/$log.log" || { echo "bench $log failed"; exit 1; }
done
echo "link benches passed"
