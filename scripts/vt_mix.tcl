# Threshold voltage mix

set name vt_mix
set slvt_limit 25.0

puts "$name: reading $::env(MEASURE_DATABASE)"
read_db $::env(MEASURE_DATABASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# count the cells by flavour
puts "$name: sorting [llength [$block getInsts]] instances"
set counts [dict create LVT 0 RVT 0 SLVT 0 tap 0 fill 0 decap 0 macro 0]
set areas [dict create LVT 0.0 RVT 0.0 SLVT 0.0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [$master isBlock] } {
    dict incr counts macro
  } elseif { [string match TAPCELL* $master_name] || [$master getType] eq "CORE_WELLTAP" } {
    dict incr counts tap
  } elseif { [string match DECAP* $master_name] } {
    dict incr counts decap
  } elseif { [string match FILL* $master_name] || [$master getType] eq "CORE_SPACER" } {
    dict incr counts fill
  } elseif { [regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> tag] } {
    set flavour [dict get {L LVT R RVT SL SLVT} $tag]
    dict incr counts $flavour
    dict set areas $flavour [expr { [dict get $areas $flavour]
      + [$master getWidth] * [$master getHeight] / double($micron * $micron) }]
  } else {
    lappend unknown "[$inst getName] ($master_name)"
  }
}

# print the table
set cells [expr { [dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT] }]
set cell_area [expr { [dict get $areas LVT] + [dict get $areas RVT] + [dict get $areas SLVT] }]
set format "%-8s %8s %8s %12s %8s"
puts ""
puts [format $format flavour cells share "area um2" share]
foreach flavour {LVT RVT SLVT} {
  puts [format $format $flavour [dict get $counts $flavour] \
    [format %.2f%% [expr { $cells > 0 ? 100.0 * [dict get $counts $flavour] / $cells : 0.0 }]] \
    [format %.2f [dict get $areas $flavour]] \
    [format %.2f%% [expr { $cell_area > 0 ? 100.0 * [dict get $areas $flavour] / $cell_area : 0.0 }]]]
}
puts [format $format total $cells 100% [format %.2f $cell_area] 100%]
puts "left out: [dict get $counts tap] tap, [dict get $counts fill] fill, [dict get $counts decap] decap,\
  [dict get $counts macro] macros; SLVT limit [format %.0f $slvt_limit]% of the cells"

if { [llength $unknown] > 0 } {
  puts "FAIL $name: [llength $unknown] cells of no known flavour, such as [join [lrange $unknown 0 4] {, }]"
  exit 1
}
if { $cells == 0 } {
  puts "FAIL $name: no standard cells in $::env(MEASURE_DATABASE)"
  exit 1
}
set slvt_share [expr { 100.0 * [dict get $counts SLVT] / $cells }]
if { $slvt_share > $slvt_limit } {
  puts [format "FAIL %s: SLVT is %.2f%% of the cells, over %.0f%%" $name $slvt_share $slvt_limit]
  exit 1
}
puts "PASS $name"
