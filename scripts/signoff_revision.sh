#!/bin/bash
# Sign-off of one ECO 1 revision: release 1.0's database, the ECO stage, hand-off views, own checks and the
# sign-off command, one line a step.
# Usage: scripts/signoff_revision.sh VARIANT THREADS [sign-off options]
cd "$(dirname "$0")/.."
variant=$1
threads=$2
shift 2
logs=build/release/$variant
rm -rf $logs
mkdir -p $logs
status=0

step() {
    local name=$1
    shift
    local start=$(date +%s)
    if "$@" > $logs/$name.log 2>&1; then
        echo "PASS $variant $name ($(( $(date +%s) - start )) s)"
    else
        echo "FAIL $variant $name ($(( $(date +%s) - start )) s): last lines of $logs/$name.log"
        tail -15 $logs/$name.log | sed 's/^/    /'
        status=1
    fi
}

# Release 1.0's layout flow runs at four threads, as recorded, and so does the ECO stage
step flow make ECO=1 VARIANT=$variant THREADS=4 finish
step views make ECO=1 VARIANT=$variant THREADS=$threads views
step flow-results python3 scripts/check_flow.py --variant $variant --build build/eco \
    --route-log build/eco/$variant/eco/eco.log
step clocks make ECO=1 VARIANT=$variant clocks
step vt make ECO=1 VARIANT=$variant vt
step floorplan make ECO=1 VARIANT=$variant check
step scan make ECO=1 VARIANT=$variant THREADS=$threads scan-check
step equiv make ECO=1 VARIANT=$variant THREADS=$threads equiv
step reset-x make ECO=1 VARIANT=$variant THREADS=$threads xcheck
step status-wrap make ECO=1 VARIANT=$variant THREADS=$threads status-wrap
step config make ECO=1 VARIANT=$variant eco-config
step signoff signoff run build/eco/signoff/lze_eco_$variant.toml -j $threads --out build/signoff/lze-eco-$variant "$@"
grep "^SIGNOFF" $logs/signoff.log || echo "FAIL $variant signoff: no verdict line"

# Result lines of the ECO stage and the own checks
grep -h "^eco: start\|^eco_patch:\|^eco: cells\|^eco: [0-9]* s$" $logs/flow.log | sed "s/^/$variant flow: /"
for name in flow-results clocks vt floorplan scan equiv reset-x status-wrap; do
    grep -h "check_flow:\|^core_clk\|^ring_clk\|^vt_share:\|check_floorplan:\|^scan-check:\|^equiv: \(PASS\|FAIL\)\|^XCHECK\|^STATUS-WRAP" \
        $logs/$name.log | sed "s/^/$variant $name: /"
done
exit $status
