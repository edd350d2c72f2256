#!/usr/bin/env bash
# Writes a copy of a netlist with every RVT cell renamed to its SLVT twin, which takes the
# SLVT share far above its limit. Made to fail scripts/signoff/slvt_share.py.
# Usage: tests/cases/slvt_rename.sh NETLIST.v OUTPUT.v
set -euo pipefail
sed -E 's/^( +[A-Za-z0-9]+)_ASAP7_75t_R /\1_ASAP7_75t_SL /' "$1" > "$2"
