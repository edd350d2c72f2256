#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

mkdir -p build/check
log=build/check
passed=0
failed=0

record() {
    local name=$1
    local status=$2
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name (build/check/$name.log)"
        tail -n 25 "$log/$name.log"
    fi
}

# signoff ends with its verdict; PARTIAL and OPEN are accepted here, FAIL and ERROR are not
signoff_step() {
    local name=$1
    shift
    signoff run "$@" > "$log/$name.log" 2>&1
    tail -n 1 "$log/$name.log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# FUNCTION, BOTH LEVELS, BESIDE THE FLOW
signoff_step bank_function signoff/pr_bank.toml --only lock,design,bench,coverage,mutants -j 3 --out build/check/signoff_pr_bank &
bank_function=$!
signoff_step top_function signoff/pr_engine.toml --only lock,design,bench,coverage,mutants -j 3 --out build/check/signoff_pr_engine &
top_function=$!

# TRACES OF THE FIRST RTL, BESIDE THE FLOW
tests/cases/record_traces.sh --compare > "$log/traces.log" 2>&1 &
traces=$!

# PARTITION FLOW THROUGH GLOBAL PLACEMENT
make THREADS=6 check-floorplan > "$log/bank_flow.log" 2>&1
record bank_flow $?

signoff_step bank_early signoff/pr_bank.toml --early build/pr_bank/3_global_place.odb --out build/check/early_pr_bank
record bank_early $?

# TOP SYNTHESIS AND EARLY CHECKS
make THREADS=6 synth-pr_engine > "$log/top_synth.log" 2>&1
record top_synth $?

signoff_step top_early signoff/pr_engine.toml --early build/pr_engine/synth.v --out build/check/early_pr_engine
record top_early $?

wait $traces
record traces $?
wait $bank_function
record bank_function $?
wait $top_function
record top_function $?

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
