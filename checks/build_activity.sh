#!/bin/bash
# Builds a testbench inside the activity dump wrapper: build_activity.sh BENCH_TOP DIR [more bench files]
# The design and its testbench come from the last commit, so that edits in progress don't enter the run.
set -euo pipefail
cd "$(dirname "$0")/.."
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
bench=$1
dir=$2
shift 2
own=("$@" tests/cases/activity_dump.sv)
mkdir -p "$dir/src"
git archive HEAD design.json rtl tb model | tar -x -C "$dir/src"
# the design, then the bench's files, with the top-level testbench only where it is the bench
mapfile -t sources < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[2] + "/design.json"))
bench = [f for f in design["bench"]["files"] if not f.endswith("fennel_tb.sv") or sys.argv[1] == "fennel_tb"]
print("\n".join(sys.argv[2] + "/" + f for f in design["files"] + bench))' "$bench" "$dir/src")
sources+=("${own[@]}")
models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
for macro in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
             RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_2P_256x32_c2_bm_bist; do
    models+=("$kit/sg13g2_sram/verilog/$macro.v")
done

# rebuild only when the committed design or a bench file of the checks has changed since the last build
commit=$(git rev-parse HEAD:design.json HEAD:rtl HEAD:tb HEAD:model | sha1sum | cut -d' ' -f1)
if [ -x "$dir/obj/bench" ] && [ "$(cat "$dir/obj/commit" 2>/dev/null)" = "$commit" ] \
    && [ -z "$(find "${own[@]}" tests/cases/*.svh -newer "$dir/obj/bench" 2>/dev/null)" ]; then
    exit 0
fi
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -Wno-MODDUP -Wno-UNOPTFLAT -j "${THREADS:-2}" --trace-saif --trace-underscore --trace-max-array 4096 \
    --trace-max-width 4096 -DFUNCTIONAL -DUNIT_DELAY= -DBENCH="$bench" +incdir+tests/cases --Mdir "$dir/obj" --top-module activity_dump -o bench \
    "${models[@]}" "${sources[@]}" > "$dir/build.log" 2>&1 || { tail -20 "$dir/build.log"; exit 1; }
echo "$commit" > "$dir/obj/commit"
