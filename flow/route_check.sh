#!/bin/bash
# Routed level: router violations, and setup and hold slack at sign-off's corners after the routed ECO.
# route_check.sh DIR fails on any violation or negative slack, and on a log it can't read.
set -u
dir=$1
route_log=$dir/9_route.log
eco_log=$dir/10_eco.log
if [ ! -f "$route_log" ] || [ ! -f "$dir/9_route_drc.rpt" ] || [ ! -f "$eco_log" ]; then
    echo "route check: no detailed route or routed ECO in $dir"
    exit 2
fi

# The routed ECO routes again only where it repaired, so the router's last count and report are
# the ECO's where it has them. Slack always comes from the ECO's last extraction.
log=$route_log
report=$dir/9_route_drc.rpt
if grep -q 'DRT-0199' "$eco_log"; then
    log=$eco_log
    report=$dir/10_eco_drc.rpt
fi
violations=$(grep 'DRT-0199' "$log" | tail -n 1 | sed -n 's/.*Number of violations = \([0-9]*\).*/\1/p')
setup=$(sed -n 's/^worst slack max \(-*[0-9.]*\)$/\1/p' "$eco_log" | tail -n 1)
hold=$(sed -n 's/^worst slack min \(-*[0-9.]*\)$/\1/p' "$eco_log" | tail -n 1)
tns=$(sed -n 's/^tns max \(-*[0-9.]*\)$/\1/p' "$eco_log" | tail -n 1)

# The ECO writes out its best state, which need not be its last, and names it in one line.
kept=$(grep '^eco kept ' "$eco_log" | tail -n 1)
if [ -n "$kept" ]; then
    report=$dir/10_eco_kept_drc.rpt
    violations=$(echo "$kept" | sed -n 's/.*router violations \([0-9]*\),.*/\1/p')
    setup=$(echo "$kept" | sed -n 's/.* setup \(-*[0-9.]*\) ns.*/\1/p')
    tns=$(echo "$kept" | sed -n 's/.* tns \(-*[0-9.]*\) ns.*/\1/p')
    hold=$(echo "$kept" | sed -n 's/.* hold \(-*[0-9.]*\) ns.*/\1/p')
fi
if [ -z "$violations" ] || [ -z "$setup" ] || [ -z "$hold" ] || [ -z "$tns" ] || [ ! -f "$report" ]; then
    echo "route check: violations, setup, hold or tns missing from $log and $eco_log"
    exit 2
fi
reported=$(grep -c 'violation type' "$report")

echo "router violations $violations (report $reported), setup WNS $setup ns, TNS $tns ns, hold WNS $hold ns"
status=0
if [ "$violations" != 0 ] || [ "$reported" != 0 ]; then
    echo "route check: FAIL, router violations"
    status=1
fi
if awk -v s="$setup" -v h="$hold" 'BEGIN { exit !(s < 0 || h < 0) }'; then
    echo "route check: FAIL, negative slack"
    status=1
fi
[ $status = 0 ] && echo "route check: PASS"
exit $status
