#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: tests/cases/clock_report/run.sh FINAL_ODB WORK_DIR" >&2
    exit 2
fi
layout=$1
work=$2
here=tests/cases/clock_report
pnr=${PNR_RUN:?PNR_RUN must name the layout tool}
checks=0
failures=0

rm -rf "$work"
mkdir -p "$work"

# Runs the clock report on a bad input, and fails the case unless the report fails with the expected words.
expect_failure() {
    local name=$1 expected=$2
    shift 2
    local log=$work/$name.log
    checks=$((checks + 1))
    if env "$@" CLOCK_REPORT_DIR="$work/$name" $pnr scripts/clock_report.tcl > "$log" 2>&1; then
        echo "$name: passed on a bad input ($log)"
        failures=$((failures + 1))
    elif ! grep -q -- "$expected" "$log"; then
        echo "$name: failed without '$expected' ($log)"
        failures=$((failures + 1))
    else
        echo "$name: failed as expected: $(grep -m1 -- "$expected" "$log")"
    fi
}

# DAMAGED LAYOUTS
for fault in weak-leaf open-sram; do
    DAMAGE=$fault DAMAGE_FROM="$layout" DAMAGE_TO="$work/$fault.odb" $pnr $here/damage.tcl \
        > "$work/$fault-damage.log" 2>&1 || { tail -5 "$work/$fault-damage.log"; exit 1; }
    grep -E '^(weak leaf|open SRAM clock):' "$work/$fault-damage.log"
done
expect_failure weak-leaf "FAIL core_clk skew at SS" CORNER=SS CLOCK_DB="$work/weak-leaf.odb"
expect_failure open-sram "FAIL 1 register, SRAM or clock gate pins without a rising clock" CORNER=SS \
    CLOCK_DB="$work/open-sram.odb"

# INPUTS THAT CAN'T BE READ
expect_failure no-spef "is missing" CORNER=SS CLOCK_SPEF="$work/none.spef"
expect_failure no-limits "no skew limits" CORNER=SS CLOCK_SKEW_LIMITS=

if [ $failures -ne 0 ]; then
    echo "clock report cases: $failures of $checks checks did not fail as they should"
    exit 1
fi
echo "clock report cases: all $checks checks failed as they should on the bad inputs"
