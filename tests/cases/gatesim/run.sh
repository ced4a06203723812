#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: tests/cases/gatesim/run.sh NETLIST WORK_DIR" >&2
    exit 2
fi
netlist=$1
work=$2
here=tests/cases/gatesim
python=${PYTHON:-python3}
gatesim=${GATESIM_RUN:-tools/gatesim.sh}
macros=(tb/macros/*.v)
checks=0
failures=0

rm -rf "$work"/{good,cut-link,skip-flop,invert-link,drop-reset} "$work/cells.v"
mkdir -p "$work/good"
"$python" tb/gate/cell_models.py --out "$work/cells.v"
"$python" scripts/scan_chains.py "$netlist" --params "$work/good/scan_chains.svh" \
    --json "$work/good/chains.json" > "$work/good/chains.log"

# Runs a step that must fail, and fails the case unless it does and its log holds the expected words.
expect_failure() {
    local name=$1 expected=$2 log=$3
    shift 3
    checks=$((checks + 1))
    if "$@" > "$log" 2>&1; then
        echo "$name: passed on a bad input ($log)"
        failures=$((failures + 1))
    elif ! grep -q -- "$expected" "$log"; then
        echo "$name: failed without '$expected' ($log)"
        failures=$((failures + 1))
    else
        echo "$name: failed as expected: $(grep -m1 -- "$expected" "$log")"
    fi
}

# SCAN CHAINS
# The extraction must refuse a broken chain, and the shift must fail where the netlist no longer shifts
# as the good netlist's chain parameters say.
for fault in cut-link skip-flop invert-link; do
    mkdir -p "$work/$fault"
    "$python" $here/bad_netlist.py $fault "$netlist" "$work/good/chains.json" "$work/$fault/row_encoder.v"
    if [ $fault = invert-link ]; then
        # An extra inverter leaves a sound chain, which the extraction accepts with the other polarity.
        checks=$((checks + 1))
        if "$python" scripts/scan_chains.py "$work/$fault/row_encoder.v" --params "$work/$fault/scan_chains.svh" \
                --json "$work/$fault/chains.json" > "$work/$fault/chains.log" 2>&1 \
            && ! cmp -s <(grep CHAIN_INVERTS "$work/good/scan_chains.svh") \
                        <(grep CHAIN_INVERTS "$work/$fault/scan_chains.svh"); then
            echo "$fault extraction: chain polarity changed: $(grep CHAIN_INVERTS "$work/$fault/scan_chains.svh")"
        else
            echo "$fault extraction: polarity unchanged or extraction failed ($work/$fault/chains.log)"
            failures=$((failures + 1))
        fi
    else
        expect_failure "$fault extraction" "FAIL: chain 5" "$work/$fault/chains.log" \
            "$python" scripts/scan_chains.py "$work/$fault/row_encoder.v" --params "$work/$fault/scan_chains.svh" \
            --json "$work/$fault/chains.json"
    fi
    expect_failure "$fault shift" "scan shift: chain 5 failed" "$work/$fault/scan_shift.log" \
        $gatesim -I "$work/good" tb_scan_shift tb/gate/tb_scan_shift.sv "$work/$fault/row_encoder.v" \
        "$work/cells.v" "${macros[@]}"
done

# RESET
mkdir -p "$work/drop-reset"
"$python" $here/bad_netlist.py drop-reset "$netlist" "$work/good/chains.json" "$work/drop-reset/row_encoder.v"
expect_failure "drop-reset" "row_tvalid x" "$work/drop-reset/reset.log" \
    $gatesim tb_reset tb/gate/tb_reset.sv "$work/drop-reset/row_encoder.v" "$work/cells.v" "${macros[@]}"

if [ $failures -ne 0 ]; then
    echo "gate-level cases: $failures of $checks checks did not act as they should"
    exit 1
fi
echo "gate-level cases: all $checks checks acted as they should on the bad netlists"
