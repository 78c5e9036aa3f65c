#!/bin/bash
# Prints the bench's figures from a sign-off run's RTL, synthesized and routed simulations.
set -u

run=${1:?usage: bench_figures.sh SIGNOFF_RUN_FOLDER}
status=0

for netlist in bench gatesim/synth gatesim/final; do
    for figure in throughput_samples_per_cycle latency_cycles window_high_water output_high_water; do
        values=$(cat "$run/$netlist"/run.test=*.log 2>/dev/null | awk -v name="$figure" '$1 == "FIGURE" && $2 == name { print $3 }' | sort -u)
        if [ -z "$values" ]; then
            echo "bench figures: no $figure in $run/$netlist" >&2
            status=1
            continue
        fi
        logs=$(grep -l "^FIGURE $figure " "$run/$netlist"/run.test=*.log | wc -l)
        printf '%-14s %-30s %s (%d runs)\n' "$netlist" "$figure" "$(echo $values)" "$logs"
    done
done
exit $status
