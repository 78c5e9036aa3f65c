#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    header_end = text.index(");") + 2
    header, body = text[:header_end], text[header_end:]

    # A dropped output stays as a wire, so the cells that drove it keep a load.
    for port in args.ports:
        header, listed = re.subn(rf"(\(|,)\s*{re.escape(port)}\s*(?=,|\))", r"\1", header, count=1)
        body, declared = re.subn(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2",
                                 body, count=1, flags=re.M)
        if not listed or not declared:
            sys.exit(f"drop_ports: no output {port} in {args.netlist}")
    header = re.sub(r"\(\s*,", "(", re.sub(r",\s*,", ",", header))
    header = re.sub(r",\s*\)", ")", header)

    with open(args.output, "w") as handle:
        handle.write(header + body)


if __name__ == "__main__":
    main()
