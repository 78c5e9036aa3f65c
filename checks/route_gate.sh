#!/usr/bin/env bash
# Fails on a router marker or a negative slack of the routed block that signoff/pending does not list.
set -u
reports=${1:-build/flow/reports}
config=${2:-fdc}
pending=signoff/pending
status=0

listed() {
    [ -f "$pending" ] && grep -q "^$config:$1" "$pending"
}

# ROUTER MARKERS
drc="$reports/route_drc.rpt"
if [ ! -f "$drc" ]; then
    echo "route gate: $drc is missing"
    exit 1
fi
markers=$(grep -c -i "violation type" "$drc")
if [ -s "$drc" ] && [ "$markers" -eq 0 ]; then
    echo "route gate: $drc is not empty but holds no marker that this script can read"
    exit 1
fi
if [ "$markers" -gt 0 ]; then
    if listed routing; then
        echo "route gate: $markers router markers, listed in $pending"
    else
        echo "route gate: $markers router markers"
        status=1
    fi
fi

# SLACK BY MODE AND CORNER
for mode in func shift; do
    timing="$reports/final_${mode}_timing.rpt"
    if [ ! -f "$timing" ]; then
        echo "route gate: $timing is missing"
        exit 1
    fi
    for item in setup_SS setup_FF hold_SS hold_FF; do
        value=$(awk -v key="${item}_wns_ps" '$1 == key {print $2}' "$timing")
        if ! [[ "$value" =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
            echo "route gate: no figure ${item}_wns_ps in $timing"
            exit 1
        fi
        if awk -v v="$value" 'BEGIN {exit !(v < 0)}'; then
            if listed slack; then
                echo "route gate: $mode $item $value ps, listed in $pending"
            else
                echo "route gate: $mode $item $value ps"
                status=1
            fi
        else
            echo "route gate: $mode $item $value ps"
        fi
    done
done
exit $status
