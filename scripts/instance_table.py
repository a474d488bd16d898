#!/usr/bin/env python3
"""Worst hop into and out of each slice instance, from the flat timing sessions."""

import argparse
import re
import sys

SLICES = [f"u_slice{index}" for index in range(8)]
MODES = ("func", "shift")
# Setup is read at SS and hold at FF, each from its own session
SESSIONS = {("func", "setup"): "func_slow", ("func", "hold"): "func_fast",
            ("shift", "setup"): "shift_slow", ("shift", "hold"): "shift_fast"}
LINE = re.compile(r"^(PASS|FAIL) (\w+) (SS|FF) hop/(\S+)->(\S+)/(setup|hold): (-?[0-9.]+) ps, (\S+) to (\S+)$")


class Failure(Exception):
    pass


def hops(log, mode, corner):
    try:
        with open(log) as stream:
            text = stream.read()
    except OSError as error:
        raise Failure(f"cannot read {log}: {error}")
    found = {}
    for line in text.splitlines():
        if " hop/" not in line:
            continue
        match = LINE.match(line)
        if not match:
            raise Failure(f"{log}: hop line not understood: {line}")
        _, line_mode, line_corner, sender, receiver, check, slack, start, end = match.groups()
        if (line_mode, line_corner) != (mode, corner):
            raise Failure(f"{log}: a {line_mode} {line_corner} line in the {mode} {corner} session")
        found[(sender, receiver, check)] = (float(slack), start, end)
    return found


def table(folder):
    slacks = {}
    for (mode, check), session in SESSIONS.items():
        corner = "SS" if check == "setup" else "FF"
        found = hops(f"{folder}/{session}/session.log", mode, corner)
        chain = ["top"] + SLICES + ["top"]
        for sender, receiver in zip(chain, chain[1:]):
            key = (sender, receiver, check)
            if key not in found:
                raise Failure(f"{session}: no {check} figure for the hop {sender} -> {receiver}")
            slacks[(mode, sender, receiver, check)] = found[key][0]
    rows = []
    for index, name in enumerate(SLICES):
        before = "top" if index == 0 else SLICES[index - 1]
        after = "top" if index == 7 else SLICES[index + 1]
        row = [name]
        for mode in MODES:
            for check in ("setup", "hold"):
                row.append(slacks[(mode, before, name, check)])
                row.append(slacks[(mode, name, after, check)])
        rows.append(row)
    return rows


def write(rows, path):
    header = ["Instance"]
    for mode in MODES:
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            header += [f"{mode} {check} {corner} in", f"{mode} {check} {corner} out"]
    lines = [".. list-table:: Worst hop slack of each slice instance (ps)", "   :header-rows: 1", ""]
    for row in [header] + [[row[0]] + [f"{value:.1f}" for value in row[1:]] for row in rows]:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    worst = min(value for row in rows for value in row[1:])
    lines += ["", f"Worst of the table: {worst:.1f} ps."]
    text = "\n".join(lines) + "\n"
    if path:
        with open(path, "w") as stream:
            stream.write(text)
    return text, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="flat timing build folder, with one subfolder a session")
    parser.add_argument("--out", help="file for the table (reStructuredText)")
    args = parser.parse_args()
    try:
        text, worst = write(table(args.folder), args.out)
    except Failure as failure:
        print(f"FAIL instance_table: {failure}")
        return 1
    print(text, end="")
    status = "PASS" if worst >= 0 else "FAIL"
    print(f"{status} instance_table: worst hop slack of the eight instances {worst:.1f} ps")
    return 0 if worst >= 0 else 1


if __name__ == "__main__":
    sys.exit(main())
