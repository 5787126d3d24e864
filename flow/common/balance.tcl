# ============================================================================
# balance.tcl : a clock's tree delayed to meet another clock's
# ============================================================================

# Expects block, database and the proc clock_arrival. For each entry of
# CTS_BALANCE (clock, reference, pattern, driver), buffers go between the
# driver's output and its loads until the clock's mean register arrival
# comes within BALANCE_TOLERANCE of the mean arrival at the reference
# clock's registers whose names match the pattern. The driver is the
# clock's mux, so that shift, where the mux passes scan_clk, is balanced
# too.

set balance_report [open $::env(REPORTS)/[file tail $::env(OUT)].balance w]
puts $balance_report [format "%-10s %-10s %8s %12s %12s" clock reference buffers clock_ns reference_ns]
foreach {clock reference pattern driver} $::env(FLK_CTS_BALANCE) {
  set net [[[$block findInst $driver] findITerm X] getNet]
  set box [[$block findInst $driver] getBBox]
  set target [register_mean $reference $pattern]
  for {set count 0} {1} {incr count} {
    estimate_parasitics -placement
    set mean [register_mean $clock]
    puts "balance: $clock $count buffers, [format %.3f $mean] ns against $reference [format %.3f $target] ns"
    if {$mean >= $target - $::env(FLK_BALANCE_TOLERANCE) || $count >= $::env(FLK_BALANCE_MAX_BUFFERS)} {
      break
    }
    set buffer [odb::dbInst_create $block [$database findMaster $::env(FLK_BALANCE_BUFFER)] \
      balance_${clock}_delay_$count]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set later [odb::dbNet_create $block balance_${clock}_delay_${count}_net]
    $later setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm connect $later
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $later
  }
  puts $balance_report [format "%-10s %-10s %8d %12.3f %12.3f" $clock $reference $count $mean $target]
}
close $balance_report
