#!/usr/bin/env bash
# ============================================================================
# test.sh : ECO copy fails on a patch that does not apply exactly
# ============================================================================

CASE=eco_patch
WORK=build/checks/tests/$CASE
COPY=eco_patch_test
rm -rf "$WORK" build/$COPY build/$COPY.sig build/$COPY.log
mkdir -p "$WORK"

# attempt NAME PATCH PATTERN: make eco-copy must fail, name the patch and
# print the patch tool's complaint
attempt() {
  local name=$1 patch=$2 pattern=$3
  make --no-print-directory eco-copy ECOS=$COPY ECO_PATCHES_$COPY="$patch" > "$WORK/$name.log" 2>&1
  local status=$?
  rm -rf build/$COPY build/$COPY.sig build/$COPY.log
  if [ $status -eq 0 ]; then
    echo "$CASE: the copy was made with $name.patch"
    return 1
  fi
  if ! grep -q "$patch does not apply cleanly" "$WORK/$name.log" || ! grep -q "$pattern" "$WORK/$name.log"; then
    echo "$CASE: no refusal of $name.patch matching '$pattern', see $WORK/$name.log"
    return 1
  fi
  printf "PASS  %-14s caught: %s\n" "$CASE" "$name.patch, $(grep -m1 "$pattern" "$WORK/$name.log")"
}

# The release 1.1 RTL patch with its first hunk three lines off, which the
# patch tool would apply at an offset
sed '0,/^@@ -12,6 +12,7 @@/s//@@ -15,6 +15,7 @@/' eco/eco1/1_rtl.patch > "$WORK/offset.patch"

# The same patch with one context line that the RTL does not have
sed '0,/^   input  logic                 wr_frame_start,$/s//   input  logic                 wr_frame_begin,/' \
  eco/eco1/1_rtl.patch > "$WORK/context.patch"

status=0
attempt offset "$WORK/offset.patch" "offset" || status=1
attempt context "$WORK/context.patch" "FAILED" || status=1
exit $status
