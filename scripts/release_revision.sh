#!/bin/bash
# Release 1.2 of one revision: release 1.0's and release 1.1's layouts rebuilt and compared with their recorded
# MD5 sums, then the fast grade's flow, its hand-off views, own checks and the sign-off command, one line a step.
# Usage: scripts/release_revision.sh VARIANT THREADS [sign-off options]
# With --record among the options the grade's finished DEF is recorded (build/release/fast.md5) rather than
# compared with runs/fast.md5.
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

# Releases 1.0 and 1.1: the ECO build makes release 1.0's layout at four threads and refuses a start database
# whose MD5 differs from eco/start.md5; both finished DEFs are then compared with their records.
released=fail
step release-1.1-flow make ECO=1 VARIANT=$variant THREADS=4 finish &&
step release-1.0-md5 python3 scripts/check_md5.py --record eco/start.md5 --revision $variant \
    --file build/$variant/final/lze.def --what "release 1.0 $variant" &&
step release-1.1-md5 python3 scripts/check_md5.py --record eco/finished.md5 --revision $variant \
    --file build/eco/$variant/final/lze.def --what "release 1.1 $variant" && released=pass
echo $released > build/release/$variant.released

# The fast grade, at four threads as recorded
grade="GRADE=fast VARIANT=$variant"
step flow make $grade THREADS=4 finish
if [ $record -eq 1 ]; then
    mkdir -p build/release
    md5=$(md5sum < build/fast/$variant/final/lze.def | cut -d' ' -f1)
    echo "$md5 $variant" > build/release/fast-$variant.md5
    echo "RECORD $variant grade DEF md5 $md5"
else
    step grade-md5 python3 scripts/check_md5.py --record runs/fast.md5 --revision $variant \
        --file build/fast/$variant/final/lze.def --what "fast grade $variant"
fi
step views make $grade THREADS=$threads views
step flow-results python3 scripts/check_flow.py --variant $variant --build build/fast \
    --route-log build/fast/$variant/route_eco/route_eco.log
step clocks make $grade clocks
step vt make $grade vt
step floorplan make $grade check
step classes make $grade THREADS=$threads class-report
step scan make $grade THREADS=$threads scan-check
step equiv make $grade THREADS=$threads equiv
step reset-x make $grade THREADS=$threads xcheck
step status-wrap make $grade THREADS=$threads status-wrap
step config make $grade grade-config

# Each grade configuration holds its layout to release 1.1's finished base, so the drop waits for the base's
# release 1.1 build.
for wait in $(seq 1 360); do [ -f build/release/base.released ] && break; sleep 10; done
if [ "$(cat build/release/base.released 2>/dev/null)" != pass ]; then
    echo "FAIL $variant signoff: release 1.1's finished base is not built and checked"
    status=1
else
    step signoff signoff run build/fast/signoff/lze_fast_$variant.toml -j $threads --out build/signoff/lze-fast-$variant "$@"
    grep "^SIGNOFF" $logs/signoff.log || echo "FAIL $variant signoff: no verdict line"
fi

# Result lines of the released layouts' checks and the own checks
for name in release-1.0-md5 release-1.1-md5 grade-md5 flow-results clocks vt floorplan classes scan equiv reset-x status-wrap; do
    [ -f $logs/$name.log ] || continue
    grep -h "^md5:\|check_flow:\|^core_clk\|^ring_clk\|^vt_share:\|check_floorplan:\|^class:\|^scan-check:\|^equiv: \(PASS\|FAIL\)\|^XCHECK\|^STATUS-WRAP" \
        $logs/$name.log | sed "s/^/$variant $name: /"
done
exit $status
