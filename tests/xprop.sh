#!/bin/bash
# Four-state reset run of fennel_scu in the simulator: no control output may be unknown once the reset
# synchronizers have released. "tests/xprop.sh bad" runs it on a copy of the RTL in build/xprop whose reset
# synchronizers never assert their output, so no flop behind them is reset; that run must fail.
set -euo pipefail
cd "$(dirname "$0")/.."
work=build/xprop
mkdir -p "$work"
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

if [ "${1:-}" = bad ]; then
    rm -rf "$work/rtl"
    mkdir -p "$work/rtl"
    cp rtl/*.sv "$work/rtl/"
    sed -i 's/assign rst_out_n = stage_2 | test_mode;/assign rst_out_n = 1'"'"'b1;/' "$work/rtl/reset_sync.sv"
    grep -q "assign rst_out_n = 1'b1;" "$work/rtl/reset_sync.sv"
    files=$(echo "$files" | sed "s|rtl/|$work/rtl/|g")
fi

{
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    for macro in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
                 RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_2P_256x32_c2_bm_bist; do
        echo "$kit/sg13g2_sram/verilog/$macro.v"
    done
    for file in $files; do echo "$file"; done
    echo tests/cases/xprop_tb.sv
} > "$work/files.f"

# the simulator command stands in the tools' hooks
source tools/checks_sim.sh
SIM_THREADS=${SIM_THREADS:-3} simulate_four_state "$work/files.f" xprop_tb "$work" | tee "$work/run.log"
grep -q "^XPROP PASS" "$work/run.log"
