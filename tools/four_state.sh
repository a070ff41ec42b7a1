#!/usr/bin/env bash
# Four-state reset check
set -u
cd "${FOUR_STATE_ROOT:-$(dirname "$0")/..}"

: "${FLOW_HOME:?FLOW_HOME must point at the flow scripts}"
export FLOW_HOME
build=${FOUR_STATE_BUILD:-build/four_state}
seed=${POPPY_SEED:-1}
mkdir -p "$build"
log="$build/reset_state.log"

# Run the short reset test in four states; the bench fails on any unknown
# control output once reset has been applied
echo "running the four-state reset test (seed $seed), log in $log"
timeout 600 poppy sim -f tb/bench.f --top cottontail_tr_tb --seed "$seed" \
    +test=reset_state +period_ns=1 > "$log" 2>&1
status=$?

# Judge by the exit status and the bench's last line
last=$(tail -n 1 "$log")
grep -m 10 "ERROR" "$log"
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    echo "four-state reset test passed"
    exit 0
fi
echo "four-state reset test failed (exit $status, last line: $last)"
exit 1
