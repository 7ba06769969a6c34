#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

jobs=8
sim_jobs=14
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
        tail -n 25 "$logs/$name.log" | sed 's/^/    /'
    fi
}

# RTL, BENCH, MUTANTS AND COVERAGE
step slice_function signoff run signoff/rqa_slice.toml -j $sim_jobs --only lock,design,bench,mutants,coverage --out build/signoff_ci_slice
step top_function signoff run signoff/rqa_top.toml -j $sim_jobs --only lock,design,bench,mutants,coverage --out build/signoff_ci_top

# SLICE THROUGH GLOBAL PLACEMENT
step slice_place make slice-place NUM_CORES=$jobs
step slice_early make slice-early
step slice_floorplan_check make slice-check
step slice_scan_shift make check-scan-slice
step slice_cell_shares make check-shares-slice

# FOUR-STATE RESET
step reset_xcheck make check-reset

# TOP SYNTHESIS
# The top's early run times the paths into the slices with views of the slice just placed.
step top_abstract make top-abstract
step top_synth make top-synth
step top_early make top-early

echo "$passed passed, $failed failed"
test "$failed" -eq 0
