#!/bin/bash
set -u

if [ $# -eq 0 ]; then
    echo "no_2048x39: no input given" >&2
    exit 1
fi

status=0
for file in "$@"; do
    if [ ! -s "$file" ]; then
        echo "no_2048x39: $file is missing or empty" >&2
        status=1
        continue
    fi
    case "$file" in
        *.gz) reader="gzip -dc" ;;
        *) reader="cat" ;;
    esac
    case "${file%.gz}" in
        *.v | *.sv) pattern='^[[:space:]]*\\?[A-Za-z0-9_]*2048x39[A-Za-z0-9_]*[[:space:]]+[^[:space:]]+[[:space:]]*\(' ;;
        *.def) pattern='^[[:space:]]*-[[:space:]]+[^[:space:]]+[[:space:]]+[A-Za-z0-9_]*2048x39' ;;
        # GDS keeps structure names as plain text
        *.gds) pattern='2048x39' ;;
        *)
            echo "no_2048x39: $file is not a netlist, DEF or GDS" >&2
            status=1
            continue
            ;;
    esac
    count=$($reader "$file" | grep -a -c -E "$pattern")
    if [ "$count" -ne 0 ]; then
        echo "no_2048x39: $file holds $count 2048x39 reference(s)" >&2
        status=1
    else
        echo "no_2048x39: $file clean"
    fi
done
exit $status
