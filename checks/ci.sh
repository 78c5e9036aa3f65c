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

# CHANGED SOURCES
# The read-to-clear counters as a patch on the release's RTL and tests, with the CSR bench on the copy
step changed_sources make changed
step unit_csr_changed env RTL_DIR="$PWD/build/changed/rtl" bash build/changed/tests/unit/csr/run.sh

# SIGN-OFF ON THE SOURCES
step signoff_lock signoff lock
step signoff_function_base signoff run signoff/fdc_base.toml --only lock,design,bench,coverage,mutants \
    --out build/base/signoff/ci_function
step signoff_function signoff run signoff/fdc.toml --only lock,design,bench,coverage,mutants --out build/eco/signoff/ci_function
step signoff_function_p8 signoff run signoff/fdc_p8.toml --only lock,design,bench,coverage,mutants \
    --out build/p8/signoff/ci_function

# BASE AT P = 6
# The release's RTL with spares, rebuilt to the bytes of its sign-off
base() {
    make CONFIG=fdc_base THREADS="$threads" "$@"
}
step base_flow_route base final views
step base_checksums base check-checksums
step test_base_checksums base test-check-checksums
step base_early base early
step base_route_gate base route-gate
step base_test_route_gate base test-route-gate
step base_check_floorplan base check-floorplan
step base_check_floorplan_final base check-floorplan-final
step base_test_check_floorplan base test-check-floorplan
step base_check_2048 base check-2048
step base_test_check_2048 base test-check-2048
step base_check_clock_tree base check-clock-tree
step base_test_check_clock_tree base test-check-clock-tree
step base_check_slvt base check-slvt
step base_test_check_slvt base test-check-slvt
step base_check_bump_feeds base check-bump-feeds
step base_test_check_bump_feeds base test-check-bump-feeds
step base_test_scan_def base test-scan-def
step base_test_check_handoff base test-check-handoff
step base_check_spares base check-spares
step base_test_check_spares base test-check-spares
step base_spare_distance base spare-distance
step base_test_spare_distance base test-spare-distance

# NETLIST CHECKS OF THE BASE
step base_scan_sim make CONFIG=fdc_base THREADS=4 scan-sim
step base_test_scan_sim make CONFIG=fdc_base THREADS=4 test-scan-sim
step base_four_state base four-state
step base_four_state_routed base four-state-routed
step base_test_four_state base test-four-state
step base_equivalence make CONFIG=fdc_base THREADS=4 equivalence
step base_test_equivalence make CONFIG=fdc_base THREADS=4 test-equivalence

# METAL-ONLY ECO AT P = 6
# The new RTL's netlist against the base's, the spare patch, the ECO stage on a copy of the base's routed block,
# and the frozen figures
eco() {
    make CONFIG=fdc THREADS="$threads" "$@"
}
step eco_cones eco eco-cones
step test_eco_cones eco test-eco-cones
step check_eco_map eco check-eco-map
step test_check_eco_map eco test-check-eco-map
step eco_flow eco final views
step eco_base_untouched base check-checksums
step eco_frozen signoff run signoff/fdc.toml --only frozen --out build/eco/signoff/ci_frozen
step eco_route_gate eco route-gate
step eco_check_spares eco check-spares
step eco_check_clock_tree eco check-clock-tree
step eco_check_slvt eco check-slvt
step eco_counters_on_base eco counters-on-base
step eco_scan_sim make CONFIG=fdc THREADS=4 scan-sim
step eco_four_state eco four-state
step eco_four_state_routed eco four-state-routed
step eco_equivalence make CONFIG=fdc THREADS=4 equivalence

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
step p8_check_spares p8 check-spares
step p8_spare_distance p8 spare-distance
step p8_scan_sim make CONFIG=fdc_p8 THREADS=4 scan-sim
step p8_four_state p8 four-state
step p8_four_state_routed p8 four-state-routed
step p8_equivalence make CONFIG=fdc_p8 THREADS=4 equivalence
step p8_unit_mutants env MUTANT_PARTITIONS=8 bash tests/mutants/run.sh
step p8_planted_faults env MUTANT_PARTITIONS=8 bash tests/mutants/run.sh tests/mutants/p8/*.patch

echo "steps that failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
