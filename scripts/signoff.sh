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

# The top is built on cores 0-9. Beside it, on cores 10-14, the revised partition is built, and
# both partitions are signed off and checked, since none of that reads the top.
make -f flow/pr_engine/stages.mk THREADS=10 ENGINE_CPUS=0-9 BANK_VIEWS=build/pr_bank BANK_LATE_VIEWS=build/pr_bank/views \
    final-report-pr_engine > "$log/build_pr_engine.log" 2>&1 &
top=$!
side=10-14
make -f Makefile -f eco/eco.mk THREADS=4 ECO_CPUS=11-14 eco-sources synth-pr_bank_eco eco-pr_bank \
    > "$log/build_pr_bank_eco.log" 2>&1
record build_pr_bank_eco $?

# SIGN-OFF COMMAND, PARTITIONS
for name in pr_bank pr_bank_eco; do
    taskset -c $side signoff run "signoff/$name.toml" --release -j 5 > "$log/signoff_$name.log" 2>&1
    tail -n 1 "$log/signoff_$name.log" | grep -q '^SIGNOFF PASS'
    record "signoff_$name" $?
done

# OWN CHECKS, PARTITIONS
bank_checks() {
    local dir=$1 suffix=$2
    for check in scan_shift xprop slvt_share; do
        BANK_DIR=$dir taskset -c $side scripts/signoff/$check.py bank > "$log/${check}_bank$suffix.log" 2>&1
        record ${check}_bank$suffix $?
    done
    LEVEL=bank BANK_DIR=$dir taskset -c $side openroad -no_init -exit -threads 4 scripts/signoff/clock_report.tcl \
        > "$log/clock_report_bank$suffix.log" 2>&1
    record clock_report_bank$suffix $?
}
bank_checks build/pr_bank ""
taskset -c $side scripts/signoff/flat_timing.sh bank > "$log/flat_timing_bank.log" 2>&1
record flat_timing_bank $?
bank_checks build/pr_bank_eco _eco

# THE TOP
wait $top
record build_pr_engine $?
make -f Makefile -f eco/eco.mk THREADS=4 ECO_CPUS=11-14 eco-gds-pr_engine > "$log/build_pr_engine_eco.log" 2>&1
record build_pr_engine_eco $?

# SIGN-OFF COMMAND, TOP
# Each top reads its partition's own run, which came first. The two run side by side, and the
# hand-off and the top's own checks beside them on the last three cores.
taskset -c 0-5 signoff run signoff/pr_engine.toml --release -D bank_views=build/pr_bank/views -j 6 \
    > "$log/signoff_pr_engine.log" 2>&1 &
run_base=$!
taskset -c 6-11 signoff run signoff/pr_engine_eco.toml --release -j 6 > "$log/signoff_pr_engine_eco.log" 2>&1 &
run_eco=$!
side=12-14

make THREADS=3 HANDOFF_CPUS=$side HANDOFF_ECO=1 handoff > "$log/handoff.log" 2>&1
record handoff $?

# OWN CHECKS, TOP
for check in scan_shift xprop slvt_share; do
    taskset -c $side scripts/signoff/$check.py engine > "$log/${check}_engine.log" 2>&1
    record ${check}_engine $?
done
LEVEL=engine taskset -c $side openroad -no_init -exit -threads 3 scripts/signoff/clock_report.tcl \
    > "$log/clock_report_engine.log" 2>&1
record clock_report_engine $?
taskset -c $side scripts/signoff/flat_timing.sh engine > "$log/flat_timing_engine.log" 2>&1
record flat_timing_engine $?
BANK_DIR=build/pr_bank_eco taskset -c $side scripts/signoff/scan_shift.py engine > "$log/scan_shift_engine_eco.log" 2>&1
record scan_shift_engine_eco $?
BANK_DIR=build/pr_bank_eco taskset -c $side scripts/signoff/flat_timing.sh engine > "$log/flat_timing_engine_eco.log" 2>&1
record flat_timing_engine_eco $?
BANK_DIR=build/pr_bank_eco TB_DIR=build/eco/src/tb taskset -c $side scripts/signoff/netlist_rate.sh > "$log/netlist_rate_eco.log" 2>&1
record netlist_rate_eco $?
taskset -c $side scripts/signoff/netlist_rate.sh > "$log/netlist_rate.log" 2>&1
record netlist_rate $?
taskset -c $side tests/cases/own_checks_bad.sh > "$log/own_checks_bad.log" 2>&1
record own_checks_bad $?

for run in "pr_engine:$run_base" "pr_engine_eco:$run_eco"; do
    name=${run%%:*}
    wait ${run#*:}
    tail -n 1 "$log/signoff_$name.log" | grep -q '^SIGNOFF PASS'
    record "signoff_$name" $?
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
