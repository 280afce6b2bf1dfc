# Outline and utilization

set name utilization
set limit [expr { [info exists ::env(MEASURE_LIMIT)] ? $::env(MEASURE_LIMIT) : 70 }]
if { ![string is double -strict $limit] || $limit <= 0 || $limit > 100 } {
  puts "FAIL $name: limit $limit is no percentage"
  exit 1
}

puts "$name: reading $::env(MEASURE_DATABASE)"
read_db $::env(MEASURE_DATABASE)
set block [ord::get_db_block]
set micron [expr { double([$block getDbUnitsPerMicron]) }]

# sum the cells and macros
puts "$name: summing [llength [$block getInsts]] instances"
set cell_area 0.0
set macro_area 0.0
set physical 0
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$inst isPlaced] } {
    lappend unplaced "[$inst getName] ([$inst getPlacementStatus])"
  }
  set area [expr { [$master getWidth] * [$master getHeight] / ($micron * $micron) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]] } {
    incr physical
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# print the outline
set format "%-6s %10s %10s %12s %8s"
puts ""
puts [format $format "" "width um" "height um" "area um2" aspect]
foreach {label box} [list die [$block getDieArea] core [$block getCoreArea]] {
  set width [expr { [$box dx] / $micron }]
  set height [expr { [$box dy] / $micron }]
  set ${label}_area [expr { $width * $height }]
  puts [format $format $label [format %.3f $width] [format %.3f $height] [format %.2f [expr { $width * $height }]] \
    [format %.4f [expr { $width / $height }]]]
}

# print the utilization
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
puts ""
puts [format "standard cells with taps %12.2f um2" $cell_area]
puts [format "macros                   %12.2f um2" $macro_area]
puts [format "utilization              %11.2f%% of the core (limit %s%%)" $utilization $limit]
puts [format "free-area utilization    %11.2f%% of the core less the macros" \
  [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]]
puts "$physical fill and decap cells left out, [llength $unplaced] instances unplaced"

set failures {}
if { $cell_area == 0 } {
  lappend failures "no standard cells"
}
if { [llength $unplaced] > 0 } {
  lappend failures "[llength $unplaced] instances unplaced, such as [join [lrange $unplaced 0 4] {, }]"
}
if { $utilization > $limit } {
  lappend failures [format "utilization %.2f%% over %s%%" $utilization $limit]
}
if { [llength $failures] > 0 } {
  puts "FAIL $name: [join $failures {; }]"
  exit 1
}
puts "PASS $name"
