#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MUTANT_BUILD:-$root/build/mutants_p8}
slots=${MUTANT_JOBS:-4}
partitions=8
start=$(date +%s)

if [ $# -gt 0 ]; then
  patches=("$@")
else
  patches=("$here"/p8/*.patch)
fi

field() {
  sed -n "s/^$2: //p" "$1" | head -n 1
}

# PATCHED COPIES
names=()
declare -A run expect problem
runs_used=" "

for file in "${patches[@]}"; do
  name=$(basename "$file" .patch)
  names+=("$name")
  run[$name]=$(field "$file" Run)
  expect[$name]=$(field "$file" Expect)
  problem[$name]=""
  work=$out/$name
  rm -rf "$work"
  mkdir -p "$work"

  if ! head -n 1 "$file" | grep -q '^Deliberate test mutant'; then
    problem[$name]="not marked as a deliberate test mutant"
  elif [ -z "${run[$name]}" ] || [ -z "${expect[$name]}" ]; then
    problem[$name]="no bench run or no expected message in its header"
  else
    case $runs_used in *" ${run[$name]} "*) ;; *) runs_used="$runs_used${run[$name]} " ;; esac
    cp -r "$root/rtl" "$work/rtl"
    if ! patch -p1 --fuzz=0 --no-backup-if-mismatch -d "$work" < "$file" > "$work/patch.log" 2>&1; then
      problem[$name]="patch does not apply"
    elif diff -rq "$root/rtl" "$work/rtl" > /dev/null; then
      problem[$name]="patch changes nothing"
    fi
  fi
done

rm -rf "$out/reference"
mkdir -p "$out/reference"
cp -r "$root/rtl" "$out/reference/rtl"

# BENCH BUILDS AND RUNS
# A build takes seconds at -O0 against minutes optimized, and that outweighs the
# slower run. Each build uses one thread, and up to $slots of them run at once.
build_and_run() {
  local work=$1
  shift
  rm -f "$work"/*.status
  if ! verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O0 \
      --timescale 1ns/1fs --top-module fdc_tb -Mdir "$work/obj" -o fdc_tb \
      -I"$work/rtl" -DFDC_PARTITIONS=$partitions \
      "$work"/rtl/*.v "$root"/tb/models/*.v "$root"/tb/fdc_tb.sv > "$work/build.log" 2>&1; then
    echo build > "$work/build.status"
    return
  fi
  for test in "$@"; do
    (cd "$root" && "$work/obj/fdc_tb" +verilator+quiet +test="$test" > "$work/$test.log" 2>&1)
    echo $? > "$work/$test.status"
  done
}

queue() {
  while [ "$(jobs -rp | wc -l)" -ge "$slots" ]; do
    wait -n
  done
  build_and_run "$@" &
}

[ -n "${runs_used// /}" ] && queue "$out/reference" $runs_used
for name in "${names[@]}"; do
  [ -z "${problem[$name]}" ] && queue "$out/$name" "${run[$name]}"
done
wait

# VERDICTS
caught=0
survived=0
errors=0
reference=pass
[ -z "${runs_used// /}" ] && reference="not run"

for test in $runs_used; do
  log=$out/reference/$test.log
  status=$(cat "$out/reference/$test.status" 2>/dev/null || echo none)
  if [ -f "$out/reference/build.status" ]; then
    reference=FAIL
    printf '%-26s %-9s FAIL, the bench does not build, see %s\n' reference "$test" "$out/reference/build.log"
  elif [ "$status" = 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
    printf '%-26s %-9s pass\n' reference "$test"
  else
    reference=FAIL
    printf '%-26s %-9s FAIL (exit %s), see %s\n' reference "$test" "$status" "$log"
    grep -E '^BENCH FAIL|^mismatch' "$log" | head -n 5 | sed 's/^/    /'
  fi
done

for name in "${names[@]}"; do
  test=${run[$name]}
  log=$out/$name/$test.log
  if [ -n "${problem[$name]}" ]; then
    errors=$((errors + 1))
    printf '%-26s %-9s ERROR, %s\n' "$name" "${test:-?}" "${problem[$name]}"
    continue
  fi
  if [ -f "$out/$name/build.status" ]; then
    errors=$((errors + 1))
    printf '%-26s %-9s ERROR, the bench does not build, see %s\n' "$name" "$test" "$out/$name/build.log"
    continue
  fi
  status=$(cat "$out/$name/$test.status" 2>/dev/null || echo none)
  message=$(grep -E "^${expect[$name]}" "$log" | head -n 1)
  if [ "$status" = 0 ]; then
    survived=$((survived + 1))
    printf '%-26s %-9s SURVIVED, the bench passes\n' "$name" "$test"
  elif [ -n "$message" ]; then
    caught=$((caught + 1))
    printf '%-26s %-9s caught: %s\n' "$name" "$test" "$message"
  else
    errors=$((errors + 1))
    printf '%-26s %-9s ERROR, the bench failed (exit %s) without the expected message, see %s\n' \
      "$name" "$test" "$status" "$log"
    tail -n 5 "$log" | sed 's/^/    /'
  fi
done

echo "${#names[@]} mutants: $caught caught, $survived survived, $errors errors; reference RTL: $reference; PARTITIONS=$partitions; $(( $(date +%s) - start )) s"
[ "$survived" -eq 0 ] && [ "$errors" -eq 0 ] && [ "$reference" = pass ]
