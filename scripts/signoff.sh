#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/release
log=build/release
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
        echo "FAIL $name ($log/$name.log)"
        tail -n 5 "$log/$name.log"
    fi
}

# BUILD
# The thread counts are those of the signed-off build, since the router's result depends on them.
make THREADS=8 abstract-pr_bank > "$log/build_pr_bank.log" 2>&1
make -f flow/pr_engine/stages.mk THREADS=7 ENGINE_CPUS=8-14 BANK_VIEWS=build/pr_bank report-pr_engine \
    > "$log/place_pr_engine.log" 2>&1 &
place=$!
make THREADS=8 abstract-pr_bank gds-pr_bank views-pr_bank >> "$log/build_pr_bank.log" 2>&1
record build_pr_bank $?
wait $place
record place_pr_engine $?
make -f flow/pr_engine/stages.mk THREADS=10 ENGINE_CPUS=0-9 BANK_VIEWS=build/pr_bank BANK_LATE_VIEWS=build/pr_bank/views \
    final-report-pr_engine > "$log/build_pr_engine.log" 2>&1
record build_pr_engine $?
make THREADS=8 handoff > "$log/handoff.log" 2>&1
record handoff $?

# SIGN-OFF COMMAND
signoff run signoff/pr_bank.toml > "$log/signoff_pr_bank.log" 2>&1
tail -n 1 "$log/signoff_pr_bank.log" | grep -q '^SIGNOFF PASS'
record signoff_pr_bank $?
signoff run signoff/pr_engine.toml -D bank_views=build/pr_bank/views > "$log/signoff_pr_engine.log" 2>&1
tail -n 1 "$log/signoff_pr_engine.log" | grep -q '^SIGNOFF PASS'
record signoff_pr_engine $?

# OWN CHECKS
for level in bank engine; do
    scripts/signoff/scan_shift.py $level > "$log/scan_shift_$level.log" 2>&1
    record scan_shift_$level $?
    scripts/signoff/xprop.py $level > "$log/xprop_$level.log" 2>&1
    record xprop_$level $?
    scripts/signoff/flat_timing.sh $level > "$log/flat_timing_$level.log" 2>&1
    record flat_timing_$level $?
    scripts/signoff/slvt_share.py $level > "$log/slvt_share_$level.log" 2>&1
    record slvt_share_$level $?
    LEVEL=$level openroad -no_init -exit -threads 4 scripts/signoff/clock_report.tcl > "$log/clock_report_$level.log" 2>&1
    record clock_report_$level $?
done
scripts/signoff/netlist_rate.sh > "$log/netlist_rate.log" 2>&1
record netlist_rate $?
tests/cases/own_checks_bad.sh > "$log/own_checks_bad.log" 2>&1
record own_checks_bad $?

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
