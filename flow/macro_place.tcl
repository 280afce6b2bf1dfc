# hfe macro placement

# Load the floorplan figures
if { [info exists ::env(HFE_FLOORPLAN)] } {
  source $::env(HFE_FLOORPLAN)
} else {
  source [file join [file dirname [file dirname [file normalize [info script]]]] build floorplan floorplan.tcl]
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Check that the positions were planned for this core
set core [$block getCoreArea]
set planned_core [lmap value $::hfe_floorplan(core) { expr { round($value * $dbu) } }]
if { [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] != $planned_core } {
  error "macro_place: the core differs from the planned $::hfe_floorplan(core) um, rerun flow/floorplan.py"
}

# Group the macros by master in name order
set macros [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict lappend macros [[$inst getMaster] getName] [$inst getName]
  }
}
dict for {master names} $macros {
  dict set macros $master [lsort -dictionary $names]
}

# Place each macro at its planned origin
set placed 0
foreach entry $::hfe_floorplan(macros) {
  lassign $entry master index x y orient
  if { ![dict exists $macros $master] || [llength [dict get $macros $master]] <= $index } {
    error "macro_place: no instance $index of $master in the design"
  }
  set name [lindex [dict get $macros $master] $index]
  set inst [$block findInst $name]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED

  set origin [list [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]]
  set box [$inst getBBox]
  if { [list [$box xMin] [$box yMin]] != $origin || [$inst getOrient] != $orient } {
    error "macro_place: $name landed at [$box xMin] [$box yMin] [$inst getOrient], planned $origin $orient"
  }
  puts [format "macro_place: %-34s %-16s %-4s at %8.3f %8.3f" $name $master $orient $x $y]
  incr placed
}

# Refuse macros that the plan does not cover
set total 0
dict for {master names} $macros {
  incr total [llength $names]
}
if { $placed != $total } {
  error "macro_place: placed $placed of $total macros"
}
