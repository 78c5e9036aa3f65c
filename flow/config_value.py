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
    elif key == "bumps":
        print(next((path for path in config["include"] if path.endswith("_bumps.toml")), ""))
    elif key == "base_build":
        print(config["vars"].get("base", ""))
    elif key == "base_config":
        # The configuration whose build folder is this one's base
        base = config["vars"].get("base")
        names = [path.stem for path in sorted(Path("signoff").glob("*.toml"))
                 if not path.name.endswith((".limits.toml", "_bumps.toml")) and base
                 and tomllib.loads(path.read_text()).get("vars", {}).get("build") == base]
        print(names[0] if names else "")
    else:
        sys.exit(f"config_value: unknown key {key}")


if __name__ == "__main__":
    main()
