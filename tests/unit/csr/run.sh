#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=$root/build/unit_csr
jobs=${JOBS:-0}

sources="$rtl/fdc_csr.v $rtl/fdc_csr_apb.v $rtl/fdc_csr_core.v $rtl/fdc_csr_counter.v
  $rtl/fdc_csr_high_water.v $rtl/fdc_sync.v $rtl/fdc_reset_sync.v $rtl/fdc_clock_gate.v
  $root/tb/models/ICGx1_ASAP7_75t_L.v $here/tb_fdc_csr.sv"

passed=0
failed=0

# PARTITIONS and loader latency of each run
for config in "6 4" "8 7" "2 3"; do
  set -- $config
  work=$build/p$1
  mkdir -p "$work"
  echo "== PARTITIONS=$1, loader latency $2"
  if ! verilator --binary -j "$jobs" --timing --no-sched-zero-delay --timescale 1ps/1ps -Wno-LATCH -O2 --top-module tb_fdc_csr -GPARTITIONS=$1 -GLOAD_LATENCY=$2 \
      -Mdir "$work/obj" -o sim $sources > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    failed=$((failed + 1))
    continue
  fi
  "$work/obj/sim" > "$work/sim.log" 2>&1
  grep -v '^PASS ' "$work/sim.log" | grep -v '^- ' | grep -v '^\$finish'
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
