# Synthesis by unit

source $::env(SCRIPTS_DIR)/synth.tcl

# Name the cells of each unit, because flattening prefixes only public names with the unit.
# Tcl's own rename command hides Yosys's, so it is called through the yosys command.
yosys rename -enumerate

# Flatten the units only after ABC has mapped each one separately, so that every cell
# takes its flat name (u_adc_fifo.write_gray[0]) as the constraints expect
setattr -mod -unset keep_hierarchy *
flatten
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
