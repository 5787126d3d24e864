#!/usr/bin/env bash
# ============================================================================
# test.sh : reset simulation fails on an output without reset
# ============================================================================

CASE=reset_sim
WORK=build/checks/tests/$CASE
mkdir -p "$WORK"
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell

# data is left unknown on purpose and is excluded, ready must be caught
python3 scripts/checks/reset_sim.py --top mini_reset_top \
  --netlist tests/cases/checks/reset_sim/mini_reset_top.v \
  --model $CELLS/verilog/sg13g2_udp.v --model $CELLS/verilog/sg13g2_stdcell.v \
  --clock clk=10 --reset rst_n --data data --work "$WORK" > "$WORK/check.log" 2>&1
status=$?

source tests/cases/checks/expect.sh
expect_failure $status "$WORK/check.log" "ready unknown samples"
