#!/usr/bin/env python3
import json
import re
import sys
import tomllib
from pathlib import Path

HEADER = Path("rtl/fdc_partitions.vh")


def defines(design):
    table = design.get("defines") or {}
    if isinstance(table, dict):
        return {str(name): str(value) for name, value in table.items()}
    return dict(entry.split("=", 1) if "=" in entry else (entry, "1") for entry in table)


def main():
    config_path, key = sys.argv[1], sys.argv[2]
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    design = json.loads(Path(config["design"]).read_text())
    given = defines(design)

    if key == "design":
        print(config["design"])
    elif key == "build":
        print(config["vars"]["build"])
    elif key == "defines":
        print(" ".join(f"{name}={value}" for name, value in given.items()))
    elif key == "partitions":
        # The header's default stands where the design description sets no lane count.
        default = re.search(r"`define\s+FDC_PARTITIONS\s+(\d+)", HEADER.read_text())
        print(given.get("FDC_PARTITIONS") or default.group(1))
    else:
        sys.exit(f"config_value: unknown key {key}")


if __name__ == "__main__":
    main()
