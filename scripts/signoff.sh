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

# The partition's sign-off reads only its own databases, so it runs beside the top's build, and the release bars
# run again on the same databases in a folder of their own.
step quadrant-signoff signoff run signoff/psc_quadrant.toml &
step quadrant-release signoff run signoff/psc_quadrant.toml --release --out build/signoff-release/psc_quadrant &

# TOP
step top-build make top-finish || { wait; summary; exit 1; }

# The top's sign-off and the two simulations read only the final databases, and the ECO of release 1.1 only the
# final top, so all of them run side by side.
step top-signoff signoff run signoff/ravine_psc.toml &
step scan-shift make scan-shift &
step reset-x-check make reset-x-check &
step eco1-build make eco1
eco1_status=$?
wait

# RELEASE BARS AND OWN CHECKS
# Release 1.1 gets the same checks as release 1.0. The own checks read the sign-off folder of their level, so the
# ECO's follow its sign-off.
step top-release signoff run signoff/ravine_psc.toml --release --out build/signoff-release/ravine_psc &
step checks make signoff-checks &
if [ "$eco1_status" -eq 0 ]; then
    (step eco1-signoff make eco1-signoff; step eco1-checks make eco1-checks) &
    step eco1-release signoff run signoff/ravine_psc_eco1.toml --release --out build/signoff-release/ravine_psc_eco1 &
    step eco1-scan-shift make eco1-scan-shift &
    step eco1-reset-x-check make eco1-reset-x-check &
fi
wait

summary
