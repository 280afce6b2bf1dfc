# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port == "NULL" } {
  utl::error FLW 901 "Port scan_en not found."
}
set scan_enable [$scan_enable_port getNet]

# Collect the plain flops
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx[0-9]+_ASAP7_75t_[A-Z]+$} $master_name] } {
    lappend flops $inst
  } elseif { [regexp {^(DFF|DHL|DLL)} $master_name] } {
    utl::error FLW 902 "[$inst getName] is a $master_name, which has no scan twin."
  }
}
puts "Scan swap: [llength $flops] flops"

# Swap each flop for the scan flop of the same drive and Vt
set swapped [dict create]
foreach flop $flops {
  set name [$flop getName]
  set master_name [[$flop getMaster] getName]
  regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt
  set scan_master_name "SDFHx${drive}_ASAP7_75t_${vt}"
  set scan_master [$db findMaster $scan_master_name]
  if { $scan_master == "NULL" } {
    utl::error FLW 903 "Scan flop $scan_master_name is not loaded."
  }

  set clock_net [[$flop findITerm CLK] getNet]
  set data_net [[$flop findITerm D] getNet]
  set output_net [[$flop findITerm QN] getNet]
  if { $clock_net == "NULL" || $data_net == "NULL" || $output_net == "NULL" } {
    utl::error FLW 904 "Flop $name has an unconnected pin."
  }

  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm D] connect $data_net
  [$scan_flop findITerm QN] connect $output_net
  [$scan_flop findITerm SE] connect $scan_enable

  # Loop the flop onto itself until the chains are stitched after placement
  [$scan_flop findITerm SI] connect $output_net

  dict incr swapped $scan_master_name
}

# Report the scan flops by master
dict for {master_name count} $swapped {
  puts [format "  %-24s %6d" $master_name $count]
}
