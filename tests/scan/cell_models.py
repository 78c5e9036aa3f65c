#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit", type=pathlib.Path, help="the kit's verilog/stdcell folder")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--suffix", action="append", default=[], help="threshold suffix, such as L")
    args = parser.parse_args()

    sources = sorted(args.kit.glob("asap7sc7p5t_*.v"))
    if not sources:
        sys.exit(f"cell_models: no asap7sc7p5t_*.v in {args.kit}")

    primitives = {}
    modules = {}
    for source in sources:
        for match in BLOCK.finditer(source.read_text()):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            elif name.endswith("_ASAP7_75t_R"):
                modules.setdefault(name[: -len("_R")], match.group(0))

    # The kit models the regular threshold (_R) only. The flow's low and super-low threshold cells behave
    # the same, so each model is written again under their suffixes. Primitive tables repeat across the
    # kit's files and are kept once.
    lines = ["`timescale 1ns/10ps", "`celldefine"]
    lines += primitives.values()
    for suffix in args.suffix or ["L", "SL"]:
        for stem, text in modules.items():
            lines.append(text.replace(f"{stem}_R", f"{stem}_{suffix}", 1))
    lines.append("`endcelldefine")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"cell_models: {len(modules)} cells under {len(args.suffix or ['L', 'SL'])} suffixes, "
          f"{len(primitives)} primitives, to {args.output}")


if __name__ == "__main__":
    main()
