#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

folder=$1
shift
slice_odb=${SLICE_ODB:-build/rqa_slice/6_final.odb}
top_odb=${TOP_ODB:-build/rqa_top/6_final.odb}
spef_note="serves SS, TT and FF, since the kit's extraction rules have a single corner"

# VIEWS
# file|what it is|source database
slice_views=(
    "rqa_slice.gds|slice layout, the flow's GDS with the cells' layout merged in|$slice_odb"
    "rqa_slice.lef|slice abstract: spine-edge pins on M4, obstructions M1 to M5 with the pins cut out, M5 supply straps|$slice_odb"
    "rqa_slice_SS.lib|slice timing model at SS (0.63 V, 100 C), written with only this corner loaded|$slice_odb"
    "rqa_slice_TT.lib|slice timing model at TT, written with only this corner loaded|$slice_odb"
    "rqa_slice_FF.lib|slice timing model at FF, written with only this corner loaded|$slice_odb"
    "rqa_slice.v|slice gate netlist, without taps and fillers|$slice_odb"
    "rqa_slice.spef|slice extracted parasitics; $spef_note|$slice_odb"
    "rqa_slice_func.sdc|slice constraints, functional mode, port references resolved on this layout|$slice_odb"
    "rqa_slice_shift.sdc|slice constraints, scan shift mode, port references resolved on this layout|$slice_odb"
)
top_views=(
    "rqa_top.gds|top layout with the eight slices' layout merged in|$top_odb"
    "rqa_top.lef|top abstract: north-edge pins on M5, obstructions M1 to M9 with the pins cut out, M9 supply straps|$top_odb"
    "rqa_top.v|top gate netlist, slices as rqa_slice instances, without taps and fillers|$top_odb"
    "rqa_top.spef|top extracted parasitics, slices excluded; $spef_note|$top_odb"
    "rqa_top_func.sdc|top constraints, functional mode, port references resolved on this layout|$top_odb"
    "rqa_top_shift.sdc|top constraints, scan shift mode, port references resolved on this layout|$top_odb"
)

# The source's date tells one final database from the next.
written() {
    [ -e "$1" ] && date -r "$1" +' (%Y-%m-%d %H:%M)'
}

views=()
for level in "$@"; do
    case $level in
        slice) views+=("${slice_views[@]}") ;;
        top) views+=("${top_views[@]}") ;;
        *) echo "handoff check: FAIL unknown level $level"; exit 1 ;;
    esac
done
if [ ${#views[@]} -eq 0 ]; then
    echo "handoff check: FAIL no level named"
    exit 1
fi

# SIZES AND MANIFEST
# The manifest is written only when every view is there and not empty.
lines=()
failures=0
for entry in "${views[@]}"; do
    IFS='|' read -r name what source <<< "$entry"
    if [ ! -e "$folder/$name" ]; then
        echo "handoff check: FAIL $name is missing"
        failures=$((failures + 1))
    elif [ ! -s "$folder/$name" ]; then
        echo "handoff check: FAIL $name is empty"
        failures=$((failures + 1))
    else
        lines+=("$(printf '%-20s %11d  %-48s %s' "$name" "$(stat -L -c %s "$folder/$name")" "$source$(written "$source")" "$what")")
    fi
done
rm -f "$folder/MANIFEST.txt"
if [ $failures -gt 0 ]; then
    echo "handoff check: FAIL $failures of ${#views[@]} views missing or empty in $folder"
    exit 1
fi

{
    printf '%-20s %11s  %-48s %s\n' file bytes "source database" "what it is"
    printf '%s\n' "${lines[@]}"
} > "$folder/MANIFEST.txt"
cat "$folder/MANIFEST.txt"
echo "handoff check: pass, ${#views[@]} views in $folder"
