#!/usr/bin/env python3
# Usage: eco/fire_nets.py [NETLIST] [PLATFORM_TCL]
import gzip
import random
import re
import sys
from collections import defaultdict

WIDTH = 2048
MASK = (1 << WIDTH) - 1
SLOTS = 8
PATTERNS = 8


def fail(message):
    print(f"FAIL fire_nets: {message}")
    sys.exit(1)


# CELL FUNCTIONS
def cell_functions(platform_tcl):
    text = open(platform_tcl).read()
    match = re.search(r"set WC_NLDM_LIB_FILES \{([^}]*)\}", text)
    if not match:
        fail(f"no WC_NLDM_LIB_FILES in {platform_tcl}")
    functions = {}
    for path in match.group(1).split():
        opener = gzip.open if path.endswith(".gz") else open
        library = opener(path, "rt").read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", library):
            end = library.find("\n  cell", cell.end())
            body = library[cell.end(): end if end > 0 else len(library)]
            outputs = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                if function and direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1)
            functions[cell.group(1)] = outputs
    if not functions:
        fail("no cell functions read")
    return functions


# NETLIST
def read_netlist(path):
    text = open(path).read()
    start = text.find("module pr_bank ")
    if start < 0:
        fail(f"no module pr_bank in {path}")
    body = text[start:text.index("endmodule", start)]
    instances = []
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire"):
            continue
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins, re.S)}
        instances.append((master, name, connections))
    return instances


# SIMULATION
# Flops, latches, clock gates and macros cut the netlist; their outputs are random.
def simulate(instances, functions):
    drivers = {}
    for master, name, connections in instances:
        outputs = functions.get(master)
        sequential = outputs is None or any(f in ("IQN", "IQ") or "VDD" in f for f in outputs.values())
        if sequential or master.startswith(("DLL", "DHL", "ICG")):
            continue
        for pin, function in outputs.items():
            net = connections.get(pin)
            if net:
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                inputs = {i: connections.get(i) for i in set(re.findall(r"[A-Za-z_]\w*", function))}
                drivers[net] = (compile(expression, name, "eval"), inputs)

    rng = random.Random(1)
    values = {"1'b0": 0, "1'b1": MASK}

    def value(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top not in drivers:
                values[top] = rng.getrandbits(WIDTH)
                stack.pop()
                continue
            code, inputs = drivers[top]
            pending = [n for n in inputs.values() if n and n not in values]
            if pending:
                stack.extend(pending)
                continue
            env = {pin: values[n] if n else 0 for pin, n in inputs.items()}
            values[top] = eval(code, {}, env) & MASK
            stack.pop()
        return values[net]

    for net in list(drivers):
        value(net)
    return values, value


# RTL FUNCTIONS
def add(a, b):
    width = max(len(a), len(b)) + 1
    a = a + [0] * (width - len(a))
    b = b + [0] * (width - len(b))
    total, carry = [], 0
    for i in range(width):
        total.append(a[i] ^ b[i] ^ carry)
        carry = (a[i] & b[i]) | (a[i] & carry) | (b[i] & carry)
    return total


def polarity(index, signature):
    found = index.get(signature, [])
    if any(sign == "+" for _, sign in found):
        return "+"
    return "-" if found else "."


def main():
    netlist = sys.argv[1] if len(sys.argv) > 1 else "build/pr_bank/6_final.v"
    platform = sys.argv[2] if len(sys.argv) > 2 else "build/pr_bank/platform.tcl"
    instances = read_netlist(netlist)
    values, value = simulate(instances, cell_functions(platform))
    by_name = {name: connections for _, name, connections in instances}

    # A flop's state is its D value; SDFHx1 gives only QN.
    def register(pattern):
        names = [n for n in by_name if re.fullmatch(pattern, n)]
        if len(names) != 1 or "QN" not in by_name[names[0]]:
            fail(f"no single flop with QN matches {pattern}")
        return MASK ^ value(by_name[names[0]]["QN"])

    # The slots read the quorum in use; revisions before it read the register.
    source = r"\\quorum_active" if any(n.startswith("\\quorum_active[") for n in by_name) else r"\\u_cfg/quorum"
    quorum = [register(source + rf"\[{i}\]\$\S*") for i in range(4)]
    index = defaultdict(list)
    for net, signature in values.items():
        index[signature].append((net, "+"))
        index[MASK ^ signature].append((net, "-"))

    missing = 0
    for slot in range(SLOTS):
        prefix = re.escape(f"\\g_slot[{slot}].u_slot/")
        valid = register(prefix + r"update_valid\$\S*")
        compares = 0
        counts = 0
        for pattern in range(PATTERNS):
            bits = [register(prefix + rf"update_bits\[{8 * pattern + layer}\]\$\S*") for layer in range(8)]
            newly = register(prefix + rf"update_newly\[{pattern}\]\$\S*")
            count = [0]
            for bit in bits:
                count = add(count, [bit])
            equal = MASK
            for i in range(4):
                equal &= MASK ^ (count[i] ^ quorum[i])
            fire = valid & newly & equal
            found = index.get(fire, [])
            if not found:
                missing += 1
            # + where a net equals the bit, - where only its inverse is found
            have_compare = "".join(polarity(index, MASK ^ (count[i] ^ quorum[i])) for i in range(4))
            have_count = "".join(polarity(index, count[i]) for i in range(4))
            compares += 4 - have_compare.count(".")
            counts += 4 - have_count.count(".")
            nets = " ".join(f"{polarity}{net}" for net, polarity in found[:2]) or "none"
            print(f"slot {slot} pattern {pattern}: fire {nets}; compare bits 0-3 {have_compare}; count bits 0-3 {have_count}")
        print(f"slot {slot}: compare bits {compares} of 32, count bits {counts} of 32")

    if missing:
        fail(f"{missing} of {SLOTS * PATTERNS} fire nets not found")
    print(f"PASS fire_nets: {SLOTS * PATTERNS} of {SLOTS * PATTERNS} fire nets found in {netlist}")


if __name__ == "__main__":
    main()
