#!/usr/bin/env python3
# Usage: eco/patch_fit.py NETLIST PLATFORM_TCL [--spares flow/scripts/spares.tcl] [--write PATCHED.v]
# Finds, in a partition netlist, the nets that the quorum bit 4 patch starts from,
# counts the gates of its form by kind in every slot against the spare mix, and
# can write the netlist with the patch put in as new cells, for timing.
import argparse
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from fire_nets import MASK, PATTERNS, SLOTS, add, cell_functions, read_netlist, simulate  # noqa: E402

# New cells outside the slots: the two bit 4 flops with their write and load
# muxes, the read-back term and a buffer for the bit's net to the eight slots.
CONFIG_CELLS = Counter({"DFFHQNx1": 2, "AO22x1": 2, "AND2x2": 1, "AO21x1": 1, "BUFx4f": 1})


def fail(message):
    print(f"FAIL patch_fit: {message}")
    sys.exit(1)


def spare_mix(path):
    text = open(path).read()
    match = re.search(r"set spare_mix \{(.*?)\n\}", text, re.S)
    if not match:
        fail(f"no spare_mix table in {path}")
    mix = Counter()
    for master, count in re.findall(r"(\w+)_ASAP7_75t_R\s+(\d+)", match.group(1)):
        mix[master] += int(count)
    return mix


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("platform")
    parser.add_argument("--spares", default="flow/scripts/spares.tcl")
    parser.add_argument("--write")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    values, value = simulate(instances, cell_functions(args.platform))
    by_name = {name: connections for _, name, connections in instances}
    index = defaultdict(list)
    for net, signature in values.items():
        index[signature].append(net)

    def register(pattern):
        names = [n for n in by_name if re.fullmatch(pattern, n)]
        if len(names) != 1 or "QN" not in by_name[names[0]]:
            fail(f"no single flop with QN matches {pattern}")
        inverted = by_name[names[0]]["QN"]
        return MASK ^ value(inverted), inverted

    def net_of(signature):
        found = index.get(signature, [])
        return found[0] if found else None

    quorum = [register(rf"\\quorum_active\[{i}\]\$\S*") for i in range(4)]
    layer = [register(rf"\\update_layer\[{i}\]\$\S*") for i in range(3)]
    mix = spare_mix(args.spares)
    # A placed netlist holds the spares themselves; they are counted in place of the plan.
    placed = defaultdict(Counter)
    for master, name, _ in instances:
        match = re.match(r"\\?spare_slot(\d)_", name)
        if match and not master.startswith("TIE"):
            placed[int(match.group(1))][master.split("_ASAP7")[0]] += 1
    if placed:
        print("spares counted in the netlist: " + ", ".join(
            f"slot {slot} {sum(placed[slot].values())}" for slot in sorted(placed)))

    # GATES BY SLOT
    cells = []             # (slot, master, name, {pin: net})
    loads = {}             # fire net -> patched net
    used = {}
    short = Counter()
    missing = 0
    for slot in range(SLOTS):
        prefix = re.escape(f"\\g_slot[{slot}].u_slot/")
        tag = f"eco_slot{slot}"
        need = Counter()

        def gate(master, name, pins):
            need[master] += 1
            cells.append((slot, master, f"{tag}_{name}", pins))
            return f"{tag}_{name}"

        def positive(signature, inverted_net, name):
            net = net_of(signature)
            return net if net else gate("INVx1", name, {"A": inverted_net, "Y": f"{tag}_{name}"})

        valid_sig, valid_n = register(prefix + r"update_valid\$\S*")
        # The quorum bits are inverted again in each slot, so that the patch adds
        # no load to the quorum's own nets.
        q = [gate("INVx1", f"q{i}", {"A": inv, "Y": f"{tag}_q{i}"}) for i, (_, inv) in enumerate(quorum[:3])]
        q4 = gate("INVx1", "q4", {"A": "eco_quorum4_n", "Y": f"{tag}_q4"})
        valid = positive(valid_sig, valid_n, "valid")
        layer01 = gate("AND2x2", "layer01", {"A": layer[1][1], "B": layer[2][1], "Y": f"{tag}_layer01"})
        nonzero = gate("NAND3x1", "nonzero", {"A": quorum[0][1], "B": quorum[1][1], "C": quorum[2][1], "Y": f"{tag}_nonzero"})
        enable = gate("AND3x1", "enable", {"A": valid, "B": q4, "C": quorum[3][1], "Y": f"{tag}_enable"})
        shared = gate("AND3x1", "shared", {"A": enable, "B": nonzero, "C": layer01, "Y": f"{tag}_shared"})

        for pattern in range(PATTERNS):
            bit_regs = [register(prefix + rf"update_bits\[{8 * pattern + i}\]\$\S*") for i in range(8)]
            newly_sig, newly_n = register(prefix + rf"update_newly\[{pattern}\]\$\S*")
            count = [0]
            for signature, _ in bit_regs:
                count = add(count, [signature])
            equal = MASK
            compare = []
            for i in range(4):
                compare.append(MASK ^ (count[i] ^ quorum[i][0]))
                equal &= compare[i]
            fire = net_of(valid_sig & newly_sig & equal)
            e = [net_of(compare[i]) for i in range(3)]
            if not fire or None in e:
                missing += 1
                print(f"slot {slot} pattern {pattern}: fire {fire or 'missing'}, compare bits {['+' if n else '.' for n in e]}")
                continue
            p = f"p{pattern}_"
            g = [gate("NOR2x1", f"{p}g{i}", {"A": e[i], "B": q[i], "Y": f"{tag}_{p}g{i}"}) for i in range(3)]
            above_low = gate("AO21x1", f"{p}above_low", {"A1": e[1], "A2": g[0], "B": g[1], "Y": f"{tag}_{p}above_low"})
            above = gate("AO21x1", f"{p}above", {"A1": e[2], "A2": above_low, "B": g[2], "Y": f"{tag}_{p}above"})
            b0_n, b1_n = bit_regs[0][1], bit_regs[1][1]
            allowed = gate("NAND3x1", f"{p}allowed", {"A": q4, "B": b0_n, "C": b1_n, "Y": f"{tag}_{p}allowed"})
            kept = gate("AND2x2", f"{p}kept", {"A": fire, "B": allowed, "Y": f"{tag}_{p}kept"})
            not_both = gate("OR2x2", f"{p}not_both", {"A": b0_n, "B": b1_n, "Y": f"{tag}_{p}not_both"})
            newly = positive(newly_sig, newly_n, f"{p}newly")
            late = gate("AND3x1", f"{p}late", {"A": newly, "B": not_both, "C": shared, "Y": f"{tag}_{p}late"})
            loads[fire] = gate("AO21x1", f"{p}fire", {"A1": above, "A2": late, "B": kept, "Y": f"{tag}_{p}fire"})

        used[slot] = need
        available = placed[slot] if placed else mix
        for master, count in need.items():
            if count > available[master]:
                short[master] += count - available[master]
        print(f"slot {slot}: {sum(need.values())} gates: "
              + ", ".join(f"{m} {n} of {available[m]}" for m, n in sorted(need.items())))

    # SUMMARY
    total = sum(used.values(), Counter())
    print("bank: " + ", ".join(f"{m} {n}" for m, n in sorted(total.items())))
    spares = sum(sum(c.values()) for c in placed.values()) if placed else sum(mix.values()) * SLOTS
    print(f"spare gates used {sum(total.values())} of {spares} {'placed' if placed else 'planned'}; "
          f"new cells {sum(CONFIG_CELLS.values()) + sum(short.values())} "
          f"({sum(CONFIG_CELLS.values())} for the bit 4 registers, {sum(short.values())} where a slot is short of a kind)")
    if args.write:
        write_patched(args.netlist, args.write, cells, loads, by_name)
    if missing:
        fail(f"{missing} of {SLOTS * PATTERNS} patterns lack a fire net or a compare bit")
    if sum(CONFIG_CELLS.values()) + sum(short.values()) > 150:
        fail("more than 150 new cells")
    print("PASS patch_fit")


# PATCHED NETLIST
# The fire nets keep their drivers; their loads move to the patched nets. The
# bit 4 flop is clocked like the quorum registers and holds 1 (tie to its D).
def write_patched(source, target, cells, loads, by_name):
    text = open(source).read()
    start = text.find("module pr_bank ")
    end = text.index("endmodule", start)
    body = text[start:end]

    def escaped(net):
        return net + " " if net.startswith("\\") else net

    def rewire(match):
        master, name, pins = match.groups()
        if name.startswith("eco_"):
            return match.group(0)
        for fire, patched in loads.items():
            pattern = r"\.(\w+)\(\s*" + re.escape(fire) + r"\s*\)"
            pins = re.sub(pattern, lambda m: m.group(0) if m.group(1) in ("Y", "QN", "Q", "CON", "SN")
                          else f".{m.group(1)}({escaped(patched)})", pins)
        return f"\n  {master} {name} ({pins});"

    body = re.sub(r"\n\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", rewire, body, flags=re.S)
    clock = next(c["CLK"] for n, c in by_name.items() if re.match(r"\\quorum_active\[0\]", n))
    lines = ["  wire eco_quorum4_n;"]
    lines.append(f"  DFFHQNx1_ASAP7_75t_R eco_quorum_active4 (.CLK({escaped(clock)}), .D(1'b0), .QN(eco_quorum4_n));")
    for slot, master, name, pins in cells:
        lines.append(f"  wire {name};")
    for slot, master, name, pins in cells:
        connections = ", ".join(f".{pin}({escaped(net)})" for pin, net in pins.items())
        lines.append(f"  {master}_ASAP7_75t_R {name} ({connections});")
    open(target, "w").write(text[:start] + body + "\n".join(lines) + "\n" + text[end:])
    print(f"wrote {target} with {len(cells) + 1} new cells")


if __name__ == "__main__":
    main()
