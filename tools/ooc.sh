#!/bin/bash
# usage: tools/ooc.sh UNIT OUT SEED...
set -euo pipefail

usage="usage: tools/ooc.sh UNIT OUT SEED..."
unit=${1:?$usage}
out=${2:?$usage}
shift 2
[ $# -gt 0 ] || { echo "$usage" >&2; exit 1; }
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mkdir -p "$out"
rm -f "$out/fmax.txt"

for tool in yosys yosys-config nextpnr-ecp5; do
  command -v $tool > /dev/null || { echo "ooc.sh: $tool not found" >&2; exit 1; }
done

# synthesis with the settings of the whole image, the unit on top
sources=$(sed -e 's/#.*//' rtl/files.f | xargs)
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
cat > "$out/synth.ys" <<EOF
read_slang -D SYNTHESIS --empty-blackboxes --top $unit $cells $sources
hierarchy -check -top $unit
synth_ecp5 -top $unit -nowidelut -json $out/$unit.json
tee -q -o $out/stat.txt stat
EOF
TMPDIR=/tmp yosys -q -l "$out/yosys.log" -s "$out/synth.ys"

# One nextpnr process a seed, side by side. The ports stay unplaced and every clock is held to
# 120 MHz. A miss is a figure to report here, so timing may fail, which the image runs never allow.
for seed in "$@"; do
  mkdir -p "$out/seed$seed"
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$out/$unit.json" --out-of-context \
    --placer static --freq 120 --seed "$seed" --timing-allow-fail \
    --report "$out/seed$seed/report.json" --detailed-timing-report \
    --log "$out/seed$seed/nextpnr.log" -q &
done

failed=0
for job in $(jobs -p); do
  wait "$job" || failed=1
done

# the last figure of each clock is the routed one
for seed in "$@"; do
  log=$out/seed$seed/nextpnr.log
  figures=$(grep 'Max frequency for clock' "$log" 2> /dev/null | sed -e 's/^Info: //' | tac \
            | awk '!seen[$5]++' | tac || true)
  if [ -z "$figures" ] || ! grep -q 'Program finished normally' "$log"; then
    echo "ooc.sh: seed $seed of $unit did not finish, see $log" >&2
    failed=1
    continue
  fi
  echo "$figures" | sed -e "s/^/$unit seed $seed: /" | tee -a "$out/fmax.txt"
done
exit $failed
