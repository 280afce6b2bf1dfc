# Timing session at one corner

set started [clock seconds]

proc progress { message } {
  puts "$::name: [expr { [clock seconds] - $::started }] s: $message"
}

proc annotate_wires {} {
  if { [info exists ::env(MEASURE_SPEF)] } {
    progress "reading $::env(MEASURE_SPEF)"
    read_spef $::env(MEASURE_SPEF)
  } else {
    progress "estimating the wires from the placement"
    source $::env(MEASURE_PLATFORM)/setRC.tcl
    # The platform's clock wire is 51 ohm/um, while the tree runs on M5 at 19.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}

set constraints $::env(MEASURE_REPOSITORY)/constraints/$mode.sdc
if { ![file exists $constraints] } {
  puts "FAIL $name: no constraints/$mode.sdc"
  exit 1
}

# read the libraries and the design
progress "reading [llength $::env(MEASURE_LIBERTY)] Liberty files"
source $::env(MEASURE_PLATFORM)/liberty_suppressions.tcl
foreach file $::env(MEASURE_LIBERTY) {
  read_liberty $file
}
progress "reading $::env(MEASURE_DATABASE)"
read_db $::env(MEASURE_DATABASE)

# read the constraints against the built tree
annotate_wires
progress "reading constraints/$mode.sdc"
set ::clock_tree_built 1
if { [catch { read_sdc $constraints } message] } {
  puts "FAIL $name: constraints/$mode.sdc: $message"
  exit 1
}
set_propagated_clock [all_clocks]

# Annotate the wires again, because OpenSTA times the SDC's set_load wrongly until they are read
# after it.
annotate_wires

# Check that every driver with a load has parasitics. Tie cells and the tree's dummy loads
# drive nets without loads, which have none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { ![regexp {Found \d+ unannotated drivers} $annotation] } {
  puts "FAIL $name: cannot read the parasitic annotation report"
  exit 1
}
set missing {}
foreach line [split $annotation "\n"] {
  set pin_name [string trim $line]
  if { $pin_name eq "" || [string match "Found *" $pin_name] } {
    continue
  }
  set pin [sta::find_pin $pin_name]
  set net [$pin net]
  if { $net ne "NULL" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1 } {
    lappend missing $pin_name
  }
}
if { [llength $missing] > 0 } {
  puts "FAIL $name: [llength $missing] drivers of loaded nets lack parasitics, such as [join [lrange $missing 0 4] {, }]"
  exit 1
}
progress "parasitics on every loaded net"
