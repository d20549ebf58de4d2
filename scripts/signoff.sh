#!/bin/bash
set -u
cd "$(dirname "$0")/.."
logs=build/signoff-logs
mkdir -p $logs
rm -f $logs/*.status

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name: $*"
    "$@" >"$logs/$name.log" 2>&1
    local status=$?
    local seconds=$((SECONDS - start))
    echo "$status" >"$logs/$name.status"
    if [ "$status" -eq 0 ]; then
        echo "== $name: passed in $seconds s"
    else
        echo "== $name: FAILED in $seconds s; last lines of $logs/$name.log:"
        tail -n 20 "$logs/$name.log" | sed 's/^/   | /'
    fi
    grep -h "^SIGNOFF " "$logs/$name.log" | tail -n 1
    return $status
}

summary() {
    local passed=0
    local failures=()
    for file in $logs/*.status; do
        if [ "$(cat "$file")" -eq 0 ]; then
            passed=$((passed + 1))
        else
            failures+=("$(basename "$file" .status)")
        fi
    done
    echo "signoff: $passed passed, ${#failures[@]} failed${failures[*]:+ (${failures[*]})}"
    [ "${#failures[@]}" -eq 0 ]
}

# PARTITION
step quadrant-build make quadrant-finish || { summary; exit 1; }
step quadrant-views make quadrant-views || { summary; exit 1; }
step quadrant-signoff signoff run signoff/psc_quadrant.toml

# TOP
step top-build make top-finish || { summary; exit 1; }

# The top's sign-off and the two simulations read only the final databases, so they run side by side.
step top-signoff signoff run signoff/ravine_psc.toml &
step scan-shift make scan-shift &
step reset-x-check make reset-x-check &
wait

# RELEASE BARS AND OWN CHECKS
# The release runs repeat every check with the release bars on the same databases, each in a folder of its own.
step quadrant-release signoff run signoff/psc_quadrant.toml --release --out build/signoff-release/psc_quadrant &
step top-release signoff run signoff/ravine_psc.toml --release --out build/signoff-release/ravine_psc &
step checks make signoff-checks &
wait

# FUNCTIONAL ECO
# Release 1.1 is an ECO on the top's final database. It is built and judged after release 1.0, with the same checks.
step eco1-build make eco1 || { summary; exit 1; }
step eco1-signoff make eco1-signoff &
step eco1-scan-shift make eco1-scan-shift &
step eco1-reset-x-check make eco1-reset-x-check &
wait
step eco1-release signoff run signoff/ravine_psc_eco1.toml --release --out build/signoff-release/ravine_psc_eco1 &
step eco1-checks make eco1-checks &
wait

summary
