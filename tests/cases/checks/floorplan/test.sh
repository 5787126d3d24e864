#!/usr/bin/env bash
# ============================================================================
# test.sh : floorplan fails on a partition of the wrong outline
# ============================================================================

CASE=floorplan
WORK=build/checks/tests/$CASE
mkdir -p "$WORK"

# A partition die of 1500 x 400 um, with the even bank in the west part
python3 scripts/check_floorplan.py flk_stream --def tests/cases/checks/floorplan/small_die.def \
  > "$WORK/check.log" 2>&1
status=$?

source tests/cases/checks/expect.sh
expect_failure $status "$WORK/check.log" "die outline"
