#!/bin/bash
# Release 1.7 of one revision: releases 1.0 to 1.6 rebuilt and compared with their recorded MD5 sums, then the
# release 1.7 layout (the 1.25 GHz layout with its tree leveled again), its hand-off views and own checks, and the
# sign-off command on it, one line a step.
# Usage: scripts/release_g125b.sh VARIANT THREADS [sign-off options]
# With --record among the options the release 1.7 layout's finished DEF is recorded (build/release/g125b-VARIANT.md5)
# rather than compared with runs/g125b.md5.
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

# Releases 1.0, 1.1 and 1.2, each against its record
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

# Release 1.3: the spare layout and the ECO 2 stage on it, each against its record
released_spare() {
    step release-1.3-spare-flow make GRADE=fast SPARES=1 VARIANT=$variant THREADS=4 finish &&
    step release-1.3-spare-md5 python3 scripts/check_md5.py --record runs/spare.md5 --revision $variant \
        --file build/spare/$variant/final/lze.def --what "spare layout $variant"
    step release-1.3-eco2-file make GRADE=fast ECO2=1 VARIANT=$variant THREADS=4 eco2-file
    step release-1.3-eco2-flow make GRADE=fast ECO2=1 VARIANT=$variant THREADS=4 finish &&
    step release-1.3-eco2-md5 python3 scripts/check_md5.py --record runs/eco2.md5 --revision $variant \
        --file build/eco2/$variant/final/lze.def --what "ECO 2 layout $variant"
    [ $status -eq 0 ]
}
released > $logs/released.out 2>&1 &
released_pid=$!

# Release 1.4: the low-power layout against its record
released_lp() {
    local result=fail
    step release-1.4-flow make LP=1 VARIANT=$variant THREADS=4 finish &&
    step release-1.4-md5 python3 scripts/check_md5.py --record runs/lp.md5 --revision $variant \
        --file build/lp/$variant/final/lze.def --what "low-power layout $variant" && result=pass
    echo $result > build/release/lp-$variant.released
    [ $result = pass ] && [ $status -eq 0 ]
}

# Release 1.5: the narrow layout against its record. The 1.25 GHz layouts are held to its finished base.
released_narrow() {
    local result=fail
    step release-1.5-flow make NARROW=1 VARIANT=$variant THREADS=4 finish &&
    step release-1.5-md5 python3 scripts/check_md5.py --record runs/narrow.md5 --revision $variant \
        --file build/narrow/$variant/final/lze.def --what "narrow layout $variant" && result=pass
    echo $result > build/release/narrow-$variant.released
    [ $result = pass ] && [ $status -eq 0 ]
}
# In turn with the 1.25 GHz flows, so that no more than two flows of a revision run at once
released_narrow > $logs/released_narrow.out 2>&1

# Release 1.6: the 1.25 GHz layout against its record. Release 1.7 starts from its placed database.
step release-1.6-flow make G125=1 VARIANT=$variant THREADS=4 finish &&
step release-1.6-md5 python3 scripts/check_md5.py --record runs/g125.md5 --revision $variant \
    --file build/g125/$variant/final/lze.def --what "1.25 GHz layout $variant"

# The release 1.7 layout at four threads, against its record
g125="G125B=1 VARIANT=$variant"
step g125b-flow make $g125 THREADS=4 build/g125b/$variant/final/lze.gds build/g125b/$variant/final.png
if [ $record -eq 1 ]; then
    md5=$(md5sum < build/g125b/$variant/final/lze.def | cut -d' ' -f1)
    echo "$md5 $variant" > build/release/g125b-$variant.md5
    echo "RECORD $variant g125b DEF md5 $md5"
else
    step g125b-md5 python3 scripts/check_md5.py --record runs/g125b.md5 --revision $variant \
        --file build/g125b/$variant/final/lze.def --what "release 1.7 layout $variant"
fi

# Releases 1.3 and 1.4 beside the own checks, so that no more than two flows of a revision run at once
{ released_spare; released_lp; } > $logs/released_spare.out 2>&1 &
released_spare_pid=$!

# Views and own checks
step g125b-views make $g125 THREADS=$threads views
step g125b-flow-results python3 scripts/check_flow.py --variant $variant --build build/g125b \
    --route-log build/g125b/$variant/route_eco/route_eco.log
step g125b-clocks make $g125 clocks
step g125b-vt make $g125 vt
step g125b-scan make $g125 THREADS=$threads scan-check
step g125b-equiv make $g125 THREADS=$threads equiv
step g125b-reset-x make $g125 THREADS=$threads xcheck
step g125b-status-wrap make $g125 THREADS=$threads status-wrap
step g125b-access make $g125 THREADS=$threads access-check
step g125b-gates make $g125 THREADS=$threads gate-check
step g125b-level-faults make $g125 level-faults
step g125b-config make $g125 grade-config

# The sign-off run waits for the revision's flows. The 1.25 GHz layouts are held to the finished narrow base,
# so both also wait for the base's release 1.5 build.
wait $released_spare_pid || status=1
for wait in $(seq 1 360); do [ -f build/release/narrow-base.released ] && break; sleep 10; done
# The pin contract reads release 1.5's finished base
step g125b-floorplan make $g125 check
if [ "$(cat build/release/narrow-base.released 2>/dev/null)" != pass ]; then
    echo "FAIL $variant signoff: release 1.5's finished base is not built and checked"
    status=1
else
    step g125b-signoff signoff run build/g125b/signoff/lze_g125b_$variant.toml -j $threads \
        --out build/signoff/lze-g125b-$variant "$@"
    grep "^SIGNOFF" $logs/g125b-signoff.log || echo "FAIL $variant g125b-signoff: no verdict line"
fi

wait $released_pid || status=1
cat $logs/released.out $logs/released_narrow.out $logs/released_spare.out

# Result lines of the records and of the own checks
for name in release-1.0-md5 release-1.1-md5 release-1.2-md5 release-1.3-spare-md5 release-1.3-eco2-file \
    release-1.3-eco2-md5 release-1.4-md5 release-1.5-md5 release-1.6-md5 g125b-md5 \
    g125b-{flow-results,clocks,vt,floorplan,scan,equiv,reset-x,status-wrap,access,gates,level-faults}; do
    [ -f $logs/$name.log ] || continue
    grep -h "^md5:\|^eco2-file:\|^ACCESS\|^GATES\|check_flow:\|^core_clk\|^ring_clk\|^vt_share:\|check_floorplan: [^c]\|^scan-check:\|^equiv: \(PASS\|FAIL\)\|^XCHECK\|^STATUS-WRAP\|^LEVEL-FAULTS" \
        $logs/$name.log | grep -v "check_floorplan: chain" | sed "s/^/$variant $name: /"
done
exit $status
