#!/usr/bin/env bash
seed=0
for word in "$@"; do
    case $word in
        +seed=*) seed=${word#+seed=} ;;
    esac
done
figure=96

# seed 3 spoiled as SEEDS_CASE asks
if [ "$seed" = 3 ]; then
    case ${SEEDS_CASE:-} in
        low) figure=94 ;;
        crash) echo "test workload, seed $seed"; exit 1 ;;
        bench-fail) echo "FIGURE throughput_pct $figure"; echo "BENCH FAIL workload: 1 faults"; exit 0 ;;
        no-figure) echo "BENCH PASS"; exit 0 ;;
        two-figures) echo "FIGURE throughput_pct 99" ;;
    esac
fi

echo "test workload, seed $seed"
echo "FIGURE throughput_pct $figure"
echo "BENCH PASS"
