# Polarization halves for global placement

# Each polarization's decimator and canceller are fenced into its own half of
# the core east of the table banks, X in the north and Y in the south, with a
# band across the middle left free for the detector and the loop filter. The
# fences guide global placement only, and flow/halves_release.tcl removes them
# before resizing, so that repair and clock buffers can go anywhere.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle_band_fraction 0.2
set table_clearance [expr { round(8.0 * $dbu) }]

# Find the east edge of the table banks
set table_east 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_256x32" } {
    set table_east [expr { max($table_east, [[$inst getBBox] xMax]) }]
  }
}
if { $table_east == 0 } {
  error "halves: no table bank in the design"
}

# Draw the two fences
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
set half_band [expr { round(([$core yMax] - [$core yMin]) * $middle_band_fraction / 2 / $row_height) * $row_height }]
set west [expr { $table_east + $table_clearance }]
set fences [dict create \
  halves_x [list $west [expr { $middle + $half_band }] [$core xMax] [$core yMax] {u_halfband_x u_canceller_x}] \
  halves_y [list $west [$core yMin] [$core xMax] [expr { $middle - $half_band }] {u_halfband_y u_canceller_y}]]

dict for {name fence} $fences {
  lassign $fence x0 y0 x1 y1 units
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  set area 0
  foreach inst [$block getInsts] {
    if { [regexp {^(u_[A-Za-z0-9_]+)[./]} [$inst getName] -> unit] && $unit in $units } {
      $group addInst $inst
      incr members
      set master [$inst getMaster]
      set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
    }
  }
  set fence_area [expr { double($x1 - $x0) * ($y1 - $y0) }]
  puts [format "halves: %s holds %d cells of %s, %.0f um2 of cells in %.0f um2 (%.1f%%)" \
    $name $members $units [expr { $area / $dbu / $dbu }] [expr { $fence_area / $dbu / $dbu }] \
    [expr { 100.0 * $area / $fence_area }]]
}
