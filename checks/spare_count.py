import argparse
import re
import sys
from pathlib import Path

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"check-spares: FAIL {message}")
    sys.exit(1)


# Input signal pins of every cell
def read_inputs(lef_files):
    inputs = {}
    macro = pin = None
    for path in lef_files:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                inputs[macro] = set()
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "INPUT":
                inputs[macro].add(pin)
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                inputs[macro].discard(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return inputs


def read_list(path):
    spares = {}
    for line in Path(path).read_text().splitlines()[1:]:
        words = line.split()
        if len(words) >= 2:
            spares[words[0]] = words[1]
    return spares


# Statements of one DEF section, each from its dash to its semicolon
def statements(lines, section):
    inside = False
    text = []
    for line in lines:
        words = line.split()
        if not inside:
            inside = len(words) > 0 and words[0] == section
            continue
        if words[:2] == ["END", section]:
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def main():
    parser = argparse.ArgumentParser(description="Compare the spares of a stage's DEF with the list of their insertion.")
    parser.add_argument("def_file")
    parser.add_argument("--list", required=True, help="spares.rpt of the insertion")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--used", help="ECO patch whose 'use' lines name the spares that it wires in")
    args = parser.parse_args()

    for path in [args.def_file, args.list] + args.lef:
        if not Path(path).is_file():
            fail(f"input '{path}' is missing")
    listed = read_list(args.list)
    if not listed:
        fail(f"no spare in {args.list}")
    inputs = read_inputs(args.lef)
    used = set()
    if args.used:
        if not Path(args.used).is_file():
            fail(f"input '{args.used}' is missing")
        used = {line.split()[2] for line in Path(args.used).read_text().splitlines() if line.startswith("use ")}
        if not used or not used <= set(listed):
            fail(f"{args.used} names no spare, or one that the list does not hold")

    with open(args.def_file) as handle:
        lines = handle.readlines()

    # COMPONENTS
    found = {}
    for statement in statements(lines, "COMPONENTS"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-" and words[1].startswith("spare_"):
            found[words[1]] = words[2]
    if not found and not any(line.startswith("COMPONENTS") for line in lines):
        fail(f"{args.def_file} holds no COMPONENTS section")

    # NETS
    # Where each spare pin goes, and which nets a spare tie drives or the clock uses
    pin_net = {}
    tie_nets = set()
    clock_nets = set()
    for statement in statements(lines, "NETS"):
        head = statement.split("+", 1)[0]
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        if "+ USE CLOCK" in statement:
            clock_nets.add(net)
        for inst, pin in CONNECTION.findall(head):
            if inst in found:
                pin_net[(inst, pin)] = net
                if found[inst].startswith("TIE"):
                    tie_nets.add(net)

    removed = sorted(set(listed) - set(found))
    added = sorted(set(found) - set(listed))
    resized = sorted(f"{name} {listed[name]} -> {found[name]}" for name in listed
                     if name in found and found[name] != listed[name])
    untied = []
    clocked = []
    for name, master in sorted(found.items()):
        if master.startswith("TIE") or name not in listed:
            continue
        if master not in inputs:
            continue
        for pin in sorted(inputs[master]):
            net = pin_net.get((name, pin))
            if net in clock_nets:
                clocked.append(f"{name}/{pin} on {net}")
            elif net in tie_nets and name in used:
                untied.append(f"{name}/{pin} still tied, though the ECO uses it")
            elif net not in tie_nets and name not in used:
                untied.append(f"{name}/{pin} on {net or 'no net'}")

    faults = [("removed", removed), ("not in the list", added), ("resized", resized),
              ("on a clock net", clocked), ("not tied", untied)]
    failed = [(what, items) for what, items in faults if items]
    for what, items in failed:
        print(f"check-spares: {len(items)} {what}: {', '.join(items[:5])}{' ...' if len(items) > 5 else ''}")
    verdict = "FAIL" if failed else "PASS"
    print(f"check-spares: {verdict} {len(found)} of {len(listed)} spares, {len(used)} of them used, "
          f"{len(tie_nets)} tie nets, on {args.def_file}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
