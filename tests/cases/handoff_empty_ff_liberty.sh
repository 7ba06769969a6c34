#!/usr/bin/env bash
# A copy of a hand-off folder in which the FF timing model is empty, as if its session had stopped after opening it.
set -euo pipefail

good=$1
bad=$2
rm -rf "$bad"
mkdir -p "$bad"
for view in "$good"/*; do
    ln -s "$(realpath "$view")" "$bad/"
done
rm "$bad/rqa_slice_FF.lib"
: > "$bad/rqa_slice_FF.lib"
