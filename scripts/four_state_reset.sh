#!/usr/bin/env bash
# Four-state reset check of etdfe_top: no unknown control output after any reset.
# Usage: scripts/four_state_reset.sh [RTL_FOLDER]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
build="$root/build/four_state"
mkdir -p "$build"

# Design sources, then the kit models that the design does not carry itself
sources=()
for file in "$rtl"/*.sv "$rtl"/*.v; do
  [ -e "$file" ] && sources+=("$file")
done
for model in "$root"/tb/models/*.v; do
  [ -e "$model" ] || continue
  [ -e "$rtl/$(basename "$model")" ] || sources+=("$model")
done

iverilog -g2012 -o "$build/four_state.vvp" -s four_state_tb "$root/tb/four_state_tb.sv" "${sources[@]}" \
  > "$build/compile.log" 2>&1 || {
  grep -i "error" "$build/compile.log" | head -n 40
  echo "four-state check: compile failed (log $build/compile.log)"
  exit 2
}

status=0
for scenario in together core_last axi_last; do
  log="$build/$scenario.log"
  vvp -n "$build/four_state.vvp" +scenario=$scenario > "$log" 2>&1 || true
  if grep -q "^FOUR-STATE PASS" "$log"; then
    grep "^FOUR-STATE PASS" "$log"
  else
    grep -E "^(UNKNOWN|SETTING|FOUR-STATE)" "$log" || tail -n 20 "$log"
    echo "four-state check failed: $scenario (log $log)"
    status=1
  fi
done
exit $status
