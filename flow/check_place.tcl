# Global placement checks

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

set failures 0
proc report_check { passed name detail } {
  global failures
  if { $passed } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Read the functional constraints and catch objects they do not find
sta::redirect_string_begin
read_sdc $::env(HFE_FUNC_SDC)
set sdc_messages [sta::redirect_string_end]
set unmatched [lsearch -all -inline -regexp [split $sdc_messages "\n"] {not found|no valid objects}]
report_check [expr { [llength $unmatched] == 0 }] "sdc matches" \
  "[llength $unmatched] constraints in [file tail $::env(HFE_FUNC_SDC)] match nothing"
foreach line $unmatched {
  puts "  $line"
}

# Check for unconstrained endpoints, missing port delays, unclocked registers and loops
sta::redirect_string_begin
check_setup -verbose
set setup_messages [string trim [sta::redirect_string_end]]

# The asynchronous resets carry a set_max_delay to their synchronizers instead of an input
# delay, and clk_scan is the clock of shift mode, which case analysis keeps out of func.
# Only these items are accepted; any other item of check_setup fails the check.
set accepted {^(clk_scan|rst_adc_n|rst_core_n|rst_cfg_n|u_(adc|core|cfg)_reset_sync\.first_stage\$_DFF_P_/D)$}
set accepted_headers {^Warning: There (are|is) [0-9]+ (input ports? missing set_input_delay|unconstrained endpoints?)\.$}
set header ""
set setup_items {}
foreach line [split $setup_messages "\n"] {
  set line [string trim $line]
  if { $line eq "" } {
    continue
  }
  if { [string match "Warning:*" $line] } {
    set header $line
    if { ![regexp $accepted_headers $line] } {
      lappend setup_items $line
    }
    continue
  }
  if { [regexp $accepted_headers $header] && [regexp $accepted $line] } {
    puts "  accepted: $line"
    continue
  }
  lappend setup_items "$header $line"
}
report_check [expr { [llength $setup_items] == 0 }] "constrained" \
  "check_setup gave [llength $setup_items] items beyond the accepted reset and scan clock ports"
foreach line [lrange $setup_items 0 39] {
  puts "  $line"
}

# Check that every macro is fixed, upright or mirrored, inside the core and on the grid
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  report_check [expr { [$inst getPlacementStatus] in {FIRM LOCKED COVER} }] "macro fixed" \
    "$name is [$inst getPlacementStatus]"
  report_check [expr { [$inst getOrient] in {R0 R180 MX MY} }] "macro orientation" \
    "$name is [$inst getOrient]"
  report_check [expr { [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] }] "macro inside core" \
    "$name at [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  report_check [expr { [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 }] "macro on grid" \
    "$name origin on the [expr { $grid / double([$block getDbUnitsPerMicron]) }] um grid"
}
report_check [expr { [llength $macros] > 0 }] "macros" "[llength $macros] macros"

# Check that no two macros overlap
set overlaps 0
foreach first $macros {
  foreach second [lrange $macros [expr { [lsearch $macros $first] + 1 }] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      puts "  [$first getName] overlaps [$second getName]"
      incr overlaps
    }
  }
}
report_check [expr { $overlaps == 0 }] "macro overlap" "$overlaps overlapping pairs"

# Apply the global connections, as the final report will, and count supply pins left open
global_connect
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      if { $open_pins < 10 } {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
      incr open_pins
    }
  }
}
report_check [expr { $open_pins == 0 }] "supply pins" "$open_pins supply pins without a net"

# Check that the grid reaches every macro and pin of each supply
foreach net_name {VDD VSS} {
  set grid_ok [expr { [$block findNet $net_name] != "NULL"
    && ![catch { check_power_grid -net $net_name -floorplanning } message] }]
  report_check $grid_ok "supply grid" "$net_name [expr { $grid_ok ? {connected} : {not connected} }]"
}

# Follow a net through buffers to the scan loads it reaches
proc scan_loads { net } {
  set loads {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [regexp {^(BUF|HB[0-9])} $master_name] && $pin == "A" } {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
    } elseif { [string match SDFH* $master_name] && $pin == "SI" } {
      lappend loads [list flop $inst]
    } elseif { [string match DLL* $master_name] && $pin == "D" } {
      lappend loads [list latch $inst]
    }
  }
  return $loads
}

# Trace each scan chain from scan_in to scan_out
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
set chained [dict create]
set lengths {}
for { set chain 0 } { $chain < 8 } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set ending "no scan_out"
  while { $net != "NULL" } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      set ending "[llength $loads] scan loads after [expr { $last eq {} ? {scan_in} : [$last getName] }]"
      break
    }
    lassign [lindex $loads 0] kind element
    if { $kind == "port" } {
      set ending [expr { $element == "scan_out\[$chain\]" ? "ok" : "ends on $element" }]
      break
    }
    if { $kind == "flop" } {
      if { [dict exists $chained $element] } {
        set ending "[$element getName] is in two chains"
        break
      }
      dict set chained $element $chain
      incr length
      set last $element
      set net [[$element findITerm QN] getNet]
    } else {
      set net [[$element findITerm Q] getNet]
    }
  }
  set tail_ok [expr { $last ne "" && ![regexp {sync[^./]*[./]first_stage(\\?\[|\$|$)} [$last getName]] }]
  report_check [expr { $ending eq "ok" && $tail_ok }] "scan chain $chain" \
    "$length flops, [expr { $ending eq {ok} ? {reaches scan_out} : $ending }],\
    [expr { $tail_ok ? {last flop} : {ends on} }] [expr { $last eq {} ? {none} : [$last getName] }]"
  lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
report_check [expr { [dict size $chained] == $scan_flops }] "scan coverage" \
  "[dict size $chained] of $scan_flops scan flops on a chain"
report_check [expr { $shortest > 0 && $longest <= 1.1 * $shortest }] "scan balance" \
  "chains of $shortest to $longest flops"

if { $failures > 0 } {
  utl::error FLW 910 "$failures placement checks failed."
}
puts "All placement checks passed."
