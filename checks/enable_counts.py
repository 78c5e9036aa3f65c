#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

CLOCK_PINS = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
MACRO_OF_WRAPPER = {"u_set_a": "fakeram_256x128", "u_set_b": "fakeram_256x128", "u_bank": "fakeram7_256x256",
                    "u_ram": "fakeram_256x64", "u_reorder": "fakeregfile_128x64", "u_delay": "fakeregfile_64x64"}


def fail(message):
    print(f"enable-counts: FAIL {message}")
    sys.exit(1)


def run_bench(bench, plusargs, log):
    with open(log, "w") as output:
        status = subprocess.run([str(bench)] + plusargs, stdout=output, stderr=subprocess.STDOUT,
                                stdin=subprocess.DEVNULL, timeout=600).returncode
    text = Path(log).read_text()
    if status != 0 or "BENCH PASS" not in text:
        fail(f"the workload run did not pass ({log})")
    return text


def figure(text, name):
    found = re.findall(rf"^FIGURE {name} ([0-9.]+)$", text, re.M)
    if len(found) != 1:
        fail(f"the workload run printed {len(found)} values of {name}")
    return float(found[0])


# Energy of each clock pin's rising and falling edge, in pJ, from the macros' Liberty
def clock_energy(liberty_files):
    energy = {}
    for path in liberty_files:
        text = Path(path).read_text()
        cell = re.search(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)
        if not cell:
            fail(f"no cell in {path}")
        for pin in CLOCK_PINS:
            block = re.search(rf"pin\({pin}\)\s*\{{(.*?)\n    \}}", text, re.S)
            if not block:
                continue
            values = [re.search(rf"{edge}_power\([^)]*\)\s*\{{[^}}]*values \(\"([0-9.]+)", block.group(1), re.S)
                      for edge in ("rise", "fall")]
            if not all(values):
                fail(f"no clock energy for {cell.group(1)} {pin} in {path}")
            energy[(cell.group(1), pin)] = sum(float(value.group(1)) for value in values)
    return energy


def main():
    parser = argparse.ArgumentParser(description="enabled cycles of every macro port in the power window")
    parser.add_argument("bench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--plusargs", default="", help="the bench's seed and period, ahead of the run's own")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--instances", help="sign-off's power by instance, whose macro rows are listed beside")
    args = parser.parse_args()

    bench = Path(args.bench).resolve()
    if not bench.is_file():
        fail(f"no bench at {args.bench}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # WINDOW
    # A first run gives the window's edges; the second counts inside them and must print the same window.
    plusargs = args.plusargs.split() + ["+test=workload"]
    first = run_bench(bench, plusargs, out / "window.log")
    start, end = figure(first, "power_window_start_ns"), figure(first, "power_window_end_ns")
    second = run_bench(bench, plusargs + [f"+count_from_ns={start:.3f}", f"+count_to_ns={end:.3f}"],
                       out / "count.log")
    if (figure(second, "power_window_start_ns"), figure(second, "power_window_end_ns")) != (start, end):
        fail("the counting run moved the window")

    # COUNTS
    rows = []
    for line in second.splitlines():
        match = re.match(r"ENABLE_COUNT (\S+) edges (\d+) enabled (\d+)$", line)
        if not match:
            continue
        path, edges, enabled = match.group(1), int(match.group(2)), int(match.group(3))
        parts = path.split(".")
        # fdc_tb.dut.INSTANCE.u_count_PIN
        if len(parts) < 4 or not parts[-1].startswith("u_count_"):
            fail(f"unparsed counter {path}")
        pin = parts[-1][len("u_count_"):]
        instance = ".".join(parts[2:-1])
        rows.append((instance, pin, edges, enabled))
    if not rows:
        fail("the counting run printed no counts")
    cycles = max(edges for _, _, edges, _ in rows)
    if cycles == 0:
        fail("no clock edge inside the window")

    # POWER
    energy = clock_energy(args.liberty)
    instance_power = {}
    if args.instances:
        for number, line in enumerate(Path(args.instances).read_text().splitlines()):
            fields = line.split("\t")
            if number == 0:
                if fields[:3] != ["instance", "cell", "internal_w"]:
                    fail(f"unexpected header in {args.instances}")
                continue
            if len(fields) != 6:
                fail(f"short line {number + 1} in {args.instances}")
            instance_power[fields[0]] = (fields[1], float(fields[2]))
    frequency_ghz = cycles / (end - start)

    lines = [f"window {start:.3f} to {end:.3f} ns, {cycles} clock edges",
             f"{'instance':42s} {'pin':5s} {'edges':>6s} {'enabled':>8s} {'idle_%':>7s} {'pin_mw':>7s} "
             f"{'internal_mw':>11s} {'saving_mw':>9s}"]
    total_pin = total_saving = 0.0
    for instance, pin, edges, enabled in sorted(rows):
        cell = next((name for key, name in MACRO_OF_WRAPPER.items() if f".{key}" in f".{instance}"), None)
        pin_energy = energy.get((cell, pin))
        pin_mw = pin_energy * frequency_ghz if pin_energy is not None else float("nan")
        idle = 1.0 - enabled / cycles
        saving = pin_mw * idle
        internal = instance_power.get(instance, (None, float("nan")))[1] * 1e3
        total_pin += pin_mw
        total_saving += saving
        lines.append(f"{instance:42s} {pin:5s} {edges:6d} {enabled:8d} {100 * idle:7.1f} {pin_mw:7.3f} "
                     f"{internal:11.3f} {saving:9.3f}")
    lines.append(f"{'total':42s} {'':5s} {'':6s} {'':8s} {'':7s} {total_pin:7.3f} {'':11s} {total_saving:9.3f}")
    report = "\n".join(lines) + "\n"
    (out / "enable_counts.rpt").write_text(report)
    print(report, end="")
    if any(value != value for value in [total_pin]):
        fail("a port without a clock energy in the Liberty given")
    print(f"enable-counts: {len(rows)} ports counted")


if __name__ == "__main__":
    main()
