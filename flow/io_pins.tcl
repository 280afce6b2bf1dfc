# hfe pin constraints

# Load the floorplan figures
if { [info exists ::env(HFE_FLOORPLAN)] } {
  source $::env(HFE_FLOORPLAN)
} else {
  source [file join [file dirname [file dirname [file normalize [info script]]]] build floorplan floorplan.tcl]
}

# Constrain each pin group to its stretch of edge
set constrained {}
foreach group $::hfe_floorplan(pins) {
  lassign $group edge start end patterns
  set ports [get_ports $patterns]
  if { [llength $ports] == 0 } {
    error "io_pins: no port matches $patterns"
  }
  set_io_pin_constraint -pin_names $ports -region "$edge:$start-$end"
  lappend constrained {*}[lmap port $ports { get_full_name $port }]
  puts "io_pins: [llength $ports] pins of $patterns on the $edge edge from $start to $end um"
}

# Refuse ports that no group covers
foreach port [concat [all_inputs] [all_outputs]] {
  if { [get_full_name $port] ni $constrained } {
    error "io_pins: port [get_full_name $port] has no planned edge"
  }
}
