# Hand-off views of the routed block

set corner $::env(VIEW_CORNER)
set output $::env(VIEW_OUTPUT)
file mkdir $output

# Read the corner's cells and memories
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the functional constraints
# The timing model must not carry the block's own port drivers, which would
# count a BUFx4 into every input arc, so the inputs get an ideal transition.
set ::clock_tree_built 1
read_sdc $::env(HFE_FUNC_SDC)
set_propagated_clock [all_clocks]
set_input_transition 0 [all_inputs]

# Write the timing model of this corner
write_timing_model -library_name hfe_$corner -cell_name hfe $output/hfe_$corner.lib
puts "views: $output/hfe_$corner.lib"

# Write the corner-free views once
# The M7 bands are the modem top's tracks, so the abstract leaves them open.
# The block holds them as routing blockages, which the abstract writer turned
# into obstructions merged with the M7 straps beside them (209 M7 shapes in
# the bands, found by scripts/check_abstract.py), so they are taken out of
# this session's copy before the abstract is written.
if { $corner eq "TT" } {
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
