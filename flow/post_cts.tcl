# Clock tree completion and timing repair

set block [ord::get_db_block]

# Read the constraints against the built tree
# The port budgets count from the mean clock arrival, so the SDC is read again
# once the tree exists. scan_en is then left free, so that the shift paths
# between neighbouring scan flops get hold repair too. Sign-off's shift mode
# holds it at 1 and func mode at 0.
set ::clock_tree_built 1
read_sdc $::env(HFE_FUNC_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Buffer the nets that case analysis kept out of the placement repair
# scan_en reaches every scan flop and was a constant until now. The repair runs
# ahead of the edits below, because after them it stopped on a pin that the
# timer still held for a removed cell (ORD-2018). It keeps 20% of slew and
# capacitance in hand, since 37 pins repaired on estimated wires ended up to
# 9% over the 320 ps slew limit once routed (run 018).
repair_design -slew_margin 20 -cap_margin 20 -verbose
estimate_parasitics -placement

source $::env(FLOW_ROOT)/flow/clock_arrivals.tcl

# Mean register clock arrival of a clock, in ps
proc mean_register_arrival { clock } {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
    incr count
  }
  return [expr { $total / $count }]
}

# Find the net above a clock buffer chain
proc clock_root_net { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return $net
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] } {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Hang the SRAM clock pins on the register tree
# An SRAM clock pin loads as much as 50 flops, so each gets a BUFx24 of its own
# as a sibling of a leaf buffer. Of the four leaf buffers of its tree nearest
# the pin that clock registers, the one clocked earliest gives its input net.
# The new buffer sits at the SRAM's edge beside the clock pin, so that the
# wire from the tap carries only the buffer's input. Placed beside the leaf
# buffer, it drove that wire into the SRAM's pin, and the wire's delay, the
# same at every corner, left the snapshot banks, two to a leaf, about 20 ps
# later against the registers at the fast corner than at the slow one
# (run 021's first clock tree stage; run 019 routed: 14 ps early at SS and
# 10 ps late at FF on one bank).
set leaves {}
foreach inst [$block getInsts] {
  if { ![string match clkbuf_leaf_* [$inst getName]] } {
    continue
  }
  set registers 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]] } {
      incr registers
    }
  }
  if { $registers > 0 } {
    lappend leaves $inst
  }
}
set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set sram_buffers {}
set index 0
foreach entry $::hfe_sram_clocks {
  lassign $entry name root_name
  set sram [$block findInst $name]
  set clock_pin [$sram findITerm clk]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]

  set nearby {}
  foreach leaf $leaves {
    if { [[clock_root_net [[$leaf findITerm A] getNet]] getName] ne $root_name } {
      continue
    }
    set leaf_box [$leaf getBBox]
    lappend nearby [list [expr { abs([$leaf_box xMin] - $pin_x) + abs([$leaf_box yMin] - $pin_y) }] $leaf]
  }
  if { [llength $nearby] == 0 } {
    utl::error FLW 931 "No leaf buffer of $root_name clocks registers, for SRAM $name."
  }
  set best ""
  set best_arrival 0
  foreach candidate [lrange [lsort -integer -index 0 $nearby] 0 3] {
    set leaf [lindex $candidate 1]
    set arrival [get_property [get_pins [$leaf getName]/Y] arrival_max_rise]
    if { $best eq "" || $arrival < $best_arrival } {
      set best $leaf
      set best_arrival $arrival
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set buffer_net [odb::dbNet_create $block sram_clock_$index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $buffer_net
  $clock_pin connect $buffer_net
  # just outside the macro edge nearest the pin; legalization finds the site
  set macro_box [$sram getBBox]
  set width [$buffer_master getWidth]
  set height [$buffer_master getHeight]
  set edges [list \
    [list [expr { $pin_x - [$macro_box xMin] }] [expr { [$macro_box xMin] - $width - 500 }] [expr { $pin_y - $height / 2 }]] \
    [list [expr { [$macro_box xMax] - $pin_x }] [expr { [$macro_box xMax] + 500 }] [expr { $pin_y - $height / 2 }]] \
    [list [expr { $pin_y - [$macro_box yMin] }] [expr { $pin_x - $width / 2 }] [expr { [$macro_box yMin] - $height - 500 }]] \
    [list [expr { [$macro_box yMax] - $pin_y }] [expr { $pin_x - $width / 2 }] [expr { [$macro_box yMax] + 500 }]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance buffer_x buffer_y
  set core [$block getCoreArea]
  set buffer_x [expr { max([$core xMin], min([$core xMax] - $width, $buffer_x)) }]
  set buffer_y [expr { max([$core yMin], min([$core yMax] - $height, $buffer_y)) }]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  puts "post_cts: $name clock buffered at its pin, tapped beside [$best getName]"
  lappend sram_buffers [list $name $buffer]
  incr index
}
estimate_parasitics -placement

# Tune each SRAM buffer's tap and drive
# A tree level is about 50 ps, coarser than the 30 ps window, and in run 014
# three SRAM pins stayed up to 8 ps late on the strongest buffer at the leaf
# tap. The settings therefore add chains from the upper tap, a small buffer
# ahead of the SRAM buffer, whose delays fill the step between the two taps.
# Every buffer is timed at each setting below, all SRAMs at once, in each
# corner against that corner's register mean. An SRAM keeps the setting with
# the least time outside the window of 0 to 30 ps early summed over the
# corners, and among equals the one nearest 15 ps early. Tuned at the slow
# corner alone (runs 014 to 019), one pin came 14 ps early at SS and 9 ps
# late at FF in run 019: its branch has more wire than the registers' and
# gains less at the fast corner.
set settings {
  {leaf BUFx24_ASAP7_75t_L} {leaf BUFx12_ASAP7_75t_L} {leaf BUFx6f_ASAP7_75t_L}
  {upper BUFx24_ASAP7_75t_L} {upper BUFx12_ASAP7_75t_L} {upper BUFx6f_ASAP7_75t_L} {upper BUFx4f_ASAP7_75t_L}
  {upper BUFx4f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {upper BUFx2_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  {upper BUFx4f_ASAP7_75t_L BUFx12_ASAP7_75t_L} {upper BUFx2_ASAP7_75t_L BUFx12_ASAP7_75t_L}
  {upper BUFx2_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {upper BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
}
set taps [dict create]
set pre_buffers [dict create]
set pre_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set index 0
foreach entry $sram_buffers {
  lassign $entry name buffer
  set leaf_net [[$buffer findITerm A] getNet]
  set upper [[$leaf_net getFirstOutput] getInst]
  set upper_net [expr { [string match clkbuf_* [$upper getName]] ? [[$upper findITerm A] getNet] : $leaf_net }]
  dict set taps $name [dict create leaf $leaf_net upper $upper_net]
  set pre [odb::dbInst_create $block $pre_master sram_clock_pre_buffer_$index]
  set pre_net [odb::dbNet_create $block sram_clock_pre_$index]
  $pre_net setSigType CLOCK
  [$pre findITerm Y] connect $pre_net
  set box [$buffer getBBox]
  $pre setLocation [$box xMin] [expr { [$box yMin] + 270 }]
  $pre setPlacementStatus PLACED
  dict set pre_buffers $name [list $pre $pre_net]
  incr index
}

# Connect one SRAM clock buffer for a setting: the tap, then one buffer or a
# chain of a small buffer and the SRAM buffer
proc connect_sram_setting { buffer pre pre_net tap_net masters } {
  set buffer_input [$buffer findITerm A]
  set pre_input [$pre findITerm A]
  $buffer_input disconnect
  $pre_input disconnect
  if { [llength $masters] == 1 } {
    $buffer_input connect $tap_net
    replace_cell [$buffer getName] [lindex $masters 0]
  } else {
    $pre_input connect $tap_net
    replace_cell [$pre getName] [lindex $masters 0]
    $buffer_input connect $pre_net
    replace_cell [$buffer getName] [lindex $masters 1]
  }
}

set errors [dict create]
foreach setting $settings {
  set tap [lindex $setting 0]
  set masters [lrange $setting 1 end]
  foreach entry $sram_buffers {
    lassign $entry name buffer
    lassign [dict get $pre_buffers $name] pre pre_net
    connect_sram_setting $buffer $pre $pre_net [dict get $taps $name $tap] $masters
  }
  estimate_parasitics -placement
  update_clock_arrivals
  set core_means [register_means clk_core]
  foreach entry $sram_buffers {
    lassign $entry name buffer
    set miss 0.0
    set centre 0.0
    set offsets {}
    set arrivals [rise_arrivals [get_pins $name/clk] clk_core]
    dict for {scene mean} $core_means {
      if { ![dict exists $arrivals $scene] } {
        utl::error FLW 964 "SRAM $name has no clk_core arrival in scene $scene"
      }
      set offset [expr { [dict get $arrivals $scene] - $mean }]
      lappend offsets [format %.1f $offset]
      set miss [expr { $miss + max(0.0, $offset) + max(0.0, -30.0 - $offset) }]
      set centre [expr { $centre + abs($offset + 15.0) }]
    }
    dict lappend errors $name [list $miss $centre $setting $offsets]
  }
}
puts "post_cts: SRAM offsets in the scenes [dict keys $core_means]"
foreach entry $sram_buffers {
  lassign $entry name buffer
  set best ""
  foreach candidate [dict get $errors $name] {
    lassign $candidate miss centre
    if { $best eq "" || $miss < $best_miss - 0.05 || ($miss < $best_miss + 0.05 && $centre < $best_centre) } {
      lassign $candidate best_miss best_centre best best_offsets
    }
  }
  set setting $best
  puts "post_cts: $name offsets $best_offsets ps, [format %.1f $best_miss] ps outside the window"
  lassign [dict get $pre_buffers $name] pre pre_net
  set tap [lindex $setting 0]
  set masters [lrange $setting 1 end]
  connect_sram_setting $buffer $pre $pre_net [dict get $taps $name $tap] $masters
  if { [llength $masters] == 1 } {
    odb::dbInst_destroy $pre
    odb::dbNet_destroy $pre_net
  }
  puts "post_cts: $name clock from the $tap tap through [join $masters { and }]"
}
estimate_parasitics -placement

# Report the SRAM clock offsets
update_clock_arrivals
set core_means [register_means clk_core]
foreach entry $::hfe_sram_clocks {
  set name [lindex $entry 0]
  set arrivals [rise_arrivals [get_pins $name/clk] clk_core]
  dict for {scene mean} $core_means {
    puts [format "post_cts: %s clock %.1f ps against the register mean %.1f ps in %s" $name \
      [expr { [dict get $arrivals $scene] - $mean }] $mean $scene]
  }
}

# Balance clk_cfg to clk_core
# Paths between the two domains are timed as synchronous, and the plan holds the
# two trees within 30 ps of each other at every corner. The earlier tree gets
# buffers at its root until the mean arrivals lie within 7 ps, about half the
# delay that one root buffer adds (13.6 ps at SS in run 008), so that the routed
# wires, which moved the gap by several ps in release 1.1, keep well inside the
# plan. A buffer that turns the gap round ends the loop, so that the trees never
# gain buffers in turn.
set roots [dict create clk_core core_clock clk_cfg cfg_clock]
set previous_early ""
for { set step 0 } { $step < 16 } { incr step } {
  set gap [expr { [mean_register_arrival clk_core] - [mean_register_arrival clk_cfg] }]
  puts [format "post_cts: clk_core mean arrival minus clk_cfg %.1f ps" $gap]
  if { abs($gap) < 7.0 } {
    break
  }
  set early [expr { $gap > 0 ? "clk_cfg" : "clk_core" }]
  if { $previous_early ne "" && $early ne $previous_early } {
    puts "post_cts: the last balance buffer turned the gap round, so the trees stay as they are"
    break
  }
  set previous_early $early
  set root_net [$block findNet [dict get $roots $early]]
  set driver [[$root_net getFirstOutput] getInst]
  set location [[$driver getBBox] xMin]
  lappend location [[$driver getBBox] yMin]
  set location [lmap value $location { expr { $value / 1000.0 } }]
  insert_buffer -net [get_nets [dict get $roots $early]] -buffer_cell BUFx4f_ASAP7_75t_L \
    -location $location -buffer_name ${early}_balance_$step -net_name ${early}_balance_$step
  estimate_parasitics -placement
}

# Balance clk_adc to clk_core in shift mode
# In shift mode clk_scan drives all three trees through the multiplexers, and
# the clk_adc tree, a third the size of clk_core's, arrived about 100 ps ahead
# of it at SS (run 014): every shift path from an ADC FIFO flop into a clk_core
# flop then missed hold. The delay goes only on the clk_scan branch into the
# clk_adc multiplexer, so that functional clk_adc insertion and the ADC input
# timing stay as they are. A probe clock on clk_scan, with scan_mode at 1,
# gives each domain's mean register arrival in shift mode; buffers go in ahead
# of the multiplexer's scan input until clk_adc lies within 10 ps of clk_core.
set domain_pins [dict create]
foreach clock {clk_adc clk_core} {
  dict set domain_pins $clock [all_registers -clock $clock -edge_triggered -clock_pins]
}
proc mean_pin_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}
set scan_pin ""
foreach entry $::hfe_clock_muxes {
  lassign $entry port mux scan_input
  if { $port eq "clk_adc" } {
    set adc_mux $mux
    set scan_pin "[$mux getName]/$scan_input"
  }
}
if { $scan_pin eq "" } {
  utl::error FLW 936 "No clk_adc multiplexer was recorded before the trees."
}
create_clock -name hfe_shift_probe -period 10000 [get_ports clk_scan]
set_propagated_clock [get_clocks hfe_shift_probe]
set_case_analysis 1 [get_ports scan_mode]
set mux_box [$adc_mux getBBox]
set mux_location [list [expr { [$mux_box xMin] / 1000.0 }] [expr { [$mux_box yMin] / 1000.0 + 0.27 }]]
for { set step 0 } { $step < 16 } { incr step } {
  set gap [expr { [mean_pin_arrival [dict get $domain_pins clk_core]] - [mean_pin_arrival [dict get $domain_pins clk_adc]] }]
  puts [format "post_cts: shift mode, clk_core mean arrival minus clk_adc %.1f ps" $gap]
  if { $gap < 10.0 } {
    break
  }
  insert_buffer -load_pins [get_pins $scan_pin] -buffer_cell BUFx4f_ASAP7_75t_L \
    -location $mux_location -buffer_name adc_scan_delay_$step -net_name adc_scan_delay_$step
  estimate_parasitics -placement
}
if { $gap >= 10.0 || $gap < -15.0 } {
  utl::warn FLW 935 [format "clk_adc lies %.1f ps from clk_core in shift mode." $gap]
}
set_case_analysis 0 [get_ports scan_mode]
delete_clock [get_clocks hfe_shift_probe]

# Find the scan input load of a net, through buffers
proc scan_load { net } {
  set found {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { ([string match SDFH* $master] && $pin eq "SI") || ([string match DLLx1* $master] && $pin eq "D") } {
        lappend found $iterm
      } elseif { [regexp {^(BUF|HB)} $master] } {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend found $bterm
      }
    }
  }
  return $found
}

# Reorder the scan chains by clock leaf
# Within each domain segment of a chain, the flops of one leaf net follow each
# other, so that most shift paths see no skew. The first and last flop of a
# segment keep their places, so the lockup latches and ports are untouched.
set rewired 0
for { set chain 0 } { $chain < 8 } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set segments {}
  set segment {}
  while { 1 } {
    set loads [scan_load $net]
    if { [llength $loads] != 1 } {
      utl::error FLW 932 "Chain $chain: [llength $loads] scan loads on [$net getName]."
    }
    set load [lindex $loads 0]
    if { [string match scan_out* [$load getName]] } {
      break
    }
    set inst [$load getInst]
    if { [string match DLLx1* [[$inst getMaster] getName]] } {
      lappend segments $segment
      set segment {}
      set net [[$inst findITerm Q] getNet]
    } else {
      lappend segment $inst
      set net [[$inst findITerm QN] getNet]
    }
  }
  lappend segments $segment

  foreach segment $segments {
    if { [llength $segment] < 4 } {
      continue
    }
    set inner [lrange $segment 1 end-1]
    set groups [dict create]
    set index 0
    foreach inst $inner {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $index $inst]
      incr index
    }
    set keyed {}
    dict for {leaf members} $groups {
      set mean [expr { double([tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]]) / [llength $members] }]
      lappend keyed [list $mean $members]
    }
    set order [list [lindex $segment 0]]
    foreach group [lsort -real -index 0 $keyed] {
      foreach member [lindex $group 1] {
        lappend order [lindex $member 1]
      }
    }
    lappend order [lindex $segment end]

    for { set position 1 } { $position < [llength $order] } { incr position } {
      set inst [lindex $order $position]
      set previous [lindex $order [expr { $position - 1 }]]
      if { $previous eq [lindex $segment [expr { $position - 1 }]] && $inst eq [lindex $segment $position] } {
        continue
      }
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect [[$previous findITerm QN] getNet]
      incr rewired
    }
  }
}
puts "post_cts: $rewired scan inputs reconnected by clock leaf"

# Remove buffers left without loads
set removed 1
while { $removed > 0 } {
  set removed 0
  foreach inst [$block getInsts] {
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      continue
    }
    set output_net [[$inst findITerm Y] getNet]
    if { $output_net == "NULL" || ([llength [$output_net getITerms]] == 1 && [llength [$output_net getBTerms]] == 0) } {
      odb::dbInst_destroy $inst
      if { $output_net != "NULL" } {
        odb::dbNet_destroy $output_net
      }
      incr removed
    }
  }
  puts "post_cts: $removed unloaded buffers removed"
}
estimate_parasitics -placement

# Allow delay cells for hold repair
# The platform bars every *xp* cell, the HB delay cells among them, but they
# give the most hold delay per area on the ADC and SRAM inputs.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Connect the supplies of the new cells
global_connect

# Report the repaired timing
report_metrics 4 "cts post repair"
report_clock_latency -clock clk_adc
report_clock_latency -clock clk_core
report_clock_latency -clock clk_cfg
