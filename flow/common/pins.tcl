# ============================================================================
# pins.tcl : block pins at the places of the pin plan
# ============================================================================

source flow/common/load.tcl

source $::env(OUT)_places.tcl

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins without a place: [lrange $unplaced 0 20]"
}

source flow/common/save.tcl
