# Timing repair after the clock tree

# Read the constraints again so that port delays count from the built tree
set ::clock_tree_built 1
read_sdc $::env(HFE_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the repaired timing
report_metrics 4 "cts post repair"
