#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"register-power: FAIL {message}")
    sys.exit(1)


def unit_of(instance):
    match = re.match(r"^(gen_lane\[[0-9]+\]\.u_lane|u_[^.]+)\.", instance)
    return match.group(1) if match else "fdc"


def main():
    parser = argparse.ArgumentParser(description="register power by unit, split by clock gating and activity")
    parser.add_argument("instances", help="sign-off's power by instance")
    parser.add_argument("activity", help="sign-off's activity of every pin in the power window")
    parser.add_argument("--held", type=float, default=0.01, help="output toggles a cycle below which a register is held")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # ACTIVITY
    # Toggles a second and the share of time high, of every pin
    toggles = {}
    # The file ends with the loop that applies the table, which is not read here.
    for number, line in enumerate(Path(args.activity).read_text().splitlines()):
        if line.startswith("foreach "):
            break
        match = ACTIVITY.match(line)
        if not match:
            fail(f"unparsed line {number + 1} of {args.activity}")
        toggles[match.group(1).replace("\\", "")] = float(match.group(2))
    if "clk" not in toggles or toggles["clk"] <= 0:
        fail("no activity on clk")
    edges = toggles["clk"] / 2

    # REGISTERS
    units = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    for number, line in enumerate(Path(args.instances).read_text().splitlines()):
        fields = line.split("\t")
        if number == 0:
            if fields != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"unexpected header in {args.instances}")
            continue
        if len(fields) != 6:
            fail(f"short line {number + 1} in {args.instances}")
        instance, cell = fields[0], fields[1]
        if not REGISTER.match(cell):
            continue
        clock = toggles.get(f"{instance}.CLK")
        output = max((toggles.get(f"{instance}.{pin}", -1.0) for pin in ("Q", "QN")), default=-1.0)
        if clock is None or output < 0:
            fail(f"no clock or output activity for {instance}")
        if clock / 2 < 0.99 * edges:
            kind = "gated"
        elif output / 2 < args.held * edges:
            kind = "free, held"
        else:
            kind = "free, moving"
        entry = units[unit_of(instance)][kind]
        entry[0] += 1
        entry[1] += float(fields[5]) * 1e3

    kinds = ["gated", "free, held", "free, moving"]
    lines = [f"{'unit':24s} " + " ".join(f"{kind + ' n':>16s} {'mW':>7s}" for kind in kinds)]
    totals = defaultdict(lambda: [0, 0.0])
    for unit in sorted(units):
        cells = []
        for kind in kinds:
            count, power = units[unit][kind]
            totals[kind][0] += count
            totals[kind][1] += power
            cells.append(f"{count:16d} {power:7.3f}")
        lines.append(f"{unit:24s} " + " ".join(cells))
    lines.append(f"{'total':24s} " + " ".join(f"{totals[kind][0]:16d} {totals[kind][1]:7.3f}" for kind in kinds))
    report = "\n".join(lines) + "\n"
    Path(args.out).write_text(report)
    print(report, end="")


if __name__ == "__main__":
    main()
