import os
import re
import subprocess
import sys
from pathlib import Path

root = Path(__file__).resolve().parents[2]
bank_dir = Path(os.environ.get("BANK_DIR", root / "build/pr_bank"))
engine_dir = Path(os.environ.get("ENGINE_DIR", root / "build/pr_engine"))
sram_models = [root / "models/fakeram_256x128.v", root / "models/fakeregfile_128x64.v"]


def fail(check, message):
    print(f"FAIL {check}: {message}")
    sys.exit(1)


def level_argument(name):
    level = sys.argv[1] if len(sys.argv) > 1 else "bank"
    if level not in ("bank", "engine"):
        fail(name, f"unknown level {level}, expected bank or engine")
    return level


def work_dir(check):
    work = root / "build/own_checks" / check.replace(" ", "_")
    work.mkdir(parents=True, exist_ok=True)
    return work


def cell_models(check):
    platform = bank_dir / "platform.tcl"
    if not platform.exists():
        fail(check, f"no {platform}")
    platform_dir = re.search(r"PLATFORM_DIR \{(\S+)\}", platform.read_text()).group(1)
    models = work_dir(check) / "asap7_cells.v"
    subprocess.run([str(root / "scripts/signoff/cell_models.sh"), platform_dir, str(models)], check=True)
    return models


def bank_netlist(check):
    netlist = Path(os.environ.get("BANK_NETLIST", bank_dir / "6_final.v"))
    if not netlist.exists():
        fail(check, f"no partition netlist {netlist}")
    return netlist


# Until the top is routed, its netlist is written from the placed and stitched database.
def engine_netlist(check):
    netlist = Path(os.environ.get("ENGINE_NETLIST", engine_dir / "final.v"))
    if netlist.exists():
        return netlist
    netlist = work_dir(check) / "placed.v"
    script = work_dir(check) / "write_placed.tcl"
    script.write_text(f"read_db {engine_dir / 'placed.odb'}\n"
                      f"write_verilog -remove_cells {{TAPCELL* FILLER*}} {netlist}\n")
    netlist.unlink(missing_ok=True)
    run = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)], capture_output=True)
    if run.returncode or not netlist.exists():
        fail(check, f"no top netlist: neither final.v nor placed.odb in {engine_dir}")
    print(f"note: the top is not routed, so its placed netlist ({engine_dir / 'placed.odb'}) is used")
    return netlist


def flop_count(netlist):
    return len(re.findall(r"^\s*SDFH\w+ ", netlist.read_text(), re.M))
