#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

sources=${ECO_SOURCES:-build/eco/src}
if [ ! -e "$sources/rtl/pr_bank_slot.sv" ] || [ ! -e "$sources/tb/pr_engine_tb.sv" ]; then
    echo "no patched sources in $sources; run make -f Makefile -f eco/eco.mk eco-sources" >&2
    exit 1
fi

# SHADOW CHECKOUT
# tests/cases/record_traces.sh works from the checkout that holds it and
# reads design.json there. It runs unchanged from a shadow checkout whose
# design.json is the ECO revision's. The recorded traces are copied, not
# linked, so that nothing there can write to them.
shadow=build/eco_traces
rm -rf "$shadow"
mkdir -p "$shadow/tests/cases" "$shadow/build/eco"
ln -s "$PWD/tests/cases/record_traces.sh" "$shadow/tests/cases/record_traces.sh"
cp tests/cases/workload.trace tests/cases/boundary.trace "$shadow/tests/cases/"
ln -s "$PWD/design_eco.json" "$shadow/design.json"
ln -s "$PWD/models" "$shadow/models"
ln -s "$(realpath "$sources")" "$shadow/build/eco/src"

"$shadow/tests/cases/record_traces.sh" --compare
