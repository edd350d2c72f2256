#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
BANK_DIR=${BANK_DIR:-build/pr_bank}
ENGINE_DIR=${ENGINE_DIR:-build/pr_engine}
cases=build/own_checks/cases
mkdir -p "$cases"
status=0

# bad_input NAME: a partition folder holding the platform settings and a copy of the netlist
bad_input() {
    mkdir -p "$cases/$1"
    cp "$BANK_DIR/platform.tcl" "$cases/$1/"
    echo "$cases/$1"
}

expect_fail() {
    local name=$1
    shift
    if "$@" > "$cases/$name.log" 2>&1; then
        echo "WRONG $name: the check passed"
        status=1
    else
        echo "$name: $(grep -m 1 '^FAIL' "$cases/$name.log" || echo 'no FAIL line')"
    fi
}

# SCAN, XPROP, SLVT: EDITED NETLISTS
dir=$(bad_input scan_swap)
tests/cases/scan_swap.sh "$BANK_DIR/6_final.v" "$dir/6_final.v"
expect_fail scan_swap env BANK_DIR="$dir" scripts/signoff/scan_shift.py bank

dir=$(bad_input xprop_unreset)
tests/cases/xprop_unreset.py "$BANK_DIR/6_final.v" "$dir/6_final.v"
expect_fail xprop_unreset env BANK_DIR="$dir" scripts/signoff/xprop.py bank

dir=$(bad_input slvt_rename)
tests/cases/slvt_rename.sh "$BANK_DIR/6_final.v" "$dir/6_final.v"
expect_fail slvt_rename env BANK_DIR="$dir" scripts/signoff/slvt_share.py bank

# TIMING: NO PARASITICS, A SHORTER PERIOD, NO CLK/AXI_ACLK CROSSING
dir=$(bad_input no_spef)
cp "$BANK_DIR/6_final.v" "$dir/"
expect_fail no_spef env BANK_DIR="$dir" scripts/signoff/flat_timing.sh bank
expect_fail no_top_spef env BANK_DIR="$BANK_DIR" ENGINE_DIR="$dir" scripts/signoff/flat_timing.sh engine
expect_fail short_period env BANK_DIR="$BANK_DIR" EXTRA_SDC=tests/cases/short_period.sdc scripts/signoff/flat_timing.sh bank
expect_fail no_crossing env BANK_DIR="$BANK_DIR" ENGINE_DIR="$ENGINE_DIR" EXTRA_SDC=tests/cases/no_crossing.sdc \
    scripts/signoff/flat_timing.sh engine

# CLOCK TREE: THE PLACED DATABASE
expect_fail no_tree env LEVEL=bank BANK_DIR="$BANK_DIR" DB="$BANK_DIR/3_place.odb" \
    openroad -no_init -exit -threads 1 scripts/signoff/clock_report.tcl

# LATENCY: A TIGHTER LIMIT, A LATER ROAD
expect_fail latency_limit env BANK_DIR="$BANK_DIR" ENGINE_DIR="$ENGINE_DIR" LATENCY_LIMIT=12 scripts/signoff/netlist_rate.sh
dir=$(bad_input road_delay)
tests/cases/road_delay.py "$BANK_DIR/6_final.v" "$dir/6_final.v"
expect_fail road_delay env BANK_DIR="$BANK_DIR" BANK_NETLIST="$dir/6_final.v" ENGINE_DIR="$ENGINE_DIR" \
    scripts/signoff/netlist_rate.sh

exit $status
