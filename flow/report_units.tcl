# Cells and worst paths by unit

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# Load the slow corner only, as sign-off times one corner a session
foreach lib_file $::env(SLOW_LIB_FILES) {
  read_liberty $lib_file
}
set stage [expr { [info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place" }]
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate the wires once the design is placed
if { [string index $stage 0] >= 3 } {
  estimate_parasitics -placement
}

# Read the constraints, against the built tree once there is one, so that port delays count from it
if { [string index $stage 0] >= 4 } {
  set ::clock_tree_built 1
}
read_sdc $::env(HFE_FUNC_SDC)
if { [string index $stage 0] >= 4 } {
  set_propagated_clock [all_clocks]
}

# Name the unit of an instance by its top-level instance
proc unit_of { name } {
  if { [regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit] } {
    return $unit
  }
  return "hfe"
}

# Label registers, clock gates and macros by name
set block [ord::get_db_block]
set queue {}
foreach inst [$block getInsts] {
  if { [$inst isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [[$inst getMaster] getName]] } {
    set owner($inst) [unit_of [$inst getName]]
    lappend queue $inst
  }
}

# Give each logic cell the unit of the first register that it feeds, since flat synthesis
# names logic cells without their unit
for { set index 0 } { $index < [llength $queue] } { incr index } {
  set inst [lindex $queue $index]
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [string equal -nocase [[$iterm getMTerm] getName] clk] } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set source [$driver getInst]
    if { ![info exists owner($source)] } {
      set owner($source) $owner($inst)
      lappend queue $source
    }
  }
}

# Count the cells of each unit
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set area [expr { [$master getWidth] * [$master getHeight] / 1e6 }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $master_name] } {
    continue
  }
  set name [expr { [info exists owner($inst)] ? $owner($inst) : [unit_of [$inst getName]] }]
  foreach key {logic flops buffers area} {
    if { ![info exists count($name,$key)] } {
      set count($name,$key) 0
    }
  }
  if { [regexp {^(BUF|HB[0-9]|TIEHI|TIELO)} $master_name] } {
    incr count($name,buffers)
  } else {
    incr count($name,logic)
  }
  if { [regexp {^(SDF|DFF)} $master_name] } {
    incr count($name,flops)
  }
  set count($name,area) [expr { $count($name,area) + $area }]
}

# Print the cell table
set row_format "%-20s %8s %8s %8s %10s"
puts [format "\n$row_format" "Unit" "Logic" "Flops" "Buffers" "Area um2"]
array set total {logic 0 flops 0 buffers 0 area 0.0}
foreach unit [lsort -unique [lmap key [array names count] { lindex [split $key ,] 0 }]] {
  puts [format $row_format $unit $count($unit,logic) $count($unit,flops) $count($unit,buffers) \
    [format %.1f $count($unit,area)]]
  foreach key {logic flops buffers area} {
    set total($key) [expr { $total($key) + $count($unit,$key) }]
  }
}
puts [format $row_format "total" $total(logic) $total(flops) $total(buffers) [format %.1f $total(area)]]
puts [format $row_format "macros" "" "" "" [format %.1f $macro_area]]

# Report setup at the slow corner
puts "\nSetup at the slow corner in [file tail $::env(HFE_FUNC_SDC)]"
report_wns
report_tns

# Group the worst endpoints by start and end unit
set path_ends [lrange [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 0 19]
puts [format "\n%8s  %-18s %-18s %-44s %s" "Slack ps" "Start unit" "End unit" "Startpoint" "Endpoint"]
set groups [dict create]
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set pair "[unit_of $start] -> [unit_of $end]"
  puts [format "%8.1f  %-18s %-18s %-44s %s" $slack [unit_of $start] [unit_of $end] $start $end]
  if { ![dict exists $groups $pair] } {
    dict set groups $pair [list 0 $slack]
  }
  dict set groups $pair [list [expr { [lindex [dict get $groups $pair] 0] + 1 }] \
    [expr { min([lindex [dict get $groups $pair] 1], $slack) }]]
}
puts [format "\n%-40s %6s %10s" "Start -> end unit" "Paths" "Worst ps"]
foreach pair [dict keys $groups] {
  lassign [dict get $groups $pair] paths worst
  puts [format "%-40s %6d %10.1f" $pair $paths $worst]
}

# Count the failing endpoints of each unit
set failing [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set unit [unit_of [get_full_name [get_property $path_end endpoint]]]
  set slack [get_property $path_end slack]
  if { [dict exists $failing $unit] } {
    lassign [dict get $failing $unit] endpoints worst
    dict set failing $unit [list [incr endpoints] [expr { min($worst, $slack) }]]
  } else {
    dict set failing $unit [list 1 $slack]
  }
}
puts [format "\n%-20s %10s %10s" "End unit" "Failing" "Worst ps"]
foreach unit [lsort [dict keys $failing]] {
  lassign [dict get $failing $unit] endpoints worst
  puts [format "%-20s %10d %10.1f" $unit $endpoints $worst]
}
