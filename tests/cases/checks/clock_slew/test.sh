#!/usr/bin/env bash
# ============================================================================
# test.sh : clock-path slew fails against the constraint's limit
# ============================================================================

CASE=clock_slew
source tests/cases/checks/flat_design/common.sh

flat_check clock_slew --block-spef slow=$DESIGN/mini_block.spef \
  --mode func=tests/cases/checks/clock_slew/clock_limit.sdc > "$WORK/check.log" 2>&1
expect_failure $? "$WORK/check.log" "func slow clock-path slew"
