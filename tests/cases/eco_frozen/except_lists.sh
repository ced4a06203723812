#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: tests/cases/eco_frozen/except_lists.sh BASE_DEF WORK_DIR" >&2
    exit 2
fi
base_def=$1
work=$2
python=${PYTHON:-python3}
failures=0
mkdir -p "$work"

# The first AOI22x1 instance of the base stands in for a real change.
instance=$(awk '/^COMPONENTS /{on=1; next} on && / AOI22x1_ASAP7_75t_L /{print $2; exit}' "$base_def")

printf 'instance\tchange\treason\n' > "$work/empty.tsv"
printf 'instance\tchange\treason\n%s\tmoved\tbanned master\n' "$instance" > "$work/moved.tsv"
printf 'instance\tchange\treason\nno_such_cell\tremoved\tbanned master\n' > "$work/unknown.tsv"
printf 'instance\tkind\n%s\tmoved\n' "$instance" > "$work/no_header.tsv"

# The list as committed after an ECO that moved one cell.
committed=$work/committed.toml
"$python" eco/frozen_except.py "$work/moved.tsv" --base-def "$base_def" --out "$committed" > /dev/null

# Runs the generator and the comparison with the committed list, as make eco-frozen-except-check does.
check() {
    "$python" eco/frozen_except.py "$1" --base-def "$base_def" --out "$work/except.toml" \
        && cmp -s "$work/except.toml" "$committed"
}

expect() {
    local name=$1 want=$2 log=$work/$1.log
    if check "$work/$name.tsv" > "$log" 2>&1; then got=pass; else got=fail; fi
    if [ "$got" = "$want" ]; then
        echo "PASS $name: ${got}ed as expected: $(tail -1 "$log")"
    else
        echo "FAIL $name: ${got}ed, expected to $want ($log)"
        failures=$((failures + 1))
    fi
}

expect moved pass
expect empty fail
expect unknown fail
expect no_header fail

if [ "$failures" -ne 0 ]; then
    echo "except list cases: $failures not as expected"
    exit 1
fi
echo "except list cases: 4 of 4 as expected"
