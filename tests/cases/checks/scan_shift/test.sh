#!/usr/bin/env bash
# ============================================================================
# test.sh : scan shift fails on a chain flop without a clock
# ============================================================================

CASE=scan_shift
WORK=build/checks/tests/$CASE
mkdir -p "$WORK"
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell

# The trace passes, since the chain is wired, and only the shift shows that
# its second flop never loads
python3 scripts/checks/scan_shift.py --top mini_scan_top \
  --netlist tests/cases/checks/scan_shift/mini_scan_top.v \
  --netlist tests/cases/checks/scan_shift/mini_scan_block.v \
  --lib $CELLS/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --model $CELLS/verilog/sg13g2_udp.v --model $CELLS/verilog/sg13g2_stdcell.v \
  --high scan_mode --high scan_en --reset rst_n --work "$WORK" > "$WORK/check.log" 2>&1
status=$?

source tests/cases/checks/expect.sh
expect_failure $status "$WORK/check.log" "chain 1 length"
