#!/usr/bin/env python3
"""Bad inputs for scripts/flat_timing.tcl, written from good ones into a build
folder. Each one must make named checks fail (see README.rst here).
Usage: make_bad_cases.py --top-netlist V --slice-netlist V --sdc SDC [--slice-spef SPEF] --out DIR"""

import argparse
import os
import re
import sys


def replace_once(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"make_bad_cases: {what} not found")
    return result


def slice_clock(text, slice_name):
    match = re.search(r"wdu_slice\s+" + slice_name + r"\s*\(.*?\.core_clk\(([^)]*)\)", text, re.S)
    if not match:
        sys.exit(f"make_bad_cases: no core_clk connection on {slice_name}")
    return match


def late_tap(text, slice_name, buffers):
    # A chain of buffers between the tap and the slice clock pin
    match = slice_clock(text, slice_name)
    tap = match.group(1).strip()
    start, end = match.span(1)
    text = text[:start] + "flat_late_tap_" + str(buffers) + text[end:]
    chain = [f"  wire flat_late_tap_{index};" for index in range(1, buffers + 1)]
    previous = tap
    for index in range(1, buffers + 1):
        chain.append(f"  BUFx2_ASAP7_75t_R flat_late_buffer_{index} (.A({previous} ), .Y(flat_late_tap_{index}));")
        previous = f"flat_late_tap_{index}"
    position = text.rindex("endmodule")
    return text[:position] + "\n".join(chain) + "\n" + text[position:]


def stopped_clock(text, slice_name):
    match = slice_clock(text, slice_name)
    start, end = match.span(1)
    return text[:start] + "1'b0" + text[end:]


def unknown_cell(text):
    return replace_once(text, r"\n(\s*)SDFHx1_ASAP7_75t_L\s", r"\n\1SDFHx1_ASAP7_75t_NOVIEW ", "a scan flip-flop")


def bad_sdc(text):
    # Global derates gone, and res_out_ready left without an input delay
    for line in ("set_timing_derate -early 0.95\n", "set_timing_derate -late 1.05\n"):
        if text.count(line) != 1:
            sys.exit(f"make_bad_cases: '{line.strip()}' not found once in the SDC")
        text = text.replace(line, "")
    lines = text.split("\n")
    kept = [line for line in lines if not (line.startswith("set_input_delay") and "[get_ports res_out_ready]" in line)]
    if len(lines) - len(kept) != 2:
        sys.exit("make_bad_cases: expected two input delays on res_out_ready")
    return "\n".join(kept)


def held_gate(sdc, netlist):
    # The first clock gate of the top has its SE pin held at 1 by the SDC
    match = re.search(r"^\s*ICGx\S+\s+\\?(\S+)\s*\(", netlist, re.M)
    if not match:
        sys.exit("make_bad_cases: no clock gate in the top netlist")
    pin = re.sub(r"([][])", r"\\\1", match.group(1)) + "/SE"
    return sdc + f"\nset_case_analysis 1 [get_pins {{{pin}}}]\n"


def half_spef(text):
    # Every second net loses its parasitics
    parts = re.split(r"(?m)^(?=\*D_NET )", text)
    if len(parts) < 3:
        sys.exit("make_bad_cases: no nets in the SPEF")
    return "".join([parts[0]] + parts[1::2])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--slice-spef")
    parser.add_argument("--buffers", type=int, default=40)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    def read(path):
        with open(path) as file:
            return file.read()

    def write(name, text):
        path = os.path.join(options.out, name)
        with open(path, "w") as file:
            file.write(text)
        print(f"wrote {path}")

    top = read(options.top_netlist)
    write("kericho_wdu_late_tap.v", late_tap(top, "u_slice3", options.buffers))
    write("kericho_wdu_stopped_clock.v", stopped_clock(top, "u_slice5"))
    write("wdu_slice_unknown_cell.v", unknown_cell(read(options.slice_netlist)))
    write("kericho_wdu_bad.sdc", bad_sdc(read(options.sdc)))
    write("kericho_wdu_held_gate.sdc", held_gate(read(options.sdc), top))
    if options.slice_spef:
        write("wdu_slice_half.spef", half_spef(read(options.slice_spef)))


if __name__ == "__main__":
    main()
