#!/bin/bash
# Standby entry and exit of fennel_scu in the four-state simulator, with the switched domain unknown while off
set -uo pipefail
cd "$(dirname "$0")/.."
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
work=build/checks/powerdown
spoiled=0
if [ "${1:-}" = --spoiled ]; then
    spoiled=1
    work=build/checks/powerdown_spoiled
fi
mkdir -p "$work"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 2
bench=$(python3 -c 'import json; b = json.load(open("design.json"))["bench"]["files"]; print(" ".join(f for f in b if not f.endswith("fennel_tb.sv")))') || exit 2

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

{
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    for macro in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
                 RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_2P_256x32_c2_bm_bist; do
        echo "$kit/sg13g2_sram/verilog/$macro.v"
    done
    for file in $files $bench; do echo "$file"; done
    echo tests/cases/powerdown_tb.sv
} > "$work/files.f"

source tools/checks_sim.sh
simulate_four_state "$work/files.f" powerdown_tb "$work" "+incdir+$work" +incdir+tests/cases > "$work/run.log" 2>&1
grep -E "^powerdown:|MISMATCH|POWERDOWN|rror" "$work/run.log" | head -30

if grep -q "^POWERDOWN PASS" "$work/run.log"; then
    verdict=pass
elif grep -q "^POWERDOWN FAIL" "$work/run.log"; then
    verdict=fail
else
    echo "powerdown: the simulation gave no verdict, see $work/run.log"
    exit 2
fi
if [ $spoiled = 1 ]; then
    if [ $verdict = fail ] && grep -Eq "^powerdown: [1-9][0-9]* of [0-9]+ clamped cycles" "$work/run.log"; then
        echo "powerdown: the spoiled copy fails while clamped, as it must"
        exit 0
    fi
    echo "powerdown: the spoiled copy shows nothing unknown while clamped, so the check misses an open clamp"
    exit 1
fi
[ $verdict = pass ]
