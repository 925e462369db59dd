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
}

flow_group() {
    for variant in base drop; do
        check flow-$variant make VARIANT=$variant THREADS=4 finish
        check flow-results-$variant python3 scripts/check_flow.py --variant $variant
        check clocks-$variant make VARIANT=$variant clocks
        check vt-$variant make VARIANT=$variant vt
        check floorplan-$variant make VARIANT=$variant check
        check early-$variant signoff run signoff/lze.toml -D variant=$variant \
            --early build/$variant/place/lze.def --out build/signoff/ci-early-$variant
        check scan-$variant make VARIANT=$variant scan-check
        check equiv-$variant make VARIANT=$variant equiv
    done
}

function_group > $results/function.out 2>&1 &
function_pid=$!
flow_group
check pins python3 scripts/compare_pins.py build/base/final/lze.def build/drop/final/lze.def
wait $function_pid
cat $results/function.out

passed=$(grep -l pass $results/*.result | wc -l)
failed=$(grep -l fail $results/*.result | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
