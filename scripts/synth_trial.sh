#!/usr/bin/env bash
# Trial synthesis of one unit alone, to compare mappings before a flow change.
#   scripts/synth_trial.sh MODULE VARIANT OUT_DIR [PARAMS]
# VARIANT is 'stock' (Yosys's synth with its own generic ABC pass, the flow's setting up to the
# eleventh pass), 'noabc' (synth -noabc) or 'flow' (synth with SYNTH_OPERATIONS_ARGS of
# flow/config.mk). All then map with the flow's ABC area script against the slow corner, with the
# dont-use cells and the clock period of flow/config.mk. PARAMS are slang overrides such as
# 'W=14'. The unit is timed alone at that period with ideal clocks and no wires; the report gives
# cell area, WNS and TNS.
set -euo pipefail
cd "$(dirname "$0")/.."

module=${1:?module}
variant=${2:?variant: stock or noabc}
out=$(mkdir -p "${3:?out dir}" && cd "$3" && pwd)
params=${4:-}


flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib=$flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
script=$flow_home/scripts/abc_area.script
for f in "$lib" "$script"; do
    [ -f "$f" ] || { echo "missing: $f"; exit 1; }
done

config_value() {
    local value
    value=$(sed -nE "s/^export $1 *= *//p" flow/config.mk)
    [ -n "$value" ] || { echo "flow/config.mk sets no $1" >&2; exit 1; }
    echo "$value"
}
period_ps=$(config_value ABC_CLOCK_PERIOD_IN_PS)
case $variant in
    stock) synth_args="" ;;
    noabc) synth_args="-noabc" ;;
    flow) synth_args=$(config_value SYNTH_OPERATIONS_ARGS) ;;
    *) echo "unknown variant: $variant"; exit 1 ;;
esac
dont_use_cells=$(config_value DONT_USE_CELLS)
dont_use=""
for cell in $dont_use_cells; do
    dont_use+=" -dont_use $cell"
done

files=$(python3 -c 'import json, sys; print(" ".join(json.load(open("design.json"))["files"]))')
overrides=""
for p in $params; do
    overrides+=" -G $p"
done

cat > "$out/$variant.ys" <<EOF
read_slang $files --top $module$overrides
synth -flatten $synth_args -top $module
dfflibmap -liberty $lib$dont_use
opt
abc -script $script -liberty $lib$dont_use -D $period_ps
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
tee -o $out/$variant.stat stat -liberty $lib
write_verilog -noattr $out/$variant.v
EOF
TMPDIR=/tmp yosys -q -l "$out/$variant.log" "$out/$variant.ys"

cat > "$out/$variant.tcl" <<EOF
read_liberty $lib
read_verilog $out/$variant.v
link_design $module
create_clock -period [expr {$period_ps / 1000.0}] [get_ports clk]
report_tns -digits 3
report_wns -digits 3
EOF
sta -no_splash -exit "$out/$variant.tcl" > "$out/$variant.sta" 2>&1

area=$(sed -nE "s/.*Chip area for module .*: ([0-9.]+)/\1/p" "$out/$variant.stat")
tns=$(sed -nE 's/^tns max (-?[0-9.]+)/\1/p' "$out/$variant.sta")
wns=$(sed -nE 's/^wns max (-?[0-9.]+)/\1/p' "$out/$variant.sta")
if [ -z "$area" ] || [ -z "$tns" ] || [ -z "$wns" ]; then
    echo "$module $variant: no area or slack in the reports ($out)"
    exit 1
fi
echo "$module $variant: area $area um2, WNS $wns ns, TNS $tns ns"
