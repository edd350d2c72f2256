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
make -f Makefile -f eco/eco.mk THREADS=4 ECO_CPUS=11-14 eco-sources synth-pr_bank_eco eco-pr_bank eco-gds-pr_engine \
    > "$log/build_pr_bank_eco.log" 2>&1
record build_pr_bank_eco $?
make THREADS=8 HANDOFF_ECO=1 handoff > "$log/handoff.log" 2>&1
record handoff $?

# SIGN-OFF COMMAND
# The top with the revised partition reads the revised partition's own run, so that one comes first.
for run in "pr_bank:" "pr_engine:-D bank_views=build/pr_bank/views" "pr_bank_eco:" "pr_engine_eco:"; do
    name=${run%%:*}
    signoff run "signoff/$name.toml" --release ${run#*:} > "$log/signoff_$name.log" 2>&1
    tail -n 1 "$log/signoff_$name.log" | grep -q '^SIGNOFF PASS'
    record "signoff_$name" $?
done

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
for check in scan_shift xprop slvt_share; do
    BANK_DIR=build/pr_bank_eco scripts/signoff/$check.py bank > "$log/${check}_bank_eco.log" 2>&1
    record ${check}_bank_eco $?
done
LEVEL=bank BANK_DIR=build/pr_bank_eco openroad -no_init -exit -threads 4 scripts/signoff/clock_report.tcl \
    > "$log/clock_report_bank_eco.log" 2>&1
record clock_report_bank_eco $?
BANK_DIR=build/pr_bank_eco scripts/signoff/scan_shift.py engine > "$log/scan_shift_engine_eco.log" 2>&1
record scan_shift_engine_eco $?
BANK_DIR=build/pr_bank_eco scripts/signoff/flat_timing.sh engine > "$log/flat_timing_engine_eco.log" 2>&1
record flat_timing_engine_eco $?
BANK_DIR=build/pr_bank_eco TB_DIR=build/eco/src/tb scripts/signoff/netlist_rate.sh > "$log/netlist_rate_eco.log" 2>&1
record netlist_rate_eco $?
scripts/signoff/netlist_rate.sh > "$log/netlist_rate.log" 2>&1
record netlist_rate $?
tests/cases/own_checks_bad.sh > "$log/own_checks_bad.log" 2>&1
record own_checks_bad $?

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
