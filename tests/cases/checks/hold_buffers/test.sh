#!/usr/bin/env bash
# ============================================================================
# test.sh : hold-buffer area fails over its share of the cells
# ============================================================================

CASE=hold_buffers
WORK=build/checks/tests/$CASE
mkdir -p "$WORK"

# Two delay cells on one path make a fifth of the cell area, while the cell
# named holder is no hold cell
python3 scripts/checks/hold_buffers.py tests/cases/checks/hold_buffers/padded.def --level padded \
  --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  --lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --max 2.0 > "$WORK/check.log" 2>&1
status=$?

source tests/cases/checks/expect.sh
expect_failure $status "$WORK/check.log" "padded hold buffers pct"
