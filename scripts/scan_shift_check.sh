#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

design=$1
odb=$2
child_odb=${3:-}
name=$design${CASE:+_$(basename "$CASE" .tcl)}
build=build/own_checks/scan/$name
scripts/scan_netlist.sh "$odb" "$build" "$child_odb"
netlists=()
if [[ -n $child_odb ]]; then
    netlists+=("$build/child.v")
fi
netlists+=("$build/netlist.v")

# EXPECTED DELAY AND POLARITY
plusargs=()
longest=0
chains=0
while read -r _ _ _ _ _ delay _ polarity _; do
    plusargs+=("+delay$chains=$delay" "+polarity$chains=$polarity")
    longest=$((delay > longest ? delay : longest))
    chains=$((chains + 1))
done < "$build/chains.txt"
plusargs+=("+cycles=$((longest + 256))")

# SIMULATION
top=$(grep -m1 -oP '^module \K\S+' "$build/netlist.v")
defines=(-DSCAN_DUT="$top" -DSCAN_CHAINS=$chains)
if grep -q '^ *input pclk;' "$build/netlist.v"; then
    defines+=(-DSCAN_PCLK)
fi
iverilog -g2012 "${defines[@]}" -o "$build/scan_shift.vvp" -s scan_shift_tb "${netlists[@]}" "$build/cells.v" \
    rtl/models/fakeram7_256x32.v rtl/models/fakeregfile_128x64.v tb/clock_gate_cell.v tb/scan_shift_tb.sv \
    > "$build/compile.log" 2>&1 || { tail -n 20 "$build/compile.log"; exit 1; }
timeout "${SCAN_TIMEOUT:-1800}" vvp -n "$build/scan_shift.vvp" "${plusargs[@]}" > "$build/simulation.log" 2>&1 || true
grep -E '^(pass|FAIL| +chain|[0-9]+ chains|scan shift)' "$build/simulation.log" || tail -n 20 "$build/simulation.log"

# VERDICT
if ! grep -q '^scan shift: pass$' "$build/simulation.log"; then
    echo "FAIL scan shift of $odb, see $build/simulation.log"
    exit 1
fi
