# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]

# Find the clock tree of a net, above its buffers, inverters and clock gates
proc clock_root { net } {
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|HB[0-9]|CKINV)} $master_name] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [string match ICG* $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $net
}

# Group the scan flops by clock tree
set flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if { $root == "NULL" } {
    utl::error FLW 920 "Scan flop [$inst getName] has no clock."
  }
  set box [$inst getBBox]
  lappend flops [list $inst [$root getName] [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set flop_total [llength $flops]
puts "Scan stitch: $flop_total flops in $chain_count chains"

# Identify the first stages of synchronizers, which no chain may end on
proc first_stage { inst } {
  return [regexp {sync[^./]*[./]first_stage(\\?\[|\$|$)} [$inst getName]]
}

# Cut the die into strips of equal flop count, one chain per strip
set flops [lsort -integer -index 2 $flops]
set row_band [expr { 5 * [[[lindex [$block getRows] 0] getSite] getHeight] }]
set chains {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set first [expr { $chain * $flop_total / $chain_count }]
  set last [expr { ($chain + 1) * $flop_total / $chain_count - 1 }]
  set strip [lrange $flops $first $last]

  # Order each clock domain of the strip in a serpentine, synchronizer first stages at the front
  set ordered {}
  foreach clock [lsort -unique [lmap flop $strip { lindex $flop 1 }]] {
    set members [lsearch -all -inline -index 1 -exact $strip $clock]
    set keyed {}
    foreach flop $members {
      lassign $flop inst - x y
      set band [expr { $y / $row_band }]
      set along [expr { $band % 2 ? -$x : $x }]
      lappend keyed [list [expr { ![first_stage $inst] }] $band $along $flop]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
      lappend ordered [lindex $entry 3]
    }
  }
  if { [first_stage [lindex $ordered end 0]] } {
    utl::error FLW 921 "Chain $chain would end on synchronizer stage [[lindex $ordered end 0] getName]."
  }
  lappend chains $ordered
}

# Stitch each chain from its scan_in port to its scan_out port
set latch_total 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 922 "Ports scan_in\[$chain\] and scan_out\[$chain\] are needed for chain $chain."
  }
  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }

  set previous_clock ""
  set previous_clock_net ""
  set latches 0
  foreach flop [lindex $chains $chain] {
    lassign $flop inst clock x y

    # Insert a lockup latch where the chain changes clock domain
    if { $previous_clock ne "" && $clock ne $previous_clock } {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect $previous_clock_net
      [$latch findITerm Q] connect $latch_net
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      puts $report "  lockup [$latch getName] from $previous_clock to $clock"
      set net $latch_net
      incr latches
    }

    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    puts $report "  [$inst getName] $clock"
    set net [[$inst findITerm QN] getNet]
    set previous_clock $clock
    set previous_clock_net [[$inst findITerm CLK] getNet]
  }

  # Move scan_out off its tie cell onto the last flop
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if { $tie_net != "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1 } {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }

  puts $report "chain $chain: [llength [lindex $chains $chain]] flops, $latches lockup latches"
  puts "  chain $chain: [llength [lindex $chains $chain]] flops, $latches lockup latches"
  incr latch_total $latches
}
close $report
puts "Scan stitch: $latch_total lockup latches"
