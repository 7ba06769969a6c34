#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# Each step leaves its verdict in a file of its own, since the lanes run side by side.
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" | tee "$logs/$name.verdict"
    else
        {
            echo "FAIL $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
            tail -n 25 "$logs/$name.log" | sed 's/^/    /'
        } | tee "$logs/$name.verdict"
    fi
}

# LANES
# Synthesis in Yosys runs on one core, so the simulations and the top's synthesis go beside the slice's flow.
# Cores: 8 for the slice's placement and 6 for the slice's simulations at first; once the placement ends, the top's
# simulations take 6 and the slice's own checks 1 each, beside the top's synthesis on 1.
top_function() {
    step top_function signoff run signoff/rqa_top.toml -j 6 --only lock,design,bench,mutants,coverage \
        --out build/signoff_ci_top
}

slice_lane() {
    step slice_place make slice-place NUM_CORES=8
    top_function &
    local top_function_pid=$!
    step slice_early make slice-early
    step slice_floorplan_check make slice-check
    step slice_scan_shift make check-scan-slice
    step slice_cell_shares make check-shares-slice
    step reset_xcheck make check-reset
    step reset_pulse make check-reset-pulse
    wait $top_function_pid
}

# RTL, bench, mutants and coverage of the slice.
function_lane() {
    step slice_function signoff run signoff/rqa_slice.toml -j 6 --only lock,design,bench,mutants,coverage \
        --out build/signoff_ci_slice
}

slice_lane &
slice_pid=$!
function_lane &
function_pid=$!
step top_synth make top-synth
wait $slice_pid $function_pid

# TOP
# The top's early run times the paths into the slices with views of the slice just placed.
step top_abstract make top-abstract
step top_early make top-early

passed=$(cat "$logs"/*.verdict | grep -c '^PASS')
failed=$(cat "$logs"/*.verdict | grep -c '^FAIL')
expected=12
echo "$passed passed, $failed failed"
test "$failed" -eq 0 && test "$passed" -eq "$expected"
