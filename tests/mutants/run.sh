#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
partitions=${MUTANT_PARTITIONS:-6}
out=$root/build/mutants_own/p$partitions
slots=${MUTANT_JOBS:-4}
start=$(date +%s)

# Lane 3 exists from P = 4 on, and every mutant shows at P = 6, so the runner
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

# PATCHED COPIES
names=()
declare -A bench expect problem
benches_used=" "

for file in "${patches[@]}"; do
  name=$(basename "$file" .patch)
  names+=("$name")
  bench[$name]=$(field "$file" Bench)
  expect[$name]=$(field "$file" Expect)
  problem[$name]=""
  work=$out/$name
  rm -rf "$work"
  mkdir -p "$work"

  if ! head -n 1 "$file" | grep -q '^Deliberate test mutant'; then
    problem[$name]="not marked as a deliberate test mutant"
  elif [ ! -f "$root/tests/unit/${bench[$name]}/run.sh" ] || [ -z "${expect[$name]}" ]; then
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
run_bench() {
  rm -f "$1/$2.status"
  RTL_DIR=$1/rtl BUILD_DIR=$1/$2 bash "$root/tests/unit/$2/run.sh" > "$1/$2.log" 2>&1
  echo $? > "$1/$2.status"
}

queue() {
  while [ "$(jobs -rp | wc -l)" -ge "$slots" ]; do
    wait -n
  done
  run_bench "$1" "$2" &
}

for unit in $benches_used; do
  queue "$out/reference" "$unit"
done
for name in "${names[@]}"; do
  [ -z "${problem[$name]}" ] && queue "$out/$name" "${bench[$name]}"
done
wait

# VERDICTS
caught=0
survived=0
errors=0
reference=pass
[ -z "${benches_used// /}" ] && reference="not run"

for unit in $benches_used; do
  log=$out/reference/$unit.log
  status=$(cat "$out/reference/$unit.status" 2>/dev/null || echo none)
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" 2>/dev/null | tail -n 1)
  if [ "$status" = 0 ] && [ -n "$result" ] && [ "${result##* passed, }" = "0 failed" ]; then
    printf '%-26s %-9s pass, %s\n' reference "$unit" "$result"
  else
    reference=FAIL
    printf '%-26s %-9s FAIL (exit %s), see %s\n' reference "$unit" "$status" "$log"
    grep -E '^FAIL' "$log" | head -n 5 | sed 's/^/    /'
  fi
done

for name in "${names[@]}"; do
  log=$out/$name/${bench[$name]}.log
  if [ -n "${problem[$name]}" ]; then
    errors=$((errors + 1))
    printf '%-26s %-9s ERROR, %s\n' "$name" "${bench[$name]:-?}" "${problem[$name]}"
    continue
  fi
  status=$(cat "$out/$name/${bench[$name]}.status" 2>/dev/null || echo none)
  message=$(grep -E "^${expect[$name]}" "$log" | head -n 1)
  if [ "$status" = 0 ]; then
    survived=$((survived + 1))
    printf '%-26s %-9s SURVIVED, the bench passes\n' "$name" "${bench[$name]}"
  elif [ -n "$message" ]; then
    caught=$((caught + 1))
    printf '%-26s %-9s caught: %s\n' "$name" "${bench[$name]}" "$message"
  else
    errors=$((errors + 1))
    printf '%-26s %-9s ERROR, the bench failed (exit %s) without the expected message, see %s\n' \
      "$name" "${bench[$name]}" "$status" "$log"
    tail -n 5 "$log" | sed 's/^/    /'
  fi
done

echo "${#names[@]} mutants: $caught caught, $survived survived, $errors errors; reference RTL: $reference; PARTITIONS=$partitions; $(( $(date +%s) - start )) s"
[ "$survived" -eq 0 ] && [ "$errors" -eq 0 ] && [ "$reference" = pass ]
