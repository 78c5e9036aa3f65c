#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def split_nets(text):
    """The text before the NETS section, each net's entry by name in order, and the text after it."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit("eco-splice: no NETS section")
    entries = {}
    for entry in re.findall(r"^ *- .*?;\n", text[start.end():end.start()], re.M | re.S):
        entries[entry.split()[1].replace("\\", "")] = entry
    return text[:start.start()], entries, text[end.start():]


def elements(entry):
    """Each wire, via and patch of a net's wiring, with the layer whose mask it draws on."""
    wiring = entry.split("+ ROUTED", 1)[1] if "+ ROUTED" in entry else ""
    wiring = re.split(r"\s\+\s(?!ROUTED)", wiring)[0].rstrip(" ;\n")
    items = set()
    for element in re.split(r"\bNEW\b", wiring):
        element = " ".join(element.split())
        if not element:
            continue
        via = re.search(r"\)\s+(VIA(\d)(\d)\w*)", element)
        if via:
            items.add((f"V{via.group(2)}", element))
            items.add((element.split()[0], element))
        else:
            items.add((element.split()[0], element))
    return items


def main():
    parser = argparse.ArgumentParser(description="Splices the routed nets of the ECO session into the base's DEF.")
    parser.add_argument("base")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("output")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    head, base, tail = split_nets(Path(arguments.base).read_text())
    _, routed, _ = split_nets(Path(arguments.routed).read_text())
    names = Path(arguments.nets).read_text().split()
    missing = [name for name in names if name not in routed]
    if missing:
        sys.exit(f"eco-splice: {len(missing)} touched nets missing from the routed DEF, first {missing[0]}")

    nets = dict(base)
    layers = set()
    for name in names:
        before = elements(base[name]) if name in base else set()
        layers |= {layer for layer, _ in before ^ elements(routed[name])}
        nets[name] = routed[name]
    body = "".join(nets.values())
    Path(arguments.output).write_text(f"{head}NETS {len(nets)} ;\n{body}{tail}")

    report = [f"{len(names)} nets routed again, {len(nets) - len(base)} of them new",
              "layers whose wiring changed: " + " ".join(sorted(layers))]
    report += [f"net {name}{'' if name in base else ' (new)'}" for name in names]
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print(report[0])
    print(report[1])


if __name__ == "__main__":
    main()
