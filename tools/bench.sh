#!/usr/bin/env bash
# Testbench in the simulator
set -u
cd "$(dirname "$0")/.."

: "${BENCH_SIMULATE:?BENCH_SIMULATE must hold the simulator command (tools/tools.mk)}"
export BENCH_SIMULATE
export BENCH_BUILD=${BENCH_BUILD:-build/bench_simulator}

# Name the simulator in the log, then run both testbenches with their usual tests
echo "simulator: $(poppy --version 2>&1 | head -n 1)"
echo "command: $BENCH_SIMULATE"
exec tb/run_bench.sh
