#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
def_file=${1:-build/flow/final.def}
out_dir=${2:-build/bumps}
committed=${3:-signoff/fdc_bumps.toml}
fresh=$out_dir/$(basename "$committed")

mkdir -p "$out_dir" || exit 1
rm -f "$fresh"
if [ ! -f "$committed" ]; then
    echo "bump feeds: $committed is missing"
    exit 1
fi
if ! python3 flow/bump_feeds.py "$def_file" -o "$fresh"; then
    echo "bump feeds: FAIL, no feed points from $def_file"
    exit 1
fi

if ! diff -u -I '^#' "$committed" "$fresh"; then
    echo "bump feeds: FAIL, $committed differs from the points of $def_file (fresh copy in $fresh)"
    exit 1
fi
echo "bump feeds: PASS, $committed equals the points of $def_file"
