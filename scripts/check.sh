#!/bin/bash
# Landing checks: sign-off function checks of both chips, the pairing model
# and unit bench, the flow through placement, equivalence of the placed
# netlist, early sign-off, the floorplan check and the pinout.
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

verdict() {
    # the sign-off verdict is the last line of its output
    local log=$1
    shift
    "$@" 2>&1 | tee "$log"
    tail -1 "$log" | grep -q -E '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/check

step function verdict build/check/function.log \
    signoff run signoff/tmrx.toml --only lock,design,bench,coverage,mutants
step four-state-bench make bench-fourstate
step release-1.0-function verdict build/check/function_1_0.log \
    signoff run signoff/tmrx_1_0.toml --only lock,design,bench
step eco-function verdict build/check/eco_function.log \
    signoff run signoff/tmrx_eco.toml --only lock,design,bench
step eco-function-passing make eco-function-passing
step pairing-model bash -c "python3 model/threshold.py --check && python3 model/pairing.py check"
step pairing-unit-bench make pairing-bench pairing-bench-verilator pairing-bench-bad pairing-bench-mutants pairing-bench-1-1
step equalizer-unit-bench make equalizer-model-check equalizer-bench equalizer-bench-verilator equalizer-bench-bad equalizer-bench-mutants
step cordic-unit-bench make cordic-exhaustive cordic-exhaustive-bad
step bitsync-unit-bench make bitsync-model bitsync-model-bad bitsync-bench bitsync-bench-verilator bitsync-bench-bad bitsync-loop-bad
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

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
