#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: tools/bench_sim.sh TOP FILE... [+PLUSARG]..." >&2
    exit 2
fi
top=$1
shift

# BENCH_DEFINES holds NAME=VALUE words for the bench's macros.
defines=()
for define in ${BENCH_DEFINES:-}; do
    defines+=("+define+$define")
done

# One thread a run, since several runs go side by side.
exec timeout "${BENCH_TIMEOUT:-600}" poppy sim --timescale 1ns/1ps --threads 1 --build-threads 1 --seed 1 \
    "${defines[@]}" --top "$top" "$@"
