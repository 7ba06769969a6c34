#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

odb=$1
work=$2
bench_root=${BENCH_ROOT:-.}
window=${POWER_WINDOW:-throughput}
threads=${POWER_THREADS:-4}
platform=$FLOW_HOME/platforms/asap7
mkdir -p "$work"
rm -f "$work/activity.vcd"

for file in "$odb" "$bench_root/designs/rqa_slice.json" tb/power_shadow.sv tb/power_shadow.vlt tb/clock_gate_cell.v \
    rtl/models/fakeregfile_128x64.v rtl/models/fakeram7_256x32.v; do
    [[ -f $file ]] || { echo "FAIL missing $file"; exit 1; }
done
case $window in
    throughput | run) ;;
    *) echo "FAIL unknown window $window, take throughput or run"; exit 1 ;;
esac

# NETLIST
ODB=$odb NETLIST=$work/netlist.v openroad -exit -no_init -no_splash scripts/power_netlist.tcl \
    > "$work/netlist.log" 2>&1 || { tail -n 20 "$work/netlist.log"; exit 1; }
sed -E 's/^module rqa_slice\b/module rqa_slice_shadow/' "$work/netlist.v" > "$work/shadow.v"
grep -q '^module rqa_slice_shadow' "$work/shadow.v" || { echo "FAIL no module rqa_slice in $work/netlist.v"; exit 1; }

# CELL MODELS
# The clock gates have no function in Liberty, so tb/clock_gate_cell.v stands in for them.
liberty_reads=
for vt in RVT LVT SLVT; do
    for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
        SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
        liberty_reads+="read_liberty -overwrite -ignore_miss_func $platform/lib/NLDM/asap7sc7p5t_$group; "
    done
done
yosys -q -l "$work/cells.log" -p "$liberty_reads write_verilog -noattr $work/cells.v"

# BUILD
# Optimization would take the compiler longer than it saves the run, on the bench's large generated files.
# The bench and the RTL of slice 0 come from bench_root, which must hold the design that the database was built from.
mapfile -t bench_files < <(python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["files"] + design["bench"]["files"]))' "$bench_root/designs/rqa_slice.json")
sources=()
for file in "${bench_files[@]}"; do
    sources+=("$bench_root/$file")
done
verilator --binary -j "$threads" --trace --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
    --Mdir "$work/obj" --top-module power_shadow -o power_shadow -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
    "$work/cells.v" "$work/shadow.v" rtl/models/fakeregfile_128x64.v rtl/models/fakeram7_256x32.v \
    tb/clock_gate_cell.v "${sources[@]}" tb/power_shadow.vlt tb/power_shadow.sv > "$work/build.log" 2>&1 \
    || { tail -n 30 "$work/build.log"; exit 1; }

# SIMULATION
rm -f "$work/dump.vcd"
"$work/obj/power_shadow" +verilator+seed+1 +test=workload +power_window="$window" +power_vcd="$work/dump.vcd" \
    > "$work/simulation.log" 2>&1 || true
grep -E '^(FIGURE|BENCH|power|shadow mismatch)' "$work/simulation.log" || tail -n 20 "$work/simulation.log"
grep -q '^BENCH PASS$' "$work/simulation.log" || { echo "FAIL the workload did not pass, see $work/simulation.log"; exit 1; }
grep -q -E '^power shadow: [1-9][0-9]* cycles compared, 0 mismatches$' "$work/simulation.log" \
    || { echo "FAIL the shadow netlist differs from slice 0, see $work/simulation.log"; exit 1; }
[[ -s $work/dump.vcd ]] || { echo "FAIL no activity dump from the simulation"; exit 1; }

# WINDOW
# The simulator keeps dumping after the window closes, so the dump is cut at its end.
grep -m1 -A1 '\$timescale' "$work/dump.vcd" | tr '\n' ' ' | grep -q '\b1ps\b' \
    || { echo "FAIL the dump is not in picoseconds"; exit 1; }
end_ns=$(grep -oP '^power window \S+ from \S+ ns to \K\S+' "$work/simulation.log")
end_ps=$(python3 -c "import sys; print(round(float(sys.argv[1]) * 1000))" "$end_ns")
awk -v end="$end_ps" '/^#[0-9]+$/ && substr($0, 2) + 0 > end { print "#" end; exit } { print }' \
    "$work/dump.vcd" > "$work/activity.vcd"
rm -f "$work/dump.vcd"
