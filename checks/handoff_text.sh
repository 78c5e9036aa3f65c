#!/bin/bash
set -u
dir=${1:-}
if [ ! -d "$dir" ]; then
    echo "handoff-text: FAIL no folder '$dir'"
    exit 1
fi

# The run logs name this machine's files and are no part of the hand-off.
mapfile -t files < <(find "$dir" -path "$dir/logs" -prune -o -type f \( -name '*.sdc' -o -name '*.lib' -o -name '*.lef' \
    -o -name '*.v' -o -name '*.def' -o -name '*.rpt' -o -name '*.spef' \) -print | sort)
if [ ${#files[@]} -eq 0 ]; then
    echo "handoff-text: FAIL no text views in $dir"
    exit 1
fi

# The chip's tools read these views on another machine, so none may source a file or name a path of this one.
grep -HnE -m 5 \
    '^[[:space:]]*source[[:space:]]|/(opt|work|var|tmp|home)/|(^|[^[:alnum:]_.])build/|PDK_ROOT' "${files[@]}" | cut -c 1-160
status=("${PIPESTATUS[@]}")
if [ "${status[0]}" -eq 0 ]; then
    echo "handoff-text: FAIL a source command or a local path in $dir"
    exit 1
elif [ "${status[0]}" -ne 1 ]; then
    echo "handoff-text: FAIL cannot read every view in $dir"
    exit 1
fi
echo "handoff-text: PASS ${#files[@]} files in $dir"
