#!/usr/bin/env bash
# Runs every CI step, goes on after a failure, and ends with one summary line. The six designs build side by
# side after the shared steps, each at a pinned thread count, and a few steps that compare designs come last.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/results_*.txt
group=shared

step() {
    local name=$1
    shift
    local start=$(date +%s)
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo "PASS  $name ($(( $(date +%s) - start )) s)" >> "$log_dir/results_$group.txt"
    else
        {
            echo "FAIL  $name ($(( $(date +%s) - start )) s), last lines of $log_dir/$name.log:"
            tail -n 15 "$log_dir/$name.log" | sed 's/^/      /'
        } >> "$log_dir/results_$group.txt"
    fi
}

# A group of steps in the background, with results of its own
in_background() {
    group=$1
    shift
    ( "$@" ) &
    group=shared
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

# CHANGED SOURCES
# The read-to-clear counters as a patch on the release's RTL and tests, applied once before the designs start
step changed_sources make changed
step signoff_lock signoff lock
step test_power_groups make test-power-groups
step test_power_counts make test-power-counts

# DESIGNS
base() {
    make CONFIG=fdc_base THREADS="$threads" "$@"
}
eco() {
    make CONFIG=fdc THREADS="$threads" "$@"
}
p8() {
    make CONFIG=fdc_p8 THREADS="$threads" "$@"
}
grade_1600() {
    make CONFIG=fdc_1600 THREADS="$threads" "$@"
}
low_power() {
    make CONFIG=fdc_lp THREADS="$threads" "$@"
}
compact() {
    make CONFIG=fdc_compact THREADS="$threads" "$@"
}

# UNIT BENCHES
unit_steps() {
    step unit_fft bash tests/unit/fft/run.sh
    step unit_spectral bash tests/unit/spectral/run.sh
    step unit_csr bash tests/unit/csr/run.sh
    step unit_top bash tests/unit/top/run.sh
    step unit_mutants bash tests/mutants/run.sh
    step unit_csr_changed env RTL_DIR="$PWD/build/changed/rtl" bash build/changed/tests/unit/csr/run.sh
    step unit_top_changed env RTL_DIR="$PWD/build/changed/rtl" BUILD_DIR="$PWD/build/unit_top_changed" \
        bash build/changed/tests/unit/top/run.sh
    step unit_top_before_mend make top-bench-before-mend
    step p8_unit_mutants env MUTANT_PARTITIONS=8 bash tests/mutants/run.sh
    step p8_planted_faults env MUTANT_PARTITIONS=8 bash tests/mutants/run.sh tests/mutants/p8/*.patch
    step unit_macro_gates bash tests/unit/macro_gates/run.sh
}

# SIGN-OFF ON THE SOURCES
# Sign-off's function groups of one design, which take ten to eighteen minutes, most of it in the mutant runs.
# They need only the sources, so each runs as a group of its own from the start.
signoff_function() {
    step "signoff_function_$1" signoff run "signoff/$1.toml" --only lock,design,bench,coverage,mutants \
        -j 2 --out "build/ci/signoff_function_$1"
}

# The compact block names release 1.4's design description, sources and macro models, so release 1.4's function
# run serves both, once a check has found the two configurations alike.
signoff_function_lp_compact() {
    step compact_same_design compact same-design
    step compact_test_same_design compact test-same-design
    signoff_function fdc_lp
}

# BASE AND METAL-ONLY ECO AT P = 6
# The release's RTL with spares, rebuilt to the bytes of its sign-off, then the new RTL's netlist against the
# base's, the spare patch, the ECO stage on a copy of the base's routed block, and the frozen figures
release_steps() {
    step base_flow_route base final views
    step base_checksums base check-checksums
    step test_base_checksums base test-check-checksums
    touch build/ci/base.built
    eco_steps
}

# The base's own checks run beside the ECO once the base is built; a base that failed to build fails them.
base_check_steps() {
    local waited=0
    while [ ! -f build/ci/base.built ] && [ "$waited" -lt 3600 ]; do
        sleep 10
        waited=$((waited + 10))
    done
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
    step base_scan_sim base scan-sim
    step base_test_scan_sim base test-scan-sim
    step base_four_state base four-state
    step base_four_state_routed base four-state-routed
    step base_test_four_state base test-four-state
    step base_equivalence base equivalence
    step base_test_equivalence base test-equivalence
}

# METAL-ONLY ECO
eco_steps() {
    step eco_cones eco eco-cones
    step test_eco_cones eco test-eco-cones
    step check_eco_map eco check-eco-map
    step test_check_eco_map eco test-check-eco-map
    step eco_flow eco final views
    step eco_base_untouched base check-checksums
    step eco_checksums eco check-checksums
    step eco_frozen signoff run signoff/fdc.toml --only frozen --out build/eco/signoff/ci_frozen
    step eco_route_gate eco route-gate
    step eco_check_spares eco check-spares
    step eco_check_clock_tree eco check-clock-tree
    step eco_check_slvt eco check-slvt
    step eco_counters_on_base eco counters-on-base
    step eco_scan_sim eco scan-sim
    step eco_four_state eco four-state
    step eco_four_state_routed eco four-state-routed
    step eco_equivalence eco equivalence
    step eco_test_equivalence eco test-equivalence
    step eco_check_models eco check-models
}

# CHECKS OF A NEW LAYOUT
# Every design laid out through the normal flow, as steps named PREFIX_TARGET
layout_checks() {
    local prefix=$1 design=$2 target
    for target in early route-gate check-floorplan check-floorplan-final check-2048 check-clock-tree check-slvt \
        check-bump-feeds check-spares spare-distance scan-sim four-state four-state-routed equivalence check-models; do
        step "${prefix}_${target//-/_}" "$design" "$target"
    done
}

# DERIVATIVE AT P = 8
# Rebuilt to the bytes of its release
derivative_steps() {
    step p8_flow_route p8 final views
    step p8_checksums p8 check-checksums
    layout_checks p8 p8
}

# 1.6 GHZ GRADE AT P = 6
# Release 1.2's function on its footprint, laid out at 625 ps and rebuilt to the bytes of its release
grade_steps() {
    step g1600_flow_route grade_1600 final views
    step g1600_checksums grade_1600 check-checksums
    step test_g1600_checksums grade_1600 test-check-checksums
    layout_checks g1600 grade_1600
    step g1600_hold_padding grade_1600 hold-padding
}

# RELEASE 1.4 AT P = 6
# Release 1.2's function on its footprint with its idle macros clock-gated, laid out anew and rebuilt to the
# bytes of its release.
low_power_steps() {
    step lp_flow_route low_power final views
    step lp_checksums low_power check-checksums
    step test_lp_checksums low_power test-check-checksums
    layout_checks lp low_power
    step lp_gate_checks low_power gate-checks
}

# RELEASE 1.5 AT P = 6
# Release 1.4's design in the chip's smaller slot, a footprint of its own, rebuilt to the bytes of its release;
# the bump include is compared with a fresh one among the layout checks.
compact_steps() {
    step compact_flow_route compact final views
    step compact_checksums compact check-checksums
    step test_compact_checksums compact test-check-checksums
    layout_checks compact compact
    step compact_gate_checks compact gate-checks
    step compact_test_check_bump_feeds compact test-check-bump-feeds
    step compact_test_floorplan_fields compact test-floorplan-fields
    step compact_test_channel_mouths compact test-channel-mouths
    step compact_test_field_density compact test-field-density
}

# BENCH SWEEP
# The block bench of the ECO'd release and of P = 8 at every pclk setting. CI takes the fastest, the release's
# and the slowest core period, since the eight of make bench-sweep take ten minutes or more a design.
ci_sweep_periods="0.600 0.714 0.770"
sweep_steps() {
    step eco_bench_sweep eco bench-sweep BENCH_SWEEP_PERIODS="$ci_sweep_periods"
    step p8_bench_sweep p8 bench-sweep BENCH_SWEEP_PERIODS="$ci_sweep_periods"
    step eco_test_bench_sweep eco test-bench-sweep
}

rm -f build/ci/base.built
in_background units unit_steps
for design in fdc_base fdc fdc_p8 fdc_1600; do
    in_background "function_$design" signoff_function "$design"
done
in_background function_fdc_lp signoff_function_lp_compact
in_background release release_steps
in_background base_checks base_check_steps
in_background derivative derivative_steps
in_background grade grade_steps
in_background low_power low_power_steps
in_background compact compact_steps
in_background sweep sweep_steps
wait

# ACROSS DESIGNS
# The grade's grid under the base's placed cells, its abstract against release 1.2's, and the model comparison
# on a model of the wrong corner
group=across
step g1600_grid_drop grade_1600 grid-drop
step g1600_check_footprint grade_1600 check-footprint
step g1600_test_check_footprint grade_1600 test-check-footprint
step test_check_models eco test-check-models
step lp_check_footprint low_power check-footprint
step lp_test_gate_checks low_power test-gate-checks

for group in shared units function_fdc_base function_fdc function_fdc_p8 function_fdc_1600 function_fdc_lp release \
    base_checks derivative grade low_power compact sweep across; do
    cat "$log_dir/results_$group.txt" 2>/dev/null || echo "FAIL  group_$group left no results"
done > "$log_dir/results.txt"
cat "$log_dir/results.txt"
passed=$(grep -c '^PASS' "$log_dir/results.txt")
failed=$(grep -c '^FAIL' "$log_dir/results.txt")
echo "steps that failed:$(grep '^FAIL' "$log_dir/results.txt" | awk '{printf " %s", $2}')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
