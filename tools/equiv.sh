#!/bin/bash
# Equivalence of one level's netlist with its RTL, by eqcheck against gatesyn's reference.
# Usage: tools/equiv.sh TOP NETLIST STAGES OUT "FILES" "BLACKBOXES" "CLOCKS"
set -euo pipefail

top=$1
netlist=$2
stages=$3
out=$4
files=$5
blackboxes=$6
clocks=$7

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
    "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)

# eqcheck refuses paths through links and inputs in its own folder, so the inputs are copied one
# folder below the real output folder.
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/in"
mkdir -p "$out/in"
cp "$netlist" "$out/in/netlist.v"
cp -r "$stages" "$out/in/stages"

boxes=()
for module in $blackboxes; do
    boxes+=(--blackbox "$module")
done
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
# shellcheck disable=SC2086
gatesyn ref --top "$top" "${lib_flags[@]}" "${boxes[@]}" --findings "$out/in/findings.txt" \
    -o "$out/in/reference.v" $files

# An x or an undriven net of the RTL may then take any value in the netlist.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$out/in/findings.txt"; then
    golden_x=dont_care
    echo "note: the reference holds x or undriven values, so golden_x is dont_care"
fi

# Several clocks turn the pulse guard off, so glitches and crossings are left to sign-off.
control=on
if [ "$(wc -w <<<"$clocks")" -gt 1 ]; then
    control=off
fi
quoted() {
    local list=() word
    for word in "$@"; do
        list+=("'$word'")
    done
    local IFS=,
    echo "[${list[*]}]"
}

# shellcheck disable=SC2086
cat >"$out/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quoted "${libs[@]}")
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $(quoted $clocks)
control_rule: $control
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
EOF

cd "$out"
eqcheck --config job.yaml
