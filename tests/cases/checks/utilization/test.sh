#!/usr/bin/env bash
# ============================================================================
# test.sh : utilization fails on an overfull routed core
# ============================================================================

CASE=utilization
WORK=build/checks/tests/$CASE
mkdir -p "$WORK"

# Five flops and a buffer fill 71% of two rows of 100 sites, the filler
# aside
python3 scripts/checks/utilization.py tests/cases/checks/utilization/crowded.def \
  --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --level crowded \
  --min 62.9 --max 66.0 > "$WORK/check.log" 2>&1
status=$?

source tests/cases/checks/expect.sh
expect_failure $status "$WORK/check.log" "crowded utilization pct"
