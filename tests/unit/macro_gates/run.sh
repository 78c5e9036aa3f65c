#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/unit_macro_gates}
jobs=${JOBS:-0}

passed=0
failed=0

# Builds and runs the bench on the RTL in $1, leaving the log in $2/sim.log
bench() {
  mkdir -p "$2"
  if ! verilator --binary -j "$jobs" --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -O1 \
      -DFDC_MACRO_GATES --top-module tb_macro_gates -Mdir "$2/obj" -o sim \
      "$1/fdc_sram_256x128.v" "$1/fdc_sram_256x256.v" "$1/fdc_sram_256x64.v" \
      "$1/fdc_clock_gate.v" "$root"/tb/models/*.v "$here/tb_macro_gates.sv" > "$2/build.log" 2>&1; then
    tail -n 20 "$2/build.log"
    return 2
  fi
  "$2/obj/sim" ${SEED:+"+seed=$SEED"} ${CYCLES:+"+cycles=$CYCLES"} > "$2/sim.log" 2>&1
  grep -qE '^[0-9]+ passed, 0 failed$' "$2/sim.log"
}

# GATED WRAPPERS
echo "== gated wrappers"
bench "$rtl" "$build/good"
grep -v '^- ' "$build/good/sim.log"
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/good/sim.log" | tail -n 1)
if [ -z "$result" ]; then
  echo "simulation stopped without a result"
  failed=$((failed + 1))
else
  passed=$((passed + $(echo "$result" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$result" | cut -d' ' -f3)))
fi

# FAULTS
# Every fault is patched into a copy of the RTL, and the bench must fail on it.
for patch_file in "$here"/faults/*.patch; do
  name=$(basename "$patch_file" .patch)
  work=$build/fault_$name
  echo "== fault $name"
  rm -rf "$work"
  mkdir -p "$work"
  cp -R "$rtl" "$work/rtl"
  if ! patch -p1 --fuzz=0 --no-backup-if-mismatch -d "$work" < "$patch_file" > "$work/patch.log" 2>&1; then
    cat "$work/patch.log"
    echo "FAIL fault $name: patch does not apply"
    failed=$((failed + 1))
    continue
  fi
  bench "$work/rtl" "$work"
  status=$?
  grep '^FAIL ' "$work/sim.log" 2>/dev/null | sed 's/^/    /'
  if [ "$status" -eq 1 ] && grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$work/sim.log"; then
    echo "PASS fault $name detected"
    passed=$((passed + 1))
  else
    echo "FAIL fault $name not detected"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
