"""Two sign-off configurations that share their function checks must name one design description and one set of
macro models.

CI runs the function groups of sign-off (lock, design, bench, coverage, mutants) once for a configuration and
lets another stand on that run; this holds it to the same design description, sources and models.
"""
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"same-design: FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    if "design" not in config:
        fail(f"{path} names no design description")
    macros = sorted((entry.get("name", ""), tuple(entry.get("model", []))) for entry in config.get("macro", []))
    if not macros:
        fail(f"{path} names no macro models")
    return config["design"], macros


def main():
    if len(sys.argv) != 3:
        fail("give two configurations")
    first, second = sys.argv[1:]
    design_a, macros_a = read(first)
    design_b, macros_b = read(second)
    if design_a != design_b:
        fail(f"{first} names {design_a} and {second} names {design_b}")
    if not Path(design_a).is_file():
        fail(f"the design description {design_a} is missing")
    if macros_a != macros_b:
        fail(f"{first} and {second} name different macro models: {macros_a} against {macros_b}")
    print(f"same-design: PASS, {first} and {second} name {design_a} and the same {len(macros_a)} macro models")


if __name__ == "__main__":
    main()
