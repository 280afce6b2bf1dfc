# Static IR drop on the floorplan's grid

set name ir_floorplan
set mode $::env(MEASURE_MODE)
set limit [expr { [info exists ::env(MEASURE_LIMIT)] ? $::env(MEASURE_LIMIT) : 3.0 }]
set supply_volts 0.7

# Cells draw release 1.0's workload power per um2 of cell area (68.1 mW of
# the 80.9 mW of run 022 over 14,803 um2), and each SRAM its power from the
# specification's limits, so that the drop of a new outline compares with
# the routed block's.
set cell_watts_per_um2 [expr { 68.1e-3 / 14803.0 }]
set macro_watts {fakeram7_256x32 1.2e-3 fakeram_256x64 2.0e-3}

source $::env(MEASURE_REPOSITORY)/scripts/timing_setup.tcl

# read the feed points of the floorplan
package require json
set plan_file $::env(MEASURE_REPOSITORY)/build/floorplan/floorplan.json
if { ![file exists $plan_file] } {
  puts "FAIL $name: cannot read $plan_file"
  exit 1
}
set handle [open $plan_file]
set plan [json::json2dict [read $handle]]
close $handle

# give each instance its power
progress "setting instance power"
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    if { ![dict exists $macro_watts [$master getName]] } {
      puts "FAIL $name: no power for macro [$master getName]"
      exit 1
    }
    set watts [dict get $macro_watts [$master getName]]
  } elseif { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  } else {
    set watts [expr { $cell_watts_per_um2 * [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set total [expr { $total + $watts }]
}
progress [format "%.1f mW on %d instances" [expr { $total * 1e3 }] [llength [$block getInsts]]]

# Set the M8 and M9 resistance, which the platform leaves at zero
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Replace each supply pin by pads at the feed points, since the solver feeds a
# net over all of its pins
set half [expr { round(1.0 * $dbu) }]
set failed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if { $net eq "NULL" || $bterm eq "NULL" } {
    puts "FAIL $name: no supply net or pin $net_name"
    exit 1
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set points [dict get $plan bumps $net_name]
  foreach point $points {
    lassign [dict get $point source] layer_name x y
    set x [expr { round($x * $dbu) }]
    set y [expr { round($y * $dbu) }]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] [expr { $x - $half }] [expr { $y - $half }] \
      [expr { $x + $half }] [expr { $y + $half }]
    $bpin setPlacementStatus FIRM
  }
  set_pdnsim_net_voltage -net $net_name -voltage [expr { $net_name eq "VDD" ? $supply_volts : 0 }]

  # solve the net
  progress "solving $net_name over [llength $points] feed points"
  sta::redirect_string_begin
  analyze_power_grid -net $net_name
  set report [sta::redirect_string_end]
  puts $report
  if { ![regexp {Worstcase IR drop[^0-9]*([0-9.eE+-]+)\s*V} $report -> drop] } {
    puts "FAIL $name: no worst drop in the report of $net_name"
    exit 1
  }
  set percent [expr { 100.0 * $drop / $supply_volts }]
  puts [format "%s: %s worst drop %.2f mV, %.2f%% of %.2f V (limit %.1f%%)" $name $net_name \
    [expr { $drop * 1e3 }] $percent $supply_volts $limit]
  if { $percent > $limit } {
    set failed 1
  }
}

if { $failed } {
  puts "FAIL $name: drop above $limit%"
  exit 1
}
puts "PASS $name"
