#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/cov/ctrl}
rtl=${2:-$root/rtl/ctrl}
mkdir -p "$out/settings"

# register block
iverilog -g2012 -o "$out/tb.vvp" "$root/tb/ctrl/ctrl_block_tb.sv" "$rtl"/*.sv \
  "$root/rtl/clk/reset_sync.sv" "$root/rtl/clk/clock_activity.sv" 2> "$out/compile.txt" || {
  cat "$out/compile.txt"
  exit 1
}
vvp -n "$out/tb.vvp" > "$out/log.txt"
cat "$out/log.txt"
grep -qx PASS "$out/log.txt"

# settings channel under resets
iverilog -g2012 -o "$out/settings/tb.vvp" "$root/tb/ctrl/ctrl_settings_tb.sv" "$rtl"/*.sv \
  "$root/rtl/clk/reset_sync.sv" "$root/rtl/clk/domain_resets.sv" 2> "$out/settings/compile.txt" || {
  cat "$out/settings/compile.txt"
  exit 1
}
vvp -n "$out/settings/tb.vvp" > "$out/settings/log.txt" || true
cat "$out/settings/log.txt"
grep -qx PASS "$out/settings/log.txt"
