#!/bin/bash
# Release 1.9 of one revision: the layout from synthesis at four threads, against its record, its hand-off views
# and own checks, and the sign-off command on it, one line a step.
# Usage: scripts/release_r19.sh VARIANT THREADS [sign-off options]
# With --record among the options the finished DEF is recorded (build/release/r19-VARIANT.md5) rather than
# compared with runs/r19.md5.
cd "$(dirname "$0")/.."
variant=$1
threads=$2
shift 2
logs=build/release/$variant
rm -rf $logs
mkdir -p $logs
status=0
record=0
for option in "$@"; do [ "$option" = --record ] && record=1; done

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
        return 1
    fi
}

# Layout at four threads, against its record
r19="R19=1 VARIANT=$variant"
step r19-flow make $r19 THREADS=4 build/r19/$variant/final/lze.gds build/r19/$variant/final.png
if [ $record -eq 1 ]; then
    md5=$(md5sum < build/r19/$variant/final/lze.def | cut -d' ' -f1)
    echo "$md5 $variant" > build/release/r19-$variant.md5
    echo "RECORD $variant r19 DEF md5 $md5"
else
    step r19-md5 python3 scripts/check_md5.py --record runs/r19.md5 --revision $variant \
        --file build/r19/$variant/final/lze.def --what "release 1.9 layout $variant"
fi

# Views and own checks
step r19-views make $r19 THREADS=$threads views
step r19-flow-results python3 scripts/check_flow.py --variant $variant --build build/r19 \
    --route-log build/r19/$variant/route_eco/route_eco.log
step r19-clocks make $r19 clocks
step r19-vt make $r19 vt
step r19-floorplan make $r19 check
step r19-scan make $r19 THREADS=$threads scan-check
step r19-equiv make $r19 THREADS=$threads equiv
step r19-reset-x make $r19 THREADS=$threads xcheck
step r19-status-wrap make $r19 THREADS=$threads status-wrap
step r19-access make $r19 THREADS=$threads access-check
step r19-gates make $r19 THREADS=$threads gate-check
step r19-level-faults make $r19 level-faults
step r19-config make $r19 grade-config

step r19-signoff signoff run build/r19/signoff/lze_r19_$variant.toml -j $threads \
    --out build/signoff/lze-r19-$variant "$@"
grep "^SIGNOFF" $logs/r19-signoff.log || echo "FAIL $variant r19-signoff: no verdict line"

# Result lines of the record and of the own checks
for name in r19-md5 r19-{flow-results,clocks,vt,floorplan,scan,equiv,reset-x,status-wrap,access,gates,level-faults}; do
    [ -f $logs/$name.log ] || continue
    grep -h "^md5:\|^ACCESS\|^GATES\|check_flow:\|^core_clk\|^ring_clk\|^vt_share:\|check_floorplan: [^c]\|^scan-check:\|^equiv: \(PASS\|FAIL\)\|^XCHECK\|^STATUS-WRAP\|^LEVEL-FAULTS" \
        $logs/$name.log | grep -v "check_floorplan: chain" | sed "s/^/$variant $name: /"
done
exit $status
