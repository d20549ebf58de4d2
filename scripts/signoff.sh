#!/bin/bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff-logs
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name: $*"
    "$@" >"build/signoff-logs/$name.log" 2>&1
    local status=$?
    local seconds=$((SECONDS - start))
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "== $name: passed in $seconds s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $name: FAILED in $seconds s; last lines of build/signoff-logs/$name.log:"
        tail -n 20 "build/signoff-logs/$name.log" | sed 's/^/   | /'
    fi
    grep -h "^SIGNOFF " "build/signoff-logs/$name.log" | tail -n 1
    return $status
}

# PARTITION
step quadrant-build make quadrant-finish || exit 1
step quadrant-views make quadrant-views || exit 1
step quadrant-signoff signoff run signoff/psc_quadrant.toml

# TOP
step top-build make top-finish || exit 1
step top-signoff signoff run signoff/ravine_psc.toml

# OWN CHECKS
step checks make signoff-checks
step scan-shift make scan-shift
step reset-x-check make reset-x-check

echo "signoff: $passed passed, $failed failed${failures[*]:+ (${failures[*]})}"
[ "$failed" -eq 0 ]
