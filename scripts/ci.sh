#!/usr/bin/env bash
# Landing checks. Each step runs even when an earlier one failed, and the
# last line counts them, so one failure does not hide the rest.
set -uo pipefail
cd "$(dirname "$0")/.."
# Sign-off refuses an output folder that holds files it did not write
rm -rf build/signoff/ci-*
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s, last lines:"
        tail -n 25 "build/ci/$name.log"
    fi
}

# Sign-off prints its verdict last; PARTIAL is the best an --only run gives.
signoff_partial() {
    local log
    log=$(mktemp)
    signoff run "$@" 2>&1 | tee "$log"
    local verdict
    verdict=$(tail -n 1 "$log")
    rm -f "$log"
    [[ $verdict == "SIGNOFF PARTIAL"* ]]
}

# The two levels' coverage runs go side by side. Each is one instrumented build
# and one pass over the runs, so the pair takes about as long as the slower one.
coverage_levels() {
    signoff_partial signoff/etdfe_top.toml --only coverage -j 4 --out build/signoff/ci-coverage-top &
    local top=$!
    signoff_partial signoff/etdfe_chain.toml --only coverage -j 4 --out build/signoff/ci-coverage-chain
    local chain=$?
    wait "$top" && ((chain == 0))
}

step model        python3 -m pytest -q model
step four_state   bash scripts/four_state_reset.sh
step power_up     bash scripts/power_up.sh
step bench_top    signoff_partial signoff/etdfe_top.toml   --only lock,design,bench,mutants -j 8 --out build/signoff/ci-top
step bench_chain  signoff_partial signoff/etdfe_chain.toml --only lock,design,bench,mutants -j 8 --out build/signoff/ci-chain
step coverage     coverage_levels
step place_chain  make chain-place
step early_chain  signoff_partial signoff/etdfe_chain.toml --early build/flow/chain/placed.odb --out build/signoff/ci-early-chain
step floorplan    make chain-check
step synth_top    make top-synth
step early_top    signoff_partial signoff/etdfe_top.toml --early build/flow/top/synth.v --out build/signoff/ci-early-top

echo
if ((failed > 0)); then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
