#!/usr/bin/env python3
"""Hold ECO of a routed top: delay cells chosen on its extraction, and the check after the reroute."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
from types import SimpleNamespace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vt_swap  # noqa: E402

ROOT = vt_swap.ROOT
TABLE_TCL = os.path.join(ROOT, "flow", "kericho_wdu", "hold_eco_table.tcl")
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
# Smallest first, and within a size the slowest flavour, which leaks least.
# HB1xp67 alone gives 10 to 20 ps at FF, more than a routed miss needs.
CELLS = [f"HB1xp67_ASAP7_75t_{flavour}" for flavour in ("R", "L", "SL")] + \
    ["HB2xp67_ASAP7_75t_R", "HB2xp67_ASAP7_75t_SL", "HB3xp67_ASAP7_75t_R"]


class Failure(Exception):
    pass


def session_args(args, out):
    return SimpleNamespace(
        level="kericho_wdu", liberty={}, slice_views=args.slice_views, out=out,
        setup_margin=args.setup_margin, hold_margin=args.hold_margin, odb=args.odb, spef=args.spef,
        sdc=[args.sdc], leave=[],
        skip=["clkbuf*", "clkload*", "delaybuf*"], port_buffer_names=["input*", "output*"],
        port_buffers="alone", threads=args.threads, jobs=args.jobs, timeout=args.timeout)


# Slacks of the whole layout, one corner and mode a session, by the threshold
# repair's own sessions
def measure(args, out):
    settings = session_args(args, out)
    try:
        sessions = vt_swap.Sessions(settings, vt_swap.liberty_lists(settings))
        jobs = [(f"measure_{corner}_{mode}", corner, mode, "measure", None, None, None)
                for mode in MODES for corner in CORNERS]
        results = sessions.all(jobs)
    except vt_swap.Failure as failure:
        raise Failure(str(failure))
    figures = {}
    for job, result in zip(jobs, results):
        _, corner, mode = job[:3]
        entry = {}
        for side, check in vt_swap.SIDES.items():
            summary = result["summary"][("before", side)]
            ends = [{"pin": pin, "slack": slack, "start": start}
                    for phase, end_side, slack, pin, start, alone in result["endpoint"] if end_side == side]
            entry[check] = {"worst": summary["worst"], "below": summary["below"], "short": summary["short"],
                            "endpoints": ends}
        figures[f"{mode} {corner}"] = entry
    path = os.path.join(out, "measure.json")
    with open(path, "w") as stream:
        json.dump({"odb": args.odb, "spef": args.spef, "hold_margin": args.hold_margin,
                   "setup_margin": args.setup_margin, "figures": figures}, stream, indent=1)
    return figures


def table_session(args, out, libraries, corner, mode, task, endpoints, choices, cell=None):
    name = f"{task}_{corner}_{mode}" + (f"_{cell}" if cell else "")
    folder = os.path.join(out, "sessions", name)
    os.makedirs(folder, exist_ok=True)
    output = os.path.join(folder, "result.tsv")
    if os.path.exists(output):
        os.remove(output)
    settings = [
        ("corner", corner), ("role", vt_swap.CORNERS[corner]), ("mode", mode), ("task", task),
        ("libraries", vt_swap.tcl_list(libraries[corner])), ("database", vt_swap.tcl_word(args.odb)),
        ("parasitics", vt_swap.tcl_word(args.spef)),
        ("constraints", vt_swap.tcl_list([args.sdc])),
        ("root", vt_swap.tcl_word(ROOT)), ("output", vt_swap.tcl_word(output)),
        ("margin", args.hold_margin), ("endpoints", vt_swap.tcl_word(endpoints)),
        ("cells", vt_swap.tcl_word(cell or "")), ("choices", vt_swap.tcl_word(choices or "")),
    ]
    lines = [f"source {vt_swap.tcl_word(TABLE_TCL)}", "hold_eco_session [dict create \\"]
    lines += [f"  {key} {value} \\" for key, value in settings]
    lines.append("]")
    script = os.path.join(folder, "session.tcl")
    with open(script, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    environment = {key: value for key, value in os.environ.items() if key != "KERICHO_FLOW"}
    environment.setdefault("PLATFORM_DIR", os.path.join(environment.get("FLOW_HOME", ""), "platforms", "asap7"))
    log = os.path.join(folder, "session.log")
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(args.threads), script]
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, cwd=folder, env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"session {name} ran over {args.timeout} s, log {log}")
    if status != 0:
        raise Failure(f"session {name} exited with {status}, log {log}")
    return read_table(output, name)


def read_table(path, name):
    if not os.path.isfile(path):
        raise Failure(f"session {name} left no {path}")
    with open(path) as stream:
        lines = stream.read().rstrip("\n").split("\n")
    if lines[-1] != "end":
        raise Failure(f"session {name} stopped before the end of {path}")
    rows = {}
    worst = []
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        try:
            if fields[0] == "worst" and len(fields) == 3:
                worst.append((float(fields[1]), float(fields[2])))
            elif fields[0] == "slack" and len(fields) == 7:
                rows.setdefault(fields[1], {})[fields[2]] = tuple(float(value) for value in fields[3:])
            else:
                raise ValueError
        except ValueError:
            raise Failure(f"{path} line {number} not understood: {line}")
    return {"rows": rows, "worst": worst}


def run_all(jobs, count):
    with concurrent.futures.ThreadPoolExecutor(max_workers=count) as pool:
        futures = [pool.submit(*job) for job in jobs]
        return [future.result() for future in futures]


def acceptable(args, tables, pin, cell):
    """The reasons a cell at the pin breaks a margin, or an empty list."""
    problems = []
    for mode in MODES:
        for corner in CORNERS:
            rows = tables[(corner, mode)]["rows"].get(pin)
            if rows is None or "-" not in rows or cell not in rows:
                raise Failure(f"the {corner} {mode} table has no row for {pin} {cell}")
            hold, setup, hold_around, setup_around = rows[cell]
            hold_before, setup_before, around_hold_before, around_setup_before = rows["-"]
            if corner in ("FF", "TT") and hold < args.hold_margin:
                problems.append(f"{mode} {corner} hold {hold:.1f}")
            if corner in ("SS", "TT") and setup < args.setup_margin:
                problems.append(f"{mode} {corner} setup {setup:.1f}")
            # The driver's other loads may not fall below a margin, nor further if below already
            if corner in ("FF", "TT") and hold_around < min(args.hold_margin, around_hold_before) - 0.01:
                problems.append(f"{mode} {corner} hold of a neighbour {hold_around:.1f}")
            if corner in ("SS", "TT") and setup_around < min(args.setup_margin, around_setup_before) - 0.01:
                problems.append(f"{mode} {corner} setup of a neighbour {setup_around:.1f}")
    return problems


def choose(args):
    started = time.time()
    out = args.out
    os.makedirs(out, exist_ok=True)
    times = {}

    before = measure(args, os.path.join(out, "before"))
    times["measure"] = time.time() - started
    pins = sorted({end["pin"] for mode in MODES for end in before[f"{mode} FF"]["hold"]["endpoints"]}
                  | {end["pin"] for mode in MODES for end in before[f"{mode} TT"]["hold"]["endpoints"]})
    # A port has no input pin to put a cell at
    ports = [pin for pin in pins if "/" not in pin]
    pins = [pin for pin in pins if "/" in pin]
    lines = [f"hold ECO on {args.odb}",
             f"margins: hold {args.hold_margin} ps at FF and TT, setup {args.setup_margin} ps at SS and TT",
             f"{len(pins)} endpoints below the hold margin", ""]
    lines += figure_table(before, None)

    choices = []
    if pins:
        endpoints = os.path.join(out, "endpoints.txt")
        with open(endpoints, "w") as stream:
            stream.write("\n".join(pins) + "\n")
        settings = session_args(args, os.path.join(out, "tables"))
        libraries = vt_swap.liberty_lists(settings)
        keys = [(corner, mode) for mode in MODES for corner in CORNERS]
        jobs = [(table_session, args, os.path.join(out, "tables"), libraries, corner, mode, "table", endpoints, None,
                 cell) for corner, mode in keys for cell in CELLS]
        tables = {key: {"rows": {}, "worst": []} for key in keys}
        for job, result in zip(jobs, run_all(jobs, args.jobs)):
            rows = tables[(job[4], job[5])]["rows"]
            for pin, cells in result["rows"].items():
                rows.setdefault(pin, {}).update(cells)
        times["tables"] = time.time() - started - sum(times.values())

        unfixed = []
        for number, pin in enumerate(pins, 1):
            refused = []
            for cell in CELLS:
                problems = acceptable(args, tables, pin, cell)
                if not problems:
                    choices.append((pin, cell, f"{args.prefix}{number}"))
                    break
                refused.append(f"{cell}: {', '.join(problems)}")
            else:
                unfixed.append((pin, refused))
        choices_path = os.path.join(out, "choices.txt")
        with open(choices_path, "w") as stream:
            for choice in choices:
                stream.write("\t".join(choice) + "\n")

        # All cells in together, before any routing
        jobs = [(table_session, args, os.path.join(out, "checks"), libraries, corner, mode, "check", endpoints,
                 choices_path) for corner, mode in keys]
        checks = dict(zip(keys, run_all(jobs, args.jobs) if choices else [None] * len(keys)))
        times["check"] = time.time() - started - sum(times.values())

        lines += ["", f"Cells chosen ({len(choices)}):",
                  f"  {'endpoint':72} {'cell':22} {'FF hold':>8} {'-> alone':>9} {'-> together':>12}"
                  f" {'SS setup':>9} {'->':>8}"]
        for pin, cell, name in choices:
            ff = min((tables[("FF", mode)]["rows"][pin]["-"][0], tables[("FF", mode)]["rows"][pin][cell][0],
                      min(row[0] for row in checks[("FF", mode)]["rows"][pin].values()) if checks[("FF", mode)]
                      else float("nan")) for mode in MODES)
            ss = min((tables[("SS", mode)]["rows"][pin]["-"][1], tables[("SS", mode)]["rows"][pin][cell][1])
                     for mode in MODES)
            lines.append(f"  {pin:72} {cell:22} {ff[0]:8.1f} {ff[1]:9.1f} {ff[2]:12.1f} {ss[0]:9.1f} {ss[1]:8.1f}")
        if choices:
            lines += ["", "Predicted worst with every cell in, before routing:"]
            for corner, mode in keys:
                hold, setup = checks[(corner, mode)]["worst"][-1]
                lines.append(f"  {mode:6} {corner}  hold {hold:8.1f}  setup {setup:8.1f}")
        for pin, refused in unfixed:
            lines.append(f"  no cell fits {pin}: {'; '.join(refused)}")
        if unfixed:
            lines.append(f"{len(unfixed)} endpoints have no cell that fits")
    for port in ports:
        lines.append(f"  port {port} below the hold margin, left to the port budgets")

    times["total"] = time.time() - started
    lines += ["", "Run time: " + ", ".join(f"{key} {value / 60:.1f} min" for key, value in times.items())]
    text = "\n".join(lines) + "\n"
    with open(os.path.join(out, "choice.txt"), "w") as stream:
        stream.write(text)
    print(text, end="")
    return 0


def figure_table(before, after):
    lines = [f"{'mode':6} {'corner':6} {'check':6} {'worst':>9} {'< 0':>5} {'< margin':>8}"
             + (f" {'worst after':>11} {'< 0':>5} {'< margin':>8}" if after else "")]
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                old = before[f"{mode} {corner}"][check]
                line = f"{mode:6} {corner:6} {check:6} {old['worst']:9.3f} {old['below']:5d} {old['short']:8d}"
                if after:
                    new = after[f"{mode} {corner}"][check]
                    line += f" {new['worst']:11.3f} {new['below']:5d} {new['short']:8d}"
                lines.append(line)
    return lines


def router_markers(path):
    """Markers in a detailed router's violation report, each starting with a 'violation type' line."""
    if not os.path.isfile(path):
        raise Failure(f"no router report {path}")
    with open(path) as stream:
        text = stream.read()
    markers = re.findall(r"^\s*violation type:\s*(.*)$", text, re.M)
    unparsed = [line for line in text.split("\n")
                if line.strip() and not re.match(r"^\s*(violation type:|srcs:|bbox\s*=|layer\b|comment:)", line)]
    if unparsed:
        raise Failure(f"{path}: line not understood: {unparsed[0]}")
    return markers


def load_figures(path):
    if not os.path.isfile(path):
        raise Failure(f"no slack figures {path}")
    with open(path) as stream:
        data = json.load(stream)
    figures = data.get("figures", {})
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                entry = figures.get(f"{mode} {corner}", {}).get(check)
                if entry is None or not {"worst", "below", "short", "endpoints"} <= set(entry):
                    raise Failure(f"{path} has no {check} figures for {mode} {corner}")
    return figures


# After the reroute the router may leave no marker, no endpoint may miss
# hold that met it before, and no endpoint that got a cell may still miss.
# A setup miss at an endpoint without a cell is listed and left to the final
# stage's threshold-voltage repair: no new cell lies on its path, and the
# port budgets count from the register nearest the mean clock arrival, which
# the new extraction may pick afresh and so move every port path by a few ps.
def verdict(args):
    before = load_figures(args.before)
    treated = set()
    if args.choices:
        if not os.path.isfile(args.choices):
            raise Failure(f"no list of chosen cells {args.choices}")
        with open(args.choices) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    raise Failure(f"{args.choices} line {number} is not 'endpoint master name': {line.strip()}")
                treated.add(fields[0])
    if args.after:
        after = load_figures(args.after)
    else:
        after = measure(args, os.path.join(args.out, "after"))
    markers = router_markers(args.drc) if args.drc else []
    lines = ["Hold ECO check after the reroute", ""] + figure_table(before, after)
    misses = []
    left = []
    for key, entry in after.items():
        for check, figures in entry.items():
            earlier = {end["pin"]: end["slack"] for end in before[key][check]["endpoints"]}
            for end in figures["endpoints"]:
                if end["slack"] >= 0:
                    continue
                was = earlier.get(end["pin"])
                line = f"{key} {check} {end['slack']:.3f} ps at {end['pin']} from {end['start']}"
                if end["pin"] in treated:
                    misses.append(line + (" (new, with a cell)" if was is None or was >= 0
                                          else f" (was {was:.3f}, with a cell)"))
                elif check == "setup":
                    left.append(line + (" (new, no cell)" if was is None or was >= 0 else f" (was {was:.3f}, no cell)"))
                elif was is None or was >= 0:
                    misses.append(line + " (new)")
                else:
                    left.append(line + f" (was {was:.3f}, no cell)")
            if figures["below"] and not any(end["slack"] < 0 for end in figures["endpoints"]):
                raise Failure(f"{key} {check}: {figures['below']} misses counted but none listed")
    lines += ["", f"router markers: {len(markers)}" + (f" ({', '.join(sorted(set(markers)))})" if markers else "")]
    lines += [f"new misses and misses with a cell: {len(misses)}"] + [f"  {miss}" for miss in misses]
    lines += [f"misses without a cell, left to the final stage: {len(left)}"] + [f"  {miss}" for miss in left]
    passed = not misses and not markers
    lines.append("hold ECO check: " + ("passed" if passed else "FAILED"))
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text)
    print(text, end="")
    return 0 if passed else 1


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("task", choices=["choose", "verdict"])
    parser.add_argument("--odb", help="routed database, filled")
    parser.add_argument("--spef", help="its extraction")
    parser.add_argument("--out", help="build folder")
    parser.add_argument("--hold-margin", type=float, default=3.0, help="ps, at FF and TT")
    parser.add_argument("--setup-margin", type=float, default=3.0, help="ps, at SS and TT")
    parser.add_argument("--before", help="verdict: slack figures of the routed database before the ECO")
    parser.add_argument("--after", help="verdict: slack figures after it (default: measured on --odb)")
    parser.add_argument("--drc", help="verdict: the detailed router's violation report")
    parser.add_argument("--choices", help="verdict: the chosen cells, endpoint, master and name a line")
    parser.add_argument("--report", help="verdict: file for the result")
    parser.add_argument("--prefix", default="holdeco_", help="choose: name of the new cells, before their number")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "kericho_wdu.sdc"),
                        help="constraints, read in each mode")
    parser.add_argument("--slice-views", default=os.path.join(ROOT, "build", "slice_abstract"))
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once")
    parser.add_argument("--timeout", type=int, default=3600, help="s, for one session")
    args = parser.parse_args()
    for name in ("odb", "spef", "out", "before", "after", "drc", "choices", "report", "sdc", "slice_views"):
        if getattr(args, name):
            setattr(args, name, os.path.abspath(getattr(args, name)))
    needed = ["odb", "spef", "out"] if args.task == "choose" else ["before"]
    if args.task == "verdict" and not args.after:
        needed += ["odb", "spef", "out"]
    for name in needed:
        if not getattr(args, name):
            parser.error(f"{args.task} needs --{name}")
    return args


def main():
    args = arguments()
    try:
        for path in (args.odb, args.spef, args.sdc):
            if path and not os.path.isfile(path):
                raise Failure(f"no file {path}")
        return choose(args) if args.task == "choose" else verdict(args)
    except Failure as failure:
        print(f"hold_eco: FAILED: {failure}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
