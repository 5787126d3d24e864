#!/usr/bin/env bash
# ============================================================================
# test.sh : flat timing fails on a clock the paths miss
# ============================================================================

CASE=flat_timing
source tests/cases/checks/flat_design/common.sh

flat_check flat_timing --block-spef slow=$DESIGN/mini_block.spef \
  --mode func=tests/cases/checks/flat_timing/late_path.sdc > "$WORK/check.log" 2>&1
expect_failure $? "$WORK/check.log" "func slow setup worst slack"
