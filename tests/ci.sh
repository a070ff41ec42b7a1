#!/usr/bin/env bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step, keep going on a failure
step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

# Reference model
step model-selftest python3 -m model.selftest
step model-cases python3 -m model.generate_cases --check

# Sources and testbench at both levels and of the ECO top, each on its own bench; coverage and
# mutants at the base top
# The lane bench check runs the same ten runs as make bench-lane, whose own build takes 15 minutes
step signoff-lane make ci-signoff-lane
step signoff-top make ci-signoff-top
step signoff-eco make ci-signoff-eco
step four-state make four-state

# Lane flow through global placement, its equivalence, early sign-off
step lane-flow make ci-flow
step lane-equivalence make equiv-lane
step early make ci-early

if [ $failed -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
