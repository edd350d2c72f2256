#!/usr/bin/env python3
# Writes a copy of the partition's netlist with one more register on every road_* output,
# which delays each road by one cycle. Made to fail scripts/signoff/netlist_rate.sh.
# Usage: tests/cases/road_delay.py NETLIST.v OUTPUT.v
import re
import sys

text = open(sys.argv[1]).read()
outputs = re.findall(r"\.Y\((road_\w+(?:\[\d+\])?)\)", text)
if not outputs:
    sys.exit("no road_* output is driven by a cell")

registers = []
for number, port in enumerate(outputs):
    early = f"road_delay_{number}"
    text = text.replace(f".Y({port})", f".Y({early})", 1)
    registers.append(f" wire {early};\n DFFHQx4_ASAP7_75t_R road_delay_reg_{number} (.CLK(clk), .D({early}), .Q({port}));\n")

end = text.index("endmodule")
open(sys.argv[2], "w").write(text[:end] + "".join(registers) + text[end:])
print(f"{len(outputs)} road outputs delayed by one register")
