#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

odb=$1
build=$2
child_odb=${3:-}
mkdir -p "$build"
openroad=(openroad -exit -no_init -no_splash)
platform=$FLOW_HOME/platforms/asap7

# BAD INPUT
if [[ -n ${CASE:-} ]]; then
    ODB=$odb OUT=$build/case.odb "${openroad[@]}" "$CASE" > "$build/case.log" 2>&1 || { tail -n 20 "$build/case.log"; exit 1; }
    odb=$build/case.odb
fi

# NETLISTS AND CHAIN TRACE
child_chains=
if [[ -n $child_odb ]]; then
    ODB=$child_odb NETLIST=$build/child.v CHAINS=$build/child_chains.txt \
        "${openroad[@]}" scripts/scan_chains.tcl > "$build/child_chains.log" 2>&1 || { tail -n 20 "$build/child_chains.log"; exit 1; }
    child_chains=$build/child_chains.txt
fi
ODB=$odb NETLIST=$build/netlist.v CHAINS=$build/chains.txt CHILD_CHAINS=$child_chains \
    "${openroad[@]}" scripts/scan_chains.tcl > "$build/chains.log" 2>&1 || trace_failed=1
grep -E '^(chain|FAIL|[0-9]+ scan flops)' "$build/chains.log" || true
if [[ -n ${trace_failed:-} ]]; then
    echo "FAIL chain trace, see $build/chains.log"
    exit 1
fi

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
