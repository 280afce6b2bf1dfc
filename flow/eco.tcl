# Repair of the routed design

# HFE_ECO_STOP=place ends the stage after legalization, for judging a repair
# before its routing, and HFE_ECO_SPEF reads an earlier extraction of the same
# database in place of a new one.

# The design is read without the route stage's SDC: OpenSTA crashed once an
# input delay with a reference pin from that file was replaced by the
# project's constraints (ORD-2018), so these are read once, after the wires.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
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
if { [info exists ::env(HFE_ECO_SPEF)] } {
  # a trial may reuse an earlier extraction of the same database
  foreach scene $all_scenes {
    read_spef -corner $scene $::env(HFE_ECO_SPEF)
  }
  file copy -force $::env(HFE_ECO_SPEF) $::env(RESULTS_DIR)/5_4_eco_before.spef
} else {
  eco_extract $::env(RESULTS_DIR)/5_4_eco_before.spef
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
use_mode shift
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
use_mode func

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
eco_report before

# Each net's pins, with their cells' places, masters and orientations
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
      [[$inst getMaster] getName] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set signatures [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  dict set signatures [$net getName] [net_signature $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Open the incremental global route
# No estimate_parasitics here: it would replace the extracted wires of every
# net with global route estimates (about 45 ps more clk_core insertion at SS).
# The repairs keep the extracted wires, and a new net has none until the end.
remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
eco_note "incremental global route opened"

# Size each SRAM clock buffer so that its SRAM clock pin comes 0 to 30 ps
# ahead of the mean clk_core register arrival at both corners. The clock
# tree stage tuned the buffers at the slow corner on estimated wires, and the
# routed design spread the pins from 32 ps early to 6 ps late at SS and to
# 11 ps late at FF (run 011).
proc rise_arrivals { pin clock } {
  set times [dict create]
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name]
           && $name eq $clock } {
        dict lappend times $scene [expr { [$path arrival] - [[sta::find_clock $clock] time rise] }]
      }
    }
    $paths finish
  }
  set arrivals [dict create]
  dict for {scene values} $times {
    dict set arrivals $scene [expr { 1e12 * ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 }]
  }
  return $arrivals
}
# bring the arrivals up to date, as the path iterator does not
sta::worst_slack_cmd max
set flop_sums [dict create]
set flop_count 0
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
    continue
  }
  dict for {scene time} [rise_arrivals $pin clk_core] {
    if { [dict exists $flop_sums $scene] } {
      set time [expr { [dict get $flop_sums $scene] + $time }]
    }
    dict set flop_sums $scene $time
  }
  incr flop_count
}
set flop_means [dict map {scene total} $flop_sums { expr { $total / $flop_count } }]
eco_note "mean clk_core register arrival: $flop_means ps over $flop_count registers"
set sram_masters {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
foreach inst [$block getInsts] {
  if { ![string match sram_clock_buffer_* [$inst getName]] } {
    continue
  }
  set pins {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set original [[$inst getMaster] getName]
  set best ""
  foreach name $sram_masters {
    $inst swapMaster [[ord::get_db] findMaster $name]
    sta::worst_slack_cmd max
    set miss 0.0
    set centre 0.0
    set offsets {}
    foreach pin $pins {
      dict for {scene time} [rise_arrivals $pin clk_core] {
        if { $scene ni $func_scenes } {
          continue
        }
        set offset [expr { $time - [dict get $flop_means $scene] }]
        lappend offsets [format %.1f $offset]
        set miss [expr { $miss + max(0.0, $offset) + max(0.0, -30.0 - $offset) }]
        set centre [expr { $centre + abs($offset + 15.0) }]
      }
    }
    if { $best eq "" || $miss < $best_miss - 0.05 || ($miss < $best_miss + 0.05 && $centre < $best_centre) } {
      lassign [list $name $miss $centre $offsets] best best_miss best_centre best_offsets
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  eco_note "[$inst getName]: $original -> $best, SRAM pin offsets $best_offsets ps at $func_scenes"
}

# Repair slew and capacitance, then setup in func mode, then hold in every scene
# The resizer leaves nets under case analysis alone, and scan_mode is held in
# both modes, so its net across the die to the three clock multiplexers kept
# slews of 615 ps at SS (run 011). It is freed for this repair only.
use_mode func
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $::env(HFE_ECO_SLEW_MARGIN) -cap_margin $::env(HFE_ECO_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_mode]
eco_note "repair_design done"
repair_timing -setup -setup_margin $::env(HFE_ECO_SETUP_MARGIN) -skip_last_gasp
eco_note "setup repair done"
repair_timing -hold -hold_margin $::env(HFE_ECO_HOLD_MARGIN) -setup_margin 0 \
  -max_buffer_percent 5
eco_note "hold repair done"
eco_report repaired

# Legalize the new and resized cells; every other placed cell stays put
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
       && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
eco_note "legalized with [llength $locked] cells locked"

# Nets whose pins changed or moved lose their wires and are routed again
set touched 0
set added 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { [dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net] } {
    continue
  }
  if { ![dict exists $signatures $name] } {
    incr added
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr touched
}
eco_note "$touched nets to route again, $added of them new"

if { [info exists ::env(HFE_ECO_STOP)] && $::env(HFE_ECO_STOP) eq "place" } {
  use_mode func
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_place.odb
  exit
}

# Route the changed nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
eco_note "global route closed"
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1]
if { [env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER] } {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if { [env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER] } {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$route_args
eco_note "detailed route done"

# Fill, supplies, and the timing of the result
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
eco_extract $::env(RESULTS_DIR)/5_4_eco_after.spef
eco_report routed

if { ![design_is_routed] } {
  error "eco: the design has unrouted nets"
}
use_mode func
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
eco_note "written"
