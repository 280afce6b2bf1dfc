# Hold buffer area

set name hold_buffers
set limit 8.0

puts "$name: reading $::env(MEASURE_DATABASE)"
read_db $::env(MEASURE_DATABASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# sum the standard cells, hold buffers and delay cells
puts "$name: summing [llength [$block getInsts]] instances"
set counts [dict create cells 0 hold 0 delay 0 physical 0]
set areas [dict create cells 0.0 hold 0.0 delay 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]] } {
    dict incr counts physical
    continue
  }
  set area [expr { [$master getWidth] * [$master getHeight] / double($micron * $micron) }]
  set kinds cells
  # repair_timing names its hold buffers hold<N>; a delay cell that it doesn't name so counts too.
  if { [regexp {^hold[0-9]+$} [$inst getName]] } {
    lappend kinds hold
  } elseif { [string match HB* [$master getName]] } {
    lappend kinds delay
  }
  foreach kind $kinds {
    dict incr counts $kind
    dict set areas $kind [expr { [dict get $areas $kind] + $area }]
  }
}

# print the table
set cell_area [dict get $areas cells]
set hold_count [expr { [dict get $counts hold] + [dict get $counts delay] }]
set hold_area [expr { [dict get $areas hold] + [dict get $areas delay] }]
set share [expr { $cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0 }]
set format "%-30s %8s %12s %8s"
puts ""
puts [format $format cells count "area um2" "share"]
foreach {label kind} {"hold<N> buffers" hold "other HB delay cells" delay} {
  puts [format $format $label [dict get $counts $kind] [format %.2f [dict get $areas $kind]] \
    [format %.2f%% [expr { $cell_area > 0 ? 100.0 * [dict get $areas $kind] / $cell_area : 0.0 }]]]
}
puts [format $format "hold cells" $hold_count [format %.2f $hold_area] [format %.2f%% $share]]
puts [format $format "standard cells" [dict get $counts cells] [format %.2f $cell_area] 100%]
puts "[dict get $counts physical] fill, tap and decap cells and the macros are left out; limit under [format %.0f $limit]%"

if { [dict get $counts cells] == 0 } {
  puts "FAIL $name: no standard cells in $::env(MEASURE_DATABASE)"
  exit 1
}
# A design after hold repair always has some, so none means that the names have changed.
if { $hold_count == 0 } {
  puts "FAIL $name: no hold<N> buffers or HB delay cells found"
  exit 1
}
if { $share >= $limit } {
  puts [format "FAIL %s: hold cells are %.2f%% of the standard-cell area, limit under %.0f%%" $name $share $limit]
  exit 1
}
puts "PASS $name"
