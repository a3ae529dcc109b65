#!/bin/bash
# Landing checks: sign-off function checks of both chips, the pairing model
# and unit bench, the flow through placement, equivalence of the placed
# netlist, early sign-off, the floorplan check and the pinout.
cd "$(dirname "$0")/.."

mkdir -p build/check/steps
rm -f build/check/steps/*

# Each step writes its output and its result to files of its own, so that the
# three groups below can run side by side and still print in order.
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > build/check/steps/$name.log 2>&1; then
        echo "pass $((SECONDS - start))" > build/check/steps/$name.result
    else
        echo "FAIL $((SECONDS - start))" > build/check/steps/$name.result
    fi
}

verdict() {
    # the sign-off verdict is the last line of its output
    local log=$1
    shift
    "$@" 2>&1 | tee "$log"
    tail -1 "$log" | grep -q -E '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# SIGN-OFF RUNS AND THE FLOW
# The sign-off runs share their default folder, so they stay in one group.
signoff_and_flow() {
    step function verdict build/check/function.log \
        signoff run signoff/tmrx.toml --only lock,design,bench,coverage,mutants
    step release-1.0-function verdict build/check/function_1_0.log \
        signoff run signoff/tmrx_1_0.toml --only lock,design,bench
    step eco-function verdict build/check/eco_function.log \
        signoff run signoff/tmrx_eco.toml --only lock,design,bench
    step eco-function-passing make eco-function-passing
    step synthesis make synth
    step four-state-outputs make xcheck
    step placement make layout
    step placed-design make layout-audit
    step equivalence make equivalence EQ_NETLIST=build/layout/detail_place.v EQ_NAME=placed
    step early verdict build/check/early.log \
        signoff run signoff/tmrx.toml --early build/layout/detail_place.def
    step scan-shift make scan-shift
    step floorplan make layout-check
    step floorplan-bad-input make layout-check-bad
    step pinout make pinout PINOUT_DEF=build/layout/detail_place.def
    step pinout-bad-input make pinout-bad PINOUT_DEF=build/layout/detail_place.def
}

# FOUR-STATE BENCH
four_state() {
    step four-state-bench make bench-fourstate
}

# MODELS AND UNIT BENCHES
units() {
    step pairing-model bash -c "python3 model/threshold.py --check && python3 model/pairing.py check"
    step pairing-unit-bench make pairing-bench pairing-bench-verilator pairing-bench-bad pairing-bench-mutants pairing-bench-1-1
    step equalizer-unit-bench make equalizer-model-check equalizer-bench equalizer-bench-verilator equalizer-bench-bad equalizer-bench-mutants
    step cordic-unit-bench make cordic-exhaustive cordic-exhaustive-bad
    step bitsync-unit-bench make bitsync-model bitsync-model-bad bitsync-bench bitsync-bench-verilator bitsync-bench-bad bitsync-loop-bad
}

start=$SECONDS
signoff_and_flow &
four_state &
units &
wait

passed=0
failed=0
failures=()
for name in function release-1.0-function eco-function eco-function-passing synthesis four-state-outputs \
        placement placed-design equivalence early scan-shift floorplan floorplan-bad-input pinout \
        pinout-bad-input four-state-bench pairing-model pairing-unit-bench equalizer-unit-bench \
        cordic-unit-bench bitsync-unit-bench; do
    echo "=== $name"
    cat build/check/steps/$name.log 2>/dev/null
    if [ -f build/check/steps/$name.result ]; then
        read -r result seconds < build/check/steps/$name.result
    else
        result=FAIL
        seconds="no result"
    fi
    if [ "$result" = pass ]; then
        passed=$((passed + 1))
        echo "=== $name: pass ($seconds s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($seconds s)"
    fi
done

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed in $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
