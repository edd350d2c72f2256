#!/usr/bin/env bash
# Writes a copy of a netlist in which the scan inputs of two flops are swapped: the 10th
# and the 1000th scan flop in file order. Made to fail scripts/signoff/scan_shift.py.
# Usage: tests/cases/scan_swap.sh NETLIST.v OUTPUT.v
set -euo pipefail
awk '/^ SDFH/ { flop++ }
     /\.SI\(/ && (flop == 10 || flop == 1000) { si[flop] = $0; line[flop] = NR }
     { text[NR] = $0 }
     END {
         if (!(10 in si) || !(1000 in si)) { print "fewer than 1000 scan flops" > "/dev/stderr"; exit 1 }
         text[line[10]] = si[1000]; text[line[1000]] = si[10]
         for (n = 1; n <= NR; n++) print text[n]
     }' "$1" > "$2"
