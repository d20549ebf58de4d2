#!/bin/bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

record() {
    local name=$1 status=$2 seconds=$3
    local log=build/ci/$name.log
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "== $name: passed in $seconds s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $name: FAILED in $seconds s; last lines of $log:"
        tail -n 40 "$log" | sed 's/^/   | /'
    fi
}

step() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" >"build/ci/$name.log" 2>&1
    record "$name" $? $((SECONDS - start))
}

# The mutant checks take about ten minutes each on four threads and the coverage checks about two, so they run
# beside the flow steps.
background() {
    local name=$1
    shift
    (
        start=$SECONDS
        "$@" >"build/ci/$name.log" 2>&1
        echo "$? $((SECONDS - start))" >"build/ci/$name.status"
    ) &
}

collect() {
    local name=$1
    record "$name" $(cat "build/ci/$name.status" 2>/dev/null || echo "1 0")
}

# MODELS AND CASES
step model-test make model-test
step cases-check make cases-check

# FUNCTION
step bench-quadrant make bench-quadrant
step bench-top make bench-top
step eco1-source make eco1-source
step eco1-bench make eco1-bench
rm -f build/ci/*.status
background mutants-quadrant make mutants-quadrant
background mutants-top make mutants-top
background eco1-mutants make eco1-mutants
background coverage-quadrant make coverage-quadrant
background coverage-top make coverage-top
background eco1-coverage make eco1-coverage

# FLOW THROUGH PLACEMENT
# The partition's placement step fails on an unconstrained endpoint, an unmatched constraint, an illegal macro
# or an unconnected supply, and ends with the floorplan and scan check.
step quadrant-place make quadrant-place
step quadrant-views make quadrant-views QUADRANT_VIEW_SOURCE=3_place
step top-synth make top-synth
step eco1-synth make eco1-synth
step eco1-delta make eco1-delta

# CONSTRAINTS BEFORE ROUTING
step early-quadrant make early-quadrant
step early-top make early-top
step eco1-early make eco1-early

wait
collect mutants-quadrant
collect mutants-top
collect coverage-quadrant
collect eco1-mutants
collect coverage-top
collect eco1-coverage

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
