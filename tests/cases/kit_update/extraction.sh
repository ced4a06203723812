#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: tests/cases/kit_update/extraction.sh UPDATED_PLATFORM WORK_DIR" >&2
    exit 2
fi
platform=$(realpath "$1")
work=$2
kit=$FLOW_HOME/platforms/asap7
mkdir -p "$work"
cd "$work"

# PROBE LAYOUT
# One straight 30 um wire on each of M1, M2, M4, M7 and M8, between two block pins, and nothing else.
layers=(M1 M2 M4 M7 M8)
{
    printf 'VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN probe ;\nUNITS DISTANCE MICRONS 1000 ;\n'
    printf 'DIEAREA ( 0 0 ) ( 40000 60000 ) ;\nPINS %d ;\n' $((2 * ${#layers[@]}))
    for index in "${!layers[@]}"; do
        layer=${layers[$index]}
        y=$((1008 + 10000 * index))
        for end in in:1000:INPUT out:31000:OUTPUT; do
            IFS=: read -r side x direction <<< "$end"
            printf '    - %s_%s + NET %s + DIRECTION %s + USE SIGNAL\n      + PORT\n' "$layer" "$side" "$layer" "$direction"
            printf '        + LAYER %s ( -9 -9 ) ( 9 9 )\n        + PLACED ( %d %d ) N ;\n' "$layer" "$x" "$y"
        done
    done
    printf 'END PINS\nNETS %d ;\n' ${#layers[@]}
    for index in "${!layers[@]}"; do
        layer=${layers[$index]}
        y=$((1008 + 10000 * index))
        printf '    - %s ( PIN %s_in ) ( PIN %s_out ) + USE SIGNAL\n' "$layer" "$layer" "$layer"
        printf '      + ROUTED %s ( 1000 %d ) ( 31000 * ) ;\n' "$layer" "$y"
    done
    printf 'END NETS\nEND DESIGN\n'
} > probe.def

cat > probe.tcl <<TCL
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_def probe.def
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file \$::env(RULES)
write_spef \$::env(SPEF)
TCL

# Total capacitance of each net, by its layer.
extract() {
    RULES=$1 SPEF=$2.spef timeout 300 openroad -no_init -no_splash -threads 1 -exit probe.tcl > "$2.log" 2>&1 \
        || { tail -5 "$2.log"; echo "extraction probe: FAIL: openroad stopped with $1"; exit 1; }
    awk '/^\*NAME_MAP/ {map = 1; next} map && /^\*[0-9]/ {name[$1] = $2} /^\*D_NET/ {print name[$2], $3}' "$2.spef"
}

extract "$kit/rcx_patterns.rules" kit > kit.caps
extract "$platform/rcx_patterns.rules" updated > updated.caps

join kit.caps updated.caps | awk '
    { ratio = $3 / $2; expected = ($1 == "M8") ? 1.0 : 1.1
      ok = (ratio > expected - 0.001 && ratio < expected + 0.001)
      printf "  %-3s kit %.6g pF, updated %.6g pF, ratio %.4f, expected %.2f %s\n", $1, $2, $3, ratio, expected, ok ? "" : "<-"
      count++; bad += !ok }
    END { if (count != 5 || bad) { print "extraction probe: FAIL: " (count != 5 ? "not every net extracted" : bad " layers off"); exit 1 }
          print "extraction probe: PASS: the extractor reads the updated rules, 1.10 times the capacitance on M1 to M7" }'
