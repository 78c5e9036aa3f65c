#!/usr/bin/env python3
import argparse
import re
import sys

# Output pins of the kit's cells that spare clusters hold
OUTPUTS = {"Y", "QN", "H", "L"}


def main():
    parser = argparse.ArgumentParser(
        description="Removes the spare cells that drive nothing, and the tie cells that then drive nothing.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*?)\);\n", re.S | re.M)
    instances = []
    for match in pattern.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3)))
        instances.append((match.start(), match.end(), match.group(2).lstrip("\\"), pins))

    ports = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", text, re.M))
    removed = set()
    while True:
        loads = {}
        for start, end, name, pins in instances:
            if name in removed:
                continue
            for pin, net in pins.items():
                if pin not in OUTPUTS and net:
                    loads[net] = loads.get(net, 0) + 1
        idle = [name for start, end, name, pins in instances
                if name.startswith("spare_") and name not in removed
                and not any(net and (loads.get(net) or net in ports)
                            for pin, net in pins.items() if pin in OUTPUTS)]
        if not idle:
            break
        removed.update(idle)
    if not removed:
        sys.exit(f"drop_spares: no idle spare in {args.netlist}")

    kept = []
    last = 0
    for start, end, name, pins in instances:
        if name in removed:
            kept.append(text[last:start])
            last = end
    kept.append(text[last:])
    with open(args.output, "w") as handle:
        handle.write("".join(kept))
    print(f"drop_spares: {len(removed)} idle spare cells left out of {args.output}")


if __name__ == "__main__":
    main()
