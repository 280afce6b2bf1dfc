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
if { $corner eq "TT" } {
  write_abstract_lef $output/hfe.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $output/hfe.v
  puts "views: $output/hfe.lef, $output/hfe.v"
}
