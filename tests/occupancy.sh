#!/bin/bash
# Occupancy of the DMA path in the workload and the read stream: tests/occupancy.sh [workload|flow|all] [PATCH]
# The design and its testbench come from the last commit (or from REV), and the monitor from the work tree. A
# patch, where given, is applied to that copy first, so that a change can be measured before it is made.
set -euo pipefail
cd "$(dirname "$0")/.."
which=${1:-all}
patch_file=${2:-}
dir=build/occupancy/$(basename "${patch_file:-head}" .diff)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
period=6.6667
rm -rf "$dir/src"
mkdir -p "$dir/src"
rev=$(git rev-parse --short "${REV:-HEAD}")
echo "sources of $rev${patch_file:+ with $(basename "$patch_file")}"
git archive "$rev" design.json rtl tb model | tar -x -C "$dir/src"
if [ -n "$patch_file" ]; then
    patch -d "$dir/src" -p1 < "$patch_file"
fi

# build the bench as sign-off does, with the monitor bound into it
mapfile -t sources < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1] + "/design.json"))
print("\n".join(sys.argv[1] + "/" + f for f in design["files"] + design["bench"]["files"]))' "$dir/src")
models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
for macro in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
             RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_2P_256x32_c2_bm_bist; do
    models+=("$kit/sg13g2_sram/verilog/$macro.v")
done
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    -j "${THREADS:-4}" --Mdir "$dir/obj" --top-module fennel_tb -o bench \
    "${models[@]}" "${sources[@]}" tests/cases/occupancy_monitor.sv > "$dir/build.log" 2>&1 \
    || { tail -20 "$dir/build.log"; exit 1; }

# Reduces a trace over the cycles [FROM, TO): mean and maximum of every column, a histogram of the main
# occupancies, and the causes counted in the *_why columns.
summarize() {
    awk -v from="$2" -v to="$3" '
    NR == 1 { for (i = 1; i <= NF; i++) { name[i] = $i; at[$i] = i }; columns = NF; next }
    $1 < from || $1 >= to { next }
    {
        cycles++
        w_beats += $at["w_valid"] - $at["w_wait"]
        r_beats += $at["r_valid"]
        for (i = 2; i <= columns; i++) {
            if (name[i] ~ /_why$/) { why[i, $i]++; continue }
            sum[i] += $i
            if (cycles == 1 || $i > top[i]) top[i] = $i
            if (name[i] ~ /^(entries|merge_used|queue0|queue1|close_store|master_lines)$/) hist[i, $i]++
        }
    }
    END {
        split("used close_ahead no_credit tag_pipeline no_merge_line tag_not_ready behind_lookups not_allocated other", slot_cause, " ")
        split("taken no_room reads_held no_operation", alloc_cause, " ")
        split("issued no_merge_line tag_not_ready pick", lookup_cause, " ")
        printf "window %d to %d, %d cycles\n", from, to, cycles
        for (i = 2; i <= columns; i++) {
            if (name[i] ~ /_why$/) continue
            if (name[i] == "latency") continue
            printf "  %-14s mean %8.3f  max %4d\n", name[i], sum[i] / cycles, top[i]
        }
        for (i = 2; i <= columns; i++) {
            if (name[i] !~ /^(entries|merge_used|queue0|queue1|close_store|master_lines)$/) continue
            line = sprintf("  histogram %s:", name[i])
            for (v = 0; v <= 128; v++)
                if ((i, v) in hist) line = line sprintf(" %d=%.1f%%", v, 100 * hist[i, v] / cycles)
            print line
        }
        for (i = 2; i <= columns; i++) {
            if (name[i] == "alloc_why") {
                printf "  %s:", name[i]
                for (c = 0; c <= 3; c++) printf " %s %d", alloc_cause[c + 1], why[i, c]
                printf "\n"
            } else if (name[i] == "lookup_why") {
                printf "  %s: none waiting %d,", name[i], why[i, -1]
                for (c = 0; c <= 3; c++) printf " %s %d", lookup_cause[c + 1], why[i, c]
                printf "\n"
            } else if (name[i] ~ /^slot[01]_why$/ && why[i, 0] > 0) {
                printf "  %s: no slot %d,", name[i], why[i, -1]
                for (c = 0; c <= 8; c++) printf " %s %d", slot_cause[c + 1], why[i, c]
                printf "\n"
            }
        }
        printf "  lines written %d, lines read %d, per kilocycle %.1f and %.1f\n", w_beats / 2, r_beats / 2, 500 * w_beats / cycles, 500 * r_beats / cycles
        rate = sum[at["alloc"]] / cycles
        printf "  entries allocated %d, %.1f per kilocycle; cycles per line by phase (mean count / rate):\n", sum[at["alloc"]], 1000 * rate
        split("entries lk_wait lk_busy retry answer_wait answer_done ar_wait filling copy_wait ready b_wait close_wait closing retire_wait", phases, " ")
        line = " "
        for (k = 1; k <= 14; k++) line = line sprintf(" %s %.1f", phases[k], sum[at[phases[k]]] / cycles / rate)
        print line
    }' "$1"
}

run() {
    local test=$1
    "$dir/obj/bench" +verilator+seed+1 +test="$test" +period_ns=$period +occupancy="$dir/$test.trace" \
        > "$dir/$test.log" 2>&1 || true
    # a run that misses its rate still gives its occupancy
    grep -q "^BENCH PASS" "$dir/$test.log" || echo "$test: the bench did not pass"
    grep -v "^SIGNOFF\|^$\|^- " "$dir/$test.log"
}

if [ "$which" = workload ] || [ "$which" = all ]; then
    run workload
    start_ns=$(awk '/^FIGURE workload_start_ns/ { print $3 }' "$dir/workload.log")
    end_ns=$(awk '/^FIGURE workload_end_ns/ { print $3 }' "$dir/workload.log")
    from=$(awk -v ns="$start_ns" -v p=$period 'BEGIN { printf "%d", ns / p + 0.5 }')
    to=$(awk -v ns="$end_ns" -v p=$period 'BEGIN { printf "%d", ns / p + 0.5 }')
    echo "workload occupancy"
    summarize "$dir/workload.trace" "$from" "$to" | tee "$dir/workload.txt"
fi

# The read stream starts where the memory's latency is set to 160 cycles, and is measured from 400 cycles later
# over 2,000 cycles.
if [ "$which" = flow ] || [ "$which" = all ]; then
    run flow
    start=$(awk 'NR > 1 && $2 == 160 { print $1; exit }' "$dir/flow.trace")
    echo "read stream occupancy"
    summarize "$dir/flow.trace" $((start + 400)) $((start + 2400)) | tee "$dir/read_stream.txt"
fi
