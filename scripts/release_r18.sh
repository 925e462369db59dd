#!/bin/bash
# Release 1.8 of one revision: the layout from synthesis at four threads, against its record, its hand-off views
# and own checks, and the sign-off command on it, one line a step.
# Usage: scripts/release_r18.sh VARIANT THREADS [sign-off options]
# With --record among the options the finished DEF is recorded (build/release/r18-VARIANT.md5) rather than
# compared with runs/r18.md5.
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
r18="R18=1 VARIANT=$variant"
step r18-flow make $r18 THREADS=4 build/r18/$variant/final/lze.gds build/r18/$variant/final.png
if [ $record -eq 1 ]; then
    md5=$(md5sum < build/r18/$variant/final/lze.def | cut -d' ' -f1)
    echo "$md5 $variant" > build/release/r18-$variant.md5
    echo "RECORD $variant r18 DEF md5 $md5"
else
    step r18-md5 python3 scripts/check_md5.py --record runs/r18.md5 --revision $variant \
        --file build/r18/$variant/final/lze.def --what "release 1.8 layout $variant"
fi

# Views and own checks
step r18-views make $r18 THREADS=$threads views
step r18-flow-results python3 scripts/check_flow.py --variant $variant --build build/r18 \
    --route-log build/r18/$variant/route_eco/route_eco.log
step r18-clocks make $r18 clocks
step r18-vt make $r18 vt
step r18-floorplan make $r18 check
step r18-scan make $r18 THREADS=$threads scan-check
step r18-equiv make $r18 THREADS=$threads equiv
step r18-reset-x make $r18 THREADS=$threads xcheck
step r18-status-wrap make $r18 THREADS=$threads status-wrap
step r18-access make $r18 THREADS=$threads access-check
step r18-gates make $r18 THREADS=$threads gate-check
step r18-level-faults make $r18 level-faults
step r18-config make $r18 grade-config

step r18-signoff signoff run build/r18/signoff/lze_r18_$variant.toml -j $threads \
    --out build/signoff/lze-r18-$variant "$@"
grep "^SIGNOFF" $logs/r18-signoff.log || echo "FAIL $variant r18-signoff: no verdict line"

# Result lines of the record and of the own checks
for name in r18-md5 r18-{flow-results,clocks,vt,floorplan,scan,equiv,reset-x,status-wrap,access,gates,level-faults}; do
    [ -f $logs/$name.log ] || continue
    grep -h "^md5:\|^ACCESS\|^GATES\|check_flow:\|^core_clk\|^ring_clk\|^vt_share:\|check_floorplan: [^c]\|^scan-check:\|^equiv: \(PASS\|FAIL\)\|^XCHECK\|^STATUS-WRAP\|^LEVEL-FAULTS" \
        $logs/$name.log | grep -v "check_floorplan: chain" | sed "s/^/$variant $name: /"
done
exit $status
