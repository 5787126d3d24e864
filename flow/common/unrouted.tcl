# ============================================================================
# unrouted.tcl : signal nets with pins but no wire
# ============================================================================

set unrouted [open $::env(REPORTS)/[file tail $::env(OUT)].unrouted w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    puts $unrouted [$net getName]
  }
}
close $unrouted
