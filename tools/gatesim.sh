#!/usr/bin/env bash
set -euo pipefail

includes=()
while [ "${1:-}" = "-I" ]; do
    includes+=("+incdir+$2")
    shift 2
done
if [ $# -lt 2 ]; then
    echo "usage: tools/gatesim.sh [-I DIR]... TOP FILE..." >&2
    exit 2
fi
top=$1
shift

# Cell timing is off. Every register output carries its own small delay in the derived cell models.
exec timeout "${GATESIM_TIMEOUT:-1800}" poppy sim -nospecify --timescale 1ns/1ps \
    --threads "${GATESIM_THREADS:-2}" --seed 1 "${includes[@]}" --top "$top" "$@"
