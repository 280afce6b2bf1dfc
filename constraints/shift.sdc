# hfe scan shift mode

# define the scan clock
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]

# select the scan clock
# scan_mode = 1 sets all three clock muxes to clk_scan, so the functional
# clocks reach no register, and holds the internal resets inactive.
set_case_analysis 1 [get_ports scan_mode]

# select the scan path
# scan_en = 1 puts every scan flop on its scan input and opens the clock
# gates through their test enables.
set_case_analysis 1 [get_ports scan_en]

# derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# derate the memories
# The SRAM macros have only a typical Liberty view, so they get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drive the inputs and load the outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# load the clock arrival procedures
source /opt/signoff/sdc.tcl

# budget the tester ports
set outside [at_mean_arrival clk_scan]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_input_delay {*}$outside -max 5000 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0 [all_outputs]
set_output_delay {*}$outside -max 5000 [all_outputs]
