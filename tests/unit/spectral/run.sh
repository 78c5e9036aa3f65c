#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/unit_spectral}
jobs=${JOBS:-$(nproc)}

sources=(
  "$here/tb_spectral.sv"
  "$rtl/fdc_split.v"
  "$rtl/fdc_spectra_delay.v"
  "$rtl/fdc_mac_lane.v"
  "$rtl/fdc_bin_adder.v"
  "$rtl/fdc_merge.v"
  "$rtl/fdc_regfile_128x64.v"
  "$rtl/fdc_sram_256x256.v"
  "$rtl/fdc_sram_256x128.v"
  "$root/tb/models/fakeregfile_128x64.v"
  "$root/tb/models/fakeram7_256x256.v"
  "$root/tb/models/fakeram_256x128.v"
)

passed=0
failed=0
for partitions in ${PARTITIONS_LIST:-6 2 8}; do
  out=$build/p$partitions
  mkdir -p "$out"
  python3 "$here/make_vectors.py" --partitions "$partitions" --out "$out"

  # Memories and registers start from random values, as in gate-level simulation.
  verilator --binary -j "$jobs" --timing --top-module tb_spectral -GPARTITIONS="$partitions" \
    -Wno-fatal -Wno-WIDTH -Wno-INITIALDLY --x-initial unique --x-assign unique \
    -Mdir "$out/obj" "${sources[@]}" > "$out/build.log" 2>&1 || {
    tail -n 20 "$out/build.log"
    echo "P = $partitions: build failed"
    failed=$((failed + 1))
    continue
  }

  "$out/obj/Vtb_spectral" +vectors="$out" +verilator+rand+reset+2 | tee "$out/run.log" || true
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -n 1 || true)
  if [ -z "$result" ]; then
    echo "P = $partitions: no result"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + $(echo "$result" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$result" | cut -d' ' -f3)))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
