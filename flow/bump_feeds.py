import argparse
import re
import sys


def fail(message):
    sys.exit(f"bump_feeds: {message}")


parser = argparse.ArgumentParser(description="Sign-off feed points under the supply bumps, from the straps of a DEF.")
parser.add_argument("def_file", metavar="DEF")
parser.add_argument("-o", "--out", help="TOML include to write (default: standard output)")
parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"], help="supply nets in the order they alternate along a row")
parser.add_argument("--layer", default="M9")
parser.add_argument("--pitch", type=float, default=50.0, help="um between bumps of one rail, along a row and between rows")
parser.add_argument("--offset", type=float, default=25.0, help="um from the die's south and west edges to the first bump")
parser.add_argument("--pad", type=float, default=16.0, help="pad size in um")
parser.add_argument("--points", type=int, default=4, help="feed points on each strap under a pad")
parser.add_argument("--spacing", type=float, default=4.0, help="um between the feed points on a strap")
args = parser.parse_args()
if min(args.pitch, args.pad, args.spacing) <= 0 or args.offset < 0 or args.points < 1:
    fail("pitch, pad, spacing and points must be positive and the offset not negative")

# READ THE DEF
try:
    with open(args.def_file) as stream:
        text = stream.read()
except (OSError, UnicodeDecodeError) as error:
    fail(f"cannot read {args.def_file}: {error}")

units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
if not units:
    fail(f"{args.def_file} has no UNITS DISTANCE MICRONS statement")
units = int(units.group(1))

die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
if not die:
    fail(f"{args.def_file} has no DIEAREA")
corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
if len(corners) < 2:
    fail(f"cannot read the DIEAREA of {args.def_file}: {die.group(0).strip()}")
die_left = min(x for x, _ in corners)
die_bottom = min(y for _, y in corners)
die_right = max(x for x, _ in corners)
die_top = max(y for _, y in corners)

section = re.search(r"^\s*SPECIALNETS\s+\d+\s*;(.*?)^\s*END\s+SPECIALNETS", text, re.M | re.S)
if not section:
    fail(f"{args.def_file} has no SPECIALNETS section")

# STRAPS BY RAIL
# A strap is kept as (vertical, centreline, low end, high end) in DEF units.
straps = {rail: set() for rail in args.rails}
wire_start = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s|\bNEW\s")
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
for statement in section.group(1).split(";"):
    words = statement.split()
    if len(words) < 2 or words[0] != "-" or words[1] not in straps:
        continue
    net = words[1]
    for wire in wire_start.split(statement)[1:]:
        words = wire.split()
        if not words or words[0] != args.layer or "STRIPE" not in words:
            continue
        path = []
        for x, y in point.findall(wire):
            if not path and "*" in (x, y):
                fail(f"cannot read a {args.layer} stripe of {net} in {args.def_file}: {wire.strip()}")
            path.append((path[-1][0] if x == "*" else int(x), path[-1][1] if y == "*" else int(y)))
        if len(path) < 2:
            fail(f"cannot read a {args.layer} stripe of {net} in {args.def_file}: {wire.strip()}")
        for (x1, y1), (x2, y2) in zip(path, path[1:]):
            if x1 == x2:
                straps[net].add((True, x1, min(y1, y2), max(y1, y2)))
            elif y1 == y2:
                straps[net].add((False, y1, min(x1, x2), max(x1, x2)))
            else:
                fail(f"a {args.layer} stripe in {args.def_file} is neither vertical nor horizontal: {wire.strip()}")

for rail in args.rails:
    if not straps[rail]:
        fail(f"{args.def_file} has no {args.layer} straps on {rail}")

# BUMPS AND FEED POINTS
pitch = round(args.pitch * units)
offset = round(args.offset * units)
half_pad = round(args.pad * units / 2)
spacing = round(args.spacing * units)
along = [round((2 * index - (args.points - 1)) * spacing / 2) for index in range(args.points)]
if offset < half_pad:
    fail("the first bump's pad leaves the die, since the offset is under half the pad")
if along[-1] > half_pad:
    fail(f"{args.points} points {args.spacing:g} um apart do not fit on a {args.pad:g} um pad")

feeds = {rail: [] for rail in args.rails}
bumps = {rail: 0 for rail in args.rails}
step = pitch // len(args.rails)
y = die_bottom + offset
while y + half_pad <= die_top:
    column = 0
    x = die_left + offset
    while x + half_pad <= die_right:
        rail = args.rails[column % len(args.rails)]
        under = set()
        for vertical, centre, low, high in straps[rail]:
            across, length = (x, y) if vertical else (y, x)
            if abs(centre - across) > half_pad or high < length - half_pad or low > length + half_pad:
                continue
            if not low <= length + along[0] or not length + along[-1] <= high:
                fail(f"the {rail} strap at {centre / units} um ends under the bump at ({x / units}, {y / units}) um")
            under.add((centre, vertical))
        if not under:
            fail(f"no {args.layer} strap of {rail} under the bump at ({x / units}, {y / units}) um")
        for centre, vertical in sorted(under):
            for shift in along:
                feeds[rail].append((centre, y + shift) if vertical else (x + shift, centre))
        bumps[rail] += 1
        column += 1
        x += step
    y += pitch

# TOML INCLUDE
lines = [
    f"# Generated by flow/bump_feeds.py from {args.def_file}. Do not edit by hand, run the script again.",
    f"# Bumps {args.pitch:g} um apart for each rail in rows {args.pitch:g} um apart, the rails alternating every"
    f" {args.pitch / len(args.rails):g} um along a row.",
    f"# Each {args.pad:g} um pad feeds the {args.layer} straps of its rail under it at {args.points} points"
    f" {args.spacing:g} um apart.",
    "[power]",
]
for rail in args.rails:
    lines.append(f"sources.{rail} = [")
    for start in range(0, len(feeds[rail]), args.points):
        group = feeds[rail][start:start + args.points]
        lines.append("    " + ", ".join(f'["{args.layer}", {px / units!r}, {py / units!r}]' for px, py in group) + ",")
    lines.append("]")
output = "\n".join(lines) + "\n"

if args.out:
    with open(args.out, "w") as stream:
        stream.write(output)
else:
    sys.stdout.write(output)
print(", ".join(f"{rail}: {bumps[rail]} bumps, {len(feeds[rail])} points" for rail in args.rails), file=sys.stderr)
