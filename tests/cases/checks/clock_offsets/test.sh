#!/usr/bin/env bash
# ============================================================================
# test.sh : offset check fails on an offset the tree lacks
# ============================================================================

CASE=clock_offsets
source tests/cases/checks/flat_design/common.sh

flat_check clock_offsets --block-spef slow=$DESIGN/mini_block.spef \
  --mode func=$DESIGN/mini.sdc --set plan=tests/cases/checks/clock_offsets/plan.rst \
  --set schedule_title="Offset check" --set schedule_corner=slow \
  --set offset_tolerance=0.1 > "$WORK/check.log" 2>&1
expect_failure $? "$WORK/check.log" "u_block0/first_q/CLK"
