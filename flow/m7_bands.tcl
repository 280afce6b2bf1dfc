# M7 reservation bands

# Load the floorplan figures
if { [info exists ::env(HFE_FLOORPLAN)] } {
  source $::env(HFE_FLOORPLAN)
} else {
  source [file join [file dirname [file dirname [file normalize [info script]]]] build floorplan floorplan.tcl]
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set layer [$tech findLayer $::hfe_floorplan(band_layer)]
if { $layer == "NULL" } {
  error "m7_bands: layer $::hfe_floorplan(band_layer) is not in the technology"
}

# Check that the bands were planned for this die
set die [$block getDieArea]
set planned_die [lmap value $::hfe_floorplan(die) { expr { round($value * $dbu) } }]
if { [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] != $planned_die } {
  error "m7_bands: the die differs from the planned $::hfe_floorplan(die) um, rerun flow/floorplan.py"
}

# Collect bands that already exist
set existing {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] == $layer } {
    lappend existing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Create one routing obstruction per band
set created 0
foreach band $::hfe_floorplan(bands) {
  set box [lmap value $band { expr { round($value * $dbu) } }]
  if { $box in $existing } {
    continue
  }
  odb::dbObstruction_create $block $layer {*}$box
  incr created
}
puts "m7_bands: $created new and [llength $existing] existing obstructions on $::hfe_floorplan(band_layer),\
  [llength $::hfe_floorplan(bands)] planned, $::hfe_floorplan(band_width) um wide every\
  $::hfe_floorplan(band_period) um"
