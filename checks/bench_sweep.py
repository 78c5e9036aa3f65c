import argparse
import json
import os
import re
import resource
import signal
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# MATRIX
PERIODS_NS = ["0.600", "0.625", "0.650", "0.675", "0.700", "0.714", "0.740", "0.770"]

# The bench starts pclk at 3.141593 ns unless told otherwise.
DEFAULT_PHASE_NS = 3.141593

PCLK_SETTINGS = {
    "nominal": lambda period: ["+pclk_ns=10.0", "+pclk_ppm=0"],
    "plus100ppm": lambda period: ["+pclk_ppm=100"],
    "minus100ppm": lambda period: ["+pclk_ppm=-100"],
    "ratio16": lambda period: [f"+pclk_ns={16 * period:.4f}", "+pclk_ppm=0"],
    "ratio16_shifted": lambda period: [f"+pclk_ns={16 * period:.4f}", "+pclk_ppm=0",
                                       f"+pclk_phase_ns={DEFAULT_PHASE_NS + period / 2:.6f}"],
}

# No core files, and logs cut at 50 MB, as in sign-off's runs
FILE_LIMIT = 50_000_000


def fail(message):
    print(f"bench-sweep: FAIL {message}")
    sys.exit(1)


def run_name(plusargs):
    return " ".join(word.lstrip("+") for word in plusargs.split())


# VERDICT OF ONE RUN
# Only a log with BENCH PASS and no BENCH FAIL passes. The first BENCH FAIL line is the reason where there
# is one, since the bench ends with a non-zero exit after it.
def verdict(log, status):
    if isinstance(status, str):
        return "FAIL", status
    if not log.is_file():
        return "FAIL", "no log"
    try:
        lines = log.read_bytes().decode("utf-8").splitlines()
    except UnicodeDecodeError as error:
        return "FAIL", f"log is not text ({error.reason} at byte {error.start})"
    passed = False
    for line in lines:
        text = line.strip()
        if text.startswith("BENCH FAIL"):
            return "FAIL", text
        if text == "BENCH PASS":
            passed = True
        elif text.startswith("BENCH"):
            return "FAIL", f"unreadable line: {text[:100]}"
    if status != 0:
        reason = f"killed by signal {-status}" if status < 0 else f"exit {status}"
        return "FAIL", f"crash, {reason}, no BENCH FAIL line"
    if not passed:
        return "FAIL", "exit 0 without BENCH PASS"
    return "PASS", ""


# A run has a process group of its own, so that a timeout ends whatever it started.
def run_one(bench, arguments, log, timeout):
    try:
        with open(log, "wb") as output:
            process = subprocess.Popen([bench] + arguments, stdout=output, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, start_new_session=True)
    except OSError as error:
        return f"not started: {error.strerror}"
    try:
        return process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        with open(log, "ab") as output:
            output.write(f"\nbench-sweep: stopped after {timeout:g} s\n".encode())
        return f"timeout after {timeout:g} s"


def main():
    parser = argparse.ArgumentParser(description="Every run of a design's bench at each core period and pclk setting.")
    parser.add_argument("bench", help="the built bench")
    parser.add_argument("--design", required=True, help="design description, whose bench.plusargs are the runs")
    parser.add_argument("--out", required=True, help="folder for the logs and the table")
    parser.add_argument("--periods", help="core periods in ns, separated by spaces")
    parser.add_argument("--pclk", help="pclk settings by name, separated by spaces")
    parser.add_argument("--seed", default="", help="plusarg that goes ahead of the run's own")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=120.0, help="wall-time limit of a run in seconds")
    args = parser.parse_args()

    bench = Path(args.bench).resolve()
    if not os.access(bench, os.X_OK):
        fail(f"no bench at {args.bench}")
    try:
        runs = json.loads(Path(args.design).read_text())["bench"]["plusargs"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no run list in {args.design} ({error})")
    if not runs:
        fail(f"{args.design} lists no runs")

    periods = args.periods.split() if args.periods else PERIODS_NS
    for period in periods:
        if not re.fullmatch(r"\d+(\.\d+)?", period) or float(period) <= 0:
            fail(f"period '{period}' is not a number of ns")
    settings = args.pclk.split() if args.pclk else list(PCLK_SETTINGS)
    unknown = [name for name in settings if name not in PCLK_SETTINGS]
    if unknown:
        fail(f"unknown pclk setting {' '.join(unknown)}, known are {' '.join(PCLK_SETTINGS)}")

    # RUNS
    # The period goes last on the command line, as in sign-off's runs.
    log_dir = Path(args.out) / "runs"
    log_dir.mkdir(parents=True, exist_ok=True)
    for old in log_dir.glob("*.log"):
        old.unlink()
    points = []
    for period in periods:
        for setting in settings:
            for run in runs:
                arguments = args.seed.split() + run.split() + PCLK_SETTINGS[setting](float(period))
                arguments.append(f"+period_ns={period}")
                name = run_name(run)
                file_name = re.sub(r"[^\w=.-]", "_", f"{period}_{setting}_{name}.log")
                log = log_dir / file_name
                points.append((period, setting, name, arguments, log))

    resource.setrlimit(resource.RLIMIT_CORE, (0, 0))
    resource.setrlimit(resource.RLIMIT_FSIZE, (FILE_LIMIT, FILE_LIMIT))

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        statuses = list(pool.map(lambda point: run_one(str(bench), point[3], point[4], args.timeout), points))

    # TABLE
    rows = []
    for (period, setting, name, _, log), status in zip(points, statuses):
        result, reason = verdict(log, status)
        rows.append((period, setting, name, result, reason))
    width = max(len(row[2]) for row in rows)
    lines = [f"{'period_ns':<10} {'pclk':<16} {'run':<{width}} {'verdict':<8} reason"]
    lines += [f"{period:<10} {setting:<16} {name:<{width}} {result:<8} {reason}".rstrip()
              for period, setting, name, result, reason in rows]

    # PASSED RUNS BY POINT
    lines += ["", f"{'period_ns':<10} " + " ".join(f"{setting:>16}" for setting in settings)]
    for period in periods:
        counts = []
        for setting in settings:
            point = [row for row in rows if row[0] == period and row[1] == setting]
            counts.append(f"{sum(row[3] == 'PASS' for row in point)}/{len(point)}")
        lines.append(f"{period:<10} " + " ".join(f"{count:>16}" for count in counts))

    failed = sum(row[3] != "PASS" for row in rows)
    lines += ["", f"bench-sweep: {'PASS' if failed == 0 else 'FAIL'}, {len(rows) - failed} of {len(rows)} runs "
              f"passed, {failed} failed; logs in {log_dir}"]
    table = "\n".join(lines) + "\n"
    print(table, end="")
    (Path(args.out) / "table.txt").write_text(table)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
