#!/usr/bin/env bash
# ============================================================================
# test.sh : floorplan fails on a wrong outline or a chained spare flop
# ============================================================================

CASE=floorplan
WORK=build/checks/tests/$CASE
mkdir -p "$WORK"
source tests/cases/checks/expect.sh
result=0

# A partition die of 1500 x 400 um, with the even bank in the west part
python3 scripts/check_floorplan.py flk_stream --def tests/cases/checks/floorplan/small_die.def \
  > "$WORK/check.log" 2>&1
expect_failure $? "$WORK/check.log" "die outline" || result=1

# A pending row keeps that check open and leaves the others failing
CASE=floorplan_pending
echo "flk_stream_21:floorplan:die_outline  test row" > "$WORK/pending"
FLK_REL=21 python3 scripts/check_floorplan.py flk_stream --def tests/cases/checks/floorplan/small_die.def \
  --pending "$WORK/pending" > "$WORK/pending.log" 2>&1
status=$?
if ! grep -q "^OPEN  die outline: .*listed as pending (flk_stream_21:floorplan:die_outline)" "$WORK/pending.log"; then
  echo "$CASE: the listed die outline did not stay open, see $WORK/pending.log"
  result=1
fi
expect_failure $status "$WORK/pending.log" "" || result=1

# The same die with a spare flop stitched from scan_in[0] to scan_out[0]
CASE=spare_in_chain
sed '/^COMPONENTS/,$d' tests/cases/checks/floorplan/small_die.def > "$WORK/spare.def"
cat >> "$WORK/spare.def" <<'DEF'
COMPONENTS 1 ;
    - spare_g000_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + FIXED ( 4800 3780 ) N ;
END COMPONENTS
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -70 -70 ) ( 70 70 ) + PLACED ( 0 20000 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -70 -70 ) ( 70 70 ) + PLACED ( 0 30000 ) E ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_g000_sdfrbpq_1_0 SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_g000_sdfrbpq_1_0 Q ) ;
END NETS
END DESIGN
DEF
python3 scripts/check_floorplan.py flk_stream --def "$WORK/spare.def" > "$WORK/spare.log" 2>&1
expect_failure $? "$WORK/spare.log" "spare flops off every chain" || result=1

exit $result
