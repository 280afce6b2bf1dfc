# Scan netlist writer

read_db $::env(SCAN_DATABASE)

# Leave out the cells without signal pins
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins [lsearch -all -inline -not -exact [lmap pin [$master getMTerms] { $pin getSigType }] POWER]
    if { [llength [lsearch -all -inline -not -exact $signal_pins GROUND]] == 0 } {
      lappend physical_cells [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_cells $::env(SCAN_NETLIST)
puts "scan_shift: wrote [file tail $::env(SCAN_NETLIST)] without [llength $physical_cells] physical cell types"
