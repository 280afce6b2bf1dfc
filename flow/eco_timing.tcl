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
# Shift gets a mode for each corner, because its input budget follows that
# corner's mean clk_scan arrival (shift_input_budget below).
set shift_scenes {}
foreach corner $::env(CORNERS) {
  set_mode shift_$corner
  define_scene shift_$corner -mode shift_$corner -liberty $::env([string toupper $corner]_LIB_FILES)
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
# The inputs get that budget here as a plain input delay in each corner's own
# mode. Sign-off counts it from the early arrival at the register nearest the
# corner's mean (a reference pin), which at FF came 12.7 ps and at SS 24.3 ps
# before the mean itself (run 025), so the budget is that register's early
# arrival. One budget for both corners, the smaller mean, put every input path
# at SS 131 ps early, and 145 inputs then read up to -128 ps of hold that
# sign-off does not see. The func mode's budgets on these ports have reference
# pins, which the sign-off SDC library keeps from being replaced, so the
# delays are added (-add_delay) in the shift modes, where the ports have none.
source $::env(FLOW_ROOT)/flow/clock_arrivals.tcl
proc early_arrivals { pin clock } {
  set times [dict create]
  set paths [[lindex [$pin vertices] 0] path_iterator rise min]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name]
         && $name eq $clock } {
      dict lappend times $scene [expr { [$path arrival] - [[sta::find_clock $clock] time rise] }]
    }
  }
  $paths finish
  return [dict map {scene values} $times { expr { 1e12 * [tcl::mathfunc::min {*}$values] } }]
}

proc shift_input_budget {} {
  use_mode shift
  update_clock_arrivals
  set means [register_means clk_scan]
  set nearest [dict create]
  foreach pin [all_registers -clock clk_scan -edge_triggered -clock_pins] {
    if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      continue
    }
    set early [early_arrivals $pin clk_scan]
    dict for {scene time} [rise_arrivals $pin clk_scan] {
      if { ![dict exists $early $scene] || ![dict exists $means $scene] } {
        continue
      }
      set offset [expr { abs($time - [dict get $means $scene]) }]
      if { ![dict exists $nearest $scene] || $offset < [lindex [dict get $nearest $scene] 0] } {
        dict set nearest $scene [list $offset [dict get $early $scene] [get_full_name $pin]]
      }
    }
  }
  foreach scene $::shift_scenes {
    if { ![dict exists $nearest $scene] } {
      utl::error FLW 965 "eco: no clk_scan register arrival in $scene"
    }
    lassign [dict get $nearest $scene] offset budget name
    sta::set_cmd_scene [sta::find_scene $scene]
    set inputs [all_inputs -no_clocks]
    if { [llength $inputs] == 0 } {
      utl::error FLW 964 "eco: no input to budget in $scene"
    }
    set_input_delay -add_delay -clock clk_scan -min $budget $inputs
    set_input_delay -add_delay -clock clk_scan -max 5000 $inputs
    eco_note [format "%s: budget %.1f ps on %d inputs, the early arrival at %s, %.1f ps from the mean %.1f ps" \
      $scene $budget [llength $inputs] $name $offset [dict get $means $scene]]
  }
  use_mode func
}

foreach scene $shift_scenes {
  sta::set_cmd_scene [sta::find_scene $scene]
  read_sdc $shift_sdc
  set_propagated_clock [all_clocks]
}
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
