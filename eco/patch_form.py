#!/usr/bin/env python3
# Usage: eco/patch_form.py
# Compares the planned gate form of one pattern's quorum bit 4 patch with the
# patched RTL's firing expression, over every value of the registers it reads.
import sys
from itertools import product


def nand(a, b):
    return 1 - (a & b)


def nor(a, b):
    return 1 - (a | b)


def aoi21(a1, a2, b):
    return 1 - ((a1 & a2) | b)


def oai21(a1, a2, b):
    return 1 - ((a1 | a2) & b)


# PATCHED RTL
# first_low_layer as in the patch, and the form that the gates implement.
def rtl_fire(bits, quorum, valid, newly, layer, literal):
    count = sum(bits)
    low = quorum & 15
    bit4 = quorum >> 4
    reached = count == low and (not bit4 or bits[0] or bits[1])
    above = count > low
    if literal:
        first_low = (layer == 0 and not bits[1]) or (layer == 1 and not bits[0])
    else:
        first_low = layer in (0, 1) and not (bits[0] and bits[1])
    return int(bool(valid and newly and (reached or (bit4 and above and first_low))))


# GATE FORM
# fire is the routed netlist's net; e0 to e2 are its compare bits (count bit
# xnor quorum bit). The slot shares the inverted quorum bits and the gate
# term valid & bit 4 & ~quorum[3] & layer 0 or 1.
def gate_fire(bits, quorum, valid, newly, layer):
    count = sum(bits)
    q = [(quorum >> i) & 1 for i in range(5)]
    c = [(count >> i) & 1 for i in range(4)]
    e = [1 - (c[i] ^ q[i]) for i in range(4)]
    fire = int(valid and newly and count == (quorum & 15))
    nb0, nb1 = 1 - bits[0], 1 - bits[1]
    nq = [1 - x for x in q]
    shared = int(valid and q[4] and not q[3] and layer in (0, 1))

    t = nand(nb0, nb1)
    kept = oai21(t, nq[4], fire)
    not_g0 = nand(1 - e[0], nq[0])
    not_g1 = nand(1 - e[1], nq[1])
    s1 = oai21(1 - e[1], not_g0, not_g1)
    g2 = nor(e[2], q[2])
    not_above = aoi21(e[2], s1, g2)
    both_low = nor(nb0, nb1)
    late = nor(1 - newly, not_above)
    not_late = nand(late, shared)
    return oai21(not_late, both_low, kept)


def main():
    literal_misses = 0
    reachable_misses = 0
    form_misses = 0
    cases = 0
    for bits in product((0, 1), repeat=8):
        for quorum, valid, newly, layer in product(range(32), (0, 1), (0, 1), range(8)):
            cases += 1
            gates = gate_fire(bits, quorum, valid, newly, layer)
            if gates != rtl_fire(bits, quorum, valid, newly, layer, literal=False):
                form_misses += 1
            if gates != rtl_fire(bits, quorum, valid, newly, layer, literal=True):
                literal_misses += 1
                # A newly set pattern always has its bit of the hit's layer set.
                if not newly or bits[layer]:
                    reachable_misses += 1
    print(f"{cases} cases: {form_misses} differ from the gate form's RTL, "
          f"{literal_misses} from the patch as written ({reachable_misses} of them with the hit's bit set)")
    if form_misses or reachable_misses:
        print("FAIL patch_form")
        sys.exit(1)
    print("PASS patch_form")


if __name__ == "__main__":
    main()
