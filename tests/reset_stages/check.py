#!/usr/bin/env python3
"""Reset stages of the top: each synchronizer output reaches exactly one plain
flip-flop, and that flip-flop feeds exactly one more, so every use of a reset
sees its assertion on a clock edge. Usage: check.py [RTL folder]."""

import collections
import glob
import gzip
import json
import os
import subprocess
import sys
import tempfile

rtl = sys.argv[1] if len(sys.argv) > 1 else "rtl"
flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    sys.exit("RESET STAGES FAIL: FLOW_HOME is not set")
libraries = glob.glob(f"{flow_home}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib*")
if not libraries:
    sys.exit("RESET STAGES FAIL: no ASAP7 sequential Liberty file")

# Netlist of the reset control, kit cells as black boxes
work = tempfile.mkdtemp(prefix="reset_stages_")
liberty = os.path.join(work, "seq.lib")
opener = gzip.open if libraries[0].endswith(".gz") else open
with opener(libraries[0], "rt") as source, open(liberty, "w") as target:
    target.write(source.read())
netlist = os.path.join(work, "reset_control.json")
script = (f"read_liberty -lib {liberty}; "
          f"read_slang {rtl}/common/wdu_reset_sync.sv {rtl}/top/wdu_reset_control.sv --top wdu_reset_control; "
          f"proc; flatten; opt_clean; write_json {netlist}")
result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
if result.returncode != 0 or not os.path.exists(netlist):
    sys.exit(f"RESET STAGES FAIL: yosys did not read the reset control\n{result.stderr[-2000:]}")
module = json.load(open(netlist))["modules"]["wdu_reset_control"]

# Drivers and loads of every net bit
cells = module["cells"]
driver = {}
loads = collections.defaultdict(list)
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        for bit in bits:
            if not isinstance(bit, int):
                continue
            if cell["port_directions"].get(port) == "output":
                driver[bit] = (name, port)
            else:
                loads[bit].append((name, port))


def sinks(bit):
    """Cells and pins that a net bit reaches through inverters and data inputs of multiplexers."""
    found = []
    for name, port in loads[bit]:
        kind = cells[name]["type"]
        if kind == "$not" or (kind == "$mux" and port in ("A", "B")):
            for output in cells[name]["connections"]["Y"]:
                found += sinks(output)
        else:
            found.append((name, port))
    return found


def one_flop(bit, what):
    """The plain flip-flop that is the only load of bit, or an error."""
    reached = sinks(bit)
    flops = [name for name, port in reached if cells[name]["type"] == "$dff" and port == "D"]
    if len(reached) != 1 or len(flops) != 1:
        listed = ", ".join(f"{name}.{port} ({cells[name]['type']})" for name, port in reached) or "nothing"
        raise ValueError(f"{what} reaches {listed}, not one plain flip-flop")
    return flops[0]


# Second stages of the synchronizers: asynchronous kit flops fed by another one
asynchronous = {name for name, cell in cells.items() if cell["type"].startswith("DFFASR")}
outputs = [name for name in asynchronous
           if driver.get(cells[name]["connections"]["D"][0], ("", ""))[0] in asynchronous]
if len(outputs) != 2:
    sys.exit(f"RESET STAGES FAIL: expected two reset synchronizers, found {len(outputs)}")

failures = 0
for synchronizer in sorted(outputs):
    try:
        first = one_flop(cells[synchronizer]["connections"]["QN"][0], f"synchronizer {synchronizer}")
        second = one_flop(cells[first]["connections"]["Q"][0], f"first plain stage {first}")
        print(f"{synchronizer} -> {first} -> {second}")
    except ValueError as error:
        print(f"error: {error}")
        failures += 1

print("RESET STAGES PASS" if failures == 0 else "RESET STAGES FAIL")
sys.exit(1 if failures else 0)
