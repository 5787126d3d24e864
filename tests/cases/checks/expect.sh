# ============================================================================
# expect.sh : verdict of a check run on a bad input
# ============================================================================

# expect_failure STATUS LOG PATTERN: the check exited non-zero and printed a
# FAIL line that matches
expect_failure() {
  local status=$1 log=$2 pattern=$3
  if [ "$status" -eq 0 ]; then
    echo "$CASE: the check passed a bad input"
    return 1
  fi
  if ! grep -E "^FAIL .*$pattern" "$log" > /dev/null; then
    echo "$CASE: no FAIL line matching '$pattern', see $log"
    return 1
  fi
  local line
  line=$(grep -E "^FAIL .*$pattern" "$log" | head -1)
  printf "PASS  %-14s caught: %s\n" "$CASE" "${line#FAIL  }"
  return 0
}
