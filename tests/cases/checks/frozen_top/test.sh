#!/usr/bin/env bash
# ============================================================================
# test.sh : top layout check fails on one moved cell
# ============================================================================

CASE=frozen_top
WORK=build/checks/tests/$CASE
mkdir -p "$WORK"
source tests/cases/checks/expect.sh

# Two copies of a small DEF, the second with one cell 0.48 um to the right
cat > "$WORK/frozen.def" <<'DEF'
VERSION 5.8 ;
DESIGN mini_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 1 ;
    - u_cell sg13g2_inv_1 + PLACED ( 4800 3780 ) N ;
END COMPONENTS
END DESIGN
DEF
sed 's/( 4800 3780 )/( 5280 3780 )/' "$WORK/frozen.def" > "$WORK/eco.def"

make --no-print-directory check-frozen_top ECO=eco1 CHECK_FROZEN_TOP_DEF="$WORK/frozen.def" \
  CHECK_ECO_TOP_DEF="$WORK/eco.def" > "$WORK/check.log" 2>&1
expect_failure $? "$WORK/check.log" "top layout unchanged"
