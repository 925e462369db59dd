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
    check md5-test python3 -m pytest -q tests/test_check_md5.py
    check model python3 -m pytest -q build/r19/src/tests/test_model.py
    check reset-x make R19=1 xcheck
    check status-wrap make R19=1 status-wrap
    check access make R19=1 access-check
    check gates make R19=1 gate-check
    check mutant-tests make R19=1 mutant-tests
    check load-done make R19=1 load-done-proof
    # A lane gate that misses the lane's own reset must fail the power-up bench
    check lane-gate-fault bash -c 'make R19=1 FAULT=tests/faults/narrow_lane_reset_gate.patch mutant-tests \
        > build/ci/lane-gate-fault.run 2>&1; grep -q "^LANE-POWERUP FAIL" build/ci/lane-gate-fault.run'
    # Release 1.7's walk, which waits for tok_tlast to end a bad chunk, must stall the bench's bad run
    check bad-chunk-fault bash -c 'make R19=1 FAULT=tests/faults/r19_bad_chunk_waits.patch bench-bad \
        > build/ci/bad-chunk-fault.run 2>&1; grep -q "watchdog: test bad stuck" build/ci/bad-chunk-fault.run \
        && grep -q "^bench bad: BENCH FAIL" build/ci/bad-chunk-fault.run'
    # Release 1.8's lane, which keeps an ended chunk's later tokens until it is sent, must stall the one-queue run
    check ended-chunk-fault bash -c 'make R19=1 FAULT=tests/faults/r19_ended_chunk_holds.patch bench-one-queue \
        > build/ci/ended-chunk-fault.run 2>&1; grep -q "watchdog: test one_queue stuck" build/ci/ended-chunk-fault.run \
        && grep -q "^bench one_queue: BENCH FAIL" build/ci/ended-chunk-fault.run'

    # The shipped configurations: lock, design files, bench, coverage and mutants
    for variant in base drop; do
        check function-$variant signoff run build/r19/signoff/lze_r19_$variant.toml \
            --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function-r19-$variant
    done
}

# The base through the whole flow at four threads, against its record, with its checks, and the sign-off
# command's early checks on its placement
flow_group() {
    r19="R19=1 VARIANT=base"
    check flow-base make $r19 THREADS=4 finish
    check early-base signoff run build/r19/signoff/lze_r19_base.toml --early build/r19/base/place/lze.def \
        --out build/signoff/ci-early-r19-base
    check md5-base python3 scripts/check_md5.py --record runs/r19.md5 --revision base \
        --file build/r19/base/final/lze.def --what "release 1.9 layout base"
    check flow-results-base python3 scripts/check_flow.py --variant base --build build/r19 \
        --route-log build/r19/base/route_eco/route_eco.log
    check clocks-base make $r19 clocks
    check vt-base make $r19 vt
    check floorplan-base make $r19 check
    check level-faults-base make $r19 level-faults
    check scan-base make $r19 scan-check
    check equiv-base make $r19 equiv
}

# The patched copies that both groups read; release 1.9's is release 1.8's copy with its own patch
check sources make eco-src eco2-src lp-src narrow-src r18-src r19-src
for variant in base drop; do
    check config-$variant make R19=1 VARIANT=$variant grade-config
done
function_group > $results/function.out 2>&1 &
function_pid=$!
flow_group
wait $function_pid
cat $results/function.out

passed=$(grep -l pass $results/*.result | wc -l)
failed=$(grep -l fail $results/*.result | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
