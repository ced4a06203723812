#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 1 ]; then
    echo "usage: tests/cases/workload_seeds/run.sh WORK_DIR" >&2
    exit 2
fi
work=$1
here=tests/cases/workload_seeds
python=${PYTHON:-python3}
checks=0
failures=0
rm -rf "$work"
mkdir -p "$work"

seeds() {
    local name=$1
    SEEDS_CASE=$name "$python" scripts/workload_seeds.py --seeds 4 --jobs 1 --out "$work/$name"
}

# The stand-in passes unspoiled, so each case below fails for its own fault.
export BENCH_RUN="$here/stand_in.sh"
if ! seeds good > "$work/good.log" 2>&1; then
    echo "good: failed on good runs ($work/good.log)"
    exit 1
fi
echo "good: passed"

expect_failure() {
    local name=$1 expected=$2
    checks=$((checks + 1))
    if seeds "$name" > "$work/$name.log" 2>&1; then
        echo "$name: passed on a bad run ($work/$name.log)"
        failures=$((failures + 1))
    elif ! grep -q -- "$expected" "$work/$name.log"; then
        echo "$name: failed without '$expected' ($work/$name.log)"
        failures=$((failures + 1))
    else
        echo "$name: failed as expected: $(grep -m1 -- "$expected" "$work/$name.log")"
    fi
}

expect_failure low "seed 3: throughput_pct 94, FAIL (under 95)"
expect_failure crash "seed 3: throughput_pct -, FAIL (exit 1"
expect_failure bench-fail "seed 3: throughput_pct -, FAIL (no BENCH PASS"
expect_failure no-figure "seed 3: throughput_pct -, FAIL (0 throughput_pct lines"
expect_failure two-figures "seed 3: throughput_pct -, FAIL (2 throughput_pct lines"

# a simulator that is not there
BENCH_RUN="$work/no_such_simulator" expect_failure missing "FAIL (the simulator did not start"

echo "workload seeds cases: $((checks - failures)) of $checks failed as they should"
[ "$failures" -eq 0 ]
