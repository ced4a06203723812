#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 1 ]; then
    echo "usage: tests/cases/string_checks/run.sh WORK_DIR [MODEL...]" >&2
    exit 2
fi
work=$1
shift
models=("$@")
here=tests/cases/string_checks
python=${PYTHON:-python3}
read -r -a bench_run <<< "${BENCH_RUN:-tools/bench_sim.sh}"
checks=0
failures=0
rm -rf "$work"
mkdir -p "$work"

mapfile -t rtl < <("$python" -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <("$python" -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
top=$("$python" -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

# CASES
# name, bench runs (separated by ';'), and the text of the assertion that must fire
cases=(
    # bank grants: the first queue held to three words, no queue ever put first for its wait, a landed
    # word's slot granted again
    "first_short|+test=string_fetch +seed=1|dispatch first_gets_all:"
    "wait_held|+test=string_fetch +seed=1|dispatch wait_bound:"
    "landed_overwrite|+test=string_fetch +seed=1|dispatch grant_to_free_slot:"

    # landing: the slot records the other half, and the word lands a cycle early
    "half_swapped|+test=string_fetch +seed=1|dispatch landing_matches_grant:"
    "land_early|+test=string_fetch +seed=1|dispatch in_flight_lands:"

    # queue depth: a queue of one quad counts its neighbour's words too, as a queue past its slots would
    "count_neighbour|+test=string_fetch +seed=1|dispatch queue_within_depth:"

    # freeing and release: one word more freed, a release in every cycle after the fill, and fetch's
    # release held high
    "free_one_more|+test=string_fetch +seed=1|dispatch freed_below_head:"
    "release_repeat|+test=string_fetch +seed=1|dispatch one_release_a_batch:"
    "fetch_release_held|+test=string_fetch +seed=1|fetch one_release_a_half:"

    # string ring: every beat written at once, and a check that steps eight words
    "ring_open|+test=string_ring +seed=1|ingest wrote string bytes over a word of the last batch"
    "ring_step|+test=string_ring +seed=1|ingest string_clear does not follow the pointer"

    # packet buffers: the read stage dropped from the free flag, and the packer's emission without it
    "flag_early|+test=random +seed=1|u_packet.buffer_flags"
    "emit_unchecked|+test=random +seed=1|u_packet.g_buffer[0].read_unspoiled"
)

# Copies the RTL into WORK_DIR/NAME, applies the patch if one is given, and runs each bench run there.
# The status is 1 if a run failed, 3 if the patch does not apply, else 0.
simulate() {
    local name=$1 patch=$2 copy=$work/$1 status=0 run
    local -a runs
    IFS=';' read -r -a runs <<< "$3"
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
# Every run of the cases passes on the RTL as it is.
all_runs=$(printf '%s\n' "${cases[@]}" | grep . | cut -d'|' -f2 | tr ';' '\n' | sort -u | paste -s -d';')
if simulate intact "" "$all_runs"; then
    echo "intact: passed $(echo "$all_runs" | tr ';' '\n' | wc -l) runs"
else
    echo "intact: failed on the RTL itself ($work/intact)"
    grep -h -m3 'ERROR\|Error\|BENCH FAIL' "$work"/intact/*.log || true
    exit 1
fi

# DAMAGED COPIES
# Each copy must fail a run, and the named assertion must be among its failures.
for entry in "${cases[@]}"; do
    IFS='|' read -r name runs label <<< "$entry"
    checks=$((checks + 1))
    status=0
    simulate "$name" "$here/$name.patch" "$runs" || status=$?
    if [ "$status" -eq 0 ]; then
        echo "$name: passed on a damaged copy ($work/$name)"
        failures=$((failures + 1))
    elif [ "$status" -eq 3 ]; then
        failures=$((failures + 1))
    elif ! grep -q -F -- "$label" "$work/$name"/*.log; then
        echo "$name: failed without the assertion '$label' ($work/$name)"
        grep -h -m2 'ERROR\|Error\|BENCH FAIL' "$work/$name"/*.log || true
        failures=$((failures + 1))
    else
        echo "$name: failed as expected: $(grep -h -m1 -F -- "$label" "$work/$name"/*.log | head -n 1)"
    fi
done

echo "string fetch cases: $((checks - failures)) of $checks failed as they should"
[ "$failures" -eq 0 ]
