# ============================================================================
# common.sh : inputs and runner of the flat timing tests
# ============================================================================

DESIGN=tests/cases/checks/flat_design
LIB_SLOW=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
WORK=build/checks/tests/$CASE
mkdir -p "$WORK"

# flat_check CHECK [OPTIONS]: the check on the two-partition test design
flat_check() {
  local check=$1
  shift
  python3 scripts/checks/flat.py "$check" --top mini_top --instances "u_block0 u_block1" \
    --netlist $DESIGN/mini_top.v --netlist $DESIGN/mini_block.v \
    --top-spef slow=$DESIGN/mini_top.spef --libs slow="$LIB_SLOW" \
    --work "$WORK" "$@"
}

source tests/cases/checks/expect.sh
