#!/bin/bash
# Insertion delay and skew of clk_sys at both routed levels, and clock-pin slew where the constraints limit it
set -uo pipefail
cd "$(dirname "$0")/.."
layout=${LAYOUT:-build/layout}
kit=${KIT_DIR:-${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
work=build/checks/clock
spoiled=0
[ "${1:-}" = --spoiled ] && spoiled=1
mkdir -p "$work"

# the clock-path slew limit of the constraints, if they set one
limit=$(sed -n 's/.*set_max_transition[[:space:]]\+\(-clock_path[[:space:]]\+\)\?\([0-9.]\+\).*-clock_path.*/\2/p; s/.*set_max_transition[[:space:]]\+-clock_path[[:space:]]\+\([0-9.]\+\).*/\1/p' flow/sdc/*.sdc | head -1)
if [ -z "$limit" ]; then
    echo "clock: the constraints set no clock-path slew limit (set_max_transition -clock_path), so only insertion delay and skew are checked"
fi

# The clock tree exists only from routing on, so a placed DEF can't stand in.
missing=0
for level in fennel_dma fennel_scu; do
    if [ ! -f "$layout/$level/final.def" ]; then
        echo "FAIL clock $level: no routed layout ($layout/$level/final.def), so there is no clock tree to measure"
        missing=1
    fi
done
[ $missing = 1 ] && exit 2

# LEVEL CORNER MODE: the CLOCK lines of one session
measure() {
    local level=$1 corner=$2 mode=$3 extra=()
    # The partition's insertion is read without the constraints' driving cell on its clock port, as
    # its timing views are: at the top the pin's arrival already counts the top's own driver. Slews
    # keep the driver.
    [ $level = fennel_dma ] && [ $mode = func ] && extra=(SDC_VIEW=1)
    [ $level = fennel_scu ] && extra=(PARTITION_DIR="$layout/fennel_dma")
    [ -n "$limit" ] && extra+=(SLEW_LIMIT="$limit")
    env PLATFORM_DIR="$platform" KIT_DIR="$kit" CORNER=$corner DEF="$layout/$level/final.def" \
        SDC="flow/sdc/$level.sdc" SDC_MODE=$mode SPEF="$work/$level.$corner.$mode.spef" "${extra[@]}" \
        openroad -exit -no_init -threads 2 checks/clock_tree.tcl \
        > "$work/$level.$corner.$mode.log" 2>&1 || { echo "clock: the $level session at $corner, $mode failed" >&2; return 1; }
    grep '^CLOCK' "$work/$level.$corner.$mode.log" | sed "s/^CLOCK /CLOCK level=$level /"
}

# the figures of an earlier session on the same layouts and scripts are reused
results=$work/results.txt
if [ -f "$results" ] && [ "$(cat "$work/layout" 2>/dev/null)" = "$layout" ] \
    && [ -z "$(find "$layout/fennel_dma/final.def" "$layout/fennel_scu/final.def" checks/clock_tree.tcl checks/clock_check.sh flow/sdc \
        -newer "$results" 2>/dev/null)" ]; then
    echo "clock: figures of $layout as measured before"
else
    rm -f "$work/layout"
    : > "$results"
    for corner in slow fast; do
        for level in fennel_dma fennel_scu; do
            measure $level $corner func >> "$results" || exit 2
        done
    done
    if [ -n "$limit" ]; then
        for corner in slow fast; do
            measure fennel_dma $corner shift >> "$results" || exit 2
            for mode in dma_off shift; do
                measure fennel_scu $corner $mode >> "$results" || exit 2
            done
        done
    fi
    echo "$layout" > "$work/layout"
fi

python3 - "$results" "${limit:-}" "$spoiled" <<'PY'
import sys
# the budget of skew between the levels (Fennel-SCU budgets, section Boundary between the levels)
BETWEEN = 0.3
rows = [dict(item.split('=', 1) for item in line.split()[1:]) for line in open(sys.argv[1])]
limit, spoiled = sys.argv[2], sys.argv[3] == '1'
failed = 0
for corner in ('slow', 'fast'):
    own = {row['level']: row for row in rows if row['corner'] == corner and 'pins' in row}
    pin = next((float(row['partition_pin']) for row in rows if row['corner'] == corner and 'partition_pin' in row), None)
    if set(own) != {'fennel_dma', 'fennel_scu'} or pin is None:
        print(f'FAIL clock {corner}: a level gave no figures')
        failed += 1
        continue
    for level, row in sorted(own.items()):
        early, late, mean = (float(row[k]) for k in ('earliest', 'latest', 'mean'))
        print(f'clock {corner} {level}: {row["pins"]} clock pins, insertion {early:.3f} to {late:.3f} ns '
              f'(mean {mean:.3f}), skew {late - early:.3f} ns')
    top, partition = own['fennel_scu'], own['fennel_dma']
    # the spoiled run puts the partition's registers 1 ns late, which must fail
    delay = 1.0 if spoiled else 0.0
    inside = pin + float(partition['mean']) + delay
    mismatch = abs(inside - float(top['mean']))
    ok = mismatch <= BETWEEN
    print(f'{"PASS" if ok else "FAIL"} clock {corner} between the levels: partition registers at {inside:.3f} ns '
          f'(pin {pin:.3f} + mean {float(partition["mean"]):.3f}{" + 1.000 planted" if spoiled else ""}), top '
          f'registers at {float(top["mean"]):.3f} ns, {mismatch:.3f} ns apart, budget {BETWEEN} ns')
    failed += 0 if ok else 1
for row in rows:
    if 'slew_worst' in row:
        ok = float(row['slew_worst']) <= float(limit)
        print(f'{"PASS" if ok else "FAIL"} clock slew {row["level"]} {row["corner"]} {row["mode"]}: worst '
              f'{float(row["slew_worst"]):.3f} ns at {row["slew_pin"]}, {row["slew_over"]} pins over {limit} ns')
        failed += 0 if ok else 1
if spoiled:
    print('clock: the planted late partition clock ' + ('fails, as it must' if failed else 'passes, so the check misses it'))
    sys.exit(0 if failed else 1)
sys.exit(1 if failed else 0)
PY
