# ============================================================================
# eco_route.tcl : incremental route of a routed layout's changes
# ============================================================================

# Pins of every net, to find the nets that an edit changed
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc eco_start {} {
  set ::eco_before [net_pins]
  set ::eco_places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  remove_fillers
  global_route -start_incremental
}

# New and resized cells are legalized with every other cell held, and each
# net whose pins changed or moved is routed again; returns the count of
# changed cells and nets
proc eco_finish {stage} {
  set block [ord::get_db_block]
  set locked {}
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_places $name] && [dict get $::eco_places $name] eq \
          [list [$inst getLocation] [[$inst getMaster] getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend moved $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set touched {}
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  dict for {name pins} [net_pins] {
    if {![dict exists $::eco_before $name] || [dict get $::eco_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $moved] new or changed cells, [dict size $touched] nets routed again"
  set changed [expr {[llength $moved] + [dict size $touched]}]

  filler_placement $::env(FLK_FILL_CELLS)
  global_connect
  global_route -end_incremental -congestion_report_file $::env(REPORTS)/${stage}_congestion.rpt
  detailed_route -output_drc $::env(REPORTS)/${stage}_drc.rpt -verbose 1

  extract_parasitics -ext_model_file $::env(FLK_PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $::env(OUT).spef
  read_spef $::env(OUT).spef
  return $changed
}

# Results of a session that changed nothing pass through
proc eco_pass {stage} {
  if {![file exists $::env(OUT).spef]} {
    file copy -force $::env(IN_SPEF) $::env(OUT).spef
  }
  if {![file exists $::env(REPORTS)/${stage}_drc.rpt]} {
    file copy -force $::env(IN_DRC) $::env(REPORTS)/${stage}_drc.rpt
  }
}
