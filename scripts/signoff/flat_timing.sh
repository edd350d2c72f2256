#!/usr/bin/env bash
# Usage: flat_timing.sh bank|engine   (EXTRA_SDC is read after each mode's constraints)
set -uo pipefail
cd "$(dirname "$0")/../.."
level=${1:-bank}
export LEVEL=$level BANK_DIR=${BANK_DIR:-build/pr_bank} ENGINE_DIR=${ENGINE_DIR:-build/pr_engine}
work=build/own_checks/flat_timing_$level
mkdir -p "$work"
start=$SECONDS

fail() {
    echo "FAIL flat_timing $level: $*"
    exit 1
}

# INPUTS
for file in "$BANK_DIR/6_final.v" "$BANK_DIR/6_final.spef" "$BANK_DIR/platform.tcl"; do
    [ -s "$file" ] || fail "no $file"
done
if [ "$level" = engine ]; then
    export TOP_NETLIST=${TOP_NETLIST:-$ENGINE_DIR/final.v} TOP_SPEF=${TOP_SPEF:-$ENGINE_DIR/final.spef}
    [ -s "$TOP_SPEF" ] || fail "no top SPEF ($TOP_SPEF)"
    [ -s "$TOP_NETLIST" ] || fail "no top netlist ($TOP_NETLIST)"
fi

# ONE SESSION PER MODE AND CORNER
for mode in func shift; do
    for corner in slow fast; do
        MODE=$mode CORNER=$corner timeout 5400 sta -no_splash -exit scripts/signoff/flat_timing.tcl > "$work/${mode}_$corner.log" 2>&1 \
            || fail "sta stopped in $mode mode at $corner, see $work/${mode}_$corner.log"
        grep -q '^FLAT DONE' "$work/${mode}_$corner.log" || fail "sta did not finish $mode mode at $corner, see $work/${mode}_$corner.log"
    done
done

# VERDICT
# Six slacks are expected: setup at slow, hold at slow and fast, in each mode.
cat "$work/func_slow.log" "$work/func_fast.log" "$work/shift_slow.log" "$work/shift_fast.log" | awk -v level="$level" -v seconds=$((SECONDS - start)) '
    /^SLACK / { count++
                if ($5 !~ /^-?[0-9.]+(e[-+]?[0-9]+)?$/) { bad = bad " " $2 "/" $3 "/" $4 " unreadable"; next }
                value = $5 + 0
                if ($4 == "setup" && (setup == "" || value < setup)) { setup = value; setup_at = $2 " " $3 }
                if ($4 == "hold" && (hold == "" || value < hold)) { hold = value; hold_at = $2 " " $3 } }
    /^CROSSING / { crossings++
                   if ($6 !~ /^-?[0-9.]+(e[-+]?[0-9]+)?$/) { bad = bad " " $2 " to " $3 " " $5 " at " $4 " unreadable;"; next }
                   value = $6 + 0
                   if (cross == "" || value < cross) { cross = value; cross_at = $2 " to " $3 " " $5 " at " $4 } }
    /^UNANNOTATED / && $4 > 0 { bad = bad " " $4 " loaded nets without parasitics in " $2 " mode at " $3 ";" }
    END {
        if (count != 6) bad = bad " " count " of 6 slacks reported;"
        # The top reports setup and hold of both crossings at slow, and hold at fast.
        if (level == "engine" && crossings != 6) bad = bad " " crossings + 0 " of 6 clk/axi_aclk crossing slacks reported;"
        if (setup != "" && setup < 0) bad = bad " setup below 0;"
        if (hold != "" && hold < 0) bad = bad " hold below 0;"
        figure = sprintf("worst setup %+.1f ps (%s), worst hold %+.1f ps (%s), %d s", setup, setup_at, hold, hold_at, seconds)
        if (level == "engine" && cross != "") figure = figure sprintf("; clk/axi_aclk crossings worst %+.1f ps (%s)", cross, cross_at)
        if (bad != "") { print "FAIL flat_timing " level ":" bad " " figure; exit 1 }
        print "PASS flat_timing " level ": " figure
    }'
