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
cases=0
mkdir -p "$work"

# ECO STAND-IN
# One AOI22x1 is moved by a site and one AOI21x1 is resized in its place.
read -r moved resized < <(awk '/^COMPONENTS /{on=1; next} /^END COMPONENTS/{exit}
    on && / AOI22x1_ASAP7_75t_L / && !a {a=$2} on && / AOI21x1_ASAP7_75t_R / && !b {b=$2} a && b {print a, b; exit}' "$base_def")
awk -v moved="$moved" -v resized="$resized" '
    $2 == moved && !m && match($0, /PLACED \( [0-9]+ /) {
        x = substr($0, RSTART + 9, RLENGTH - 10)
        $0 = substr($0, 1, RSTART - 1) "PLACED ( " x + 54 " " substr($0, RSTART + RLENGTH); m=1}
    $2 == resized && !r {sub(/AOI21x1_/, "AOI21x2_"); r=1}
    {print}' "$base_def" > "$work/eco.def"

printf 'instance\tchange\treason\n%s\tmoved\tlegalization\n%s\tresized\tsetup\n' "$moved" "$resized" > "$work/current.tsv"
printf 'instance\tchange\treason\n%s\tresized\tsetup\n' "$resized" > "$work/stale.tsv"
printf 'instance\tchange\treason\nno_such_cell\tremoved\tbanned master\n' > "$work/unknown.tsv"
printf 'instance\tchange\n%s\tswapped\n' "$moved" > "$work/unknown_change.tsv"
printf 'instance\tkind\n%s\tmoved\n' "$moved" > "$work/no_header.tsv"

# The list as committed after this ECO holds the moved cell and not the one resized in place.
committed=$work/committed.toml
"$python" eco/frozen_except.py "$work/current.tsv" --base-def "$base_def" --eco-def "$work/eco.def" \
    --out "$committed" > /dev/null
if ! grep -q "\"$moved\"" "$committed" || grep -q "\"$resized\"" "$committed"; then
    echo "FAIL current: $committed should list $moved and not $resized"
    failures=$((failures + 1))
fi

# Runs the generator and the comparison with the committed list, as make eco-frozen-except-check does.
expect() {
    local name=$1 want=$2 log=$work/$1.log got
    cases=$((cases + 1))
    if "$python" eco/frozen_except.py "$work/$name.tsv" --base-def "$base_def" --eco-def "$work/eco.def" \
            --out "$work/except.toml" > "$log" 2>&1 && cmp -s "$work/except.toml" "$committed"; then
        got=pass
    else
        got=fail
    fi
    if [ "$got" = "$want" ]; then
        echo "PASS $name: ${got}ed as expected: $(tail -1 "$log")"
    else
        echo "FAIL $name: ${got}ed, expected to $want ($log)"
        failures=$((failures + 1))
    fi
}

expect current pass
expect stale fail
expect unknown fail
expect unknown_change fail
expect no_header fail
rm -f "$work/eco.def"

if [ "$failures" -ne 0 ]; then
    echo "except list cases: $failures not as expected"
    exit 1
fi
echo "except list cases: $cases of $cases as expected"
