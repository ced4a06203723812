#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 1 ]; then
    echo "usage: tests/cases/shape_rates/run.sh WORK_DIR" >&2
    exit 2
fi
work=$1
here=tests/cases/shape_rates
python=${PYTHON:-python3}
checks=0
failures=0
rm -rf "$work"
mkdir -p "$work"

rates() {
    local name=$1
    shift
    RATES_CASE=$name "$python" scripts/shape_rates.py --seeds 4 --jobs 1 --out "$work/$name" "$@"
}

# The stand-in passes unspoiled, so each case below fails for its own fault.
export BENCH_RUN="$here/stand_in.sh"
if ! rates good > "$work/good.log" 2>&1; then
    echo "good: failed on good runs ($work/good.log)"
    exit 1
fi
echo "good: passed"

expect_failure() {
    local name=$1 expected=$2
    shift 2
    checks=$((checks + 1))
    if rates "$name" "$@" > "$work/$name.log" 2>&1; then
        echo "$name: passed on a bad run ($work/$name.log)"
        failures=$((failures + 1))
    elif ! grep -q -- "$expected" "$work/$name.log"; then
        echo "$name: failed without '$expected' ($work/$name.log)"
        failures=$((failures + 1))
    else
        echo "$name: failed as expected: $(grep -m1 -- "$expected" "$work/$name.log")"
    fi
}

expect_failure crash "^seed 3: .*: FAIL (exit 1,"
expect_failure watchdog "^seed 3: .*: FAIL (no BENCH PASS"
expect_failure no-figure "^seed 3: .*nine_64 -: FAIL (no figure for nine_64"
expect_failure two-figures "^seed 3: .*: FAIL (one_4096 printed more than once"
expect_failure unparsed "^seed 3: .*: FAIL (unparsed line 'FIGURE shape_eight_256 4x'"
expect_failure hang "^seed 3: .*: FAIL (timed out after 3 s" --timeout 3
expect_failure wrapper-timeout "^seed 3: .*: FAIL (timed out in the simulator's wrapper"

# no simulator to run
BENCH_RUN="$work/no_such_simulator" expect_failure missing "FAIL (the simulator did not start"
BENCH_RUN="" expect_failure unset "BENCH_RUN is not set"

echo "shape rates cases: $((checks - failures)) of $checks failed as they should"
[ "$failures" -eq 0 ]
