#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
period_ns=${PERIOD_NS:-0.7143}
tests="workload phases review swap start relock relock_late sync resets reset_transfer apb_errors"

# LANE COUNT
# Without PARTITIONS the header's default is built. A set lane count goes to the RTL and the
# bench as a define, and builds and logs in a folder of its own.
defines=()
if [ -n "${PARTITIONS:-}" ]; then
  defines=(-DFDC_PARTITIONS="$PARTITIONS")
  build=$build/p$PARTITIONS
fi

mkdir -p "$build"
cd "$root"

if ! verilator --binary --timing -j "${BENCH_JOBS:-0}" -O3 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1fs --top-module fdc_tb -Mdir "$build/obj" -o fdc_tb -Irtl "${defines[@]}" \
    rtl/*.v tb/models/*.v tb/fdc_tb.sv > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

passed=0
failed=0
for test in $tests; do
  log="$build/$test.log"
  start=$(date +%s.%N)
  # extra arguments such as +cases=DIR or +seed=N go ahead of the period, which must come last
  "$build/obj/fdc_tb" +verilator+quiet +test="$test" "$@" +period_ns="$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  result=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    result=${result:-"BENCH FAIL exit status $status, see $log"}
  fi
  printf '%-15s %6.1f s  %s\n' "$test" "$seconds" "$result"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
