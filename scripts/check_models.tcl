# Timing models against the flat block

set corner $::env(MEASURE_CORNER)
set mode $::env(MEASURE_MODE)
set name check_models_${mode}_$corner
set started [clock seconds]

# A figure may differ by 1% of its clock's period, 9.4 ps on clk_core and
# 100 ps on clk_scan, because the port budgets are shares of the period. The
# input arcs of a model equal the flat figures, but its output arcs leave out
# the wire from the last cell to the pin, which made bb_valid 4.1 ps and
# scan_out[7] 13 ps early at SS in run 014. A driving cell left on the clock
# pins moved the compared clock-to-output arcs by 14 ps or more at every corner.
set margin_share 0.01

# Arcs compared in each mode
set arcs [dict create \
  func {
    {adc_x_data[0] clk_adc setup}
    {adc_x_data[0] clk_adc hold}
    {adc_y_data[31] clk_adc setup}
    {adc_y_data[31] clk_adc hold}
    {bb_x_data[0] clk_core output}
    {bb_y_data[39] clk_core output}
    {bb_valid clk_core output}
    {s_axi_wdata[0] clk_cfg setup}
    {s_axi_wdata[0] clk_cfg hold}
    {s_axi_arvalid clk_cfg setup}
    {s_axi_arvalid clk_cfg hold}
  } \
  shift {
    {scan_in[0] clk_scan setup}
    {scan_in[0] clk_scan hold}
    {scan_in[7] clk_scan setup}
    {scan_in[7] clk_scan hold}
    {scan_out[0] clk_scan output}
    {scan_out[7] clk_scan output}
    {adc_x_data[0] clk_scan setup}
    {adc_x_data[0] clk_scan hold}
    {bb_x_data[0] clk_scan output}
    {s_axi_wdata[0] clk_scan setup}
    {s_axi_wdata[0] clk_scan hold}
  }]

proc progress { message } {
  puts "$::name: [expr { [clock seconds] - $::started }] s: $message"
}

proc fail { message } {
  puts "FAIL $::name: $message"
  exit 1
}

proc read_text { path } {
  if { [catch { open $path } channel] } {
    fail "cannot read $path"
  }
  set text [read $channel]
  close $channel
  return $text
}

# Return the text between the braces of the group that starts at index start
proc group_body { text start } {
  set open [string first "\{" $text $start]
  set depth 0
  for { set index $open } { $open >= 0 && $index < [string length $text] } { incr index } {
    switch -- [string index $text $index] {
      "\{" {
        incr depth
      }
      "\}" {
        if { [incr depth -1] == 0 } {
          return [string range $text [expr { $open + 1 }] [expr { $index - 1 }]]
        }
      }
    }
  }
  fail "unbalanced braces in the model after character $start"
}

# Return the numbers of a quoted, comma-separated Liberty list
proc numbers { text what } {
  set values {}
  foreach field [split $text ","] {
    set field [string trim $field]
    if { ![string is double -strict $field] } {
      fail "cannot read '$field' in $what"
    }
    lappend values $field
  }
  return $values
}

# Return {index values} of a table group, with no index for a scalar
proc table { body group what } {
  if { ![regexp -indices "\\m$group\\s*\\(" $body found] } {
    fail "no $group in $what"
  }
  set inside [group_body $body [lindex $found 0]]
  if { ![regexp {values\s*\(\s*"([^"]*)"\s*\)} $inside -> values] } {
    fail "cannot read the values of $group in $what"
  }
  set values [numbers $values "$group of $what"]
  set index {}
  if { [regexp {index_1\s*\(\s*"([^"]*)"\s*\)} $inside -> index] } {
    set index [numbers $index "index_1 of $group of $what"]
  }
  if { [llength $values] != max(1, [llength $index]) } {
    fail "$group of $what has [llength $values] values for [llength $index] index points"
  }
  return [list $index $values]
}

# Interpolate a one-dimensional table linearly, beyond its ends too
proc interpolate { index values point } {
  if { [llength $index] < 2 } {
    return [lindex $values 0]
  }
  set last [expr { [llength $index] - 2 }]
  for { set lower 0 } { $lower < $last && $point > [lindex $index [expr { $lower + 1 }]] } { incr lower } {}
  set x0 [lindex $index $lower]
  set x1 [lindex $index [expr { $lower + 1 }]]
  set y0 [lindex $values $lower]
  set y1 [lindex $values [expr { $lower + 1 }]]
  return [expr { $y0 + ($y1 - $y0) * ($point - $x0) / ($x1 - $x0) }]
}

# read the model
set model $::env(MEASURE_VIEWS)/hfe_${mode}_$corner.lib
progress "reading $model"
set text [read_text $model]
if { ![regexp {^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> library] || $library ne "hfe_${mode}_$corner" } {
  fail "$model is not the library hfe_${mode}_$corner"
}
if { ![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)} $text] } {
  fail "$model is not in ps and fF"
}
if { ![regexp -indices {cell\s*\(\s*"?hfe"?\s*\)\s*\{} $text found] } {
  fail "$model has no cell hfe"
}
set cell [group_body $text [lindex $found 0]]

# find each compared arc in the model
set types {setup setup_rising hold hold_rising output rising_edge}
set groups {setup {rise_constraint fall_constraint} hold {rise_constraint fall_constraint} output {cell_rise cell_fall}}
set tables [dict create]
set pin_capacitance [dict create]
foreach arc [dict get $arcs $mode] {
  lassign $arc port clock kind
  set start [string first "pin(\"$port\")" $cell]
  if { $start < 0 } {
    fail "$model has no pin $port"
  }
  set pin [group_body $cell $start]
  set first_timing [string first "timing" $pin]
  if { ![regexp {\mcapacitance\s*:\s*([^;\s]+)\s*;} [string range $pin 0 $first_timing] -> capacitance]
       || ![string is double -strict $capacitance] } {
    fail "cannot read the capacitance of $port in $model"
  }
  dict set pin_capacitance $port $capacitance
  set found 0
  foreach match [regexp -all -inline -indices {\mtiming\s*\(\s*\)\s*\{} $pin] {
    set timing [group_body $pin [lindex $match 0]]
    if { ![regexp {related_pin\s*:\s*"([^"]+)"} $timing -> related] || ![regexp {timing_type\s*:\s*(\w+)} $timing -> type] } {
      fail "cannot read a timing group of $port in $model"
    }
    if { $related ne $clock || $type ne [dict get $types $kind] } {
      continue
    }
    foreach group [dict get $groups $kind] transition {rise fall} {
      dict set tables $port,$clock,$kind,$transition [table $timing $group "$port $type $clock"]
    }
    incr found
  }
  if { $found != 1 } {
    fail "$model has $found [dict get $types $kind] arcs of $port to $clock, not one"
  }
}
progress "[dict size $tables] figures read from the model"

# Check that the SDC of the views is the mode's SDC without its driving cells,
# which is what the flat block is timed with.
set kept {}
set skip 0
foreach line [split [read_text $::env(MEASURE_REPOSITORY)/constraints/$mode.sdc] "\n"] {
  if { $skip || [string match "set_driving_cell *" [string trimleft $line]] } {
    set skip [string match {*\\} $line]
    continue
  }
  lappend kept $line
}
set constraints $::env(MEASURE_VIEWS)/hfe_$mode.sdc
if { [string trimright [join $kept "\n"]] ne [string trimright [read_text $constraints]] } {
  fail "$constraints differs from constraints/$mode.sdc without its set_driving_cell commands"
}

# read the libraries and the design
progress "reading [llength $::env(MEASURE_LIBERTY)] Liberty files"
source $::env(MEASURE_PLATFORM)/liberty_suppressions.tcl
foreach file $::env(MEASURE_LIBERTY) {
  read_liberty $file
}
progress "reading $::env(MEASURE_DATABASE)"
read_db $::env(MEASURE_DATABASE)
if { ![info exists ::env(MEASURE_SPEF)] } {
  fail "no SPEF given"
}
progress "reading $::env(MEASURE_SPEF)"
read_spef $::env(MEASURE_SPEF)

# read the constraints against the built tree
progress "reading $constraints"
set ::clock_tree_built 1
if { [catch { read_sdc $constraints } message] } {
  fail "$constraints: $message"
}
set_propagated_clock [all_clocks]
progress "reading $::env(MEASURE_SPEF) again after the SDC's loads"
read_spef $::env(MEASURE_SPEF)

# Check that every driver with a load has parasitics. Tie cells and the tree's
# dummy loads drive nets without loads, which have none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { ![regexp {Found \d+ unannotated drivers} $annotation] } {
  fail "cannot read the parasitic annotation report"
}
set missing 0
foreach line [split $annotation "\n"] {
  set pin_name [string trim $line]
  if { $pin_name eq "" || [string match "Found *" $pin_name] } {
    continue
  }
  set net [[sta::find_pin $pin_name] net]
  if { $net ne "NULL" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1 } {
    incr missing
  }
}
if { $missing > 0 } {
  fail "$missing drivers of loaded nets lack parasitics"
}
progress "parasitics on every loaded net"

# Return the model's figure of one port, clock and transition in ps, taken as
# the worst over the port's paths. An input's setup is its data delay less the
# capture clock's latency plus the register's setup time, and its hold the
# reverse. An output's is the arrival from the clock port at the SDC's load.
proc flat_figure { port clock kind transition } {
  progress "$kind $transition of $port with $clock"
  if { [sta::find_clock $clock] eq "NULL" } {
    fail "no clock $clock in $::mode mode"
  }
  set worst ""
  if { $kind eq "output" } {
    set edge [[sta::find_clock $clock] time rise]
    foreach path_end [find_timing_paths -rise_from [get_clocks $clock] -${transition}_to [get_ports $port] \
                        -path_delay max -group_path_count 10 -endpoint_path_count 1] {
      if { [$path_end is_output_delay] } {
        set figure [expr { [$path_end data_arrival_time] - $edge }]
        set worst [expr { $worst eq "" ? $figure : max($worst, $figure) }]
      }
    }
  } else {
    set side [dict get {setup max hold min} $kind]
    foreach path_end [find_timing_paths -${transition}_from [get_ports $port] -to [get_clocks $clock] \
                        -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
      if { ![$path_end is_check] } {
        continue
      }
      set path [$path_end path]
      set data [expr { [$path arrival] - [[$path start_path] arrival] }]
      set clock_delay [$path_end target_clk_delay]
      if { $kind eq "setup" } {
        set figure [expr { $data - $clock_delay + [$path_end margin] }]
      } else {
        set figure [expr { $clock_delay + [$path_end margin] - $data }]
      }
      set worst [expr { $worst eq "" ? $figure : max($worst, $figure) }]
    }
  }
  if { $worst eq "" } {
    fail "no $kind path of $port ($transition) with $clock in the flat block"
  }
  return [expr { $worst * 1e12 }]
}

# Time the whole block before the searches from single ports. In shift mode a
# filtered search on arrivals that were not yet up to date spent over 20
# minutes in the clock network without ending.
progress "timing the flat block with the derates of the SDC"
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set derated [dict create]
foreach key [dict keys $tables] {
  dict set derated $key [flat_figure {*}[split $key ","]]
}

# Time it again without them, as write_timing_model leaves derates out of a
# model. The derated figures are printed for the top's own margins.
progress "timing the flat block without derates, as the model is written"
unset_timing_derate
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set flat [dict create]
foreach key [dict keys $tables] {
  dict set flat $key [flat_figure {*}[split $key ","]]
}

# Compare the figures. OpenSTA adds a model's output pin capacitance to the
# load of the net that the pin drives, so an output's table is read at the
# SDC's load plus that capacitance, as the top will read it.
puts ""
puts [format "%-16s %-9s %-7s %-5s %9s %9s %10s %7s %11s" port clock arc edge "model ps" "flat ps" "difference" margin "derated ps"]
set failures {}
dict for {key entry} $tables {
  lassign [split $key ","] port clock kind transition
  lassign $entry index values
  if { $kind eq "output" } {
    set port_object [get_ports $port]
    set outside [expr { ([sta::port_ext_pin_cap $port_object max] + [sta::port_ext_wire_cap $port_object max]) * 1e15 }]
    set figure [interpolate $index $values [expr { $outside + [dict get $pin_capacitance $port] }]]
  } else {
    set figure [lindex $values 0]
  }
  set difference [expr { $figure - [dict get $flat $key] }]
  set margin [expr { $margin_share * [[sta::find_clock $clock] period] * 1e12 }]
  puts [format "%-16s %-9s %-7s %-5s %9.2f %9.2f %10.2f %7.2f %11.2f" $port $clock $kind $transition \
    $figure [dict get $flat $key] $difference $margin [dict get $derated $key]]
  if { abs($difference) > $margin } {
    lappend failures [format "%s %s %s %s differs by %.2f ps, more than %.2f ps" $port $clock $kind $transition \
      $difference $margin]
  }
}
puts ""

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "  $failure"
  }
  fail "[llength $failures] of [dict size $tables] figures differ from the flat block by more than [expr { $margin_share * 100 }]% of their clock's period"
}
puts "PASS $name: [dict size $tables] figures match the flat block within [expr { $margin_share * 100 }]% of their clock's period"
