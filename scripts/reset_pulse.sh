#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

case_file=${1:-}
name=reset_pulse
plusargs=()
if [[ -n $case_file ]]; then
    name=$(basename "$case_file" .args)
    read -r -a plusargs < "$case_file"
fi
build=build/own_checks/reset_pulse
mkdir -p "$build"
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ELABORATION
# As in the four-state reset check: Icarus 13 cannot read some of the RTL's array forms, so it runs on the RTL as
# yosys elaborates it with proc alone.
yosys -q -l "$build/elaborate.log" -p "
  read_verilog -lib rtl/models/fakeram7_256x32.v rtl/models/fakeregfile_128x64.v tb/clock_gate_cell.v
  read_slang --keep-hierarchy --top rqa_top $rtl_files
  hierarchy -check -top rqa_top
  proc
  write_verilog -noattr $build/rqa_top_rtl.v"

# SIMULATION
iverilog -g2012 -o "$build/reset_pulse.vvp" -s reset_pulse_tb \
    "$build/rqa_top_rtl.v" rtl/models/fakeram7_256x32.v rtl/models/fakeregfile_128x64.v \
    tb/clock_gate_cell.v tb/reset_pulse_tb.sv
timeout 300 vvp -n "$build/reset_pulse.vvp" "${plusargs[@]}" > "$build/$name.log" 2>&1 || true
grep -v '^ *Time:' "$build/$name.log" | tail -n 25

# VERDICT
if grep -q '^ERROR' "$build/$name.log"; then
    echo "reset pulse: FAIL assertions fired, see $build/$name.log"
    exit 1
fi
if ! grep -q '^reset pulse: pass$' "$build/$name.log"; then
    echo "FAIL no pass from the bench, see $build/$name.log"
    exit 1
fi
