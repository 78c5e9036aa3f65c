"""The flow's port slacks beside sign-off's, by group of ports, mode and corner.

The flow's come from make port-timing (reports/port_timing_final_MODE_CORNER.rpt, one session a corner). Sign-off's
come from its timing tables (timing/MODE/CORNER/sta.tsv of a run), which hold the worst path of every end: a port
group's slack there is the worst of the ends that a path from one of its inputs, or to one of its outputs, decides.
A difference beyond --within fails, as does a missing report or an unread line.
"""
import argparse
import re
import sys
from pathlib import Path

GROUPS = {
    "sample inputs": r"^(in_valid|in_channel\[\d+\]|in_sample\[\d+\])$",
    "apb inputs": r"^apb_(psel|penable|pwrite|paddr\[\d+\]|pwdata\[\d+\]|pstrb\[\d+\]|pprot\[\d+\])$",
    "scan inputs": r"^(scan_in\[\d+\]|scan_en|scan_mode)$",
    "sample outputs": r"^(out_valid|out_channel\[\d+\]|out_sample\[\d+\])$",
    "apb outputs": r"^apb_(prdata\[\d+\]|pready|pslverr)$",
    "scan outputs": r"^scan_out\[\d+\]$",
}
FLOW_LINE = re.compile(r"^(\w+ \w+)\s+(hold|setup)\s+(\w+)\s+(?:(-?[\d.]+) ps\s+(\S+) -> (\S+)|none)\s*$")


def fail(message):
    print(f"port-table: FAIL {message}")
    sys.exit(1)


def flow_slacks(report):
    found = {}
    try:
        lines = Path(report).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {report}: {error}")
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        match = FLOW_LINE.match(line)
        if not match:
            fail(f"{report}: cannot read the line: {line}")
        group, side, _, slack, _, _ = match.groups()
        found[(group, side)] = None if slack is None else float(slack)
    return found


def signoff_slacks(table):
    found = {}
    try:
        lines = Path(table).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {table}: {error}")
    for line in lines:
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            fail(f"{table}: cannot read the line: {line}")
        _, _, check, _, slack, end, start = fields[:7]
        side = check.split()[-1]
        try:
            slack = 1000 * float(slack)
        except ValueError:
            fail(f"{table}: cannot read the slack of: {line}")
        for group, pattern in GROUPS.items():
            port = start if group.endswith("inputs") else end
            if re.match(pattern, port):
                key = (group, side)
                found[key] = slack if key not in found else min(found[key], slack)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow", required=True, help="the folder of the flow's port-timing reports")
    parser.add_argument("--signoff", required=True, help="a sign-off run's timing folder")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--within", type=float, default=3.0, help="ps that the hold slacks may differ by")
    parser.add_argument("--out", help="report to write as well as print")
    args = parser.parse_args()

    lines = [f"{'mode':<6} {'corner':<6} {'group':<15} {'check':<6} {'flow_ps':>8} {'signoff_ps':>10} {'diff_ps':>8}"]
    beyond = []
    for mode in args.modes.split():
        for corner in args.corners.split():
            flow = flow_slacks(Path(args.flow) / f"port_timing_final_{mode}_{corner}.rpt")
            table = Path(args.signoff) / mode / corner / "sta.tsv"
            if not table.exists():
                lines.append(f"{mode:<6} {corner:<6} sign-off timed no {mode} mode at {corner}")
                continue
            signoff = signoff_slacks(table)
            for group in GROUPS:
                for side in ("hold", "setup"):
                    mine = flow.get((group, side))
                    theirs = signoff.get((group, side))
                    if mine is None and theirs is None:
                        continue
                    diff = "" if mine is None or theirs is None else f"{mine - theirs:8.1f}"
                    lines.append(f"{mode:<6} {corner:<6} {group:<15} {side:<6} "
                                 f"{'none' if mine is None else f'{mine:.1f}':>8} "
                                 f"{'none' if theirs is None else f'{theirs:.1f}':>10} {diff:>8}")
                    if side == "hold" and (mine is None) != (theirs is None):
                        beyond.append(f"{mode} {corner} {group} hold timed by one side only")
                    elif side == "hold" and mine is not None and abs(mine - theirs) > args.within:
                        beyond.append(f"{mode} {corner} {group} hold {mine - theirs:+.1f} ps")
    lines.append(f"port-table: {'FAIL' if beyond else 'PASS'}, hold of every port group within {args.within} ps of "
                 f"sign-off" + (f" except {', '.join(beyond)}" if beyond else ""))
    report = "\n".join(lines)
    print(report)
    if args.out:
        Path(args.out).write_text(report + "\n")
    sys.exit(1 if beyond else 0)


if __name__ == "__main__":
    main()
