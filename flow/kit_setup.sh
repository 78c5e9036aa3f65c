#!/bin/bash
set -euo pipefail

platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
kit=${1:-build/kit}
flow=$(cd "$(dirname "$0")" && pwd)

macros="fakeram_256x128 fakeram7_256x256 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64"
flavours="L SL"
corners="SS TT FF"

rm -rf "$kit"
mkdir -p "$kit/lef" "$kit/lib" "$kit/gds"

# TECHNOLOGY AND CELL LEF
cp "$platform/lef/asap7_tech_1x_201209.lef" "$kit/lef/tech.lef"
for flavour in $flavours; do
    cp "$platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef" "$kit/lef/cells_${flavour}.lef"
    cp "$platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds" "$kit/gds/cells_${flavour}.gds"
done

# CELL LIBERTY, UNZIPPED
for flavour in $flavours; do
    case $flavour in
        L) vt=LVT ;;
        SL) vt=SLVT ;;
    esac
    for corner in $corners; do
        for group in AO INVBUF OA SEQ SIMPLE; do
            matches=("$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*)
            if [ ${#matches[@]} -ne 1 ] || [ ! -f "${matches[0]}" ]; then
                echo "kit: expected one ${group} ${vt} ${corner} library, found ${#matches[@]}" >&2
                exit 1
            fi
            output="$kit/lib/${group}_${vt}_${corner}.lib"
            case "${matches[0]}" in
                *.gz) gunzip -c "${matches[0]}" >"$output" ;;
                *) cp "${matches[0]}" "$output" ;;
            esac
        done
    done
done

# MACROS
# Liberty is typical only; the abstract GDS carries the pins and the outline of each LEF.
for macro in $macros; do
    cp "$platform/lef/$macro.lef" "$kit/lef/$macro.lef"
    cp "$platform/lib/NLDM/$macro.lib" "$kit/lib/$macro.lib"
    python3 "$flow/macro_gds.py" "$kit/lef/tech.lef" "$kit/lef/$macro.lef" "$kit/gds/$macro.gds"
done
echo "$macros" | tr ' ' '\n' >"$kit/macros.txt"

# WITHDRAWN MACRO
if find "$kit" -name '*2048x39*' | grep -q . || grep -rlq '2048x39' "$kit"; then
    echo "kit: fakeram7_2048x39 found in $kit" >&2
    exit 1
fi

echo "kit: $(ls "$kit/lib" | wc -l) Liberty files, $(ls "$kit/lef" | wc -l) LEF, $(ls "$kit/gds" | wc -l) GDS in $kit"
