#!/usr/bin/env python3
# Usage: xprop.py bank|engine   (RESET_CYCLES, default 8)
import os
import re
import sys
import subprocess
import time

sys.dont_write_bytecode = True
from levels import bank_netlist, cell_models, engine_netlist, fail, level_argument, sram_models, work_dir

level = level_argument("xprop")
check = f"xprop {level}"
work = work_dir(check)
reset_cycles = int(os.environ.get("RESET_CYCLES", 8))
judged_cycles = 40

# NETLISTS AND CONTROL OUTPUTS
# end_valid is judged where the partition has it. The AXI handshakes are found by name.
bank = bank_netlist(check)
if level == "bank":
    netlists = [bank]
    top_name = "pr_bank"
    required = ["road_valid", "drop_valid", "cfg_ack", "cfg_error", "cfg_idle", "scan_out"]
    optional = ["end_valid"]
else:
    netlists = [engine_netlist(check), bank]
    top_name = "pr_engine"
    required = ["road_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"]
    optional = []

text = netlists[0].read_text()
header = re.search(rf"^module {top_name}\b.*?;(.*?)\n\s*wire", text, re.S | re.M)
if header is None:
    fail(check, f"no module {top_name} in {netlists[0]}")
ports = {name: (direction, width or "")
         for direction, width, name in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);", header.group(1), re.M)}
missing = [name for name in required if ports.get(name, ("",))[0] != "output"]
if missing:
    fail(check, f"{top_name} has no output {', '.join(missing)}")
judged = required + [name for name in optional if name in ports]

# TESTBENCH
# Every input other than the clocks and resets is held at 0, scan_en too. axi_aclk is clk
# divided by two with the same rising edges.
lines = ["`timescale 1ns/1ps", "module xprop_tb;", "  logic clk = 1'b0;", "  logic axi_aclk = 1'b0;",
         "  logic resets = 1'b0;", "  integer unknown = 0;"]
connections = []
for name, (direction, width) in ports.items():
    if name in ("clk", "axi_aclk"):
        connections.append(f".{name}({name})")
    elif name in ("rst_n", "axi_aresetn"):
        connections.append(f".{name}(resets)")
    elif direction == "input":
        connections.append(f".{name}('0)")
    else:
        lines.append(f"  wire {width} {name};")
        connections.append(f".{name}({name})")
lines += [f"  {top_name} dut ({', '.join(connections)});",
          "  always begin #0.5 clk = 1'b1; axi_aclk = ~axi_aclk; #0.5 clk = 1'b0; end",
          "  initial begin",
          f"    repeat ({reset_cycles}) @(negedge clk);",
          "    resets = 1'b1;",
          f"    repeat ({judged_cycles}) begin",
          "      @(negedge clk);"]
lines += [f"      if (^{name} === 1'bx) begin unknown++; $display(\"UNKNOWN %0t {name} %b\", $time, {name}); end"
          for name in judged]
lines += ["    end", "    $display(\"XPROP END %0d\", unknown);", "    $finish;", "  end", "endmodule"]
(work / "xprop_tb.sv").write_text("\n".join(lines) + "\n")

# SIMULATION
start = time.time()
build = subprocess.run(["iverilog", "-g2012", "-o", str(work / "sim.vvp"), "-s", "xprop_tb", str(work / "xprop_tb.sv"),
                        str(cell_models(check)), *map(str, sram_models + netlists)], capture_output=True, text=True)
(work / "build.log").write_text(build.stdout + build.stderr)
if build.returncode:
    fail(check, f"iverilog could not build the netlist, see {work / 'build.log'}")
run = subprocess.run(["vvp", "-n", str(work / "sim.vvp")], capture_output=True, text=True)
(work / "sim.log").write_text(run.stdout + run.stderr)
result = re.search(r"^XPROP END (\d+)$", run.stdout, re.M)
if result is None:
    fail(check, f"the simulation did not finish, see {work / 'sim.log'}")

# VERDICT
seconds = time.time() - start
unknown = sorted({line.split()[2] for line in run.stdout.splitlines() if line.startswith("UNKNOWN ")})
if unknown:
    fail(check, f"unknown after {reset_cycles} reset cycles: {', '.join(unknown)} ({seconds:.0f} s)")
print(f"PASS {check}: {len(judged)} control outputs known in all {judged_cycles} cycles after "
      f"{reset_cycles} reset cycles ({seconds:.0f} s)")
