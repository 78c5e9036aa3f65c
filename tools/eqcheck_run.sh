#!/usr/bin/env bash
set -uo pipefail

if [ $# -lt 6 ]; then
    echo "usage: $0 WORK_DIR CANDIDATE_NAME equal|different BUDGET_S THREADS LIBERTY..." >&2
    exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
# EQCHECK_TEMPLATE names another job file in tools/, and EQCHECK_JOB the name of its run.
template=${EQCHECK_TEMPLATE:-eqcheck_job.yaml.in}
# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it runs in the
# resolved folder with the netlists, reference and hints in in/ below it.
work=$(realpath -m "$1")
name=$2
job=${EQCHECK_JOB:-$2}
expect=$3
budget=$4
threads=$5
shift 5

if [ ! -d "$work/in" ]; then
    echo "eqcheck: FAIL, no $work/in"
    exit 1
fi

liberty=""
for file in "$@"; do
    if ! real=$(realpath -e "$file"); then
        echo "eqcheck: FAIL, no library $file"
        exit 1
    fi
    liberty="$liberty${liberty:+, }'$real'"
done

sed -e "s|@NAME@|$name|g" -e "s|@JOB@|$job|g" -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET@|$budget|" "$here/$template" > "$work/$job.yaml"

# Every input that the job names, and the hints' index in a folder of hints
for input in $(grep -o "'in/[^']*'" "$work/$job.yaml" | tr -d "'"); do
    [ -d "$work/$input" ] && input=$input/hints.lec
    if [ ! -f "$work/$input" ]; then
        echo "eqcheck: FAIL, no $work/$input"
        exit 1
    fi
done

# RUN
# The outer limit only catches a run that overstays its own budget.
start=$(date +%s)
(cd "$work" && timeout $((budget + 120)) eqcheck --config "$job.yaml" > "$job.out" 2>&1)
status=$?
seconds=$(($(date +%s) - start))
verdict=$(grep -o 'Verdict: .*' "$work/$job.out" | tail -n 1 | cut -c 1-300)
echo "eqcheck $job: exit $status after $seconds s: ${verdict:-no verdict, see $work/$job.out}"
grep -o 'Found difference for .*' "$work/$job.out" | head -n 3

# Exit 0 alone is a proof. Exit 2 (no answer) and every other code fail the check, and a test of a changed
# netlist passes only on exit 1, a difference found.
case $expect in
    equal) [ $status -eq 0 ] && [ -n "$verdict" ] ;;
    different) [ $status -eq 1 ] && [ -n "$verdict" ] ;;
    *) echo "eqcheck: expectation $expect is neither equal nor different"; exit 2 ;;
esac
