#!/bin/bash
# Cell power with the cores running, the DMA side idle and both rails on, against the workload run's
set -uo pipefail
cd "$(dirname "$0")/.."
layout=${LAYOUT:-build/layout}
kit=${KIT_DIR:-${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
limit=0.15
spoiled=0
[ "${1:-}" = --spoiled ] && spoiled=1
work=build/checks/activity
mkdir -p "$work"

final_def() {
    for stage in final 5_place; do
        [ -f "$layout/$1/$stage.def" ] && echo "$layout/$1/$stage.def" && return 0
    done
    echo "idle power: no final.def or 5_place.def of $1 in $layout" >&2
    return 1
}
dma_def=$(final_def fennel_dma) || exit 2
scu_def=$(final_def fennel_scu) || exit 2
for view in fennel_dma.lef fennel_dma_typ.lib; do
    [ -f "$layout/fennel_dma/$view" ] || { echo "idle power: no $view in $layout/fennel_dma"; exit 2; }
done
echo "idle power: $dma_def and $scu_def"

# netlists and power figures belong to one layout folder, the runs' activity to none
out=$work/layout_$(echo "$layout" | tr '/' '_')
mkdir -p "$out"

# both runs, each built once into the activity dump
bash checks/build_activity.sh fennel_tb "$work/workload" || exit 2
bash checks/build_activity.sh idle_tb "$work/idle" tests/cases/idle_tb.sv || exit 2

# true where FILE exists and is newer than every other argument, so a result is reused
fresh() {
    local file=$1
    shift
    [ -f "$file" ] || return 1
    for input in "$@"; do
        [ "$file" -nt "$input" ] || return 1
    done
}

# NAME BENCH FIGURE PASSLINE PLUSARGS...: the run's window from its figures, then two dumps from zero to the
# window's ends, and the window's activity of each level
activity() {
    local name=$1 bench="$work/$2/obj/bench" figure=$3 verdict=$4
    shift 4
    mkdir -p "$work/$name"
    if fresh "$work/$name/fennel_dma.saif" "$bench" && fresh "$work/$name/fennel_scu.saif" "$bench"; then
        echo "idle power: $name activity as before"
        return 0
    fi
    "$bench" "$@" > "$work/$name/run.log" 2>&1
    if ! grep -q "^$verdict" "$work/$name/run.log"; then
        echo "idle power: the $name run did not pass, see $work/$name/run.log"
        return 1
    fi
    local from to
    from=$(sed -n "s/^FIGURE ${figure}_start_ns //p" "$work/$name/run.log")
    to=$(sed -n "s/^FIGURE ${figure}_end_ns //p" "$work/$name/run.log")
    [ -n "$from" ] && [ -n "$to" ] || { echo "idle power: the $name run gave no window"; return 1; }
    "$bench" "$@" +dump="$work/$name/start.saif" +dump_to_ns="$from" > "$work/$name/start.log" 2>&1 || return 1
    "$bench" "$@" +dump="$work/$name/end.saif" +dump_to_ns="$to" > "$work/$name/end.log" 2>&1 || return 1
    python3 checks/saif_window.py --before "$work/$name/start.saif" --after "$work/$name/end.saif" \
        --scope activity_dump/bench/dut --from-ns "$from" --to-ns "$to" --out "$work/$name/fennel_scu.saif" || return 1
    python3 checks/saif_window.py --before "$work/$name/start.saif" --after "$work/$name/end.saif" \
        --scope activity_dump/bench/dut/u_dma --from-ns "$from" --to-ns "$to" --out "$work/$name/fennel_dma.saif" \
        || return 1
    echo "idle power: $name window $from ns to $to ns"
}

# netlists of both levels, for the names of their drivers
for level in fennel_dma fennel_scu; do
    def=$([ $level = fennel_dma ] && echo "$dma_def" || echo "$scu_def")
    fresh "$out/$level.v" "$def" && continue
    extra=()
    [ $level = fennel_scu ] && extra=(PARTITION_LEF="$layout/fennel_dma/fennel_dma.lef")
    env PLATFORM_DIR="$platform" KIT_DIR="$kit" DEF="$def" NETLIST="$out/$level.v" "${extra[@]}" \
        openroad -exit -no_init checks/write_netlist.tcl > "$out/$level.netlist.log" 2>&1 \
        || { echo "idle power: writing the netlist of $level failed"; exit 2; }
done

# RUN LEVEL: cell power in watts of one level on one run's activity
power() {
    local name=$1 level=$2 def clocks=(--clock clk_sys) extra=()
    def=$([ $level = fennel_dma ] && echo "$dma_def" || echo "$scu_def")
    [ $level = fennel_scu ] && clocks+=(--clock hclk) && extra=(PARTITION_LEF="$layout/fennel_dma/fennel_dma.lef" \
        PARTITION_LIB="$layout/fennel_dma/fennel_dma_typ.lib")
    if fresh "$out/$name.$level.power.log" "$work/$name/$level.saif" "$def" checks/power.tcl checks/activity_map.py; then
        grep "only .* match the run" "$out/$name.$level.map.log" >&2
        awk '$1 == "Total" && NF >= 5 { print $5; exit }' "$out/$name.$level.power.log"
        return 0
    fi
    python3 checks/activity_map.py "${clocks[@]}" --rtl "$work/workload/src/rtl/"*.sv --saif "$work/$name/$level.saif" \
        --netlist "$out/$level.v" --out "$out/$name.$level.tcl" > "$out/$name.$level.map.log"
    case $? in
        0) ;;
        3) cat "$out/$name.$level.map.log" >&2 ;;
        *) return 1 ;;
    esac
    [ "$(basename "$def")" = final.def ] \
        && extra+=(EXTRACTION_RULES="$kit/../libs.tech/librelane/openrcx/ihp-sg13g2.nom.magic.rules")
    env PLATFORM_DIR="$platform" KIT_DIR="$kit" DEF="$def" SDC="flow/sdc/$level.sdc" SDC_MODE=func \
        ACTIVITY="$out/$name.$level.tcl" "${extra[@]}" openroad -exit -no_init -threads 2 checks/power.tcl \
        > "$out/$name.$level.power.log" 2>&1 || return 1
    awk '$1 == "Total" && NF >= 5 { print $5; exit }' "$out/$name.$level.power.log"
}

# The limit is the requirements' 15% of the workload's cell power. The spoiled run holds the partition's
# clock gate open in the idle run, which must exceed it.
idle=idle
activity workload workload workload "BENCH PASS" +test=workload || exit 2
if [ $spoiled = 1 ]; then
    idle=idle_open
    activity $idle idle idle "IDLE PASS" +open_partition_clock || exit 2
else
    activity $idle idle idle "IDLE PASS" || exit 2
fi

declare -A watts
for name in workload $idle; do
    for level in fennel_dma fennel_scu; do
        watts[$name,$level]=$(power $name $level) || { echo "idle power: no power of $level on the $name run"; exit 2; }
        [ -n "${watts[$name,$level]}" ] || { echo "idle power: no total in $out/$name.$level.power.log"; exit 2; }
    done
done

# A figure from a layout whose registers the run no longer matches is printed but not judged.
stale=$(cat "$out/workload."*.map.log "$out/$idle."*.map.log | grep -c "only .* match the run")

python3 - "$limit" "$spoiled" "$stale" "${watts[workload,fennel_dma]}" "${watts[workload,fennel_scu]}" \
    "${watts[$idle,fennel_dma]}" "${watts[$idle,fennel_scu]}" <<'PY'
import sys
limit, spoiled, stale = float(sys.argv[1]), sys.argv[2] == '1', int(sys.argv[3])
work_dma, work_scu, idle_dma, idle_scu = (float(value) * 1e3 for value in sys.argv[4:8])
work, idle = work_dma + work_scu, idle_dma + idle_scu
ratio = idle / work
print(f'{"run":<10}{"partition mW":>14}{"top mW":>10}{"total mW":>10}')
print(f'{"workload":<10}{work_dma:>14.1f}{work_scu:>10.1f}{work:>10.1f}')
print(f'{"idle":<10}{idle_dma:>14.1f}{idle_scu:>10.1f}{idle:>10.1f}{"  (partition clock held open)" if spoiled else ""}')
print(f'idle power: {ratio:.1%} of the workload\'s, limit {limit:.0%}')
if stale:
    print('idle power: not judged, because the layout is older than the RTL of the runs')
    sys.exit(2)
if spoiled:
    print('idle power: the run with the partition clock held open ' +
          ('exceeds the limit, as it must' if ratio > limit else 'stays within the limit, so the check misses it'))
    sys.exit(0 if ratio > limit else 1)
sys.exit(0 if ratio <= limit else 1)
PY
