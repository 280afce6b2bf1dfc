# Routing of the ECO changes

# Read the repaired database with its global route
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_1_grt.sdc
if { ![grt::have_routes] } {
  error "eco: the repaired database has no global route"
}
set_propagated_clock [all_clocks]

# Route every signal net again from the guides. In a session of its own the
# router does not know which nets the repair touched: it routed every net from
# its guide on top of the wires that were kept, and its first pass ended with
# 2.7 million violations and broken nets (run 019). Without the old wires it
# routes the block as the route stage does, on the repaired global route.
# HFE_ECO_ROUTE=touched instead keeps the wires of the untouched nets and
# takes their guides off, so that only the nets without wires are routed, and
# HFE_ECO_EXTRA_NETS names a file of further nets whose wires are taken off
# (those that report DRT-1231). On run 022's database that router was killed
# for lack of memory in its first pass (run 023).
set block [ord::get_db_block]
set touched_only [expr { [info exists ::env(HFE_ECO_ROUTE)] && $::env(HFE_ECO_ROUTE) eq "touched" }]
set extra {}
if { [info exists ::env(HFE_ECO_EXTRA_NETS)] } {
  set handle [open $::env(HFE_ECO_EXTRA_NETS)]
  set extra [split [string trim [read $handle]] "\n"]
  close $handle
}
set destroyed 0
set kept 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  if { $touched_only && [$net getName] ni $extra } {
    $net clearGuides
    incr kept
  } else {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: wires taken off $destroyed nets, kept on $kept nets"
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1]
if { [env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER] } {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if { [env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER] } {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
log_cmd detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if { ![design_is_routed] } {
  error "eco: the design has unrouted nets"
}

# Fill and connect the supplies
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
