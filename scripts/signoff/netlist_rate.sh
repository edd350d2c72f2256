#!/usr/bin/env bash
# Usage: netlist_rate.sh   (LATENCY_LIMIT, default 13; TB_DIR, default tb)
set -uo pipefail
cd "$(dirname "$0")/../.."
BANK_DIR=${BANK_DIR:-build/pr_bank}
ENGINE_DIR=${ENGINE_DIR:-build/pr_engine}
TB_DIR=${TB_DIR:-tb}
latency_limit=${LATENCY_LIMIT:-13}
work=build/own_checks/netlist_rate
mkdir -p "$work"
start=$SECONDS

fail() {
    echo "FAIL netlist_rate: $*"
    exit 1
}

# NETLISTS
# The routed top's netlist is used once it exists, else its synthesized one. Each partition
# instance is the partition's final netlist.
top=${ENGINE_NETLIST:-$ENGINE_DIR/final.v}
if [ ! -s "$top" ]; then
    top=$ENGINE_DIR/synth.v
    echo "note: the top is not routed, so its synthesized netlist $top is used"
fi
bank=${BANK_NETLIST:-$BANK_DIR/6_final.v}
for file in "$top" "$bank" "$BANK_DIR/platform.tcl" "$TB_DIR/pr_model.sv" "$TB_DIR/pr_engine_tb.sv"; do
    [ -s "$file" ] || fail "no $file"
done
platform=$(sed -n 's/^set PLATFORM_DIR {\(.*\)}$/\1/p' "$BANK_DIR/platform.tcl")
scripts/signoff/cell_models.sh "$platform" "$work/asap7_cells.v" || fail "no cell models"

# BUILD
# The model is built again only when its inputs change, as with the flow's stages.
inputs="$work/asap7_cells.v models/fakeram_256x128.v models/fakeregfile_128x64.v $bank $top $TB_DIR/pr_model.sv $TB_DIR/pr_engine_tb.sv"
cat $inputs | sha256sum > "$work/build.inputs"
if cmp -s "$work/build.inputs" "$work/build.stamp" && [ -x "$work/obj/pr_engine_tb" ]; then
    echo "note: the netlists are unchanged since the last build"
else
    rm -f "$work/build.stamp"
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
        --top-module pr_engine_tb --Mdir "$work/obj" -o pr_engine_tb \
        "$work/asap7_cells.v" models/fakeram_256x128.v models/fakeregfile_128x64.v "$bank" "$top" \
        "$TB_DIR/pr_model.sv" "$TB_DIR/pr_engine_tb.sv" > "$work/build.log" 2>&1 \
        || fail "Verilator could not build the netlists, see $work/build.log"
    mv "$work/build.inputs" "$work/build.stamp"
fi
built=$((SECONDS - start))

# RUNS
for test in latency workload; do
    timeout 7200 "$work/obj/pr_engine_tb" "+test=$test" +period_ns=0.888888 > "$work/$test.log" 2>&1
    # Verilator adds its own lines, which begin with "- ", after the bench's last line.
    [ "$(grep -v '^- ' "$work/$test.log" | tail -n 1)" = "BENCH PASS" ] || fail "+test=$test did not pass on the netlists, see $work/$test.log"
done
latency=$(awk '$1 == "FIGURE" && $2 == "latency_cycles" { print $3 }' "$work/latency.log")
rate=$(awk '$1 == "FIGURE" && $2 == "hits_per_cycle" { print $3 }' "$work/workload.log")
[[ $latency =~ ^[0-9]+$ ]] || fail "no latency_cycles figure in $work/latency.log"
[[ $rate =~ ^[0-9.]+$ ]] || fail "no hits_per_cycle figure in $work/workload.log"

# VERDICT
figure="latency $latency cycles (limit $latency_limit), rate $rate hits per cycle (limit 1.0), build $built s, total $((SECONDS - start)) s"
if [ "$latency" -gt "$latency_limit" ] || awk -v rate="$rate" 'BEGIN { exit !(rate < 1.0) }'; then
    fail "$figure"
fi
echo "PASS netlist_rate: $figure"
