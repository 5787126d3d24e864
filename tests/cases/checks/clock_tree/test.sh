#!/usr/bin/env bash
# ============================================================================
# test.sh : skew fails on a heavily loaded partition leaf net
# ============================================================================

CASE=clock_tree
source tests/cases/checks/flat_design/common.sh

# The partition's leaf net carries 1 pF, which makes its flops late
flat_check clock_tree --block-spef slow=tests/cases/checks/clock_tree/late_leaf.spef \
  --mode func=$DESIGN/mini.sdc --set plan=$DESIGN/plan.rst \
  --set schedule_title="Offset check" --set insertion_block=5.1 --set insertion_pin=2.7 \
  --set skew_partition=0.6 --set skew_hierarchy=0.8 > "$WORK/check.log" 2>&1
expect_failure $? "$WORK/check.log" "skew through hierarchy"
