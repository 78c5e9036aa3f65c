#!/usr/bin/env python3
"""Power of a laid-out design by group, from sign-off's instance power.

Reads power/instances.tsv of a sign-off run (one row an instance: name, cell, internal, switching and leakage
power in W, and their total) and puts every instance in exactly one group:

  macro TYPE            the macros of one type, at their Liberty power; the specification's fixed figure for
                        the type (the limits' [power.macro_mw], as flow/config_value.py reads it) is given
                        beside it
  clock tree            buffers and inverters of the clock network, by the names the tree stage gives them
  clock gates           integrated clock-gating cells that are not spares
  registers             flip-flops and latches that are not spares
  hold cells            buffers that hold repair added
  spares                spare cells, used or not
  taps and fill         tap, filler and decap cells
  combinational logic   every other standard cell of the kit

An instance that falls in no group or in more than one, a missing file, a header or a line that cannot be read,
or a negative power fails the report (exit 1). A group that finds nothing is reported as empty. With --report,
the groups' sum plus the fixed macro figures must equal the sign-off run's power_mw within 0.1%.

The report gives each group's instances, internal, switching and leakage power and total in mW and its share
of the whole (fixed macro figures included), then every macro instance.
"""

import argparse
import csv
import fnmatch
import json
import os
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

MACRO_CELLS = ["fakeram*", "fakeregfile*"]
KIT_CELLS = ["*_ASAP7_75t_*"]

# Names that the layout flow gives: the tree builder's buffers and dummy loads, and the trunk, gated-trunk and
# macro clock buffers of the tree stage
CLOCK_TREE_NAMES = ["clkbuf_*", "clkload*", "clk_tap*", "clk_gated*", "clk_macro*"]
CLOCK_TREE_CELLS = ["BUF*", "INV*"]
CLOCK_GATE_CELLS = ["ICG*"]
REGISTER_CELLS = ["DFF*", "SDF*", "DHL*", "DLL*", "ASYNC_DFF*"]
HOLD_NAMES = ["hold*"]
SPARE_NAMES = ["spare_*"]
TAP_FILL_CELLS = ["TAPCELL*", "FILLER*", "DECAP*"]

GROUP_ORDER = ["clock tree", "clock gates", "registers", "hold cells", "spares", "taps and fill",
               "combinational logic"]


class ReportError(Exception):
    pass


def matches(text, patterns):
    return any(fnmatch.fnmatchcase(text, pattern) for pattern in patterns)


def groups_of(instance, cell):
    """Every group whose rule the instance meets."""
    found = []
    if matches(cell, MACRO_CELLS):
        found.append("macro " + cell)
        return found
    if not matches(cell, KIT_CELLS):
        return found
    # A spare is a spare whatever its cell, flip-flops among them
    is_spare = matches(instance, SPARE_NAMES)
    is_clock_tree = matches(instance, CLOCK_TREE_NAMES) and matches(cell, CLOCK_TREE_CELLS)
    is_clock_gate = matches(cell, CLOCK_GATE_CELLS) and not is_spare
    is_register = matches(cell, REGISTER_CELLS) and not is_spare
    is_hold = matches(instance, HOLD_NAMES)
    is_tap_fill = matches(cell, TAP_FILL_CELLS)
    for name, hit in (("clock tree", is_clock_tree), ("clock gates", is_clock_gate), ("registers", is_register),
                      ("hold cells", is_hold), ("spares", is_spare), ("taps and fill", is_tap_fill)):
        if hit:
            found.append(name)
    if not found:
        found.append("combinational logic")
    return found


def read_instances(path):
    if not os.path.isfile(path):
        raise ReportError(f"no instance power file {path}")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != HEADER:
            raise ReportError(f"{path}: header {header}, expected {HEADER}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(HEADER):
                raise ReportError(f"{path} line {number}: {len(fields)} fields, expected {len(HEADER)}: {fields}")
            instance, cell = fields[0], fields[1]
            try:
                values = [float(text) for text in fields[2:]]
            except ValueError:
                raise ReportError(f"{path} line {number}: a power that is not a number: {fields}") from None
            if not instance or not cell or any(value < 0 or value != value for value in values):
                raise ReportError(f"{path} line {number}: empty name or negative power: {fields}")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise ReportError(f"{path} line {number}: total {total} is not the sum of its parts")
            rows.append((instance, cell, internal, switching, leakage, total))
    if not rows:
        raise ReportError(f"{path}: no instance")
    return rows


def fixed_macro_mw(text):
    """The specification's figure of each macro type, as flow/config_value.py gives it: NAME=MW separated by spaces."""
    fixed = {}
    for entry in text.split():
        name, _, value = entry.partition("=")
        try:
            fixed[name] = float(value)
        except ValueError:
            raise ReportError(f"fixed macro figure {entry!r} is not NAME=MW") from None
    if not fixed:
        raise ReportError("no fixed macro figure given")
    return fixed


def build_report(rows, fixed, label):
    groups = {}
    macros = []
    for instance, cell, internal, switching, leakage, total in rows:
        found = groups_of(instance, cell)
        if len(found) != 1:
            where = " and ".join(found) if found else "no group"
            raise ReportError(f"instance {instance} ({cell}) falls in {where}")
        entry = groups.setdefault(found[0], [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
        if found[0].startswith("macro "):
            macros.append((instance, cell, internal, switching, leakage, total))

    macro_types = sorted(name for name in groups if name.startswith("macro "))
    for name in macro_types:
        if name[len("macro "):] not in fixed:
            raise ReportError(f"no fixed figure for {name} in the limits")
    fixed_total = sum(fixed[name[len("macro "):]] * groups[name][0] for name in macro_types)
    liberty_total = sum(entry[4] for entry in groups.values()) * 1e3
    whole = liberty_total + fixed_total

    lines = [f"Power by group, {label}", ""]
    lines.append(f"{'group':36s} {'instances':>9s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} "
                 f"{'total':>9s} {'share':>6s}")
    lines.append(f"{'':36s} {'':>9s} {'mW':>9s} {'mW':>9s} {'mW':>9s} {'mW':>9s} {'%':>6s}")

    def row(name, count, internal, switching, leakage, total):
        return (f"{name:36s} {count:9d} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {total:9.3f} "
                f"{100 * total / whole:6.2f}")

    for name in macro_types:
        count, internal, switching, leakage, total = groups[name]
        lines.append(row(name + ", Liberty", count, internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3))
        figure = fixed[name[len("macro "):]]
        lines.append(row(name + ", fixed", count, 0.0, 0.0, 0.0, figure * count)
                     + f"   ({figure:g} mW each, the specification's)")
    for name in GROUP_ORDER:
        if name not in groups:
            lines.append(f"{name:36s} {0:9d}   empty: the group's pattern found no instance")
            continue
        count, internal, switching, leakage, total = groups[name]
        lines.append(row(name, count, internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3))
    sums = [sum(groups[name][index] for name in groups) for index in range(5)]
    lines.append(row("whole block", sums[0], sums[1] * 1e3, sums[2] * 1e3, sums[3] * 1e3, whole)
                 + f"   ({fixed_total:.3f} mW of it fixed macro figures)")

    lines += ["", "Macro instances in mW (Liberty power; the fixed figure comes on top). A macro without switching power",
              "is marked idle: its outputs did not change in the window, and its internal power is the energy that",
              "its clock pins take on every edge.", ""]
    lines.append(f"{'instance':44s} {'cell':20s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} "
                 f"{'total':>9s} {'fixed':>6s}")
    for instance, cell, internal, switching, leakage, total in sorted(macros):
        lines.append(f"{instance:44s} {cell:20s} {internal * 1e3:9.4f} {switching * 1e3:9.4f} "
                     f"{leakage * 1e3:9.4f} {total * 1e3:9.4f} {fixed[cell]:6.2f}" + ("  idle" if switching == 0 else ""))
    return lines, whole


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--macro-mw", required=True,
                        help="fixed figure of each macro type, NAME=MW separated by spaces (config_value.py macro_mw)")
    parser.add_argument("--report", help="report.json of the same run: the sum must equal its power_mw")
    parser.add_argument("--out", help="also write the report here")
    arguments = parser.parse_args()
    try:
        rows = read_instances(arguments.instances)
        fixed = fixed_macro_mw(arguments.macro_mw)
        lines, whole = build_report(rows, fixed, arguments.instances)
        if arguments.report:
            if not os.path.isfile(arguments.report):
                raise ReportError(f"no sign-off report {arguments.report}")
            with open(arguments.report) as handle:
                figures = json.load(handle).get("figures", {})
            if "power_mw" not in figures:
                raise ReportError(f"{arguments.report} has no power_mw")
            signed = float(figures["power_mw"])
            if abs(whole - signed) > 1e-3 * signed:
                raise ReportError(f"groups sum to {whole:.3f} mW, sign-off's power_mw is {signed:.3f} mW")
            lines.append("")
            lines.append(f"Sum of the groups {whole:.3f} mW; sign-off's power_mw {signed:.3f} mW ({arguments.report})")
    except ReportError as error:
        print(f"power-groups: FAIL: {error}")
        return 1
    text = "\n".join(lines) + "\n"
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    print("power-groups: PASS, every instance in exactly one group")
    return 0


if __name__ == "__main__":
    sys.exit(main())
