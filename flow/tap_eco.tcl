# Canceller tap registers, functional ECO on release 1.1

# Read and time the signed-off database of release 1.1, with its own extraction
set ::eco_database 5_9_start.odb
set ::eco_spef $::env(RESULTS_DIR)/5_9_start.spef
set ::eco_reuse_spef $::env(HFE_TAP_ECO_SPEF)
source $::env(FLOW_ROOT)/flow/eco_timing.tcl
eco_report before
package require json

# Each net's pins, with their cells' places, masters and orientations
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
      [[$inst getMaster] getName] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set signatures [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set signatures [$net getName] [net_signature $net]
  }
}
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
}

# Read the cones of the changed registers
set handle [open $::env(HFE_TAP_ECO_CONES)]
set cones [json::json2dict [read $handle]]
close $handle
set cone_cells [dict get $cones cells]
set cone_nets [dict get $cones nets]
set endpoints [dict get $cones endpoints]
eco_note "[llength $cone_cells] cells in the cones of [llength $endpoints] registers"

# Find registers and macros by name, without escapes or the flop type that
# synthesis appends ($_DFFE_PP_)
proc register_key { name } {
  regsub {\$_.*$} [string map {\\ ""} $name] "" key
  return $key
}
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string first {$_} $name] >= 0 || [[$inst getMaster] isBlock] } {
    dict set registers [register_key $name] $inst
  }
}
proc find_register { name } {
  set key [register_key $name]
  if { ![dict exists $::registers $key] } {
    utl::error FLW 970 "tap_eco: register $name is not in the database"
  }
  return [dict get $::registers $key]
}

# Report the worst setup and hold slack at the changed registers
set data_pins {}
foreach endpoint $endpoints {
  set inst [find_register [dict get $endpoint register]]
  lappend data_pins [get_pins [$inst getName]/[dict get $endpoint pin]]
}
proc report_data_pins { title } {
  foreach side {max min} {
    set worst ""
    foreach pin $::data_pins {
      set paths [find_timing_paths -path_delay $side -to $pin -scenes $::all_scenes]
      if { [llength $paths] == 0 } {
        continue
      }
      set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
      if { $worst eq "" || $slack < [lindex $worst 0] } {
        set worst [list $slack [get_full_name $pin]]
      }
    }
    eco_note [format "%s: worst %s slack at the changed registers %.1f ps (%s)" $title \
      [expr { $side eq "max" ? "setup" : "hold" }] {*}$worst]
  }
}
report_data_pins start

# Create the copied cells and their nets
set db [ord::get_db]
set new_insts {}
set cell_index 0
set inst_of [dict create]
foreach cell $cone_cells {
  set master [$db findMaster [dict get $cell master]]
  if { $master eq "NULL" } {
    utl::error FLW 971 "tap_eco: no master [dict get $cell master]"
  }
  incr cell_index
  set inst [odb::dbInst_create $block $master tap_eco_cell_$cell_index]
  dict set inst_of [dict get $cell name] $inst
  lappend new_insts $inst
}
set net_of [dict create]
set net_index 0
set ties 0
proc net_for { key } {
  global net_of cone_nets block db net_index ties
  if { [dict exists $net_of $key] } {
    return [dict get $net_of $key]
  }
  set source [dict get $cone_nets $key]
  if { [dict exists $source register] } {
    set iterm [[find_register [dict get $source register]] findITerm [dict get $source pin]]
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      utl::error FLW 972 "tap_eco: [dict get $source register]/[dict get $source pin] has no net"
    }
  } elseif { [dict exists $source port] } {
    set net [[$block findBTerm [dict get $source port]] getNet]
  } elseif { [dict exists $source const] } {
    set tie [expr { [dict get $source const] ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R" }]
    incr ties
    set inst [odb::dbInst_create $block [$db findMaster $tie] tap_eco_tie_$ties]
    lappend ::new_insts $inst
    incr net_index
    set net [odb::dbNet_create $block tap_eco_net_$net_index]
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        $iterm connect $net
      }
    }
  } else {
    incr net_index
    set net [odb::dbNet_create $block tap_eco_net_$net_index]
  }
  dict set net_of $key $net
  return $net
}
foreach cell $cone_cells {
  set inst [dict get $inst_of [dict get $cell name]]
  dict for {pin key} [dict get $cell pins] {
    [$inst findITerm $pin] connect [net_for $key]
  }
}
eco_note "[llength $new_insts] cells and $net_index nets created"

# Move each changed register onto its new cone, and remove the old gates that
# no longer drive anything, back through their inputs
set unloaded {}
foreach endpoint $endpoints {
  set inst [find_register [dict get $endpoint register]]
  set iterm [$inst findITerm [dict get $endpoint pin]]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [net_for [dict get $endpoint net]]
  lappend unloaded $old_net
}
proc has_loads { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return 1
    }
  }
  return 0
}
set removed {}
while { [llength $unloaded] > 0 } {
  set net [lindex $unloaded end]
  set unloaded [lrange $unloaded 0 end-1]
  if { [has_loads $net] } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" || [[$driver getMaster] isBlock] || [string first {$_} [$driver getName]] >= 0
       || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$driver getMaster] getName]] } {
    continue
  }
  # a gate with another output still in use stays
  set used 0
  foreach iterm [$driver getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]] } {
      set used 1
    }
  }
  if { $used } {
    continue
  }
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend unloaded [$iterm getNet]
    }
  }
  lappend removed [$driver getName]
  set outputs {}
  foreach iterm [$driver getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if { [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } {
      odb::dbNet_destroy $output
    }
  }
}
set handle [open $::env(RESULTS_DIR)/tap_eco_removed.txt w]
puts $handle [join [lsort $removed] "\n"]
close $handle
eco_note "[llength $removed] old gates removed"

# Place each new cell first where its pins are. An inverter on a distant
# register's output starts at that register, so that the long net comes after
# it, where the repair can buffer it.
proc pin_centre { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set places [dict create]
foreach inst $new_insts {
  dict set places [$inst getName] ""
}
for { set pass 0 } { $pass < 30 } { incr pass } {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    set inputs 0
    set far_input ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } {
        continue
      }
      if { [$iterm isInputSignal] } {
        incr inputs
      }
      foreach other [$net getITerms] {
        if { $other eq $iterm } {
          continue
        }
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if { [dict exists $places $other_name] } {
          set place [dict get $places $other_name]
          if { $place eq "" } {
            continue
          }
        } else {
          set place [pin_centre $other]
          if { [$iterm isInputSignal] && [$other isOutputSignal] } {
            set far_input $place
          }
        }
        lappend xs [lindex $place 0]
        lappend ys [lindex $place 1]
      }
    }
    if { $inputs == 1 && $far_input ne "" && [string match INV* [[$inst getMaster] getName]] } {
      dict set places [$inst getName] $far_input
    } elseif { [llength $xs] > 0 } {
      dict set places [$inst getName] [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] \
        [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
    }
  }
}
foreach inst $new_insts {
  set place [dict get $places [$inst getName]]
  $inst setLocation [lindex $place 0] [lindex $place 1]
  $inst setPlacementStatus PLACED
}


# Legalize the new cells with every start cell locked, and hold the start
# cells and nets against the repair
proc legalize_new {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if { [dict exists $::start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
remove_fillers
legalize_new
eco_note "cones placed"
foreach inst [$block getInsts] {
  if { [dict exists $start_insts [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
set held_nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [dict exists $signatures [$net getName]] } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# Repair the new paths in LVT and RVT only. The new nets get placement
# estimates, and every other net its extracted wires again, because the
# estimates alone moved the clock trees and showed hold misses of up to 43 ps
# on paths that the ECO does not touch.
estimate_parasitics -placement
foreach scene $all_scenes {
  read_spef -corner $scene $::eco_spef
}
report_data_pins placed
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
use_mode func
# The wire length limit buffers the long tap nets, which the slew limit alone
# left as they were: an INVx2 on a 164 um net of the Y canceller had a slew of
# 0.354 ns at SS once routed, against 0.32 (run 028), while its estimate had
# passed with the margin.
repair_design -slew_margin $::env(HFE_ECO_SLEW_MARGIN) -cap_margin $::env(HFE_ECO_SLEW_MARGIN) \
  -max_wire_length 100
eco_note "repair_design done"
repair_timing -setup -setup_margin $::env(HFE_ECO_SETUP_MARGIN) -skip_last_gasp
eco_note "setup repair done"
repair_timing -hold -hold_margin $::env(HFE_ECO_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 5
eco_note "hold repair done"

# Give each changed register's data pin with less than 15 ps of hold in any
# scene a buffer of its own, for at most four rounds
set mend_cell BUFx2_ASAP7_75t_R
set mend_margin $::env(HFE_ECO_HOLD_MARGIN)
for { set round 1 } { $round <= 4 } { incr round } {
  set misses {}
  foreach pin $data_pins {
    set paths [find_timing_paths -path_delay min -to $pin -scenes $all_scenes]
    if { [llength $paths] == 0 } {
      continue
    }
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    if { $slack < $mend_margin } {
      lappend misses [list $pin $slack]
    }
  }
  if { [llength $misses] == 0 } {
    break
  }
  set index 0
  foreach miss $misses {
    lassign $miss pin slack
    incr index
    insert_buffer -load_pins $pin -buffer_cell $mend_cell \
      -buffer_name tap_eco_hold_${round}_$index -net_name tap_eco_hold_${round}_$index
    eco_note "round $round: $mend_cell ahead of [get_full_name $pin] (hold slack [format %.1f $slack] ps)"
  }
  sta::worst_slack_cmd max
}
eco_report repaired
report_data_pins repaired

# Release the holds, legalize again and fill
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
legalize_new
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Count what changed
set added {}
set vt [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [string match FILLER* $name] || [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  if { ![dict exists $start_insts $name] } {
    lappend added $name
    dict incr vt [lindex [split $master _] end]
  }
}
set handle [open $::env(RESULTS_DIR)/tap_eco_added.txt w]
puts $handle [join [lsort $added] "\n"]
close $handle
eco_note "cells added [llength $added] (by Vt: $vt), cells removed [llength $removed]"

# Nets whose pins changed or moved lose their wires and are routed again
set touched {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { [dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  lappend touched $name
}
set handle [open $::env(RESULTS_DIR)/tap_eco_nets.txt w]
puts $handle [join [lsort $touched] "\n"]
close $handle
eco_note "[llength $touched] nets to route"

use_mode func
orfs_write_db $::env(RESULTS_DIR)/5_9_tap_eco_place.odb
write_def $::env(RESULTS_DIR)/5_9_tap_eco_place.def
eco_note "written"
