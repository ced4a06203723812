#!/usr/bin/env bash
seed=0
for word in "$@"; do
    case $word in
        +seed=*) seed=${word#+seed=} ;;
    esac
done

declare -A figure=([throughput_pct]=96 [string_rows_pct]=96 [short_strings_pct]=96 [medium_strings_pct]=96
                   [long_strings_pct]=96)
names="throughput_pct string_rows_pct short_strings_pct medium_strings_pct long_strings_pct"

# seed 3 spoiled as SEEDS_CASE asks
if [ "$seed" = 3 ]; then
    case ${SEEDS_CASE:-} in
        low) figure[throughput_pct]=94 ;;
        short-low) figure[short_strings_pct]=94 ;;
        long-low) figure[long_strings_pct]=94 ;;
        crash) echo "test workload, seed $seed"; exit 1 ;;
        bench-fail) echo "FIGURE throughput_pct 96"; echo "BENCH FAIL workload: 1 faults"; exit 0 ;;
        no-figure) names=${names/throughput_pct/} ;;
        no-medium) names=${names/medium_strings_pct/} ;;
        two-figures) echo "FIGURE throughput_pct 99" ;;
        two-long) echo "FIGURE long_strings_pct 99" ;;
        unparsed) echo "FIGURE short_strings_pct 9x" ;;
        hang) sleep 30 ;;
        wrapper-timeout) exit 124 ;;
    esac
fi

echo "test workload,string_rows,short_strings,medium_strings,long_strings, seed $seed"
for name in $names; do
    echo "FIGURE $name ${figure[$name]}"
done
echo "BENCH PASS"
