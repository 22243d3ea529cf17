#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/prims}
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module prims_tb -Mdir "$out/obj" \
  "$root/tb/prims/bench/prims_tb.sv" "$root/rtl/prims/ram_sdp.sv" "$root/rtl/prims/mult18.sv" \
  "$root/tb/prims/DP16KD.sv" "$root/tb/prims/MULT18X18D.sv" > "$out/build.txt" 2>&1 || {
  cat "$out/build.txt"
  exit 1
}

"$out/obj/Vprims_tb" > "$out/log.txt" 2>&1 || true
cat "$out/log.txt"
grep -qx PASS "$out/log.txt"

# a read of the word being written must stop the run with the wrapper's report
if "$out/obj/Vprims_tb" +collide > "$out/collide.txt" 2>&1; then
  echo "run.sh: a read of the written word went unreported"
  exit 1
fi
if ! grep -q "read and written in one cycle" "$out/collide.txt"; then
  cat "$out/collide.txt"
  echo "run.sh: the collision run failed without the wrapper's report"
  exit 1
fi
echo "collision reported: $(grep -m1 'read and written in one cycle' "$out/collide.txt")"
