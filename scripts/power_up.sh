#!/usr/bin/env bash
# Two-state power-up check of etdfe_top: every state of the reset controller, then random power-ups.
# Usage: scripts/power_up.sh [RTL_FOLDER]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
build="$root/build/power_up"
random_runs=${POWER_UP_RANDOM:-400}
rm -rf "$build"
mkdir -p "$build/logs"

if ! command -v verilator > /dev/null; then
  echo "power-up check: verilator not found"
  exit 2
fi

# Design sources, then the kit models that the design does not carry itself
sources=()
for file in "$rtl"/*.sv "$rtl"/*.v; do
  [ -e "$file" ] && sources+=("$file")
done
for model in "$root"/tb/models/*.v; do
  [ -e "$model" ] || continue
  [ -e "$rtl/$(basename "$model")" ] || sources+=("$model")
done

# --x-initial unique lets +verilator+rand+reset+2 give every flop a random start
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --top-module power_up_tb -o power_up --Mdir "$build/obj" \
  "$root/tb/power_up_tb.sv" "${sources[@]}" > "$build/compile.log" 2>&1 || {
  grep -iE "error|%Error" "$build/compile.log" | head -n 40
  echo "power-up check: compile failed (log $build/compile.log)"
  exit 2
}
binary="$build/obj/power_up"

# The controller's 14 flops give 16384 states, split over two processes
state_bits=14
half=$(( (1 << state_bits) / 2 ))
run() {
  local name=$1
  shift
  timeout 600 "$binary" +verilator+rand+reset+2 "$@" > "$build/logs/$name.log" 2>&1 || true
}
export -f run
export binary build

run states_low +verilator+seed+1 +first_state=0 +state_count=$half &
low=$!
run states_high +verilator+seed+2 +first_state=$half +state_count=$half &
high=$!
wait "$low" "$high"
seq 1 "$random_runs" | xargs -P 2 -I{} bash -c 'run random_{} +verilator+seed+$((100 + {}))'

# Every log must end in a verdict line, and the states must add up
status=0
states=0
failed=0
runs=0
for log in "$build"/logs/*.log; do
  runs=$((runs + 1))
  verdict=$(grep -E "^POWER-UP (PASS|FAIL)" "$log" | tail -n 1 || true)
  if [[ $verdict =~ ^POWER-UP\ PASS\ ([0-9]+)\ states$ ]]; then
    states=$((states + BASH_REMATCH[1]))
  elif [[ $verdict =~ ^POWER-UP\ FAIL\ ([0-9]+)\ of\ ([0-9]+)\ states$ ]]; then
    states=$((states + BASH_REMATCH[2]))
    failed=$((failed + BASH_REMATCH[1]))
    grep -m 6 -E "^(ERROR|FAILED)" "$log" || true
    echo "power-up check failed: $(basename "$log" .log) (log $log)"
    status=1
  else
    tail -n 5 "$log"
    echo "power-up check: no verdict in $log"
    status=1
  fi
done

expected=$((2 * half + 2 + random_runs))
if ((runs != random_runs + 2 || states != expected)); then
  echo "power-up check: $runs runs and $states states, expected $((random_runs + 2)) and $expected"
  status=1
fi
if ((status == 0)); then
  echo "POWER-UP PASS: $states power-up states in $runs runs"
else
  echo "POWER-UP FAIL: $failed of $states power-up states failed"
fi
exit $status
