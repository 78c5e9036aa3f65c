#!/usr/bin/env python3
import argparse
import json
import re
import sys

from netlist import Netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chains.json of the same netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    args = parser.parse_args()

    with open(args.chains) as handle:
        chain = json.load(handle)[args.chain]["flops"]
    position = len(chain) // 2
    skipped, target = chain[position - 1], chain[position]

    # The flop in the middle takes the scan input of the one before it, which drops that one off the chain.
    scan_inputs = {name: pins.get("SI") for _, name, pins in Netlist(args.netlist).instances
                   if name in (skipped, target)}
    with open(args.netlist) as handle:
        text = handle.read()
    instance = re.search(rf"^\s*SDF\w+\s+{re.escape(target)}\s*\(", text, re.M)
    if not instance:
        sys.exit(f"break_chain: no instance {target}")
    start = instance.start()
    end = text.index(";", start)
    rewired, count = re.subn(rf"\.SI\(\s*{re.escape(scan_inputs[target])}\s*\)",
                             lambda match: f".SI({scan_inputs[skipped]} )", text[start:end])
    if count != 1:
        sys.exit(f"break_chain: no scan input found on {target}")

    with open(args.output, "w") as handle:
        handle.write(text[:start] + rewired + text[end:])
    print(f"break_chain: chain {args.chain} position {position}: {target} now takes the scan input of {skipped}")


if __name__ == "__main__":
    main()
