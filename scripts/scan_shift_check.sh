#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

design=$1
odb=$2
child_odb=${3:-}
name=$design${CASE:+_$(basename "$CASE" .tcl)}
build=build/own_checks/scan/$name
mkdir -p "$build"
openroad=(openroad -exit -no_init -no_splash)
platform=$FLOW_HOME/platforms/asap7

# BAD INPUT
if [[ -n ${CASE:-} ]]; then
    ODB=$odb OUT=$build/case.odb "${openroad[@]}" "$CASE" > "$build/case.log" 2>&1 || { tail -n 20 "$build/case.log"; exit 1; }
    odb=$build/case.odb
fi

# NETLISTS AND CHAIN TRACE
netlists=()
child_chains=
if [[ -n $child_odb ]]; then
    ODB=$child_odb NETLIST=$build/child.v CHAINS=$build/child_chains.txt \
        "${openroad[@]}" scripts/scan_chains.tcl > "$build/child_chains.log" 2>&1 || { tail -n 20 "$build/child_chains.log"; exit 1; }
    netlists+=("$build/child.v")
    child_chains=$build/child_chains.txt
fi
ODB=$odb NETLIST=$build/netlist.v CHAINS=$build/chains.txt CHILD_CHAINS=$child_chains \
    "${openroad[@]}" scripts/scan_chains.tcl > "$build/chains.log" 2>&1 || trace_failed=1
grep -E '^(chain|FAIL|[0-9]+ scan flops)' "$build/chains.log" || true
if [[ -n ${trace_failed:-} ]]; then
    echo "FAIL chain trace, see $build/chains.log"
    exit 1
fi
netlists+=("$build/netlist.v")

# CELL MODELS
# Behavioural models of every cell group at every threshold voltage, from the typical Liberty files.
# The clock gates have no function there and are left out, so the bench brings its own model.
liberty_reads=
for vt in RVT LVT SLVT; do
    for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
        SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
        liberty_reads+="read_liberty -overwrite -ignore_miss_func $platform/lib/NLDM/asap7sc7p5t_$group; "
    done
done
yosys -q -l "$build/cells.log" -p "$liberty_reads write_verilog -noattr $build/cells.v"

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
