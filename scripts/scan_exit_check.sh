#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

odb=$1
read -r -a seeds <<< "${SCAN_EXIT_SEEDS:-1 2 3 4 5 6 7 8}"
name=rqa_slice${CASE:+_$(basename "$CASE" .tcl)}
build=build/own_checks/scan_exit/$name
for file in "$odb" tb/scan_exit_tb.sv tb/clock_gate_cell.v rtl/models/fakeregfile_128x64.v rtl/models/fakeram7_256x32.v; do
    [[ -f $file ]] || { echo "FAIL missing $file"; exit 1; }
done
scripts/scan_netlist.sh "$odb" "$build"

# EXPECTED DELAY AND POLARITY
plusargs=()
longest=0
chains=0
while read -r _ _ _ _ _ delay _ polarity _; do
    plusargs+=("+delay$chains=$delay" "+polarity$chains=$polarity")
    longest=$((delay > longest ? delay : longest))
    chains=$((chains + 1))
done < "$build/chains.txt"
[[ $chains -eq 4 ]] || { echo "FAIL $chains chains in $build/chains.txt, the bench takes 4"; exit 1; }
plusargs+=("+shift=$((longest + 64))" "+traffic=${SCAN_EXIT_TRAFFIC:-4000}")

# BUILD
threads=${SCAN_EXIT_THREADS:-2}
defines=()
selects=$(grep -oP '^ *input \[\K[0-9]+(?=:0\] scan_exit_select;)' "$build/netlist.v" || true)
if [[ -n $selects ]]; then
    selects=$((selects + 1))
    defines+=(-DSCAN_EXIT_SELECT=$selects)
fi
rm -rf "$build/obj"
verilator --binary "${defines[@]}" -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
    --Mdir "$build/obj" --top-module scan_exit_tb -o scan_exit_tb -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "$build/cells.v" "$build/netlist.v" rtl/models/fakeregfile_128x64.v rtl/models/fakeram7_256x32.v \
    tb/clock_gate_cell.v tb/scan_exit_tb.sv > "$build/build.log" 2>&1 || { tail -n 30 "$build/build.log"; exit 1; }

# SIMULATION
# Every register and macro word outside the chains starts random and differs between the two instances. Each seed
# gives other scan contents, other start values and other traffic.
simulate() {
    local seed=$1
    shift
    timeout "${SCAN_EXIT_TIMEOUT:-600}" "$build/obj/scan_exit_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 \
        "${plusargs[@]}" "$@" || true
}

verdict_of() {
    grep -m1 -oE '^scan exit: (pass|FAIL)$' "$1" || echo none
}

# SWEEP
# With a netlist of selectable resets, each flop runs alone under each seed until one sees it.
if [[ -n $selects ]]; then
    detected=0
    for ((index = 0; index < selects; index++)); do
        flop=$(grep -oP "^select $index \K\S+" "$build/case.log")
        result="not detected $flop"
        for seed in "${seeds[@]}"; do
            log=$build/simulation_${index}_$seed.log
            simulate "$seed" +select=$index > "$log" 2>&1
            case $(verdict_of "$log") in
                "scan exit: pass") ;;
                "scan exit: FAIL")
                    first=$(grep -m1 -E '^FAIL cycle' "$log" || true)
                    [[ -n $first ]] || { echo "FAIL select $index $flop failed without a mismatch, see $log"; exit 1; }
                    detected=$((detected + 1))
                    result="detected $flop with seed $seed: ${first#FAIL }"
                    break ;;
                *)
                    echo "FAIL select $index $flop gave no verdict, see $log"
                    exit 1 ;;
            esac
        done
        echo "$result"
    done
    echo "reset sweep: $detected of $selects flops detected"
    exit 0
fi

failed=0
for seed in "${seeds[@]}"; do
    log=$build/simulation_$seed.log
    simulate "$seed" > "$log" 2>&1
    grep -E '^(FAIL|init_done|seed|[0-9]+ candidates|scan exit)' "$log" || tail -n 20 "$log"
    [[ $(verdict_of "$log") == "scan exit: pass" ]] || failed=$((failed + 1))
done

# VERDICT
if ((failed)) || ((${#seeds[@]} == 0)); then
    echo "FAIL scan exit of $odb on $failed of ${#seeds[@]} seeds, see $build/simulation_*.log"
    exit 1
fi
echo "scan exit: pass on ${#seeds[@]} seeds"
