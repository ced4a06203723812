#!/bin/bash
# Damages a copy of the frozen layout with banned cells, replaces them with the ECO stage's procedures,
# and checks the count and the function. Each check must also fail on a bad input.
set -euo pipefail
out=$(realpath -m "$1")
here=$(dirname "$(realpath "$0")")
mkdir -p "$out"
liberty="$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_*_SS_*.lib*"
banned="$PLATFORM_DIR/banned_cells.txt"

check() {
  python3 "$here/../../../eco/check_function.py" --liberty "$liberty" "$@"
}

step() {
  local log=$1
  shift
  "$@" > "$out/$log" 2>&1 || { tail -20 "$out/$log"; echo "eco_replace: FAIL in $log"; exit 1; }
}

step damage.log env CASE_DIR="$out" $PNR_RUN "$here/damage.tcl"
grep '^damaged' "$out/damage.log"
step replace.log env CASE_DIR="$out" $PNR_RUN "$here/replace.tcl"
grep '^banned instances' "$out/replace.log"

# The damage keeps the function of the frozen netlist, and the replacement that of the damaged one.
step damage_check.log check "$BUILD_DIR/final/row_encoder.v" "$out/damaged.v"
tail -1 "$out/damage_check.log"
step replace_check.log check "$out/damaged.v" "$out/repaired.v" --banned "$banned"
grep '^banned instances' "$out/replace_check.log"
tail -1 "$out/replace_check.log"

# BAD INPUTS
# An AND3 of a decomposition made an OR3, and the damaged netlist given as the result.
first=$(grep -m1 -oE '^ *AND3x1_ASAP7_75t_[A-Z]+ eco_cell_[0-9]+ ' "$out/repaired.v")
[ -n "$first" ] || { echo "eco_replace: FAIL, no decomposed AND3 in the repaired netlist"; exit 1; }
sed "s/^$first/${first/AND3x1/OR3x1}/" "$out/repaired.v" > "$out/bad_function.v"
bad=0
for case in "bad_function $out/damaged.v $out/bad_function.v" "bad_banned $out/damaged.v $out/damaged.v"; do
  set -- $case
  if check "$2" "$3" --banned "$banned" > "$out/$1.log" 2>&1; then
    echo "eco_replace: FAIL, the check passed on $1"
    bad=1
  else
    echo "$1: the check fails as it must ($(grep -m1 FAIL "$out/$1.log"))"
  fi
done
[ $bad -eq 0 ] || exit 1
echo "eco_replace: PASS"
