#!/bin/bash
# Checks of a landing: function and flow groups side by side, one line a check, then the totals.
cd "$(dirname "$0")/.."
results=build/ci
rm -rf $results
mkdir -p $results

check() {
    local name=$1
    shift
    if "$@" > $results/$name.log 2>&1; then
        echo pass > $results/$name.result
        echo "PASS $name"
    else
        echo fail > $results/$name.result
        echo "FAIL $name: last lines of $results/$name.log"
        tail -15 $results/$name.log | sed 's/^/    /'
    fi
}

function_group() {
    check model python3 -m pytest -q tests/test_model.py
    check reset-x make xcheck
    for variant in base drop; do
        check function-$variant signoff run signoff/lze.toml -D variant=$variant \
            --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function-$variant
    done

    # ECO 1 revisions: the patched copy's model tests, the status block's wrap and the benches
    check md5-test python3 -m pytest -q tests/test_check_md5.py
    check eco-model python3 -m pytest -q build/eco/src/tests/test_model.py
    check eco-status-wrap make ECO=1 status-wrap
    check eco-reset-x make ECO=1 xcheck
    for variant in base drop; do
        check eco-config-$variant make ECO=1 VARIANT=$variant eco-config
        check eco-function-$variant signoff run build/eco/signoff/lze_eco_$variant.toml \
            --only lock,design,bench -j 4 --out build/signoff/ci-function-eco-$variant
    done

    # Fast grade: design files and configurations at its period, and the benches
    for variant in base drop; do
        check fast-config-$variant make GRADE=fast VARIANT=$variant grade-config
        check fast-function-$variant signoff run build/fast/signoff/lze_fast_$variant.toml \
            --only lock,design,bench -j 4 --out build/signoff/ci-function-fast-$variant
    done

    # ECO 2 revisions: the patched copy's model tests, the status block's bench and the benches
    check eco2-model python3 -m pytest -q build/eco2/src/tests/test_model.py
    check eco2-status-wrap make GRADE=fast ECO2=1 status-wrap
    check eco2-reset-x make GRADE=fast ECO2=1 xcheck
    for variant in base drop; do
        check eco2-config-$variant make GRADE=fast ECO2=1 VARIANT=$variant grade-config
        check eco2-function-$variant signoff run build/eco2/signoff/lze_eco2_$variant.toml \
            --only lock,design,bench -j 4 --out build/signoff/ci-function-eco2-$variant
    done

    check narrow-status-wrap make NARROW=1 status-wrap
    check narrow-access make NARROW=1 access-check
    check narrow-reset-x make NARROW=1 xcheck
    check narrow-gates make NARROW=1 gate-check
    check narrow-mutant-tests make NARROW=1 mutant-tests
    # A lane gate that misses the lane's own reset must fail the power-up bench
    check narrow-lane-gate-fault bash -c 'make NARROW=1 FAULT=tests/faults/narrow_lane_reset_gate.patch mutant-tests \
        > build/ci/narrow-lane-gate-fault.run 2>&1; grep -q "^LANE-POWERUP FAIL" build/ci/narrow-lane-gate-fault.run'
    check narrow-load-done make NARROW=1 load-done-proof
    check lp-gates make LP=1 gate-check
    check lp-mutant-tests make LP=1 mutant-tests
    check lp-mutant-proofs make LP=1 mutant-proofs
    for variant in base drop; do
        check narrow-config-$variant make NARROW=1 VARIANT=$variant grade-config
        check narrow-function-$variant signoff run build/narrow/signoff/lze_narrow_$variant.toml \
            --only lock,design,bench -j 4 --out build/signoff/ci-function-narrow-$variant
    done

    # Release 1.7's configurations hold the same design files as release 1.6's
    for variant in base drop; do
        check g125b-config-$variant make G125B=1 VARIANT=$variant grade-config
        check g125b-function-$variant signoff run build/g125b/signoff/lze_g125b_$variant.toml \
            --only lock,design,bench -j 4 --out build/signoff/ci-function-g125b-$variant
    done

    check lp-status-wrap make LP=1 status-wrap
    check lp-access make LP=1 access-check
    check lp-reset-x make LP=1 xcheck
    for variant in base drop; do
        check lp-config-$variant make LP=1 VARIANT=$variant grade-config
        check lp-function-$variant signoff run build/lp/signoff/lze_lp_$variant.toml \
            --only lock,design,bench -j 4 --out build/signoff/ci-function-lp-$variant
    done
}

# The narrow base through the whole flow at four threads, against its record, with its checks; its floorplan
# check comes after the low-power base that its pin contract reads
narrow_flow_group() {
    narrow="NARROW=1 VARIANT=base"
    check narrow-flow-base make $narrow THREADS=4 finish
    check narrow-md5-base python3 scripts/check_md5.py --record runs/narrow.md5 --revision base \
        --file build/narrow/base/final/lze.def --what "narrow layout base"
    check narrow-flow-results-base python3 scripts/check_flow.py --variant base --build build/narrow \
        --route-log build/narrow/base/route_eco/route_eco.log
    check narrow-clocks-base make $narrow clocks
    check narrow-vt-base make $narrow vt
    check narrow-scan-base make $narrow scan-check
    check narrow-equiv-base make $narrow equiv
}

# Release 1.7's base through the whole flow at four threads (release 1.6's synthesis, floorplan and placement,
# then its own tree stage), against its record, with its checks; its floorplan check comes after the narrow base
# that its pin contract reads. Release 1.6's finished base left CI with release 1.7, to keep CI near 30 minutes;
# the release run (make signoff) still builds it and compares it with runs/g125.md5.
g125b_flow_group() {
    g125b="G125B=1 VARIANT=base"
    check g125b-flow-base make $g125b THREADS=4 finish
    check g125b-md5-base python3 scripts/check_md5.py --record runs/g125b.md5 --revision base \
        --file build/g125b/base/final/lze.def --what "release 1.7 layout base"
    check g125b-flow-results-base python3 scripts/check_flow.py --variant base --build build/g125b \
        --route-log build/g125b/base/route_eco/route_eco.log
    check g125b-clocks-base make $g125b clocks
    check g125b-vt-base make $g125b vt
    check g125b-level-faults-base make $g125b level-faults
    check g125b-scan-base make $g125b scan-check
    check g125b-equiv-base make $g125b equiv
}

# The spare base through the whole flow at four threads, its ECO file derived again, the ECO 2 stage, and the
# checks of both layouts
spare_flow_group() {
    spare="GRADE=fast SPARES=1 VARIANT=base"
    eco2="GRADE=fast ECO2=1 VARIANT=base"
    check spare-flow-base make $spare THREADS=4 finish
    check spare-md5-base python3 scripts/check_md5.py --record runs/spare.md5 --revision base \
        --file build/spare/base/final/lze.def --what "spare layout base"
    check spare-flow-results-base python3 scripts/check_flow.py --variant base --build build/spare \
        --route-log build/spare/base/route_eco/route_eco.log
    check spare-clocks-base make $spare clocks
    check spare-floorplan-base make $spare check
    check eco2-file-base make $eco2 eco2-file
    check eco2-flow-base make $eco2 THREADS=4 finish
    check eco2-md5-base python3 scripts/check_md5.py --record runs/eco2.md5 --revision base \
        --file build/eco2/base/final/lze.def --what "ECO 2 layout base"
    check eco2-flow-results-base python3 scripts/check_flow.py --variant base --build build/eco2 \
        --route-log build/eco2/base/final/eco2.log --finish-log build/eco2/base/final/eco2.log
    check eco2-clocks-base make $eco2 clocks
    check eco2-vt-base make $eco2 vt
    check eco2-floorplan-base make $eco2 check
    check eco2-scan-base make $eco2 scan-check
    check eco2-equiv-base make $eco2 equiv
}

# The ECO stage of the base on its release 1.0 database, once that is built
eco_flow_group() {
    check eco-flow-base make ECO=1 VARIANT=base THREADS=4 finish
    check release11-md5-base python3 scripts/check_md5.py --record eco/finished.md5 --revision base \
        --file build/eco/base/final/lze.def --what "release 1.1 base"
    check eco-flow-results-base python3 scripts/check_flow.py --variant base --build build/eco \
        --route-log build/eco/base/eco/eco.log
    check eco-clocks-base make ECO=1 VARIANT=base clocks
    check eco-vt-base make ECO=1 VARIANT=base vt
    check eco-floorplan-base make ECO=1 VARIANT=base check
    check eco-scan-base make ECO=1 VARIANT=base scan-check
    check eco-equiv-base make ECO=1 VARIANT=base equiv
}

# The fast grade's base through the whole flow, at four threads as recorded, with its checks
fast_flow_group() {
    check fast-flow-base make GRADE=fast VARIANT=base THREADS=4 finish
    check fast-md5-base python3 scripts/check_md5.py --record runs/fast.md5 --revision base \
        --file build/fast/base/final/lze.def --what "fast grade base"
    check fast-flow-results-base python3 scripts/check_flow.py --variant base --build build/fast \
        --route-log build/fast/base/route_eco/route_eco.log
    check fast-clocks-base make GRADE=fast VARIANT=base clocks
    check fast-vt-base make GRADE=fast VARIANT=base vt
    check fast-floorplan-base make GRADE=fast VARIANT=base check
    check fast-scan-base make GRADE=fast VARIANT=base scan-check
    check fast-equiv-base make GRADE=fast VARIANT=base equiv
}

lp_flow_group() {
    lp="LP=1 VARIANT=base"
    check lp-flow-base make $lp THREADS=4 finish
    check lp-md5-base python3 scripts/check_md5.py --record runs/lp.md5 --revision base \
        --file build/lp/base/final/lze.def --what "low-power layout base"
    check lp-flow-results-base python3 scripts/check_flow.py --variant base --build build/lp \
        --route-log build/lp/base/route_eco/route_eco.log
    check lp-clocks-base make $lp clocks
    check lp-vt-base make $lp vt
    check lp-floorplan-base make $lp check
    check lp-scan-base make $lp scan-check
    check lp-equiv-base make $lp equiv
}

flow_group() {
    fast_flow_group > $results/fast_flow.out 2>&1 &
    fast_flow_pid=$!
    lp_flow_group > $results/lp_flow.out 2>&1 &
    lp_flow_pid=$!
    { narrow_flow_group; g125b_flow_group; } > $results/narrow_flow.out 2>&1 &
    narrow_flow_pid=$!
    spare_flow_group > $results/spare_flow.out 2>&1 &
    spare_flow_pid=$!
    for variant in base drop; do
        check flow-$variant make VARIANT=$variant THREADS=4 finish
        # Release 1.0's DEF of the revision against its record
        check release10-md5-$variant python3 scripts/check_md5.py --record eco/start.md5 --revision $variant \
            --file build/$variant/final/lze.def --what "release 1.0 $variant"
        if [ $variant = base ]; then
            eco_flow_group > $results/eco_flow.out 2>&1 &
            eco_flow_pid=$!
        else
            # The drop's outline and pins against the base's, by the sign-off command's frozen check
            check pins signoff run signoff/lze.toml -D variant=drop --only frozen -j 2 \
                --out build/signoff/ci-frozen-drop > $results/pins.out 2>&1 &
            pins_pid=$!
        fi
        check flow-results-$variant python3 scripts/check_flow.py --variant $variant
        check clocks-$variant make VARIANT=$variant clocks
        check vt-$variant make VARIANT=$variant vt
        check floorplan-$variant make VARIANT=$variant check
        check early-$variant signoff run signoff/lze.toml -D variant=$variant \
            --early build/$variant/place/lze.def --out build/signoff/ci-early-$variant
        check scan-$variant make VARIANT=$variant scan-check
        check equiv-$variant make VARIANT=$variant equiv
    done
    wait $eco_flow_pid $pins_pid $fast_flow_pid $spare_flow_pid $lp_flow_pid $narrow_flow_pid
    # The narrow base's pin contract reads the finished low-power base
    check narrow-floorplan-base make NARROW=1 VARIANT=base check
    check g125b-floorplan-base make G125B=1 VARIANT=base check
    cat $results/eco_flow.out $results/pins.out $results/fast_flow.out $results/spare_flow.out $results/lp_flow.out \
        $results/narrow_flow.out
}

# The patched copies of the ECO 1 and ECO 2 revisions, the low-power and the narrow copy, which both groups read
check eco-src make eco-src
check eco2-src make eco2-src
check lp-src make lp-src
check narrow-src make narrow-src
function_group > $results/function.out 2>&1 &
function_pid=$!
flow_group
wait $function_pid
cat $results/function.out

passed=$(grep -l pass $results/*.result | wc -l)
failed=$(grep -l fail $results/*.result | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
