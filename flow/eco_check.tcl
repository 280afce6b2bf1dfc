# Timing of the routed ECO

# Extract the routed result and report both modes
set ::eco_database 5_4_eco.odb
set ::eco_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
source $::env(FLOW_ROOT)/flow/eco_timing.tcl
eco_report routed
