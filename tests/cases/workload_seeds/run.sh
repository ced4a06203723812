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
    shift
    SEEDS_CASE=$name "$python" scripts/workload_seeds.py --seeds 4 --jobs 1 --out "$work/$name" "$@"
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
    shift 2
    checks=$((checks + 1))
    if seeds "$name" "$@" > "$work/$name.log" 2>&1; then
        echo "$name: passed on a bad run ($work/$name.log)"
        failures=$((failures + 1))
    elif ! grep -q -- "$expected" "$work/$name.log"; then
        echo "$name: failed without '$expected' ($work/$name.log)"
        failures=$((failures + 1))
    else
        echo "$name: failed as expected: $(grep -m1 -- "$expected" "$work/$name.log")"
    fi
}

expect_failure low "^seed 3: .*: FAIL (throughput_pct under 95)"
expect_failure short-low "^seed 3: .*: FAIL (short_strings_pct under 95)"
expect_failure long-low "^seed 3: .*: FAIL (long_strings_pct under 95)"
expect_failure crash "^seed 3: .*: FAIL (exit 1,"
expect_failure bench-fail "^seed 3: .*: FAIL (no BENCH PASS"
expect_failure no-figure "^seed 3: throughput_pct -, .*: FAIL (no throughput_pct line"
expect_failure no-medium "^seed 3: .*medium_strings_pct -, .*: FAIL (no medium_strings_pct line"
expect_failure two-figures "^seed 3: .*: FAIL (throughput_pct printed more than once"
expect_failure two-long "^seed 3: .*: FAIL (long_strings_pct printed more than once"
expect_failure unparsed "^seed 3: .*: FAIL (unparsed line 'FIGURE short_strings_pct 9x'"
expect_failure hang "^seed 3: .*: FAIL (timed out after 3 s" --timeout 3
expect_failure wrapper-timeout "^seed 3: .*: FAIL (timed out in the simulator's wrapper"

# goals that the configuration lacks or gives twice over
expect_failure long-goal "no lower bound on bench_long_strings_pct" \
    --goals $here/goals_without_long.toml --goals signoff/row_encoder.common.toml
expect_failure string-rows-goal "no lower bound on bench_string_rows_pct" --goals signoff/row_encoder.limits.toml
expect_failure differing-goals "bench_string_rows_pct has differing lower bounds" \
    --goals signoff/row_encoder.limits.toml --goals signoff/row_encoder.common.toml --goals $here/goals_differing.toml

# a simulator that is not there
BENCH_RUN="$work/no_such_simulator" expect_failure missing "FAIL (the simulator did not start"

echo "workload seeds cases: $((checks - failures)) of $checks failed as they should"
[ "$failures" -eq 0 ]
