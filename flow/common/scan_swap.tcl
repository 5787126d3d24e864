# ============================================================================
# scan_swap.tcl : plain flops swapped for their scan twins
# ============================================================================

# Constraints are left out, because the swap makes the flops anew and the
# timer would drop every exception that names one of them
set skip_constraints 1
source flow/common/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# A twin has two more pins, which odb's swapMaster refuses, so each flop is
# made anew under its own name with its connections by pin name. The swap
# runs before the power grid is built.
set twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Scan enable
set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# Swap
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $twins $plain]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $::env(FLK_SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $plain]] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $enable
  incr swapped
}

puts "scan: $swapped flops swapped, [llength $kept] kept plain"
foreach name $kept {
  puts "scan: kept $name"
}

source flow/common/save.tcl
