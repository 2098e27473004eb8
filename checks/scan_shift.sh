#!/bin/bash
# Scan shift through every chain of each level's final netlist, from the layout in LAYOUT (default build/layout)
set -uo pipefail
cd "$(dirname "$0")/.."
source tools/checks_sim.sh
layout=${LAYOUT:-build/layout}
kit=${KIT_DIR:-${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
spoiled=0
[ "${1:-}" = --spoiled ] && spoiled=1
work=build/checks/scan
mkdir -p "$work"

final_def() {
    for stage in final 5_place; do
        if [ -f "$layout/$1/$stage.def" ]; then
            echo "$layout/$1/$stage.def"
            return 0
        fi
    done
    return 1
}

# netlist of a level from its DEF
netlist() {
    local level=$1 def
    def=$(final_def "$level") || { echo "scan: no final.def or 5_place.def of $level in $layout"; return 1; }
    echo "scan: $level from $def"
    local extra=()
    [ "$level" = fennel_scu ] && extra=(PARTITION_LEF="$layout/fennel_dma/fennel_dma.lef")
    env PLATFORM_DIR="$platform" KIT_DIR="$kit" DEF="$def" NETLIST="$work/$level.v" "${extra[@]}" \
        openroad -exit -no_init checks/write_netlist.tcl > "$work/$level.netlist.log" 2>&1 \
        || { echo "scan: writing the netlist of $level failed, see $work/$level.netlist.log"; return 1; }
}

# simulate LEVEL NETLISTS...: the chains are traced in the netlists as given. A spoiled run then simulates a
# copy of the first netlist with the scan inputs of two flops in two chains swapped, which must fail. Returns 0 on SCAN PASS, 1 on SCAN FAIL, 2 otherwise.
simulate() {
    local level=$1
    shift
    local dir="$work/$level" spoil=()
    [ $spoiled = 1 ] && dir="$work/${level}_spoiled" && spoil=(--spoil "$dir/spoiled.v")
    mkdir -p "$dir"
    python3 checks/scan_chains.py --top "$level" $(printf -- '--netlist %s ' "$@") --include "$dir/scan_chains.svh" \
        "${spoil[@]}" || return 2
    local netlists=("$@")
    [ $spoiled = 1 ] && netlists[0]="$dir/spoiled.v"
    {
        echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        for macro in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
                     RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_2P_256x32_c2_bm_bist; do
            echo "$kit/sg13g2_sram/verilog/$macro.v"
        done
        printf '%s\n' "${netlists[@]}"
        echo tests/cases/scan_shift_tb.sv
    } > "$dir/files.f"
    simulate_four_state "$dir/files.f" scan_shift_tb "$dir" "+incdir+$dir" > "$dir/run.log" 2>&1
    grep -v warning "$dir/run.log" | grep -E "^chain|^SCAN" | head -6
    grep -q "^SCAN PASS" "$dir/run.log" && return 0
    grep -q "^SCAN FAIL" "$dir/run.log" && return 1
    echo "scan: the simulation of $level gave no verdict, see $dir/run.log"
    return 2
}

status=0
verdict() {
    # good runs must pass, spoiled ones must fail
    local result=$1 name=$2
    if [ "$result" = 2 ]; then
        status=2
    elif [ $spoiled = 0 ] && [ "$result" != 0 ]; then
        [ $status = 0 ] && status=1
    elif [ $spoiled = 1 ] && [ "$result" = 0 ]; then
        echo "scan: the spoiled $name passes, so the check misses a swapped chain"
        [ $status = 0 ] && status=1
    elif [ $spoiled = 1 ]; then
        echo "scan: the spoiled $name fails, as it must"
    fi
}

# the partition alone with its own chains, then the top with the partition inside, every chain from its pins
if netlist fennel_dma; then
    simulate fennel_dma "$work/fennel_dma.v"
    verdict $? partition
else
    status=2
fi

if [ -f "$work/fennel_dma.v" ] && netlist fennel_scu; then
    simulate fennel_scu "$work/fennel_scu.v" "$work/fennel_dma.v"
    verdict $? top
else
    status=2
fi

[ $status = 2 ] && echo "scan: not every level could be simulated"
exit $status
