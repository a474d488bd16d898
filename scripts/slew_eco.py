#!/usr/bin/env python3
"""Slew of a routed, extracted layout, one corner a session, for the slew ECO.

Each corner (SS, TT and FF) is timed in a session of its own with the
sessions of scripts/vt_swap.py, loaded as sign-off loads them. Every pin
whose slew is over LIMIT x (1 - MARGIN/100) is listed with its net.
"""

import argparse
import os
import sys
from types import SimpleNamespace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vt_swap  # noqa: E402

EPILOG = """\
Writes OUT/nets.txt (one net a line, the nets with a pin over the
threshold), OUT/pins.txt (corner, pin, net, slew in ps) and OUT/summary.txt.

exit status: 0 measured, 1 a pin is over the limit (with --fail-over-limit),
2 could not run
"""


def arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter,
                                     epilog=EPILOG)
    parser.add_argument("--level", default="wdu_slice", choices=sorted(vt_swap.LEVELS))
    parser.add_argument("--odb", help="routed database")
    parser.add_argument("--spef", help="its extracted parasitics")
    parser.add_argument("--from-results", metavar="DIR",
                        help="judge the sessions' results already in DIR/sessions/slew_CORNER_MODE/result.tsv")
    parser.add_argument("--out", required=True, help="folder for the lists and the sessions")
    parser.add_argument("--limit", type=float, required=True, help="slew limit in ns")
    parser.add_argument("--margin", type=float, default=0.0, help="percent below the limit that lists a pin")
    parser.add_argument("--mode", default="func", help="SIGNOFF_MODE of the sessions")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=3, help="sessions at once")
    parser.add_argument("--timeout", type=int, default=1800, help="s, for one session")
    parser.add_argument("--fail-over-limit", action="store_true", help="exit 1 when a pin is over the limit")
    args = parser.parse_args()
    if args.limit <= 0 or not 0 <= args.margin < 100:
        parser.error("give a positive --limit and a --margin from 0 to below 100")
    if not args.from_results and not (args.odb and args.spef):
        parser.error("give --odb and --spef, or --from-results")
    return args


def main():
    args = arguments()
    out = os.path.abspath(args.out)
    threshold = args.limit * 1000.0 * (1.0 - args.margin / 100.0)
    limit = args.limit * 1000.0
    corners = ("SS", "TT", "FF")
    try:
        os.makedirs(out, exist_ok=True)
        if args.from_results:
            results = {corner: vt_swap.parse_result(
                os.path.join(args.from_results, "sessions", f"slew_{corner}_{args.mode}", "result.tsv"),
                f"slew_{corner}_{args.mode}") for corner in corners}
        else:
            for path in (args.odb, args.spef, vt_swap.TCL):
                if not os.path.isfile(path):
                    raise vt_swap.Failure(f"no file {path}")
            level = vt_swap.LEVELS[args.level]
            settings = SimpleNamespace(
                level=args.level, odb=os.path.abspath(args.odb), spef=os.path.abspath(args.spef), out=out,
                sdc=[os.path.join(vt_swap.ROOT, level["sdc"])], leave=level["leave"], skip=[],
                port_buffer_names=[], port_buffers="alone", setup_margin=0.0, hold_margin=0.0,
                liberty={}, slice_views=os.path.join(vt_swap.ROOT, "build", "slice_abstract"),
                threads=args.threads, jobs=args.jobs, timeout=args.timeout, threshold=threshold)
            sessions = vt_swap.Sessions(settings, vt_swap.liberty_lists(settings))
            jobs = [(f"slew_{corner}_{args.mode}", corner, args.mode, "slew", None, None, None)
                    for corner in corners]
            results = dict(zip(corners, sessions.all(jobs)))
    except vt_swap.Failure as failure:
        print(f"slew_eco: FAILED: {failure}", file=sys.stderr)
        return 2

    nets = {}
    rows = []
    lines = [f"Slew at {args.mode} mode, threshold {threshold:.1f} ps ({args.margin:g}% below the limit of "
             f"{limit:.1f} ps)", f"{'corner':6} {'pins':>7} {'over threshold':>14} {'over limit':>10} "
             f"{'worst ps':>9} {'setup ps':>9} {'hold ps':>9}"]
    over_limit = 0
    for corner in corners:
        result = results[corner]
        if result["slews"] is None:
            print(f"slew_eco: FAILED: the {corner} session reported no slew count", file=sys.stderr)
            return 2
        count, worst = result["slews"]
        if count == 0:
            print(f"slew_eco: FAILED: the {corner} session found no pin with a slew", file=sys.stderr)
            return 2
        # Sessions list the pins over their own threshold; judged again, the
        # list keeps those over this one.
        listed = [entry for entry in result["slew"] if entry[2] > threshold]
        over = [entry for entry in listed if entry[2] > limit]
        over_limit += len(over)
        for pin, net, slew in listed:
            rows.append((corner, pin, net, slew))
            if net != "-":
                nets[net] = max(nets.get(net, 0.0), slew)
        setup = result["summary"][("before", "max")]["worst"]
        hold = result["summary"][("before", "min")]["worst"]
        lines.append(f"{corner:6} {count:7d} {len(listed):14d} {len(over):10d} {worst:9.1f} "
                     f"{setup:9.1f} {hold:9.1f}")
    lines.append(f"Nets with a pin over the threshold: {len(nets)}")
    for net, slew in sorted(nets.items(), key=lambda item: -item[1]):
        lines.append(f"  {net} {slew:.1f} ps")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(out, "summary.txt"), "w") as stream:
        stream.write(text)
    with open(os.path.join(out, "nets.txt"), "w") as stream:
        stream.write("".join(f"{net}\n" for net in sorted(nets)))
    with open(os.path.join(out, "pins.txt"), "w") as stream:
        stream.write("# corner pin net slew_ps\n")
        stream.write("".join(f"{corner} {pin} {net} {slew:.3f}\n" for corner, pin, net, slew in rows))
    print(text, end="")
    if over_limit and args.fail_over_limit:
        print(f"slew_eco: {over_limit} pins over the limit of {limit:.1f} ps")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
