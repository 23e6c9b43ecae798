#!/usr/bin/env bash
# Whole sign-off: both levels to GDS, the command at each level, then the
# project's own checks. Each step runs even when an earlier one failed.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff-run

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "build/signoff-run/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s, last lines:"
        tail -n 15 "build/signoff-run/$name.log"
    fi
}

# OPEN is the best verdict while signoff/pending has rows
verdict() {
    signoff run "$@" 2>&1 | tail -n 40
    local result
    result=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
      "build/signoff/$(basename "$1" .toml)/report.json")
    echo "verdict $result"
    [[ $result == PASS ]]
}

# Layout of both levels
step chain_layout make chain-final chain-views chain-check
step top_layout   make top-final top-repair top-check

# The command, partition first
step signoff_chain verdict signoff/etdfe_chain.toml
step signoff_top   verdict signoff/etdfe_top.toml

# Own checks
step four_state      bash scripts/four_state_reset.sh
step power_up        make power-up
step scan_shift      make scan-shift-chain scan-shift-top
step flat_timing     make flat-timing
step clock_insertion make clock-insertion
step utilization     make utilization
step bus_plan        make bus-plan
step handoff         make handoff handoff-timing

echo
if ((failed > 0)); then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
