#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

mode=record
if [ "${1:-}" = "--compare" ]; then
    mode=compare
elif [ $# -gt 0 ]; then
    echo "usage: $0 [--compare]" >&2
    exit 2
fi

work=build/bench/traces
mkdir -p "$work"

# CLOCK GATE MODEL
# The kit's own model of the clock gate is built from primitives that
# Verilator schedules after the flops of the ungated clock, so the gated flops
# would take values from after the edge. This latch model keeps both in step.
cat > "$work/clock_gate_model.sv" <<'END'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
END

# BUILD
sources=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 \
    --top-module pr_engine_tb --Mdir "$work/obj" -o pr_engine_tb \
    "$work/clock_gate_model.sv" models/fakeram_256x128.v models/fakeregfile_128x64.v $sources \
    > "$work/build.log" 2>&1

# RUNS
status=0
for test in workload boundary; do
    "$work/obj/pr_engine_tb" "+test=$test" +trace +period_ns=0.888888 > "$work/$test.log" 2>&1 || true
    grep '^TRACE ' "$work/$test.log" > "$work/$test.trace" || true

    if [ "$(grep -v -e '^- ' -e '^TRACE ' "$work/$test.log" | tail -n 1)" != "BENCH PASS" ]; then
        echo "$test: the bench did not pass, see $work/$test.log"
        status=1
        continue
    fi

    if [ "$mode" = record ]; then
        cp "$work/$test.trace" "tests/cases/$test.trace"
        echo "$test: recorded $(wc -l < "$work/$test.trace") cycles"
    elif diff -q "tests/cases/$test.trace" "$work/$test.trace" > /dev/null; then
        echo "$test: same as recorded"
    else
        echo "$test: differs from the recorded trace, first differences:"
        diff "tests/cases/$test.trace" "$work/$test.trace" | head -n 10
        status=1
    fi
done
exit $status
