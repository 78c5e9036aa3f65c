"""Utilization and each field's density of a placed or routed block, from its DEF.

The west field runs from the core's west edge to the first lane macro, the east field from there to the core's
east edge. A field's free rows are its rows less the taps; its density is the area of the standard cells placed
in it (scan flops, hold padding, repair buffers and spares included; taps and fill left out) over its free rows.
Utilization is all the placed standard cells and the macros over the core, the rows' bounding box.
"""
import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ROW = re.compile(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")


def fail(message):
    print(f"field-density: FAIL {message}")
    sys.exit(1)


def read_sizes(lef_files):
    """Width, height and whether it is a block, in microns, of every MACRO of the LEF files"""
    sizes = {}
    macro = None
    for path in lef_files:
        try:
            text = Path(path).read_text()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for line in text.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                sizes[macro] = [0.0, 0.0, False]
            elif words[0] == "CLASS" and macro:
                sizes[macro][2] = words[1] == "BLOCK"
            elif words[0] == "SIZE" and macro:
                sizes[macro][0:2] = [float(words[1]), float(words[3])]
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("defs", nargs="+", metavar="STAGE=DEF", help="a DEF and the name of its stage")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, more than once")
    parser.add_argument("--out", help="report to write as well as print")
    args = parser.parse_args()
    sizes = read_sizes(args.lef)

    lines = [f"{'stage':<10} {'utilization':>11} {'cells_um2':>10} {'macros_um2':>10} {'core_um2':>9} "
             f"{'field_x_um':>10} {'west_rows':>9} {'west_cells':>10} {'west':>6} {'east_rows':>9} "
             f"{'east_cells':>10} {'east':>6}"]
    for item in args.defs:
        stage, _, path = item.partition("=")
        if not path:
            fail(f"give each DEF as STAGE=PATH, not {item}")
        try:
            text = Path(path).read_text()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            fail(f"{path} has no UNITS statement")
        dbu = float(units.group(1))

        rows = []
        for line in text.splitlines():
            match = ROW.match(line)
            if match:
                x, y, count, _, step, _ = (int(value) for value in match.groups())
                rows.append((x / dbu, y / dbu, (x + count * step) / dbu))
        if not rows:
            fail(f"{path} has no rows")
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            fail(f"{path} has no COMPONENTS section")
        cells = []
        for line in section.group(1).splitlines():
            if not line.strip().startswith("-"):
                continue
            match = COMPONENT.match(line)
            if not match:
                if "UNPLACED" in line:
                    fail(f"{path}: unplaced component: {line.strip()}")
                fail(f"{path}: cannot read the component line: {line.strip()}")
            name, master, x, y = match.groups()
            if master not in sizes:
                fail(f"{path}: no LEF gives the size of {master}")
            cells.append((name, master, int(x) / dbu, int(y) / dbu))

        row_h = min(
            sizes[master][1] for _, master, _, _ in cells if not sizes[master][2]) if cells else 0.0
        lanes = [x for name, master, x, _ in cells if sizes[master][2] and "u_lane" in name]
        if not lanes:
            fail(f"{path} has no lane macro to split the fields at")
        split = min(lanes)
        core_x1 = min(row[0] for row in rows)
        core_x2 = max(row[2] for row in rows)
        core_y1 = min(row[1] for row in rows)
        core_y2 = max(row[1] for row in rows) + row_h
        core = (core_x2 - core_x1) * (core_y2 - core_y1)

        free = {"west": 0.0, "east": 0.0}
        for x1, _, x2 in rows:
            free["west"] += max(0.0, min(x2, split) - x1) * row_h
            free["east"] += max(0.0, x2 - max(x1, split)) * row_h
        placed = {"west": 0.0, "east": 0.0}
        macro_area = 0.0
        cell_area = 0.0
        for name, master, x, _ in cells:
            width, height, block = sizes[master]
            area = width * height
            if block:
                macro_area += area
                continue
            field = "west" if x < split else "east"
            if TAP.match(master):
                free[field] -= area
            elif not FILL.match(master):
                placed[field] += area
                cell_area += area
        lines.append(
            f"{stage:<10} {100 * (cell_area + macro_area) / core:>10.1f}% {cell_area:>10.0f} {macro_area:>10.0f} "
            f"{core:>9.0f} {split - core_x1:>10.2f} {free['west']:>9.0f} {placed['west']:>10.0f} "
            f"{100 * placed['west'] / free['west']:>5.1f}% {free['east']:>9.0f} {placed['east']:>10.0f} "
            f"{100 * placed['east'] / free['east']:>5.1f}%")
    report = "\n".join(lines)
    print(report)
    if args.out:
        Path(args.out).write_text(report + "\n")


if __name__ == "__main__":
    main()
