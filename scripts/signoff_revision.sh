#!/bin/bash
# Sign-off of one revision: build, hand-off views, own checks and the sign-off command, one line a step.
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

# The layout flow runs at four threads, as in CI, so that the layout repeats exactly
step flow make VARIANT=$variant THREADS=4 finish
step views make VARIANT=$variant THREADS=$threads views
step flow-results python3 scripts/check_flow.py --variant $variant
step clocks make VARIANT=$variant clocks
step vt make VARIANT=$variant vt
step floorplan make VARIANT=$variant check
step scan make VARIANT=$variant THREADS=$threads scan-check
step equiv make VARIANT=$variant THREADS=$threads equiv
step reset-x make VARIANT=$variant THREADS=$threads xcheck
step signoff signoff run signoff/lze.toml -D variant=$variant -j $threads --out build/signoff/lze-$variant "$@"
grep "^SIGNOFF" $logs/signoff.log || echo "FAIL $variant signoff: no verdict line"

# Result lines of the own checks
for name in flow-results clocks vt floorplan scan equiv reset-x; do
    grep -h "check_flow:\|^core_clk\|^ring_clk\|SLVT\|check_floorplan:\|^scan-check:\|^equiv: \(PASS\|FAIL\)\|^XCHECK" \
        $logs/$name.log | sed "s/^/$variant $name: /"
done
exit $status
