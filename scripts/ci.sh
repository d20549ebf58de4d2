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

# The mutant checks take about ten minutes each on four threads and the coverage checks a few, so they run beside
# the flow steps. Steps that run side by side keep their status in a file until they are collected.
declare -A jobs
background() {
    local name=$1
    shift
    (
        start=$SECONDS
        "$@" >"build/ci/$name.log" 2>&1
        echo "$? $((SECONDS - start))" >"build/ci/$name.status"
    ) &
    jobs[$name]=$!
}

join() {
    local name
    for name in "$@"; do
        wait "${jobs[$name]}"
        collect "$name"
    done
}

collect() {
    local name=$1
    record "$name" $(cat "build/ci/$name.status" 2>/dev/null || echo "1 0")
}

# MACRO VIEWS
# Every bench and the partition's synthesis read them, and parallel makes would write them together.
rm -f build/ci/*.status
step views make views

# FLOW THROUGH PLACEMENT
# The partition's placement is the longest step and needs nothing else, so it starts first. It fails on an
# unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply, and ends with the
# floorplan and scan check.
background quadrant-place make quadrant-place

# MODELS AND CASES
step model-test make model-test
step cases-check make cases-check

# FUNCTION
background bench-quadrant make bench-quadrant
background bench-top make bench-top
join bench-quadrant bench-top

background mutants-quadrant make mutants-quadrant
background mutants-top make mutants-top
background coverage-quadrant make coverage-quadrant
background coverage-top make coverage-top

# VIEWS AND SYNTHESIS
join quadrant-place
background early-quadrant make early-quadrant
step quadrant-views make quadrant-views QUADRANT_VIEW_SOURCE=3_place
step top-views make top-views
step top-synth make top-synth

# CONSTRAINTS BEFORE ROUTING
background early-top make early-top
join early-quadrant early-top

join mutants-quadrant mutants-top coverage-quadrant coverage-top

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
