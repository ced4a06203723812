#!/usr/bin/env bash
seed=0
test=""
watchdog=""
for word in "$@"; do
    case $word in
        +seed=*) seed=${word#+seed=} ;;
        +test=*) test=${word#+test=} ;;
        +watchdog_us=*) watchdog=${word#+watchdog_us=} ;;
    esac
done
if [ "$test" != string_shapes ] || [ -z "$watchdog" ]; then
    echo "stand-in: called without +test=string_shapes and +watchdog_us"
    exit 2
fi

declare -A figure=([mixed_64]=67 [one_64]=84 [one_4096]=71 [eight_256]=42 [four_1024]=78 [nine_64]=22)
names="mixed_64 one_64 one_4096 eight_256 four_1024 nine_64"

# seed 3 spoiled as RATES_CASE asks
if [ "$seed" = 3 ]; then
    case ${RATES_CASE:-} in
        crash) echo "test string_shapes, seed $seed"; exit 1 ;;
        watchdog)
            echo "FIGURE shape_mixed_64 67"
            echo "ERROR string_shapes cycle 42463 (40000.000 ns): watchdog: the run passed $watchdog us"
            echo "BENCH FAIL string_shapes"
            exit 0 ;;
        no-figure) names=${names/nine_64/} ;;
        two-figures) echo "FIGURE shape_one_4096 70" ;;
        unparsed) echo "FIGURE shape_eight_256 4x" ;;
        hang) sleep 30 ;;
        wrapper-timeout) exit 124 ;;
    esac
fi

echo "test string_shapes, seed $seed, core_clk 0.941 ns"
for name in $names; do
    echo "FIGURE shape_$name ${figure[$name]}"
done
echo "BENCH PASS"
