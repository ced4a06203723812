#!/usr/bin/env bash
set -euo pipefail

# Proves that mutant 93 (the load of open_format under the inverted condition) changes no output of
# the dispatch unit and its four lanes, and that the same miter does see a control mutant (the load
# of open_packet_end under the inverted condition). Run from the project's root.
if [ $# -ne 1 ]; then
    echo "usage: tests/cases/mutant93/prove.sh WORK_DIR" >&2
    exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(pwd)/rtl
work=$1
mkdir -p "$work"
export TMPDIR=/tmp
python=${PYTHON:-python3}

# DESIGNS
sed 's/^module scope\b/module scope_real/' "$here/scope.sv" > "$work/scope_real.sv"
for variant in m93:open_format ctl:open_packet_end; do
    name=${variant%%:*}
    "$python" "$here/mutate.py" "$rtl/dispatch.sv" "$work/dispatch_$name.sv" "$name" "${variant#*:}"
    sed -e "s/^module scope\b/module scope_$name/" -e "s/^  dispatch #/  dispatch_$name #/" \
        "$here/scope.sv" > "$work/scope_$name.sv"
done

cd "$work"
for name in real m93 ctl; do
    mutant=""
    [ "$name" = real ] || mutant=dispatch_$name.sv
    cat > "read_$name.ys" <<YOSYS
read_verilog -sv -lib $here/icg_box.v
read_slang --top scope_$name --single-unit --ignore-timing --ignore-assertions -I$rtl $rtl/row_encoder_pkg.sv $rtl/clock_gate.sv $rtl/dispatch.sv $mutant $rtl/format_lane.sv scope_$name.sv
proc
flatten
chformal -remove
delete t:\$print t:\$scopeinfo
opt_clean
write_json scope_$name.json
YOSYS
    yosys -q -l "read_$name.log" "read_$name.ys" 2> "read_$name.warnings"
    "$python" "$here/ungate.py" "scope_$name.json" "scope_${name}_ungated.json"
done

# MITERS
# zero: every flop of both copies starts at 0. shared: both copies start from one arbitrary state.
miter() {
    local gate=$1 out=$2 init=$3
    cat > "$out.ys" <<YOSYS
read_json scope_real_ungated.json
read_json scope_${gate}_ungated.json
miter -equiv -flatten -make_assert scope_real scope_$gate miter
hierarchy -top miter
opt_clean
setundef -undriven -zero
opt -fast
techmap
opt -fast
dffunmap
techmap
opt_clean
aigmap
opt_clean
setundef -zero
$init
YOSYS
    yosys -q -l "$out.log" "$out.ys" 2> "$out.warnings"
}
miter m93 m93_zero "setundef -zero -init
write_aiger -map m93_zero.aig.map m93_zero.aig"
miter ctl ctl_zero "setundef -zero -init
write_aiger -map ctl_zero.aig.map ctl_zero.aig"
miter m93 m93_free "write_aiger -zinit -map m93_free.aig.map m93_free.aig"
"$python" "$here/share_init.py" m93_free.aig m93_free.aig.map m93_shared.aig

# PROOFS
prove='orpos; strash; scleanup; &get; &scl; &lcorr; &scorr; &put; pdr -T 1800'
verdict() {
    yosys-abc -c "read_aiger $1.aig; $prove" > "$1.log" 2>&1 || true
    if grep -q "Property proved" "$1.log"; then
        echo proved
    elif grep -q "asserted" "$1.log"; then
        echo asserted
    else
        echo undecided
    fi
}
status=0
for case in m93_zero:proved m93_shared:proved ctl_zero:asserted; do
    name=${case%%:*}
    expected=${case#*:}
    found=$(verdict "$name")
    echo "$name: $found, expected $expected"
    [ "$found" = "$expected" ] || status=1
done
exit $status
