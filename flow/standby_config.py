#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path


def fail(message):
    sys.exit(f"standby-config: {message}")


def main():
    parser = argparse.ArgumentParser(description="a copy of a configuration and its includes with another power window")
    parser.add_argument("config")
    parser.add_argument("--from-ns", required=True)
    parser.add_argument("--to-ns", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    config = Path(args.config)
    includes = tomllib.loads(config.read_text()).get("include", [])

    # WINDOW
    # The window may stand in the configuration or in an included file; every copy takes the new one.
    replaced = 0
    texts = {}
    for path in [config] + [Path(name) for name in includes]:
        if not path.is_file():
            fail(f"no file {path}")
        text, count_from = re.subn(r"(?m)^from_ns = .*$", f"from_ns = {args.from_ns}", path.read_text())
        text, count_to = re.subn(r"(?m)^to_ns = .*$", f"to_ns = {args.to_ns}", text)
        if count_from != count_to:
            fail(f"{path} gives {count_from} starts and {count_to} ends of a window")
        replaced += count_from
        texts[path] = text
    if replaced != 1:
        fail(f"{args.config} and its includes give {replaced} power windows, not one")

    copies = {Path(name): out / Path(name).name for name in includes}
    for path, copy in copies.items():
        copy.write_text(texts[path])
    text = texts[config]
    for path, copy in copies.items():
        text = text.replace(f'"{path}"', f'"{copy}"')
    (out / config.name).write_text(text)
    print(f"standby-config: {out / config.name}, window {args.from_ns} to {args.to_ns} ns")


if __name__ == "__main__":
    main()
