#!/bin/bash
# Standby entry and exit of fennel_scu in the four-state simulator, with the switched domain unknown while off,
# on the RTL or (--netlist) on both levels' final netlists from LAYOUT (default build/layout, or a hand-off folder)
set -uo pipefail
cd "$(dirname "$0")/.."
kit=${KIT_DIR:-${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
layout=${LAYOUT:-build/layout}
spoiled=0
netlist=0
for option in "$@"; do
    case $option in
        --spoiled) spoiled=1 ;;
        --netlist) netlist=1 ;;
        *) echo "powerdown: unknown option $option (--netlist, --spoiled)"; exit 2 ;;
    esac
done
work=build/checks/powerdown
[ $netlist = 1 ] && work=${work}_netlist
[ $spoiled = 1 ] && work=${work}_spoiled
mkdir -p "$work"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 2
bench=$(python3 -c 'import json; b = json.load(open("design.json"))["bench"]["files"]; print(" ".join(f for f in b if not f.endswith("fennel_tb.sv")))') || exit 2

# netlist of a level: the flow's final.v or the hand-off's netlist, else the final.def written out
level_netlist() {
    local level=$1 file
    for file in "$layout/$level/final.v" "$layout/$level/$level.v"; do
        if [ -f "$file" ]; then
            echo "$file"
            return 0
        fi
    done
    [ -f "$layout/$level/final.def" ] || { echo "powerdown: no final.v or final.def of $level in $layout" >&2; return 1; }
    local extra=()
    [ "$level" = fennel_scu ] && extra=(PARTITION_LEF="$layout/fennel_dma/fennel_dma.lef")
    env PLATFORM_DIR="$platform" KIT_DIR="$kit" DEF="$layout/$level/final.def" NETLIST="$work/$level.v" "${extra[@]}" \
        openroad -exit -no_init checks/write_netlist.tcl > "$work/$level.netlist.log" 2>&1 \
        || { echo "powerdown: writing the netlist of $level failed, see $work/$level.netlist.log" >&2; return 1; }
    echo "$work/$level.v"
}

if [ $netlist = 1 ]; then
    top=$(level_netlist fennel_scu) || exit 2
    partition=$(level_netlist fennel_dma) || exit 2
    echo "powerdown: netlists $top and $partition"

    # The spoiled copy's idle clamp never closes and port 2's clamps never close, so the partition's unknowns
    # reach an always-on register, the block's outputs and the clamp outputs.
    spoil=()
    [ $spoiled = 1 ] && spoil=(--spoil)
    python3 checks/state_registers.py --kit "$kit" --out "$work/power_state.svh" --netlist "$top" \
        --netlist "$partition" --patched "$work/netlists.v" "${spoil[@]}" || exit 2
    design=("$work/netlists.v" rtl/fennel_pkg.sv)
else
    # The spoiled copy's dma_idle clamp never closes, so the partition's idle flag reaches the power controller
    # and the registers unknown. Its run must find that while clamped.
    if [ $spoiled = 1 ]; then
        rm -rf "$work/rtl"
        mkdir -p "$work/rtl"
        cp rtl/*.sv "$work/rtl/"
        python3 - "$work/rtl/fennel_scu.sv" <<'PY' || exit 2
import re, sys
path = sys.argv[1]
text = open(path).read()
spoiled, count = re.subn(r'(u_clamp_idle \(.*?\.force_high\s+\()clamp_force\)', r"\g<1>1'b0)", text, count=1,
                         flags=re.S)
if count != 1:
    sys.exit('powerdown: the idle clamp was not found in fennel_scu.sv')
open(path, 'w').write(spoiled)
PY
        files=$(echo "$files" | sed "s|rtl/|$work/rtl/|g")
    fi
    python3 checks/state_registers.py --kit "$kit" --out "$work/power_state.svh" $files || exit 2
    read -ra design <<< "$files"
fi

{
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    for macro in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
                 RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_2P_256x32_c2_bm_bist; do
        echo "$kit/sg13g2_sram/verilog/$macro.v"
    done
    for file in "${design[@]}" $bench; do echo "$file"; done
    echo tests/cases/powerdown_tb.sv
} > "$work/files.f"

source tools/checks_sim.sh
simulate_four_state "$work/files.f" powerdown_tb "$work" "+incdir+$work" +incdir+tests/cases > "$work/run.log" 2>&1
grep -E "MISMATCH|rror" "$work/run.log" | head -8
grep -E "^powerdown:|^POWERDOWN" "$work/run.log" | cut -c1-400

if grep -q "^POWERDOWN PASS" "$work/run.log"; then
    verdict=pass
elif grep -q "^POWERDOWN FAIL" "$work/run.log"; then
    verdict=fail
else
    echo "powerdown: the simulation gave no verdict, see $work/run.log"
    exit 2
fi
if [ $spoiled = 1 ]; then
    # every kind of check must see the open clamp
    caught=0
    grep -Eq "^powerdown: [0-9]+ of [0-9]+ clamped cycles .*registers [1-9][0-9]*, block outputs [1-9][0-9]*, clamp outputs [1-9][0-9]*" \
        "$work/run.log" && caught=1
    if [ $verdict = fail ] && [ $caught = 1 ]; then
        echo "powerdown: the spoiled copy fails while clamped, as it must"
        exit 0
    fi
    echo "powerdown: the spoiled copy was not caught while clamped, so the check misses an open clamp"
    exit 1
fi
[ $verdict = pass ]
