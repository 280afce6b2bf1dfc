# Database of the routed tap ECO

# Read the spliced layout
source $::env(SCRIPTS_DIR)/load.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_9_tap_eco_spliced.def

# Check the result before the final stage reads it
check_placement
if { ![design_is_routed] } {
  utl::error FLW 975 "tap_eco: the spliced layout has unrouted nets"
}
set block [ord::get_db_block]
set obstructions 0
foreach obstruction [$block getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] eq "M7" } {
    incr obstructions
  }
}
puts "tap_eco: $obstructions M7 obstructions in the spliced layout"
if { $obstructions == 0 } {
  utl::error FLW 976 "tap_eco: the reserved M7 bands are missing"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
