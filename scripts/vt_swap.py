#!/usr/bin/env python3
"""Threshold-voltage swap ECO of a routed, extracted layout."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TCL = os.path.join(ROOT, "flow", "common", "vt_swap.tcl")

CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
KIT = [("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SEQ", "220123"), ("SIMPLE", "211120")]
LEVELS = {
    "kericho_wdu": {"sdc": "constraints/kericho_wdu.sdc", "views": True, "leave": []},
    # The hop inputs are closed by their own budget work, not by swaps.
    "wdu_slice": {"sdc": "constraints/wdu_slice.sdc", "views": False, "leave": ["chain_in_*"]},
}
FLAVOURS = ["R", "L", "SL"]
SIDES = {"max": "setup", "min": "hold"}
# The kit's clock gates put a condition on their falling arc which, once
# test_mode holds a gate open, disables the default arc as well: in shift
# mode no rising edge passes the gate and its registers go untimed.
# Sign-off times copies without it, and so do these sessions.
GATE_FALL = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')
FIELDS = {"summary": 6, "endpoint": 6, "propose": 6, "unfixed": 5, "verdict": 5, "slew": 3, "slews": 2}


class Failure(Exception):
    pass


def split_master(name):
    match = re.fullmatch(r"(.+_ASAP7_75t_)(R|L|SL)", name)
    return (match.group(1), match.group(2)) if match else None


def flavours_towards(master, side):
    parts = split_master(master)
    if not parts:
        return []
    stem, flavour = parts
    at = FLAVOURS.index(flavour)
    picked = FLAVOURS[:at] if side == "min" else FLAVOURS[at + 1:]
    return [stem + other for other in picked]


def read_list(path):
    if not os.path.isfile(path):
        raise Failure(f"no swap list {path}")
    swaps = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3:
                raise Failure(f"{path} line {number} is not 'instance old new': {line}")
            swaps.append(tuple(fields))
    return swaps


def write_list(path, swaps, title):
    with open(path, "w") as stream:
        stream.write(f"# {title}\n# instance old new\n")
        for name, old, new in swaps:
            stream.write(f"{name} {old} {new}\n")
    return path


def tcl_word(text):
    text = str(text)
    if text == "":
        return "{}"
    if re.fullmatch(r"[A-Za-z0-9_./:+=,@%*-]+", text):
        return text
    depth = 0
    for char in text:
        depth += {"{": 1, "}": -1}.get(char, 0)
        if depth < 0:
            break
    if depth != 0 or "\\" in text:
        raise Failure(f"cannot pass {text!r} to Tcl")
    return "{" + text + "}"


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def liberty_lists(args):
    lists = {}
    flow_home = os.environ.get("FLOW_HOME")
    for corner, view in CORNERS.items():
        if corner in args.liberty:
            path = args.liberty[corner]
            if not os.path.isfile(path):
                raise Failure(f"no Liberty list {path}")
            with open(path) as stream:
                files = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
        else:
            if not flow_home:
                raise Failure("FLOW_HOME is not set, so the kit's Liberty files cannot be found")
            nldm = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
            files = []
            for vt in ("RVT", "LVT", "SLVT"):
                for kind, date in KIT:
                    name = os.path.join(nldm, f"asap7sc7p5t_{kind}_{vt}_{corner}_nldm_{date}.lib")
                    files.append(name + ".gz" if os.path.exists(name + ".gz") else name)
            files += [os.path.join(nldm, "fakeram_256x128.lib"), os.path.join(nldm, "fakeram_256x64.lib")]
            if LEVELS[args.level]["views"]:
                files.append(os.path.join(args.slice_views, f"wdu_slice_{view}.lib"))
        for name in files:
            if not os.path.isfile(name):
                raise Failure(f"no Liberty file {name} for {corner}")
        lists[corner] = [mended(os.path.abspath(name), os.path.join(args.out, "liberty")) for name in files]
    return lists


def mended(path, folder):
    if not path.endswith(".lib"):
        return path
    with open(path, errors="replace") as stream:
        text, count = GATE_FALL.subn(r"\1", stream.read())
    if not count:
        return path
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(path))
    with open(copy, "w") as stream:
        stream.write(text)
    return copy


def parse_result(path, name):
    if not os.path.isfile(path):
        raise Failure(f"session {name} left no {path}")
    with open(path) as stream:
        lines = stream.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != "end":
        raise Failure(f"session {name} stopped before the end of {path}")
    result = {"summary": {}, "endpoint": [], "propose": [], "unfixed": [], "verdict": [], "slew": [], "slews": None}
    for number, line in enumerate(lines[:-1], 1):
        kind, *rest = line.split("\t")
        if len(rest) != FIELDS.get(kind, -1):
            raise Failure(f"{path} line {number} not understood: {line}")
        try:
            if kind == "summary":
                phase, side, worst, below, short, left = rest
                result["summary"][(phase, side)] = {
                    "worst": float(worst), "below": int(below), "short": int(short), "left": int(left)}
            elif kind == "endpoint":
                phase, side, slack, pin, start, alone = rest
                result["endpoint"].append((phase, side, float(slack), pin, start, alone == "1"))
            elif kind == "propose":
                inst, old, new, side, endpoint, gain = rest
                result["propose"].append((inst, old, new, side, endpoint, float(gain)))
            elif kind == "unfixed":
                side, slack, endpoint, start, reason = rest
                result["unfixed"].append((side, float(slack), endpoint, start, reason))
            elif kind == "slew":
                pin, net, slew = rest
                result["slew"].append((pin, net, float(slew)))
            elif kind == "slews":
                count, worst = rest
                result["slews"] = (int(count), float(worst))
            else:
                inst, old, new, outcome, detail = rest
                if outcome not in ("accept", "reject"):
                    raise ValueError(outcome)
                result["verdict"].append((inst, old, new, outcome, detail))
        except ValueError:
            raise Failure(f"{path} line {number} not understood: {line}")
    for side in SIDES:
        if ("before", side) not in result["summary"]:
            raise Failure(f"session {name} reported no {SIDES[side]} summary")
    return result


class Sessions:
    def __init__(self, args, libraries):
        self.args = args
        self.libraries = libraries
        self.count = 0
        self.environment = {key: value for key, value in os.environ.items() if key != "KERICHO_FLOW"}

    def settings(self, corner, mode, task, swaps, proposals, avoid, output):
        args = self.args
        rule = {"SS": (args.setup_margin, 0.0), "FF": (0.0, args.hold_margin),
                "TT": (args.setup_margin, args.hold_margin)}[corner]
        return [
            ("corner", corner), ("role", CORNERS[corner]), ("mode", mode), ("task", task),
            ("libraries", tcl_list(self.libraries[corner])),
            ("database", tcl_word(args.odb)), ("parasitics", tcl_word(args.spef)),
            ("constraints", tcl_list(args.sdc)), ("root", tcl_word(ROOT)),
            ("swaps", tcl_word(swaps or "")), ("proposals", tcl_word(proposals or "")),
            ("avoid", tcl_word(avoid or "")), ("output", tcl_word(output)),
            ("margin", tcl_list(["max", args.setup_margin, "min", args.hold_margin])),
            ("rule", tcl_list(["max", rule[0], "min", rule[1]])),
            ("leave", tcl_list(args.leave)), ("skip", tcl_list(args.skip)),
            ("port_buffers", tcl_list(args.port_buffer_names)), ("port_rule", args.port_buffers),
            ("threshold", getattr(args, "threshold", 0.0)),
        ]

    def run(self, job):
        name, corner, mode, task, swaps, proposals, avoid = job
        folder = os.path.join(self.args.out, "sessions", name)
        os.makedirs(folder, exist_ok=True)
        output = os.path.join(folder, "result.tsv")
        if os.path.exists(output):
            os.remove(output)
        lines = [f"source {tcl_word(TCL)}", "vt_swap_session [dict create \\"]
        lines += [f"  {key} {value} \\" for key, value in
                  self.settings(corner, mode, task, swaps, proposals, avoid, output)]
        lines.append("]")
        script = os.path.join(folder, "session.tcl")
        with open(script, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        log = os.path.join(folder, "session.log")
        command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(self.args.threads), script]
        with open(log, "w") as stream:
            try:
                status = subprocess.run(command, cwd=folder, env=self.environment, stdout=stream,
                                        stderr=subprocess.STDOUT, timeout=self.args.timeout).returncode
            except subprocess.TimeoutExpired:
                raise Failure(f"session {name} ran over {self.args.timeout} s, log {log}")
        if status != 0:
            raise Failure(f"session {name} exited with {status}, log {log}")
        return parse_result(output, name)

    def all(self, jobs):
        self.count += len(jobs)
        with concurrent.futures.ThreadPoolExecutor(max_workers=self.args.jobs) as pool:
            futures = [pool.submit(self.run, job) for job in jobs]
            return [future.result() for future in futures]


def avoid_file(path, state, locked, blocked, frozen, side):
    entries = set(blocked)
    for name, direction in locked.items():
        if direction != side:
            for master in flavours_towards(state[name][1], side):
                entries.add((name, master))
    for name, master in frozen.items():
        stem, _ = split_master(master)
        for other in FLAVOURS:
            entries.add((name, stem + other))
    rows = [(name, "-", master) for name, master in sorted(entries)]
    return write_list(path, rows, f"moves not to propose for {SIDES[side]}")


def merge_proposals(results, side, state):
    merged = {}
    for result in results:
        for name, old, new, found_side, endpoint, gain in result["propose"]:
            current = state[name][1] if name in state else old
            if old != current or found_side != side:
                raise Failure(f"proposal {name} {old} {new} does not start from {current}")
            if name in merged:
                order = FLAVOURS if side == "max" else FLAVOURS[::-1]
                if order.index(split_master(new)[1]) <= order.index(split_master(merged[name][1])[1]):
                    continue
            merged[name] = (old, new, side, endpoint, gain)
    return merged


def check(sessions, proposals, base, folder, tag, modes):
    remaining = dict(proposals)
    refusals = {}
    for attempt in range(1, 6):
        path = write_list(os.path.join(folder, f"proposals_{attempt}.txt"),
                          [(name, entry[0], entry[1]) for name, entry in sorted(remaining.items())],
                          f"{tag} proposals, check {attempt}")
        jobs = [(f"{tag}_check{attempt}_{corner}_{mode}", corner, mode, "check", base, path, None)
                for corner in ("SS", "FF", "TT") for mode in modes]
        results = sessions.all(jobs)
        kept = []
        for job, result in zip(jobs, results):
            verdicts = {inst: (outcome, detail) for inst, _, _, outcome, detail in result["verdict"]}
            if set(verdicts) != set(remaining):
                raise Failure(f"session {job[0]} judged other proposals than it was given")
            accepted = {inst for inst, (outcome, _) in verdicts.items() if outcome == "accept"}
            kept.append(accepted)
            for inst, (outcome, detail) in verdicts.items():
                if outcome == "reject":
                    refusals.setdefault(inst, []).append(f"{job[1]} {job[2]}: {detail}")
        common = set.intersection(*kept)
        if all(accepted == common for accepted in kept):
            return {name: remaining[name] for name in common}, refusals
        remaining = {name: remaining[name] for name in common}
        if not remaining:
            return {}, refusals
    print(f"{tag}: the checks did not agree after 5 attempts, nothing kept")
    return {}, refusals


def measure(sessions, state, folder, phase, modes):
    path = write_list(os.path.join(folder, f"{phase}.txt"), current_list(state), f"swaps {phase}")
    jobs = [(f"{phase}_{corner}_{mode}", corner, mode, "measure", path, None, None)
            for mode in modes for corner in ("SS", "TT", "FF")]
    return {(job[2], job[1]): result for job, result in zip(jobs, sessions.all(jobs))}


def current_list(state):
    return [(name, old, new) for name, (old, new) in sorted(state.items()) if old != new]


def eco(args, sessions):
    rounds_folder = os.path.join(args.out, "rounds")
    os.makedirs(rounds_folder, exist_ok=True)
    state = {}
    for name, old, new in (read_list(args.start_list) if args.start_list else []):
        if name in state:
            raise Failure(f"{args.start_list} names {name} twice")
        state[name] = [old, new]
    locked = {}
    blocked = set()
    history = []
    refused = {}
    unfixed = {}
    started = time.time()

    before = measure(sessions, state, rounds_folder, "before", args.modes)
    print(f"measured before in {time.time() - started:.0f} s", flush=True)

    for number in range(1, args.rounds + 1):
        tag = f"round{number}"
        folder = os.path.join(rounds_folder, tag)
        os.makedirs(folder, exist_ok=True)
        base = write_list(os.path.join(folder, "base.txt"), current_list(state), f"swaps before {tag}")
        unfixed = {}

        avoid = avoid_file(os.path.join(folder, "avoid_hold.txt"), state, locked, blocked, {}, "min")
        results = sessions.all([(f"{tag}_hold_{mode}", "FF", mode, "hold", base, None, avoid) for mode in args.modes])
        hold = merge_proposals(results, "min", state)
        for result in results:
            for side, slack, endpoint, start, reason in result["unfixed"]:
                unfixed[(side, endpoint)] = (start, reason)

        frozen = {name: entry[1] for name, entry in hold.items()}
        avoid = avoid_file(os.path.join(folder, "avoid_setup.txt"), state, locked, blocked, frozen, "max")
        results = sessions.all([(f"{tag}_setup_{mode}", "SS", mode, "setup", base, None, avoid) for mode in args.modes])
        setup = merge_proposals(results, "max", state)
        for result in results:
            for side, slack, endpoint, start, reason in result["unfixed"]:
                unfixed[(side, endpoint)] = (start, reason)

        proposals = {**hold, **setup}
        print(f"{tag}: {len(hold)} hold and {len(setup)} setup proposals"
              f" ({time.time() - started:.0f} s)", flush=True)
        if not proposals:
            break
        kept, refusals = check(sessions, proposals, base, folder, tag, args.modes)
        for name, reasons in refusals.items():
            if name not in kept:
                blocked.add((name, proposals[name][1]))
                refused[(name, proposals[name][1])] = reasons
        for name, (old, new, side, endpoint, gain) in sorted(kept.items()):
            state.setdefault(name, [old, old])[1] = new
            locked[name] = side
            history.append((number, name, old, new, side, endpoint, gain))
        print(f"{tag}: {len(kept)} kept, {len(proposals) - len(kept)} refused"
              f" ({time.time() - started:.0f} s)", flush=True)

    after = measure(sessions, state, rounds_folder, "after", args.modes)
    return state, before, after, history, refused, unfixed, time.time() - started


def rule_margin(args, corner, side):
    if side == "max":
        return args.setup_margin if corner in ("SS", "TT") else 0.0
    return args.hold_margin if corner in ("FF", "TT") else 0.0


def report(args, sessions, state, before, after, history, refused, unfixed, seconds):
    lines = [f"vt swap on {args.level}: {args.odb}",
             f"parasitics {args.spef}, constraints {' '.join(args.sdc)}",
             f"margins: setup {args.setup_margin} ps at SS and TT, hold {args.hold_margin} ps at FF and TT;"
             f" left alone: paths from {' '.join(args.leave) or 'nothing'}",
             f"{len(current_list(state))} swaps in {os.path.join(args.out, 'vt_swaps.txt')};"
             f" {sessions.count} sessions in {seconds / 60:.1f} min", ""]
    lines.append(f"{'mode':6} {'corner':6} {'check':6} {'worst before':>12} {'after':>9}"
                 f" {'< 0 before':>10} {'after':>6} {'< margin before':>15} {'after':>6} {'left alone':>10}")
    for mode in args.modes:
        for corner in ("SS", "TT", "FF"):
            for side in ("max", "min"):
                old = before[(mode, corner)]["summary"][("before", side)]
                new = after[(mode, corner)]["summary"][("before", side)]
                lines.append(f"{mode:6} {corner:6} {SIDES[side]:6} {old['worst']:12.3f} {new['worst']:9.3f}"
                             f" {old['below']:10d} {new['below']:6d} {old['short']:15d} {new['short']:6d}"
                             f" {new['left']:10d}")

    regressions = []
    left = {}
    for (mode, corner), result in after.items():
        earlier = {(side, pin): slack for phase, side, slack, pin, start, alone in before[(mode, corner)]["endpoint"]}
        for phase, side, slack, pin, start, alone in result["endpoint"]:
            limit = rule_margin(args, corner, side)
            if slack < limit and earlier.get((side, pin), float("inf")) > slack + 0.01:
                regressions.append(f"{mode} {corner} {SIDES[side]} {slack:.3f} ps {pin}"
                                   f" (was {earlier.get((side, pin), 'above the margin')})")
            if slack < limit and not alone:
                left.setdefault((corner, side, pin, start), {})[mode] = slack

    lines += ["", f"Swaps ({len(history)}):"]
    for number, name, old, new, side, endpoint, gain in history:
        lines.append(f"  round {number}: {name} {old} -> {new} for {SIDES[side]} at {endpoint} (+{gain:.3f} ps)")
    if refused:
        lines += ["", f"Refused ({len(refused)}):"]
        for (name, master), reasons in sorted(refused.items()):
            lines.append(f"  {name} -> {master}: {'; '.join(reasons)}")
    lines += ["", f"Misses left below the margin ({len(left)}):"]
    for (corner, side, pin, start), slacks in sorted(left.items(), key=lambda item: (min(item[1].values()), item[0])):
        reason = unfixed.get((side, pin), ("", "not reached by the last round"))[1]
        lines.append(f"  {corner} {SIDES[side]} {min(slacks.values()):.3f} ps ({', '.join(sorted(slacks))})"
                     f" {pin} from {start}: {reason}")
    if regressions:
        lines += ["", f"Made worse ({len(regressions)}):"] + [f"  {line}" for line in regressions]
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "report.txt"), "w") as stream:
        stream.write(text)
    print(text, end="")
    return left, regressions


EPILOG = """\
The swaps go to OUT/vt_swaps.txt and the slacks before and after to
OUT/report.txt. In a flow hook, after the database is loaded:
  source flow/common/vt_swap.tcl
  apply_vt_swaps OUT/vt_swaps.txt

exit status: 0 done, 1 misses left (with --strict), 2 could not run,
3 the swaps made some slack worse
"""


def arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter,
                                     epilog=EPILOG)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS), help="design level, for its libraries and SDC")
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--spef", required=True, help="its extracted parasitics")
    parser.add_argument("--sdc", action="append", help="constraints (default: the level's)")
    parser.add_argument("--out", required=True, help="build folder for the list, the report and the sessions")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], help="SIGNOFF_MODE values")
    parser.add_argument("--hold-margin", type=float, default=3.0, help="ps, at FF and TT")
    parser.add_argument("--setup-margin", type=float, default=3.0, help="ps, at SS and TT")
    parser.add_argument("--rounds", type=int, default=4, help="rounds of proposals and checks; 0 only measures")
    parser.add_argument("--start-list", help="swaps already made, applied before anything else")
    parser.add_argument("--leave", nargs="*", help="start points whose paths are left alone (default: the level's)")
    parser.add_argument("--skip", nargs="*", default=["clkbuf*", "clkload*", "delaybuf*"],
                        help="instances never swapped")
    parser.add_argument("--port-buffer-names", nargs="*", default=["input*", "output*"])
    parser.add_argument("--port-buffers", choices=["alone", "fallback"], default="alone",
                        help="swap port buffers only on paths with no other cell, or also where no other cell can move")
    parser.add_argument("--slice-views", default=os.path.join(ROOT, "build", "slice_abstract"),
                        help="folder of wdu_slice_{slow,typical,fast}.lib, for the top")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE",
                        help="file listing the Liberty files of SS, TT or FF, one a line")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once")
    parser.add_argument("--timeout", type=int, default=7200, help="s, for one session")
    parser.add_argument("--strict", action="store_true", help="exit 1 when misses are left")
    args = parser.parse_args()

    liberty = {}
    for entry in args.liberty:
        corner, _, path = entry.partition("=")
        if corner not in CORNERS or not path:
            parser.error(f"--liberty {entry}: give SS, TT or FF and a file")
        liberty[corner] = path
    args.liberty = liberty
    args.sdc = [os.path.abspath(path) for path in (args.sdc or [os.path.join(ROOT, LEVELS[args.level]["sdc"])])]
    if args.leave is None:
        args.leave = LEVELS[args.level]["leave"]
    args.odb = os.path.abspath(args.odb)
    args.spef = os.path.abspath(args.spef)
    args.out = os.path.abspath(args.out)
    if args.start_list:
        args.start_list = os.path.abspath(args.start_list)
    return args


def main():
    args = arguments()
    try:
        for path in [args.odb, args.spef, TCL] + args.sdc:
            if not os.path.isfile(path):
                raise Failure(f"no file {path}")
        os.makedirs(args.out, exist_ok=True)
        sessions = Sessions(args, liberty_lists(args))
        state, before, after, history, refused, unfixed, seconds = eco(args, sessions)
        write_list(os.path.join(args.out, "vt_swaps.txt"), current_list(state),
                   f"threshold-voltage swaps of {args.odb}")
        left, regressions = report(args, sessions, state, before, after, history, refused, unfixed, seconds)
    except Failure as failure:
        print(f"vt_swap: FAILED: {failure}", file=sys.stderr)
        return 2
    if regressions:
        print(f"vt_swap: {len(regressions)} slacks made worse, see {os.path.join(args.out, 'report.txt')}")
        return 3
    if left and args.strict:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
