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

# The top's sign-off and the two simulations read only the final databases, so they run side by side.
step top-signoff signoff run signoff/ravine_psc.toml &
step scan-shift make scan-shift &
step reset-x-check make reset-x-check &
wait

# RELEASE BARS AND OWN CHECKS
# The own checks read the sign-off folder of their level, so they follow its sign-off.
step top-release signoff run signoff/ravine_psc.toml --release --out build/signoff-release/ravine_psc &
step checks make signoff-checks &
wait

summary
