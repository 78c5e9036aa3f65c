#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cell", default="XOR2x2_ASAP7_75t_L")
    parser.add_argument("--becomes", default="XNOR2x2_ASAP7_75t_L")
    parser.add_argument("--within", default="", help="start of the instance name, such as u_csr.u_apb.")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    within = re.escape(args.within)
    pattern = re.compile(rf"^(\s*){re.escape(args.cell)}(\s+)(\\{within}\S+\s|{within}\w+)", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"change_gate: no {args.cell} in {args.netlist}")
    text = text[:match.start()] + f"{match.group(1)}{args.becomes}{match.group(2)}{match.group(3)}" + text[match.end():]

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"change_gate: {match.group(3).strip()} is now {args.becomes}")


if __name__ == "__main__":
    main()
