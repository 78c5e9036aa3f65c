#!/usr/bin/env bash
# Runs every CI step in order, goes on after a failure, and ends with one summary line.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local start=$(date +%s)
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name ($(( $(date +%s) - start )) s), last lines of $log_dir/$name.log:"
        tail -n 15 "$log_dir/$name.log" | sed 's/^/      /'
    fi
}

# Generated cases must equal the committed ones, at P = 6 in tests/cases and at P = 8 in tests/cases/p8.
cases_current() {
    rm -rf build/ci/cases build/ci/cases_p8
    python3 model/gen_cases.py --out build/ci/cases && diff -r -x README.rst -x p8 tests/cases build/ci/cases &&
        python3 model/gen_cases.py --partitions 8 --out build/ci/cases_p8 && diff -r tests/cases/p8 build/ci/cases_p8
}

# MODEL
step model_check python3 model/check_model.py
step cases_current cases_current

# UNIT TESTBENCHES
step unit_fft bash tests/unit/fft/run.sh
step unit_spectral bash tests/unit/spectral/run.sh
step unit_csr bash tests/unit/csr/run.sh
step unit_top bash tests/unit/top/run.sh
step unit_mutants bash tests/mutants/run.sh

# SIGN-OFF ON THE SOURCES
step signoff_lock signoff lock
step signoff_function signoff run signoff/fdc.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
step signoff_function_p8 signoff run signoff/fdc_p8.toml --only lock,design,bench,coverage,mutants \
    --out build/p8/signoff/ci_function

# FLOW AT FULL SIZE
step flow_route make THREADS="$threads" final views
step early make THREADS="$threads" early
step route_gate make route-gate
step test_route_gate make test-route-gate
step check_floorplan make check-floorplan
step check_floorplan_final make check-floorplan-final
step test_check_floorplan make test-check-floorplan
step check_2048 make check-2048
step test_check_2048 make test-check-2048
step check_clock_tree make check-clock-tree
step test_check_clock_tree make test-check-clock-tree
step check_slvt make check-slvt
step test_check_slvt make test-check-slvt
step check_bump_feeds make check-bump-feeds
step test_check_bump_feeds make test-check-bump-feeds
step test_scan_def make test-scan-def
step test_check_handoff make test-check-handoff

# NETLIST CHECKS
step scan_sim make THREADS=4 scan-sim
step test_scan_sim make THREADS=4 test-scan-sim
step four_state make four-state
step four_state_routed make four-state-routed
step test_four_state make test-four-state
step equivalence make THREADS=4 equivalence
step test_equivalence make THREADS=4 test-equivalence

# DERIVATIVE AT P = 8
p8() {
    make CONFIG=fdc_p8 THREADS="$threads" "$@"
}
step p8_flow_route p8 final views
step p8_early p8 early
step p8_route_gate p8 route-gate
step p8_check_floorplan p8 check-floorplan
step p8_check_floorplan_final p8 check-floorplan-final
step p8_check_2048 p8 check-2048
step p8_check_clock_tree p8 check-clock-tree
step p8_check_slvt p8 check-slvt
step p8_check_bump_feeds p8 check-bump-feeds
step p8_scan_sim make CONFIG=fdc_p8 THREADS=4 scan-sim
step p8_four_state p8 four-state
step p8_four_state_routed p8 four-state-routed
step p8_equivalence make CONFIG=fdc_p8 THREADS=4 equivalence
step p8_unit_mutants env MUTANT_PARTITIONS=8 bash tests/mutants/run.sh
step p8_planted_faults env MUTANT_PARTITIONS=8 bash tests/mutants/run.sh tests/mutants/p8/*.patch

echo "steps that failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
