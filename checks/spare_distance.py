import argparse
import re
import sys
from pathlib import Path

import numpy as np

# The lattice leaves no cell farther than 18 / sqrt(2) = 12.7 um from a cluster's centre, and a member lies
# within 1.2 um of it, so the check holds the plan's goal of 15 um itself.
LIMIT = 15.0
EVERYWHERE = ("INV", "BUF", "NAND2", "NOR2")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def fail(message):
    print(f"spare-distance: FAIL {message}")
    sys.exit(1)


# Width and height in microns of every core cell, fill and taps left out
def read_sizes(lef_files):
    sizes = {}
    macro = None
    core = False
    for path in lef_files:
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                core = False
            elif words[0] == "CLASS" and macro:
                core = words[1:] == ["CORE"] or words[1:2] == ["CORE"] and words[2] in ("TIEHIGH", "TIELOW")
            elif words[0] == "SIZE" and macro and core and not PHYSICAL.match(macro):
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def spare_type(master):
    return re.sub(r"x\d+[a-z]*_ASAP7_75t_\w+$", "", master)


def main():
    parser = argparse.ArgumentParser(description="Distance from every standard cell to the nearest spare of each type.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    for path in [args.def_file] + args.lef:
        if not Path(path).is_file():
            fail(f"input '{path}' is missing")
    sizes = read_sizes(args.lef)

    # COMPONENTS
    units = None
    cells = []
    spares = {}
    inside = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and (match := COMPONENT.match(line)):
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    continue
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                centre = (int(x) / units + width / 2, int(y) / units + height / 2)
                if name.startswith("spare_"):
                    if not master.startswith("TIE"):
                        spares.setdefault(spare_type(master), []).append(centre)
                else:
                    cells.append(centre)
    if units is None or not cells:
        fail(f"no placed standard cell in {args.def_file}")
    missing = [kind for kind in EVERYWHERE if kind not in spares]
    if missing:
        fail(f"no spare of type {', '.join(missing)} in {args.def_file}")

    # NEAREST SPARE
    points = np.array(cells)
    lines = [f"{'type':8s} {'spares':>6s} {'max_um':>7s} {'p95_um':>7s}  {'judged':8s} farthest cell at"]
    failures = 0
    for kind in sorted(spares, key=lambda kind: (kind not in EVERYWHERE, kind)):
        centres = np.array(spares[kind])
        nearest = np.empty(len(points))
        for first in range(0, len(points), 4096):
            block = points[first:first + 4096]
            squares = ((block[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2)
            nearest[first:first + 4096] = np.sqrt(squares.min(axis=1))
        worst = nearest.argmax()
        judged = kind in EVERYWHERE
        verdict = "-"
        if judged:
            verdict = "PASS" if nearest[worst] <= LIMIT else "FAIL"
            failures += verdict == "FAIL"
        lines.append(f"{kind:8s} {len(centres):6d} {nearest[worst]:7.2f} {np.percentile(nearest, 95):7.2f}  "
                     f"{verdict:8s} ({points[worst][0]:.1f}, {points[worst][1]:.1f})")
    lines.append(f"spare-distance: {'FAIL' if failures else 'PASS'} over {len(points)} cells, limit {LIMIT:.1f} um "
                 f"for {', '.join(EVERYWHERE)}, on {args.def_file}")

    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
