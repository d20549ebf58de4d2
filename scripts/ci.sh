#!/bin/bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAILED in $((SECONDS - start)) s; last lines of $log:"
        tail -n 40 "$log" | sed 's/^/   | /'
    fi
}

# MODELS AND CASES
step model-test make model-test
step cases-check make cases-check

# FUNCTION
step bench-quadrant make bench-quadrant
step bench-top make bench-top

# FLOW THROUGH PLACEMENT
# The partition's placement step fails on an unconstrained endpoint, an unmatched constraint, an illegal macro
# or an unconnected supply, and ends with the floorplan and scan check.
step quadrant-place make quadrant-place
step quadrant-views make quadrant-views
step top-synth make top-synth

# CONSTRAINTS BEFORE ROUTING
step early-quadrant make early-quadrant
step early-top make early-top

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
