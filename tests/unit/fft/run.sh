#!/usr/bin/env bash
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/unit_fft}
VECTORS=$BUILD/vectors
JOBS=${JOBS:-$(nproc)}

mkdir -p "$BUILD"
python3 "$ROOT/tests/unit/fft/make_vectors.py" "$VECTORS" --seed "${SEED:-1}"

SOURCES=(
  "$ROOT"/rtl/fdc_fft_*.v
  "$ROOT/rtl/fdc_regfile_64x64.v"
  "$ROOT/tb/models/fakeregfile_64x64.v"
  "$ROOT/tests/unit/fft/tb_fft.sv"
)

passed=0
failed=0
for unit in forward inverse; do
  inverse=0
  [ "$unit" = inverse ] && inverse=1
  verilator --binary -j "$JOBS" --top-module tb_fft -GINVERSE=$inverse \
    -Wno-fatal \
    --Mdir "$BUILD/obj_$unit" -o tb_$unit "${SOURCES[@]}" > "$BUILD/build_$unit.log" 2>&1 \
    || { cat "$BUILD/build_$unit.log"; echo "0 passed, 1 failed"; exit 1; }
  "$BUILD/obj_$unit/tb_$unit" +vectors="$VECTORS" | tee "$BUILD/run_$unit.log"
  line=$(grep -E "^$unit: [0-9]+ passed, [0-9]+ failed$" "$BUILD/run_$unit.log" || true)
  if [ -z "$line" ]; then
    failed=$((failed + 1))
    continue
  fi
  counts=${line#"$unit: "}
  passed=$((passed + ${counts%% passed*}))
  rest=${counts#*passed, }
  failed=$((failed + ${rest%% failed}))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
