#!/usr/bin/env bash
# ============================================================================
# test.sh : the bench runs fail on a run that reports BENCH FAIL
# ============================================================================

CASE=bench_runs
WORK=build/checks/tests/$CASE
mkdir -p "$WORK"

python3 scripts/bench_runs.py --design designs/flk_top.json --work "$WORK/runs" --jobs 1 \
  --unit failing_tb=tests/cases/checks/bench_runs/failing_tb.sv > "$WORK/check.log" 2>&1
status=$?

source tests/cases/checks/expect.sh
expect_failure $status "$WORK/check.log" "failing_tb"
