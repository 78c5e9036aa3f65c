#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
partitions=${MUTANT_PARTITIONS:-6}
out=$root/build/mutants_own/p$partitions
slots=${MUTANT_JOBS:-4}
start=$(date +%s)

# Lane 3 exists from P = 4 on, and every unit-bench mutant shows at P = 6, so the runner
# keeps to one lane count, 6 unless MUTANT_PARTITIONS names another, to stay short.
# Each bench compiles on one thread, and up to $slots of them run at once.
export PARTITIONS_LIST=$partitions
export JOBS=1

if [ $# -gt 0 ]; then
  patches=("$@")
else
  patches=("$here"/*.patch)
fi

field() {
  sed -n "s/^$2: //p" "$1" | head -n 1
}

# A unit bench by name, or a run of the block bench as block/RUN
bench_of() {
  local unit
  unit=$(field "$1" Bench)
  if [ "$unit" = block ]; then
    echo "block/$(field "$1" Run)"
  else
    echo "$unit"
  fi
}

known_bench() {
  case $1 in
    block/?*) return 0 ;;
    block/) return 1 ;;
  esac
  [ -n "$1" ] && [ -f "$root/tests/unit/$1/run.sh" ]
}

# PATCHED COPIES
names=()
declare -A bench expect problem
benches_used=" "

for file in "${patches[@]}"; do
  name=$(basename "$file" .patch)
  names+=("$name")
  bench[$name]=$(bench_of "$file")
  expect[$name]=$(field "$file" Expect)
  problem[$name]=""
  work=$out/$name
  rm -rf "$work"
  mkdir -p "$work"

  if ! head -n 1 "$file" | grep -q '^Deliberate test mutant'; then
    problem[$name]="not marked as a deliberate test mutant"
  elif ! known_bench "${bench[$name]}" || [ -z "${expect[$name]}" ]; then
    problem[$name]="no bench or no expected message in its header"
  else
    case $benches_used in *" ${bench[$name]} "*) ;; *) benches_used="$benches_used${bench[$name]} " ;; esac
    cp -r "$root/rtl" "$work/rtl"
    if ! patch -p1 --fuzz=0 --no-backup-if-mismatch -d "$work" < "$file" > "$work/patch.log" 2>&1; then
      problem[$name]="patch does not apply"
    elif diff -rq "$root/rtl" "$work/rtl" > /dev/null; then
      problem[$name]="patch changes nothing"
    fi
  fi
done

mkdir -p "$out/reference"
rm -rf "$out/reference/rtl"
cp -r "$root/rtl" "$out/reference/rtl"

# BENCH RUNS
# The block bench is built without optimization: a build takes seconds that way against minutes,
# which outweighs the slower run.
run_block() {
  local work=$1 test=$2
  verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O0 \
      --timescale 1ns/1fs --top-module fdc_tb -Mdir "$work/block_$test" -o fdc_tb \
      -I"$work/rtl" -DFDC_PARTITIONS=$partitions \
      "$work"/rtl/*.v "$root"/tb/models/*.v "$root"/tb/fdc_tb.sv || return
  (cd "$root" && "$work/block_$test/fdc_tb" +verilator+quiet +test="$test")
}

run_bench() {
  local log=$1/${2//\//_}
  rm -f "$log.status"
  case $2 in
    block/*) run_block "$1" "${2#block/}" > "$log.log" 2>&1 ;;
    *) RTL_DIR=$1/rtl BUILD_DIR=$1/$2 bash "$root/tests/unit/$2/run.sh" > "$log.log" 2>&1 ;;
  esac
  echo $? > "$log.status"
}

queue() {
  while [ "$(jobs -rp | wc -l)" -ge "$slots" ]; do
    wait -n
  done
  run_bench "$1" "$2" &
}

for used in $benches_used; do
  queue "$out/reference" "$used"
done
for name in "${names[@]}"; do
  [ -z "${problem[$name]}" ] && queue "$out/$name" "${bench[$name]}"
done
wait

# VERDICTS
# A unit bench passes with "N passed, 0 failed", the block bench with BENCH PASS as its last line.
passed() {
  local log=$1.log
  [ "$(cat "$1.status" 2>/dev/null)" = 0 ] || return 1
  case $2 in
    block/*) [ "$(tail -n 1 "$log")" = "BENCH PASS" ] ;;
    *) grep -qE '^[0-9]+ passed, 0 failed$' "$log" ;;
  esac
}

caught=0
survived=0
errors=0
reference=pass
[ -z "${benches_used// /}" ] && reference="not run"

for used in $benches_used; do
  log=$out/reference/${used//\//_}
  if passed "$log" "$used"; then
    printf '%-26s %-14s pass\n' reference "$used"
  else
    reference=FAIL
    printf '%-26s %-14s FAIL (exit %s), see %s\n' reference "$used" "$(cat "$log.status" 2>/dev/null)" "$log.log"
    grep -E '^(BENCH )?FAIL|^%Error' "$log.log" | head -n 5 | sed 's/^/    /'
  fi
done

for name in "${names[@]}"; do
  used=${bench[$name]}
  if [ -n "${problem[$name]}" ]; then
    errors=$((errors + 1))
    printf '%-26s %-14s ERROR, %s\n' "$name" "${used:-?}" "${problem[$name]}"
    continue
  fi
  log=$out/$name/${used//\//_}
  status=$(cat "$log.status" 2>/dev/null || echo none)
  message=$(grep -E "^${expect[$name]}" "$log.log" | head -n 1)
  if passed "$log" "$used"; then
    survived=$((survived + 1))
    printf '%-26s %-14s SURVIVED, the bench passes\n' "$name" "$used"
  elif [ -n "$message" ]; then
    caught=$((caught + 1))
    printf '%-26s %-14s caught: %s\n' "$name" "$used" "$message"
  else
    errors=$((errors + 1))
    printf '%-26s %-14s ERROR, the bench failed (exit %s) without the expected message, see %s\n' \
      "$name" "$used" "$status" "$log.log"
    tail -n 5 "$log.log" | sed 's/^/    /'
  fi
done

echo "${#names[@]} mutants: $caught caught, $survived survived, $errors errors; reference RTL: $reference; PARTITIONS=$partitions; $(( $(date +%s) - start )) s"
[ "$survived" -eq 0 ] && [ "$errors" -eq 0 ] && [ "$reference" = pass ]
