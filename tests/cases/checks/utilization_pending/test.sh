#!/usr/bin/env bash
# ============================================================================
# test.sh : utilization keeps only the listed configuration open
# ============================================================================

CASE=utilization_pending
WORK=build/checks/tests/$CASE
mkdir -p "$WORK"
LEF=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
PENDING=tests/cases/checks/utilization_pending/pending

# The listed row leaves the overfull core open and the check passes
python3 scripts/checks/utilization.py tests/cases/checks/utilization/crowded.def --lef $LEF \
  --level crowded --name crowded_21 --min 62.9 --max 66.0 --pending $PENDING > "$WORK/listed.log" 2>&1
listed=$?
if [ $listed -ne 0 ] || ! grep -q "^OPEN .*listed as pending (crowded_21:utilization)" "$WORK/listed.log"; then
  echo "$CASE: the listed row did not stay open, see $WORK/listed.log"
  exit 1
fi

# Another configuration's figure is not listed and fails
python3 scripts/checks/utilization.py tests/cases/checks/utilization/crowded.def --lef $LEF \
  --level crowded --name crowded_32 --min 62.9 --max 66.0 --pending $PENDING > "$WORK/check.log" 2>&1
status=$?

source tests/cases/checks/expect.sh
expect_failure $status "$WORK/check.log" "crowded utilization pct"
