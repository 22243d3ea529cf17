#!/usr/bin/env bash
# model checks of the settings channel and the capture path; every run must end
# as listed, a failing design run included, so a run that passes where a failure
# is expected fails too.
# an argument keeps only the runs whose names match it
set -euo pipefail
cd "$(dirname "$0")/../.."

only=${1:-}
B=${B:-build}/murphi
THREADS=${THREADS:-2}
LIMIT=${LIMIT:-300}
mkdir -p "$B"

for tool in rumur cc timeout; do
  command -v "$tool" >/dev/null || { echo "murphi: $tool not found (rumur is the Debian package rumur)"; exit 1; }
done

results=$B/results.txt
: > "$results"
failed=0

# check NAME MODEL EXPECTED [CONST=VALUE ...]
# EXPECTED is "pass" or an extended regular expression for the first error.
# a run expected to fail uses one thread, so that the search and its first
# counterexample do not depend on thread timing
check() {
  local name=$1 model=$2 expected=$3
  shift 3
  [[ $name =~ $only ]] || return 0
  local threads=1
  [ "$expected" = pass ] && threads=$THREADS
  local src=$B/$name.m
  cp "model/murphi/$model" "$src"
  for setting in "$@"; do
    local key=${setting%%=*} value=${setting#*=}
    grep -Eq "^  $key: [^;]*;" "$src" || { echo "murphi: $name: no constant $key in $model"; exit 1; }
    sed -Ei "s/^(  $key: )[^;]*;/\1$value;/" "$src"
  done

  rumur --quiet --threads "$threads" --output "$B/$name.c" "$src"
  cc -O2 -mcx16 -o "$B/$name" "$B/$name.c" -lpthread

  local start=$SECONDS status=0
  timeout "$LIMIT" "$B/$name" > "$B/$name.log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))

  local outcome states
  states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$B/$name.log" | grep -Eo '^[[:space:]]*[0-9]+' | tr -dc '0-9' || true)
  if [ "$status" -eq 124 ]; then
    outcome="time-out after ${LIMIT} s"
  elif [ "$status" -eq 0 ] && grep -q 'No error found' "$B/$name.log"; then
    outcome=pass
  elif grep -q 'liveness property .* violated' "$B/$name.log"; then
    outcome=$(grep -o 'liveness property .* violated' "$B/$name.log" | head -1)
  elif grep -q 'error trace for the error' "$B/$name.log"; then
    outcome=$(grep -A3 'error trace for the error' "$B/$name.log" | sed -n '3p' | sed -E 's/^[[:space:]]+//; s/^.*[0-9]: //')
  else
    outcome="unparsed verifier output, exit $status"
  fi

  local verdict=ok
  if [ "$expected" = pass ]; then
    [ "$outcome" = pass ] || verdict=FAILED
  else
    grep -Eq "$expected" <<< "$outcome" || verdict=FAILED
  fi
  [ "$verdict" = ok ] || failed=$((failed + 1))

  printf '%-24s %-7s %9s states %4d s  %s (expected: %s)\n' \
    "$name" "$verdict" "${states:-?}" "$seconds" "$outcome" "$expected" | tee -a "$results"
}

# message model: the protocol as the interface specification states it. with
# whole messages a destination end kept through a control reset does no harm
check msg                 settings_msg.m pass
check msg-fault-1         settings_msg.m "violated" FAULT=1
check msg-fault-2         settings_msg.m pass FAULT=2
check msg-fault-3         settings_msg.m "violated" FAULT=3
check msg-no-drain        settings_msg.m "acknowledge without a request" DRAIN=false
check msg-reset-data      settings_msg.m "reset value applied over a running setting" KEEP_SEND_DATA=false

# cycle model: the RTL as built, at the clock ratios of the image and at any ratio
check rtl                 settings_rtl.m pass
check rtl-any-ratio       settings_rtl.m pass CTRL_RUN=0 DST_RUN=0 SETTLE_EDGES=0 REACHABLE=false

# planted faults
check rtl-fault-1         settings_rtl.m "chain uses the control copy at rest" FAULT=1
check rtl-fault-2         settings_rtl.m "torn by a control reset" FAULT=2
check rtl-fault-3         settings_rtl.m "channel not at rest in time" FAULT=3

# the first design built: send_data reset with the control domain, reload from
# the first snapshot, destination resets as short as one ctrl_clk edge. each
# change alone brings back its counterexample, and shorter resets fail
check rtl-reset-data      settings_rtl.m "settings taken from send_data still settling" KEEP_SEND_DATA=false
check rtl-reset-value     settings_rtl.m "reset value applied over a running setting" KEEP_SEND_DATA=false SETTLE=false
check rtl-short-dst-rst   settings_rtl.m "settings taken from send_data still settling" DST_RST_MIN=1
check rtl-swallowed       settings_rtl.m "chain uses the control copy at rest" DST_RST_MIN=1 KEEP_SEND_DATA=false RELOAD_AFTER=1 SETTLE=false
check rtl-first-snapshot  settings_rtl.m "chain uses the control copy at rest" RELOAD_AFTER=1
check rtl-dst-rst-3       settings_rtl.m "settings taken from send_data still settling" DST_RST_MIN=3
check rtl-ctrl-rst-2      settings_rtl.m "chain uses the control copy at rest" CTRL_RST_MIN=2

# capture path, message model. two chains with one group each, or one chain
# with its covariance of the next group overtaking the weights of the last
TWO="GROUPS=1 INFLIGHT=1 PEND=2 RING=3 COUNT=1 INDEX_WRITES=0"
ONE="NCAR=1 INFLIGHT=2 PEND=3 RING=4"
check capture-msg          capture_msg.m pass $TWO HOST_WRITES=2 SDRAM_RESETS=0
check capture-sdram-reset  capture_msg.m pass $TWO HOST_WRITES=2 SOLVE_RESETS=0
check capture-resets       capture_msg.m pass $TWO HOST_WRITES=1
check capture-chain        capture_msg.m pass $ONE GROUPS=3 COUNT=3 HOST_WRITES=1 INDEX_WRITES=0
check capture-wrap         capture_msg.m pass NCAR=1 GROUPS=4 INFLIGHT=1 PEND=2 RING=3 COUNT=0 HOST_WRITES=1 INDEX_WRITES=0
check capture-rearm        capture_msg.m pass $ONE GROUPS=2 COUNT=2 HOST_WRITES=3 INDEX_WRITES=0
check capture-readback     capture_msg.m pass $ONE GROUPS=2 COUNT=2 HOST_WRITES=2 INDEX_WRITES=1

# planted faults, one per property class
check capture-fault-1      capture_msg.m "slot written while the controller reads it|reads only a slot" $TWO HOST_WRITES=2 SDRAM_RESETS=0 FAULT=1
check capture-fault-2      capture_msg.m "does not follow the order of writing" $ONE GROUPS=2 COUNT=2 HOST_WRITES=3 INDEX_WRITES=0 FAULT=2
check capture-fault-3      capture_msg.m "complete record holds one group" $ONE GROUPS=3 COUNT=3 HOST_WRITES=1 INDEX_WRITES=0 FAULT=3
check capture-fault-4      capture_msg.m "deadlock|weights (without an open record|for another record)" $TWO HOST_WRITES=2 SDRAM_RESETS=0 FAULT=4
check capture-fault-5      capture_msg.m "violated|deadlock" $TWO HOST_WRITES=2 SDRAM_RESETS=0 FAULT=5

# decisions of the design, each undone alone
check capture-c0-first     capture_msg.m "complete record holds one group" $ONE GROUPS=2 COUNT=2 HOST_WRITES=3 INDEX_WRITES=0 C0_FIRST=false
check capture-c0-last      capture_msg.m "complete record holds one group" $TWO HOST_WRITES=2 SDRAM_RESETS=0 C0_LAST=false
check capture-keep-on-arm  capture_msg.m "complete record holds one group|opened over an open record" $ONE GROUPS=2 COUNT=2 HOST_WRITES=3 INDEX_WRITES=0 DISCARD_ON_ARM=false
check capture-no-lost      capture_msg.m "violated|deadlock" $ONE GROUPS=3 COUNT=3 HOST_WRITES=1 INDEX_WRITES=0 LOST_REPORT=false
check capture-read-untagged capture_msg.m "read-back word of another record" $ONE GROUPS=2 COUNT=2 HOST_WRITES=2 INDEX_WRITES=1 READ_TAGS=false
check capture-no-credit    capture_msg.m "open record list overflow" NCAR=1 GROUPS=4 INFLIGHT=1 PEND=2 RING=3 COUNT=0 HOST_WRITES=1 INDEX_WRITES=0 CREDIT=false

runs=$(wc -l < "$results")
echo "murphi: $failed of $runs runs not as expected, figures in $results"
[ "$runs" -gt 0 ] && [ "$failed" -eq 0 ]
