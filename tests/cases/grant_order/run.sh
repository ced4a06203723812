#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 1 ]; then
    echo "usage: tests/cases/grant_order/run.sh WORK_DIR [MODEL...]" >&2
    exit 2
fi
work=$1
shift
models=("$@")
here=tests/cases/grant_order
python=${PYTHON:-python3}
read -r -a bench_run <<< "${BENCH_RUN:-tools/bench_sim.sh}"
checks=0
failures=0
rm -rf "$work"
mkdir -p "$work"

# The runs with short strings of one half contending for its banks.
runs=("+test=string_rows +seed=1" "+test=random +seed=1")

mapfile -t rtl < <("$python" -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <("$python" -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
top=$("$python" -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

# Copies the RTL into WORK_DIR/NAME, applies the patch if one is given, and runs each bench run there.
# The status is that of the last failed run, else 0.
simulate() {
    local name=$1 patch=${2:-} copy=$work/$1 status=0 run
    mkdir -p "$copy"
    for file in "${rtl[@]}"; do
        mkdir -p "$copy/$(dirname "$file")"
        cp "$file" "$copy/$file"
    done
    if [ -n "$patch" ] && ! patch -s -p1 -d "$copy" < "$patch" > "$copy/patch.log" 2>&1; then
        echo "$name: $patch does not apply ($copy/patch.log)"
        return 3
    fi
    for run in "${runs[@]}"; do
        local log=$copy/$(echo "$run" | tr -d '+' | tr ' =' '_-').log
        # shellcheck disable=SC2086
        if ! "${bench_run[@]}" "$top" "${rtl[@]/#/$copy/}" "${bench[@]}" "${models[@]}" $run > "$log" 2>&1; then
            status=1
        elif [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
            status=1
        fi
    done
    return $status
}

# INTACT RTL
if simulate intact; then
    echo "intact: passed"
else
    echo "intact: failed on the RTL itself ($work/intact)"
    grep -h -m3 'ERROR\|Error\|BENCH FAIL' "$work"/intact/*.log || true
    exit 1
fi

# DAMAGED COPIES
# Each copy must fail a run, and the named assertion must be among its failures.
expect_failure() {
    local name=$1 label=$2 status=0
    checks=$((checks + 1))
    simulate "$name" "$here/$name.patch" || status=$?
    if [ "$status" -eq 0 ]; then
        echo "$name: passed on a damaged copy ($work/$name)"
        failures=$((failures + 1))
    elif [ "$status" -eq 3 ]; then
        failures=$((failures + 1))
    elif ! grep -q -- "dispatch $label:" "$work/$name"/*.log; then
        echo "$name: failed without the assertion $label ($work/$name)"
        failures=$((failures + 1))
    else
        echo "$name: failed as expected: $(grep -h -m1 -- "dispatch $label:" "$work/$name"/*.log | head -n 1)"
    fi
}

# grant order of the lanes in place of the age order, in the registered order or in the grant itself
expect_failure lane_order grant_by_age
expect_failure lane_grant grant_by_age

# every row end marked as a batch end, so that a build of short rows ends several batches of one half
expect_failure row_ends one_end_a_half

echo "grant order cases: $((checks - failures)) of $checks failed as they should"
[ "$failures" -eq 0 ]
