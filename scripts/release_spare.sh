#!/bin/bash
# Release 1.3 of one revision: releases 1.0, 1.1 and 1.2 rebuilt and compared with their recorded MD5 sums, the
# spare layout built and compared with runs/spare.md5, the ECO file derived again, the ECO 2 stage, hand-off
# views and own checks of both layouts, and the sign-off command on both, one line a step.
# Usage: scripts/release_spare.sh VARIANT THREADS [sign-off options]
# With --record among the options the ECO 2 layout's finished DEF is recorded (build/release/eco2-VARIANT.md5)
# rather than compared with runs/eco2.md5.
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

# Releases 1.0 and 1.1, then 1.2's fast grade, each against its record, beside the spare layout's steps
released() {
    local result=fail
    step release-1.1-flow make ECO=1 VARIANT=$variant THREADS=4 finish &&
    step release-1.0-md5 python3 scripts/check_md5.py --record eco/start.md5 --revision $variant \
        --file build/$variant/final/lze.def --what "release 1.0 $variant" &&
    step release-1.1-md5 python3 scripts/check_md5.py --record eco/finished.md5 --revision $variant \
        --file build/eco/$variant/final/lze.def --what "release 1.1 $variant" && result=pass
    echo $result > build/release/$variant.released
    step release-1.2-flow make GRADE=fast VARIANT=$variant THREADS=4 finish &&
    step release-1.2-md5 python3 scripts/check_md5.py --record runs/fast.md5 --revision $variant \
        --file build/fast/$variant/final/lze.def --what "release 1.2 $variant"
    [ $result = pass ] && [ $status -eq 0 ]
}
released > $logs/released.out 2>&1 &
released_pid=$!

# The spare layout at four threads, against its record, then ECO 2 on it
spare="GRADE=fast SPARES=1 VARIANT=$variant"
eco2="GRADE=fast ECO2=1 VARIANT=$variant"
step spare-flow make $spare THREADS=4 finish &&
step spare-md5 python3 scripts/check_md5.py --record runs/spare.md5 --revision $variant \
    --file build/spare/$variant/final/lze.def --what "spare layout $variant"
step eco2-file make $eco2 THREADS=4 eco2-file
step eco2-flow make $eco2 THREADS=4 build/eco2/$variant/final/lze.gds build/eco2/$variant/final.png
if [ $record -eq 1 ]; then
    md5=$(md5sum < build/eco2/$variant/final/lze.def | cut -d' ' -f1)
    echo "$md5 $variant" > build/release/eco2-$variant.md5
    echo "RECORD $variant ECO 2 DEF md5 $md5"
else
    step eco2-md5 python3 scripts/check_md5.py --record runs/eco2.md5 --revision $variant \
        --file build/eco2/$variant/final/lze.def --what "ECO 2 layout $variant"
fi

# Views and own checks of each layout
for layout in spare eco2; do
    make="make GRADE=fast VARIANT=$variant"
    if [ $layout = spare ]; then
        make="$make SPARES=1"
        flow_logs="--route-log build/spare/$variant/route_eco/route_eco.log"
    else
        make="$make ECO2=1"
        flow_logs="--route-log build/eco2/$variant/final/eco2.log --finish-log build/eco2/$variant/final/eco2.log"
    fi
    step $layout-views $make THREADS=$threads views
    step $layout-flow-results python3 scripts/check_flow.py --variant $variant --build build/$layout $flow_logs
    step $layout-clocks $make clocks
    step $layout-vt $make vt
    step $layout-floorplan $make check
    step $layout-scan $make THREADS=$threads scan-check
    step $layout-equiv $make THREADS=$threads equiv
    step $layout-reset-x $make THREADS=$threads xcheck
    step $layout-status-wrap $make THREADS=$threads status-wrap
    step $layout-config $make grade-config
done

# The spare layouts are held to release 1.1's finished base, so both wait for the base's release 1.1 build, not
# for release 1.2's. The revision's two sign-off runs follow each other, so that no more than two run on the
# machine at once.
for wait in $(seq 1 360); do [ -f build/release/base.released ] && break; sleep 10; done
if [ "$(cat build/release/base.released 2>/dev/null)" != pass ]; then
    echo "FAIL $variant signoff: release 1.1's finished base is not built and checked"
    status=1
else
    for layout in spare eco2; do
        step $layout-signoff signoff run build/$layout/signoff/lze_${layout}_$variant.toml -j $threads \
            --out build/signoff/lze-$layout-$variant "$@"
        grep "^SIGNOFF" $logs/$layout-signoff.log || echo "FAIL $variant $layout-signoff: no verdict line"
    done
fi

wait $released_pid || status=1
cat $logs/released.out

# Result lines of the records and of the own checks
for name in release-1.0-md5 release-1.1-md5 release-1.2-md5 spare-md5 eco2-file eco2-flow eco2-md5 \
    {spare,eco2}-{flow-results,clocks,vt,floorplan,scan,equiv,reset-x,status-wrap}; do
    [ -f $logs/$name.log ] || continue
    grep -h "^md5:\|^eco2-file:\|^eco2:\|^eco2_figures:\|check_flow:\|^core_clk\|^ring_clk\|^vt_share:\|check_floorplan: [^c]\|^scan-check:\|^equiv: \(PASS\|FAIL\)\|^XCHECK\|^STATUS-WRAP" \
        $logs/$name.log | grep -v "check_floorplan: chain" | sed "s/^/$variant $name: /"
done
exit $status
