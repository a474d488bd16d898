#!/usr/bin/env python3
"""Pick a delay cell for each place on the hop inputs from the per-corner slack tables."""
import argparse
import itertools
import re
import sys

CORNERS = ("slow", "typical", "fast")
MASTER = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL)$")


def read_table(path):
    current, options = {}, {}
    complete = False
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.strip() == "# complete":
                complete = True
                continue
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"{path}:{number}: expected 6 fields, got {line!r}")
            port, cell, old, new = fields[:4]
            try:
                slacks = (float(fields[4]), float(fields[5]))
            except ValueError:
                sys.exit(f"{path}:{number}: slack is no number in {line!r}")
            if cell == "-":
                current[port] = slacks
            else:
                options.setdefault(port, {}).setdefault((cell, old), {})[new] = slacks
    if not complete:
        sys.exit(f"{path}: the table ends early")
    if not current:
        sys.exit(f"{path}: no hop input")
    return current, options


def base(master):
    match = MASTER.match(master)
    if not match:
        sys.exit(f"{master} is no ASAP7 cell")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", nargs="+", required=True, help="CORNER=FILE, several files a corner allowed")
    parser.add_argument("--hold-margin", type=float, default=6.0)
    parser.add_argument("--setup-margin", type=float, default=6.0)
    parser.add_argument("--reroute-margin", type=float, default=4.0, help="added where a net loses its wires")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    current = {corner: {} for corner in CORNERS}
    options = {corner: {} for corner in CORNERS}
    for item in args.tables:
        corner, _, path = item.partition("=")
        if corner not in CORNERS:
            sys.exit(f"unknown corner in {item}")
        table_current, table_options = read_table(path)
        current[corner].update(table_current)
        for port, cells in table_options.items():
            options[corner].setdefault(port, {}).update(cells)
    ports = set(current["slow"])
    for corner in CORNERS:
        if set(current[corner]) != ports:
            sys.exit(f"the {corner} table covers other ports than the slow one")

    for corner in CORNERS:
        holds = [slacks[0] for slacks in current[corner].values()]
        setups = [slacks[1] for slacks in current[corner].values()]
        print(f"{corner} now: hold {min(holds):.1f} ps ({sum(h < 0 for h in holds)} below 0), "
              f"setup {min(setups):.1f} ps ({sum(s < 0 for s in setups)} below 0)")

    swaps, missed = [], []
    chosen = {corner: [] for corner in CORNERS}
    for port in sorted(ports):
        cells = sorted(options["slow"].get(port, {}))
        for corner in CORNERS:
            if sorted(options[corner].get(port, {})) != cells:
                sys.exit(f"{port}: the {corner} table has other cells")
        choices = []
        for cell, old in cells:
            masters = [old] + sorted(options["slow"][port][(cell, old)])
            choices.append([(cell, old, master) for master in masters])
        best = None
        for combo in itertools.product(*choices) if choices else [()]:
            # New pins on the port's first cell reroute the port wire, the longest of the three
            moved = sum((2 if place == 0 and len(combo) > 1 else 1) * (base(new) != base(old))
                        for place, (_, old, new) in enumerate(combo))
            changed = sum(new != old for _, old, new in combo)
            worst = []
            predicted = {}
            for corner in CORNERS:
                hold, setup = current[corner][port]
                for cell, old, new in combo:
                    if new != old:
                        hold += options[corner][port][(cell, old)][new][0] - current[corner][port][0]
                        setup += options[corner][port][(cell, old)][new][1] - current[corner][port][1]
                predicted[corner] = (hold, setup)
                extra = args.reroute_margin if moved else 0.0
                worst.append(hold - args.hold_margin - extra)
                worst.append(setup - args.setup_margin - extra)
            low = min(worst)
            key = (low >= 0, -moved if low >= 0 else 0, -changed if low >= 0 else 0, low)
            if best is None or key > best[0]:
                best = (key, combo, low, predicted)
        key, combo, low, predicted = best
        for corner in CORNERS:
            chosen[corner].append(predicted[corner])
        for cell, old, new in combo:
            if new != old:
                swaps.append((port, cell, old, new, base(new) != base(old)))
        if low < 0:
            missed.append((port, low))

    with open(args.out, "w") as out:
        for port, cell, old, new, moved in swaps:
            out.write(f"{cell} {old} {new} {'reroute' if moved else 'same'} {port}\n")
    for corner in CORNERS:
        holds = [slacks[0] for slacks in chosen[corner]]
        setups = [slacks[1] for slacks in chosen[corner]]
        print(f"{corner} chosen: hold {min(holds):.1f} ps ({sum(h < 0 for h in holds)} below 0), "
              f"setup {min(setups):.1f} ps ({sum(s < 0 for s in setups)} below 0)")
    print(f"{len(ports)} hop inputs, {len(swaps)} swaps "
          f"({sum(1 for swap in swaps if swap[4])} with new pins), {len(missed)} short of the margins")
    for port, low in sorted(missed, key=lambda item: item[1])[:20]:
        print(f"  {port}: {low:.1f} ps below the margin")


if __name__ == "__main__":
    main()
