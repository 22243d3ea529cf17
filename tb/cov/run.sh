#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/cov/bench}
seed=${2:-1}
mkdir -p "$out"

PYTHONPATH="$root/model" python3 "$root/tb/cov/cov_cases.py" --seed "$seed" --out "$out"

iverilog -g2012 -o "$out/tb.vvp" "$root/tb/cov/cov_stage_tb.sv" "$root"/rtl/cov/*.sv \
  "$root/rtl/prims/ram_sdp.sv" "$root/rtl/prims/mult18.sv" \
  "$root/tb/prims/DP16KD.sv" "$root/tb/prims/MULT18X18D.sv" 2> "$out/compile.txt" || {
  cat "$out/compile.txt"
  exit 1
}
vvp -n "$out/tb.vvp" +stim="$out/stim.txt" +expect="$out/expect.txt" +seed="$seed" > "$out/log.txt"
cat "$out/log.txt"
# Icarus carries on after $error, so a block RAM wrapper's report fails the run here
if grep -q "^ERROR" "$out/log.txt"; then
  exit 1
fi
grep -qx PASS "$out/log.txt"
