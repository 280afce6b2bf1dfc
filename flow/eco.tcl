# Repair of the routed design

# HFE_ECO_STOP=place ends the stage after legalization, for judging a repair
# before its routing, and HFE_ECO_SPEF reads an earlier extraction of the same
# database in place of a new one. The routing of the changes runs in a session
# of its own (flow/eco_route.tcl), since the router's memory on top of this
# session's timing data outgrew the machine (run 017).

# Read and time the router's database
set ::eco_database 5_3_fillcell.odb
set ::eco_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
if { [info exists ::env(HFE_ECO_SPEF)] } {
  set ::eco_reuse_spef $::env(HFE_ECO_SPEF)
}
source $::env(FLOW_ROOT)/flow/eco_timing.tcl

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
# 11 ps late at FF (run 011). The sizing aims 5 ps inside that window, and
# then as near 15 ps as the sizes allow, because the ECO's routing moved
# sram_clock_buffer_5's pin 2.1 ps later at FF than this estimate and left it
# 0.9 ps late (run 025).
source $::env(FLOW_ROOT)/flow/clock_arrivals.tcl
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

# The shift mode's input budget is set where the mode is read (shift_input_budget
# in eco_timing.tcl), so that the reports before and after the repair see it too.
# The SLVT sizes are tried as well, because with LVT alone two of the pins stayed
# 1.2 and 2.4 ps from the late edge of that window at FF, while at SS they had
# 10 ps to spare (run 026).
set sram_masters {}
foreach flavour {L SL} {
  foreach size {BUFx24 BUFx16f BUFx12f BUFx12 BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f} {
    lappend sram_masters ${size}_ASAP7_75t_$flavour
  }
}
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
        set miss [expr { $miss + max(0.0, $offset + 5.0) + max(0.0, -25.0 - $offset) }]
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

# The hold repair can leave a few endpoints (RSZ-0064). Each data pin of a
# register that still has less than 5 ps of hold slack in any scene gets a
# buffer of its own ahead of it, and the design is timed again, for at most
# four rounds. Output ports are left to the repair. The 5 ps cover the change
# from this estimate to the routed block: with a target of 0, the overflow
# synchronizer's path came out of these rounds at +0.6 ps at FF (run 026).
set mend_cell BUFx2_ASAP7_75t_R
set mend_margin 5.0
for { set round 1 } { $round <= 4 } { incr round } {
  # a new search frees the path ends of the last one, so read them all first
  set found [dict create]
  foreach end [find_timing_paths -path_delay min -scenes $all_scenes -slack_max $mend_margin \
                 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [$end pin]
    set name [get_full_name $pin]
    if { ![$pin is_top_level_port] && ![dict exists $found $name] } {
      dict set found $name [list $pin [format %.1f [sta::time_sta_ui [$end slack]]]]
    }
  }
  # a pin without 30 ps of setup to spare is left, and reported
  set misses [dict create]
  dict for {name entry} $found {
    lassign $entry pin slack
    set setup [find_timing_paths -path_delay max -to $pin -scenes $all_scenes]
    set setup_slack [expr { [llength $setup] > 0 ? [sta::time_sta_ui [[lindex $setup 0] slack]] : 1e6 }]
    if { $setup_slack < 30.0 } {
      eco_note "round $round: $name misses hold by $slack ps but has [format %.1f $setup_slack] ps of setup, left"
    } else {
      dict set misses $name $entry
    }
  }
  if { [dict size $misses] == 0 } {
    break
  }
  set index 0
  dict for {name entry} $misses {
    lassign $entry pin slack
    incr index
    insert_buffer -load_pins $pin -buffer_cell $mend_cell \
      -buffer_name hold_mend_${round}_$index -net_name hold_mend_${round}_$index
    eco_note "round $round: $mend_cell ahead of $name (hold slack $slack ps)"
  }
  sta::worst_slack_cmd max
}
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

# Close the global route and hand over to the router's session. The incremental
# route counts the loaded guides of every net as usage, and on run 019's
# database it stopped on their overflow (GRT-0116) with 58 nets to route, so
# congestion is allowed here and reported; the detailed route and its
# violation count are the judge.
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
eco_note "global route closed"
use_mode func
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
eco_note "written"
