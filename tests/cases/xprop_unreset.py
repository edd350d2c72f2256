#!/usr/bin/env python3
# Writes a copy of a netlist in which the flop behind an output port takes its own QN as D,
# so that reset never reaches it. Made to fail scripts/signoff/xprop.py.
# Usage: tests/cases/xprop_unreset.py NETLIST.v OUTPUT.v [PORT]   (default road_valid)
import re
import sys

source, target = sys.argv[1], sys.argv[2]
port = sys.argv[3] if len(sys.argv) > 3 else "road_valid"
text = open(source).read()
cells = list(re.finditer(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);", text, re.M | re.S))
driver = {}
for cell in cells:
    for pin, net in re.findall(r"\.(Y|QN)\(([^()]*?)\s*\)", cell.group(3)):
        driver[net] = cell

# Back from the port through buffers and inverters to the flop
net = port
while True:
    cell = driver.get(net)
    if cell is None:
        sys.exit(f"no flop found behind {port}")
    if cell.group(1).startswith("SDFH"):
        break
    net = re.search(r"\.A\(([^()]*?)\s*\)", cell.group(3)).group(1)

body = cell.group(3)
own_output = re.search(r"\.QN\(([^()]*?)\s*\)", body).group(1)
body = re.sub(r"\.D\([^()]*\)", lambda match: f".D({own_output} )", body)
open(target, "w").write(text[:cell.start(3)] + body + text[cell.end(3):])
print(f"{cell.group(2).strip()}: D now takes its own QN")
