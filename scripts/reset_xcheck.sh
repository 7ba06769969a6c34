#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

case_file=${1:-}
name=reset_xcheck
plusargs=()
if [[ -n $case_file ]]; then
    name=$(basename "$case_file" .args)
    read -r -a plusargs < "$case_file"
fi
build=build/own_checks/reset
mkdir -p "$build"
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ELABORATION
# Icarus 13 refuses a variable index into a packed array followed by a part select, and the
# assignment of a whole unpacked array, so the bench runs on the RTL as yosys elaborates it.
# proc is the only pass, and no optimization or flattening changes the logic's X behaviour.
yosys -q -l "$build/elaborate.log" -p "
  read_verilog -lib rtl/models/fakeram7_256x32.v rtl/models/fakeregfile_128x64.v tb/clock_gate_cell.v
  read_slang --keep-hierarchy --top rqa_top $rtl_files
  hierarchy -check -top rqa_top
  proc
  write_verilog -noattr $build/rqa_top_rtl.v"

# SIMULATION
iverilog -g2012 -o "$build/reset_xcheck.vvp" -s reset_xcheck_tb \
    "$build/rqa_top_rtl.v" rtl/models/fakeram7_256x32.v rtl/models/fakeregfile_128x64.v \
    tb/clock_gate_cell.v tb/reset_xcheck_tb.sv
timeout 300 vvp -n "$build/reset_xcheck.vvp" "${plusargs[@]}" > "$build/$name.log" 2>&1 || true
grep -v '^ *Time:' "$build/$name.log" | tail -n 25

# VERDICT
# The RTL's assertions come through elaboration as immediate ones, and any that fires fails the check.
if grep -q '^ERROR' "$build/$name.log"; then
    echo "FAIL assertions fired, see $build/$name.log"
    exit 1
fi
if ! grep -q '^reset xcheck: pass$' "$build/$name.log"; then
    echo "FAIL no pass from the bench, see $build/$name.log"
    exit 1
fi
