#!/usr/bin/env bash
set -euo pipefail

netlist=$1
hints=${3:-}
lib_dir=$PLATFORM_DIR/lib/NLDM
project=$(pwd)

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$2"
work=$(realpath "$2")
rm -rf "$work"/in "$work"/job.yaml "$work"/passed
mkdir -p "$work"/in

# LIBRARIES
libs=()
for vt in LVT SLVT RVT; do
    libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
           "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128; do
    libs+=("$lib_dir/$macro.lib")
done

# REFERENCE
# scan_out is tied low in the RTL and driven by the chains in the layout, so neither side keeps it.
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
parameters=()
if [ -n "${LANES:-}" ]; then
    parameters+=(-G "LANES=$LANES")
fi
gatesyn ref --top "$DESIGN_TOP" "${lib_flags[@]}" "${parameters[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/reference.v" $RTL_FILES

python3 "$project/scripts/netlist_without_port.py" "$netlist" "$work/in/netlist.v" \
    --top "$DESIGN_TOP" --port scan_out

# An x in the reference may only take any value where the findings show one.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
    golden_x=dont_care
    echo "reference holds x or open cases, so golden_x is dont_care:"
    grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"
fi

hint_line=""
if [ -n "$hints" ]; then
    cp -r "$hints" "$work/in/stages"
    hint_line="hints: ['in/stages']"
fi

# JOB
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
$hint_line
threads: ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_BUDGET_S:-1200}
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Exit 2 is no answer and counts as a failure like any code but 0.
cd "$work"
eqcheck --config job.yaml
touch passed
