# hfe power grid

# Load the floorplan figures
if { [info exists ::env(HFE_FLOORPLAN)] } {
  source $::env(HFE_FLOORPLAN)
} else {
  source [file join [file dirname [file dirname [file normalize [info script]]]] build floorplan floorplan.tcl]
}

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Require the M7 bands before the grid
set band_layer [[ord::get_db_tech] findLayer $::hfe_floorplan(band_layer)]
set bands 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if { [[$obstruction getBBox] getTechLayer] == $band_layer } {
    incr bands
  }
}
if { $bands != [llength $::hfe_floorplan(bands)] } {
  error "pdn: found $bands of [llength $::hfe_floorplan(bands)] M7 bands, run flow/m7_bands.tcl first"
}

# Define the core grid with block pins on M9
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Add rails and lower straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Add upper straps between the bands
add_pdn_stripe -grid core -layer M7 -width $::hfe_floorplan(m7_width) \
  -spacing $::hfe_floorplan(m7_spacing) -pitch $::hfe_floorplan(strap_pitch) \
  -offset $::hfe_floorplan(m7_offset) -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $::hfe_floorplan(top_width) \
  -spacing $::hfe_floorplan(m8_spacing) -pitch $::hfe_floorplan(top_pitch) \
  -offset $::hfe_floorplan(m8_offset) -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $::hfe_floorplan(top_width) \
  -spacing $::hfe_floorplan(m9_spacing) -pitch $::hfe_floorplan(top_pitch) \
  -offset $::hfe_floorplan(m9_offset) -starts_with POWER

# Connect the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Space the V6 and V8 cuts wider than pdngen's arrays, which break the deck's via spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the macros by M5 straps over their M4 supply pins
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] && $master ni $macro_masters } {
    lappend macro_masters $master
  }
}
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
