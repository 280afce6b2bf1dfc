# Clock tree preparation

set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock estimate of 51 ohm/um would size the tree for wires
# three times more resistive than the M4 to M7 layers that clock nets use.
set_wire_rc -clock -layer M5

# Strengthen the clock multiplexers and hold them at their pins
# Synthesis maps each scan clock multiplexer to a weak AO21, placed wherever
# its logic pulled it. The LVT x2 cell beside the clock pin keeps the port
# net short and gives the root buffer a sharp edge. The tree builder moves the
# driver of each tree towards its sinks, 50 to 110 um from here in earlier
# runs, unless the cell is locked: each multiplexer is the root of its tree, so
# its place sets the insertion delay that the balancing below relies on. The
# gates that drive the select and scan clock inputs (the scan_mode inverter and
# the AND of clk_scan and scan_mode) come along, so that their nets stay short.
set core_bottom [[$block getCoreArea] yMin]
set ::hfe_clock_muxes {}
set select_drivers {}
foreach port {clk_adc clk_core clk_cfg} {
  set bterm [$block findBTerm $port]
  set pin_box [$bterm getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [string match AO21* [[$inst getMaster] getName]] } {
      replace_cell [$inst getName] AO21x2_ASAP7_75t_L
      $inst setLocation $pin_x $core_bottom
      set scan_input ""
      foreach input [$inst getITerms] {
        if { [$input getIoType] ne "INPUT" || [$input getNet] == "NULL" || [$input getNet] eq [$bterm getNet] } {
          continue
        }
        set driver [[$input getNet] getFirstOutput]
        if { $driver == "NULL" } {
          continue
        }
        if { [string match AND* [[[$driver getInst] getMaster] getName]] } {
          set scan_input [[$input getMTerm] getName]
        }
        if { [lsearch -exact $select_drivers [$driver getInst]] < 0 } {
          lappend select_drivers [$driver getInst]
        }
      }
      if { $scan_input eq "" } {
        utl::error FLW 934 "No scan clock input found on the $port multiplexer [$inst getName]."
      }
      lappend ::hfe_clock_muxes [list $port $inst $scan_input]
      puts "pre_cts: [$inst getName] on $port is now AO21x2_ASAP7_75t_L beside its pin"
    }
  }
}
if { [llength $::hfe_clock_muxes] != 3 } {
  utl::error FLW 933 "Found [llength $::hfe_clock_muxes] clock multiplexers, not 3."
}
foreach driver $select_drivers {
  set mux_box [[lindex $::hfe_clock_muxes 0 1] getBBox]
  $driver setLocation [$mux_box xMin] [expr { $core_bottom + 270 }]
  puts "pre_cts: [$driver getName] ([[$driver getMaster] getName]) moved beside the clock multiplexers"
}
detailed_placement
foreach entry $::hfe_clock_muxes {
  set inst [lindex $entry 1]
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "pre_cts: %s locked at (%.3f, %.3f)" [$inst getName] [expr { [$box xMin] / 1000.0 }] [expr { [$box yMin] / 1000.0 }]]
}

# Buffer the scan_mode nets ahead of the trees
# Case analysis holds scan_mode at 0 in the flow's constraints, which hides its
# nets from repair: the select inputs of the multiplexers broke the slew limit
# in shift mode. The repair runs here with scan_mode free, before the trees.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]

# Take the SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked far
# from the registers. post_cts.tcl hangs them on the register tree instead.
set ::hfe_sram_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if { $net == "NULL" } {
    utl::error FLW 930 "SRAM [$inst getName] has no clock."
  }
  lappend ::hfe_sram_clocks [list [$inst getName] [$net getName]]
  $clock_pin disconnect
}
puts "pre_cts: [llength $::hfe_sram_clocks] SRAM clock pins taken off the tree"
