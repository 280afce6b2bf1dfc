# Clock tree preparation

set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock estimate of 51 ohm/um would size the tree for wires
# three times more resistive than the M4 to M7 layers that clock nets use.
set_wire_rc -clock -layer M5

# Strengthen the clock multiplexers and move them to their pins
# Synthesis maps each scan clock multiplexer to a weak AO21, placed wherever
# its logic pulled it. The LVT x2 cell beside the clock pin keeps the port
# net short and gives the root buffer a sharp edge.
set core_bottom [[$block getCoreArea] yMin]
foreach port {clk_adc clk_core clk_cfg} {
  set bterm [$block findBTerm $port]
  set pin_box [$bterm getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [string match AO21* [[$inst getMaster] getName]] } {
      replace_cell [$inst getName] AO21x2_ASAP7_75t_L
      $inst setLocation [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }] $core_bottom
      puts "pre_cts: [$inst getName] on $port is now AO21x2_ASAP7_75t_L beside its pin"
    }
  }
}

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
