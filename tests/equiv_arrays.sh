#!/bin/bash
# Equivalence of the current RTL with an earlier revision's, module by module, in Yosys
# Usage: tests/equiv_arrays.sh REVISION [MODULE...]
set -uo pipefail
cd "$(dirname "$0")/.."
if [ $# -lt 1 ]; then
    echo "usage: tests/equiv_arrays.sh REVISION [MODULE...]" >&2
    exit 2
fi
revision=$1
shift
modules=("$@")
if [ ${#modules[@]} -eq 0 ]; then
    modules=(scu_event scu_snoop scu_tag dma_merge dma_order dma_master)
fi
work=build/equiv_arrays
jobs=${JOBS:-4}

# earlier RTL
rm -rf "$work/old"
mkdir -p "$work/old"
git archive "$revision" rtl | tar -x -C "$work/old" || exit 2

# The wrappers' kit cells and macros are black boxes. equiv_make merges a box of the same name on both sides and
# proves the nets at its pins instead. equiv_induct can't model a box, so whatever equiv_simple leaves unproven
# ends in an error, which fails like an unproven point.
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
libs="read_liberty -lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for sram in RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
    libs="$libs; read_liberty -lib $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib"
done
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 2

# Each module keeps its default parameters, which are the values that fennel_scu and fennel_dma give it. Arrays
# are read as plain registers, since the memory passes had not finished the ordering table after ten minutes.
prove() {
    local module=$1 side
    for side in gold gate; do
        local root=.
        [ $side = gold ] && root=$work/old
        cat <<EOF
$libs
read_slang --ignore-assertions --allow-use-before-declare --no-implicit-memories --top $module $(for file in $files; do printf '%s ' "$root/$file"; done)
proc
memory
async2sync
opt_clean
rename $module $side
design -stash $side
EOF
    done > "$work/$module.ys"
    cat >> "$work/$module.ys" <<EOF
$libs
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct
equiv_status -assert
EOF
    local start=$SECONDS
    if TMPDIR=/tmp yosys -q -l "$work/$module.log" -s "$work/$module.ys" >/dev/null 2>&1; then
        echo "$module: PASS ($(grep -m1 -o 'Of those cells .*' "$work/$module.log"), $((SECONDS - start)) s)"
        return 0
    fi
    echo "$module: FAIL ($(grep -E 'Found [0-9]+ unproven|ERROR' "$work/$module.log" | tail -2 | paste -sd ' '), $((SECONDS - start)) s)"
    return 1
}

failed=0
running=0
for module in "${modules[@]}"; do
    if [ $running -ge "$jobs" ]; then
        wait -n || failed=1
        running=$((running - 1))
    fi
    prove "$module" &
    running=$((running + 1))
done
while [ $running -gt 0 ]; do
    wait -n || failed=1
    running=$((running - 1))
done

if [ $failed = 0 ]; then
    echo "EQUIV PASS"
else
    echo "EQUIV FAIL"
fi
exit $failed
