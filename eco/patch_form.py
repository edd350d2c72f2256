#!/usr/bin/env python3
# Usage: eco/patch_form.py [--mutate]
# Compares the gate form of one pattern's quorum bit 4 patch with the RTL patch in
# every value of the registers that it reads, and the RTL patch with the ECO
# revision's rule in every value that the pipeline can hold.
import sys
from itertools import product


def nor2(a, b):
    return 1 - (a | b)


def nand3(a, b, c):
    return 1 - (a & b & c)


def ao21(a1, a2, b):
    return (a1 & a2) | b


# ECO REVISION RULE
# Bit 4 asks for layer 0 or 1 among the hit layers. QUORUM[3:0] 0 and 9 to 15
# never fire, with bit 4 or without.
def rule(bits, quorum, valid, newly, layer):
    count = sum(bits)
    low = quorum & 15
    bit4 = quorum >> 4
    if not (valid and newly) or low == 0 or low > 8:
        return 0
    if not bit4:
        return int(count == low)
    reached = count == low and (bits[0] or bits[1])
    late = count > low and layer in (0, 1) and not (bits[0] and bits[1])
    return int(reached or late)


# RTL PATCH
# The expressions of the ECO revision's RTL, written as the gates compute them.
def rtl_patch(bits, quorum, valid, newly, layer):
    count = sum(bits)
    low = quorum & 15
    bit4 = quorum >> 4
    fire = valid and newly and count == low
    allowed = not bit4 or bits[0] or bits[1]
    shared = valid and bit4 and 1 <= low <= 7 and layer in (0, 1)
    late = newly and not (bits[0] and bits[1]) and shared and (count & 7) > (low & 7)
    return int(bool((fire and allowed) or late))


# GATE FORM
# fire and e0 to e2 are the base netlist's kept nets (e = count bit xnor quorum
# bit). The slot shares q4 and the term valid & q4 & ~q3 & (q2 | q1 | q0) &
# layer 0 or 1. The flops give the inverted layer bits of the pattern.
def gates(bits, quorum, valid, newly, layer, mutate=False):
    count = sum(bits)
    q = [(quorum >> i) & 1 for i in range(5)]
    c = [(count >> i) & 1 for i in range(4)]
    e = [1 - (c[i] ^ q[i]) for i in range(4)]
    fire = int(valid and newly and count == (quorum & 15))
    nb0, nb1 = 1 - bits[0], 1 - bits[1]
    shared = int(valid and q[4] and not q[3] and (q[0] or q[1] or q[2]) and layer in (0, 1))

    g0 = nor2(e[0], q[0])
    g1 = nor2(e[1], q[1])
    g2 = nor2(e[2], q[2])
    above_low = ao21(e[1], g0, g1)           # count[1:0] > quorum[1:0]
    above = ao21(e[2], above_low, g2)        # count[2:0] > quorum[2:0]
    allowed = nand3(q[4], nb0, nb1)          # bit 4 clear, or layer 0 or 1 hit
    kept = fire & allowed                    # AND2
    not_both = nb0 | nb1                     # OR2
    late = newly & not_both & shared         # AND3
    if mutate:
        late = newly & shared
    return ao21(above, late, kept)


def main():
    mutate = "--mutate" in sys.argv[1:]
    gate_misses = 0
    rule_misses = 0
    reachable = 0
    cases = 0
    for bits in product((0, 1), repeat=8):
        for quorum, valid, newly, layer in product(range(32), (0, 1), (0, 1), range(8)):
            cases += 1
            patch = rtl_patch(bits, quorum, valid, newly, layer)
            if gates(bits, quorum, valid, newly, layer, mutate) != patch:
                gate_misses += 1
            # A newly set pattern has the bit of the hit's layer set.
            if newly and not bits[layer]:
                continue
            reachable += 1
            if patch != rule(bits, quorum, valid, newly, layer):
                rule_misses += 1
    print(f"{cases} cases: {gate_misses} where the gates differ from the RTL patch")
    print(f"{reachable} reachable cases: {rule_misses} where the RTL patch differs from the rule")
    if gate_misses or rule_misses:
        print("FAIL patch_form")
        sys.exit(1)
    print("PASS patch_form")


if __name__ == "__main__":
    main()
