# Hand-off views of the routed block

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set output $::env(VIEW_OUTPUT)
file mkdir $output

# Read the corner's cells and memories
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Copy the mode's constraints without the port drivers
# write_timing_model counts a port's driving cell into every arc of the port,
# clock ports included, and a later set_input_transition leaves the driver's
# delay in. The commands are therefore dropped from the copy that the session
# reads, and that copy is the SDC of the hand-off.
set original $::env([dict get {func HFE_FUNC_SDC shift HFE_SHIFT_SDC} $mode])
set channel [open $original]
set kept {}
set removed 0
set continued 0
foreach line [split [read -nonewline $channel] "\n"] {
  if { $continued || [regexp {^\s*set_driving_cell\s} $line] } {
    if { !$continued } {
      incr removed
    }
    set continued [regexp {\\$} $line]
    continue
  }
  lappend kept $line
}
close $channel
if { [string match *set_driving_cell* [join $kept "\n"]] } {
  utl::error FLW 952 "views: $original sets a driving cell in a form that cannot be dropped"
}
set constraints $output/hfe_$mode.sdc
set channel [open $constraints.$corner w]
puts $channel [join $kept "\n"]
close $channel
file rename -force $constraints.$corner $constraints
puts "views: $constraints without $removed set_driving_cell commands"

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Read the wires again, because OpenSTA times the SDC's set_load wrongly until
# they are read after it.
read_spef $::env(RESULTS_DIR)/6_final.spef

# Write the timing model of this corner and mode
set model $output/hfe_${mode}_$corner.lib
write_timing_model -library_name hfe_${mode}_$corner -cell_name hfe $model
puts "views: $model"

# Write the corner-free views once
# The M7 bands are the modem top's tracks, so the abstract leaves them open.
# The block holds them as routing blockages, which the abstract writer turned
# into obstructions merged with the M7 straps beside them (209 M7 shapes in
# the bands, found by scripts/check_abstract.py), so they are taken out of
# this session's copy before the abstract is written.
if { $corner eq "TT" && $mode eq "func" } {
  source $::env(HFE_FLOORPLAN)
  set band_layer [[ord::get_db_tech] findLayer $::hfe_floorplan(band_layer)]
  set removed 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if { [[$obstruction getBBox] getTechLayer] == $band_layer } {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if { $removed != [llength $::hfe_floorplan(bands)] } {
    utl::error FLW 951 "views: found $removed of [llength $::hfe_floorplan(bands)] band blockages"
  }
  puts "views: $removed band blockages left out of the abstract"
  write_abstract_lef $output/hfe.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $output/hfe.v
  puts "views: $output/hfe.lef, $output/hfe.v"
}
