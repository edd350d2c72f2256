#!/usr/bin/env python3
# Usage: scan_shift.py bank|engine
import subprocess
import sys
import time

sys.dont_write_bytecode = True
from levels import bank_netlist, cell_models, engine_dir, engine_netlist, fail, flop_count, level_argument, \
    root, sram_models, work_dir

level = level_argument("scan_shift")
check = f"scan_shift {level}"
work = work_dir(check)
margin = 64

# NETLISTS AND EXPECTED LENGTHS
# The partition's flops are split into four chains of equal length, as the stitching does.
bank = bank_netlist(check)
bank_flops = flop_count(bank)
bank_lengths = [(c + 1) * bank_flops // 4 - c * bank_flops // 4 for c in range(4)]

if level == "bank":
    netlists = [bank]
    expected = bank_lengths
    total = bank_flops
else:
    top = engine_netlist(check)
    listing = engine_dir / "scan_chains.txt"
    if not listing.exists():
        fail(check, f"no {listing}")
    chain_of_flop = listing.read_text().split()[0::2]
    top_lengths = [chain_of_flop.count(str(j)) for j in range(17)]
    expected = [top_lengths[j] + bank_lengths[2 * (j % 2)] + bank_lengths[2 * (j % 2) + 1]
                for j in range(16)] + [top_lengths[16]]
    netlists = [top, bank]
    total = flop_count(top) + 8 * bank_flops
chains = len(expected)
cycles = max(expected) + margin
if sum(expected) != total:
    fail(check, f"the chain listing holds {sum(expected)} of {total} scan flops")

# SIMULATION
start = time.time()
defines = [f"-DCHAINS={chains}", f"-DCYCLES={cycles}"] + (["-DENGINE"] if level == "engine" else [])
build = subprocess.run(["iverilog", "-g2012", "-o", str(work / "sim.vvp"), "-s", "scan_shift_tb", *defines,
                        str(root / "scripts/signoff/scan_shift_tb.sv"), str(cell_models(check)),
                        *map(str, sram_models + netlists)], capture_output=True, text=True)
(work / "build.log").write_text(build.stdout + build.stderr)
if build.returncode:
    fail(check, f"iverilog could not build the netlist, see {work / 'build.log'}")
run = subprocess.run(["vvp", "-n", str(work / "sim.vvp")], capture_output=True, text=True)
(work / "sim.log").write_text(run.stdout + run.stderr)
rows = [line.split()[1:] for line in run.stdout.splitlines() if line.startswith("SHIFT ")]
if len(rows) != cycles + 1 or rows[-1] != ["END"]:
    fail(check, f"the simulation did not finish, see {work / 'sim.log'}")
rows = rows[:-1]

# CHECK
# Chain c must return its input after exactly its length, inverted once for every flop.
errors = []
for c in range(chains):
    sent = "".join(row[1][chains - 1 - c] for row in rows)
    seen = "".join(row[0][chains - 1 - c] for row in rows)
    inverted = sent.translate(str.maketrans("01", "10"))
    lag = next(((d, p) for d in range(cycles - margin + 1) for p, pattern in ((0, sent), (1, inverted))
                if seen[d:] == pattern[:cycles - d]), None)
    if lag is None:
        unknown = sum(bit not in "01" for bit in seen[expected[c]:])
        errors.append(f"chain {c}: pattern never returned ({unknown} unknown bits at scan_out)")
    elif lag != (expected[c], expected[c] % 2):
        errors.append(f"chain {c}: returned after {lag[0]} cycles with parity {lag[1]}, "
                      f"expected {expected[c]} with parity {expected[c] % 2}")

seconds = time.time() - start
if errors:
    fail(check, "; ".join(errors[:4]) + f" ({len(errors)} chains fail, {seconds:.0f} s)")
print(f"PASS {check}: {chains} chains, {total} flops, lengths {min(expected)} to {max(expected)}, "
      f"every chain exact ({seconds:.0f} s)")
