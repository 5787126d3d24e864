#!/usr/bin/env bash
# ============================================================================
# test.sh : spare check fails on moved, clocked and missing spares
# ============================================================================

CASE=spares
WORK=build/checks/tests/$CASE
mkdir -p "$WORK"
source tests/cases/checks/expect.sh
PLACED=tests/cases/checks/spares/placed.def
result=0

# One base group and one control group, each tied through its own ties
spares() {
  python3 scripts/checks/spares.py "$1" --placed "$2" --level mini \
    --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    --prefix spare_g --mix "sg13g2_inv_1 1 sg13g2_nand2_1 1 sg13g2_sdfrbpq_1 1" \
    --control-mix "sg13g2_sdfrbpq_1 1" --narrow-mix "sg13g2_inv_1 1" --tie sg13g2_tielo --tie-fanout 8 \
    --groups 2 --control-groups 1 --narrow-groups 0 --reach 80
}

# Good layout
spares $PLACED $PLACED > "$WORK/good.log" 2>&1
if [ $? -ne 0 ] || grep -q "^FAIL" "$WORK/good.log"; then
  echo "$CASE: the check failed a good input, see $WORK/good.log"
  result=1
fi

# A nand gate moved 4.8 um to the east after placement
CASE=spares_moved
sed 's/spare_g000_nand2_1_0 sg13g2_nand2_1 + FIXED ( 21600 3780 )/spare_g000_nand2_1_0 sg13g2_nand2_1 + FIXED ( 26400 3780 )/' \
  $PLACED > "$WORK/moved.def"
spares "$WORK/moved.def" $PLACED > "$WORK/moved.log" 2>&1
expect_failure $? "$WORK/moved.log" "spares changed since placement" || result=1

# The control group's second flop clocked by core_clk
CASE=spares_clock
sed -e 's/ ( spare_g001_sdfrbpq_1_1 CLK )//' \
  -e 's/( u_logic_reg CLK )/( u_logic_reg CLK ) ( spare_g001_sdfrbpq_1_1 CLK )/' \
  $PLACED > "$WORK/clock.def"
spares "$WORK/clock.def" "$WORK/clock.def" > "$WORK/clock.log" 2>&1
expect_failure $? "$WORK/clock.log" "spare pins on other nets .*on core_clk" || result=1

# Group 001 gone from both layouts
CASE=spares_missing
grep -v "spare_g001" $PLACED > "$WORK/missing.def"
spares "$WORK/missing.def" "$WORK/missing.def" > "$WORK/missing.log" 2>&1
expect_failure $? "$WORK/missing.log" "spare groups .*missing 001" || result=1

exit $result
