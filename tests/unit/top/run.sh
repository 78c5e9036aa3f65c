#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/unit_top}

passed=0
failed=0

for partitions in ${PARTITIONS_LIST:-6 2 8}; do
  work=$build/p$partitions
  mkdir -p "$work"
  echo "== PARTITIONS=$partitions"
  if ! verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -O1 \
      --x-assign unique --x-initial unique --top-module tb_fdc_top -GPARTITIONS=$partitions -I"$rtl" \
      -Mdir "$work/obj" -o sim "$rtl"/*.v "$root"/tb/models/*.v "$here/tb_fdc_top.sv" > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    failed=$((failed + 1))
    continue
  fi
  "$work/obj/sim" +verilator+rand+reset+2 > "$work/sim.log" 2>&1
  grep -v '^PASS ' "$work/sim.log" | grep -v '^- '
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/sim.log" | tail -n 1)
  if [ -z "$result" ]; then
    echo "simulation stopped without a result"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + $(echo "$result" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$result" | cut -d' ' -f3)))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
