#!/usr/bin/env bash
# ============================================================================
# test.sh : scan shift fails on an unclocked or spare chain flop
# ============================================================================

CASE=scan_shift
WORK=build/checks/tests/$CASE
mkdir -p "$WORK"
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell

source tests/cases/checks/expect.sh
result=0

scan_shift() {
  python3 scripts/checks/scan_shift.py --top mini_scan_top --netlist "$1" \
    --netlist tests/cases/checks/scan_shift/mini_scan_block.v \
    --lib $CELLS/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    --model $CELLS/verilog/sg13g2_udp.v --model $CELLS/verilog/sg13g2_stdcell.v \
    --high scan_mode --high scan_en --reset rst_n --work "$2"
}

# The trace passes, since the chain is wired, and only the shift shows that
# its second flop never loads
scan_shift tests/cases/checks/scan_shift/mini_scan_top.v "$WORK" > "$WORK/check.log" 2>&1
expect_failure $? "$WORK/check.log" "chain 1 length" || result=1

# The top's second chain flop named as a spare, which no chain may hold
CASE=scan_spare
sed 's/top_second_q/spare_g000_sdfrbpq_1_0/' tests/cases/checks/scan_shift/mini_scan_top.v > "$WORK/spare_top.v"
scan_shift "$WORK/spare_top.v" "$WORK/spare" > "$WORK/spare.log" 2>&1
expect_failure $? "$WORK/spare.log" "spare flops off every chain" || result=1

exit $result
