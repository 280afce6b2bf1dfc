# Timing of a routed database in both modes

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/$::eco_database
set ::clock_tree_built 1

set block [ord::get_db_block]
set started [clock seconds]
proc eco_note { message } {
  puts "eco: [expr { [clock seconds] - $::started }] s: $message"
}

# Scenes: each mode at the slow and fast corners. The corners that the flow's
# Liberty script defines were left untimed once a second mode existed, so the
# stage defines its own four scenes, and set_cmd_scene picks the mode that a
# constraint file goes into (set_mode alone left it with the last scene's).
set_mode func
set func_scenes {}
foreach corner $::env(CORNERS) {
  define_scene func_$corner -mode func -liberty $::env([string toupper $corner]_LIB_FILES)
  lappend func_scenes func_$corner
}
set_mode shift
set shift_scenes {}
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
  lappend shift_scenes shift_$corner
}
proc use_mode { mode } {
  sta::set_cmd_scene [sta::find_scene ${mode}_[lindex $::env(CORNERS) 0]]
}
set all_scenes [concat $func_scenes $shift_scenes]

# The layer and wire resistances of the estimates, for every scene. Set before
# the shift scenes existed, they left those without values, and the estimate
# after global routing stopped on it.
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the routed wires and read them into every scene
proc eco_extract { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
  foreach scene $::all_scenes {
    read_spef -corner $scene $spef
  }
}
if { [info exists ::eco_reuse_spef] } {
  # a trial may reuse an earlier extraction of the same database
  foreach scene $all_scenes {
    read_spef -corner $scene $::eco_reuse_spef
  }
  file copy -force $::eco_reuse_spef $::eco_spef
} else {
  eco_extract $::eco_spef
}
eco_note "extracted"

# Read both modes' constraints against the built tree. The shift constraints
# take their port budgets from the tree's arrivals, so they follow the wires.
use_mode func
read_sdc $::env(HFE_FUNC_SDC)
set_propagated_clock [all_clocks]

# Read the shift mode without its port budgets. Reading them stopped OpenSTA
# in a trial (ORD-2018, in enqueueRefPinInputDelays), and the repair needs only
# the mode's register paths: the scan chains and the synchronizer inputs.
set shift_input [open $::env(HFE_SHIFT_SDC)]
set shift_sdc $::env(RESULTS_DIR)/5_4_eco_shift.sdc
set shift_output [open $shift_sdc w]
set kept 0
while { [gets $shift_input line] >= 0 } {
  if { [regexp {^\s*(source|set outside|set_input_delay|set_output_delay)\M} $line] } {
    continue
  }
  if { [regexp {^\s*create_clock} $line] } {
    incr kept
  }
  puts $shift_output $line
}
close $shift_input
close $shift_output
if { $kept == 0 } {
  utl::error FLW 961 "eco: no clock in $::env(HFE_SHIFT_SDC)"
}
# The shift mode is read without its port budgets (see above), so its hold
# repair did not see the scan_in ports, and scan_in[0] into the first flop of
# chain 0, on the clk_adc tree, missed hold by 9.2 ps (run 019). Sign-off
# counts the shift mode's input budget from the mean clk_scan register
# arrival, on every input that is not a clock (the shift constraints' tester
# budget). Run 025 gave it to the scan_in ports alone, and sign-off then found
# rst_cfg_n into the first stage of its reset synchronizer 8.2 to 12.2 ps
# short of hold at SS to FF, a path that the repair had not seen.
# The inputs get that budget here as a plain input delay, the smaller of the
# two corners' means, so the slow corner sees its paths up to its own mean
# minus this one too early, and the repair errs on the side of hold. The
# func mode's budgets on these ports have reference pins, which the sign-off
# SDC library keeps from being replaced, so the delays are added (-add_delay)
# in the shift mode, where the ports have none.
source $::env(FLOW_ROOT)/flow/clock_arrivals.tcl
proc shift_input_budget {} {
  use_mode shift
  update_clock_arrivals
  set means [register_means clk_scan]
  set budget [tcl::mathfunc::min {*}[dict values $means]]
  set inputs [all_inputs -no_clocks]
  if { [llength $inputs] == 0 } {
    utl::error FLW 964 "eco: no input to budget in shift mode"
  }
  set_input_delay -add_delay -clock clk_scan -min $budget $inputs
  set_input_delay -add_delay -clock clk_scan -max 5000 $inputs
  eco_note "mean clk_scan register arrival: $means ps; budget [format %.1f $budget] ps on [llength $inputs] inputs"
  use_mode func
}

use_mode shift
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
use_mode func
shift_input_budget

# Report the worst paths of each scene
proc eco_report { title } {
  foreach scene $::all_scenes {
    foreach side {max min} {
      set found [sta::find_scene $scene]
      set slack [sta::worst_slack_scene $found $side]
      set total [sta::total_negative_slack_scene_cmd $found $side]
      puts [format "eco: %-8s %-12s %-4s worst %9.1f ps, total %10.1f ps" $title $scene $side \
        [sta::time_sta_ui $slack] [sta::time_sta_ui $total]]
    }
  }
  report_checks -path_delay max -scenes $::all_scenes -format end -group_path_count 10 -slack_max 0
  report_checks -path_delay min -scenes $::all_scenes -format end -group_path_count 20 -slack_max 0
  report_check_types -max_slew -max_capacitance -violators
}
