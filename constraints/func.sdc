# hfe functional mode

# define the core clock
create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# define the configuration clock
# clk_cfg is clk_core divided by 2 outside the block with rising edges
# aligned, so paths between the two are timed as synchronous.
create_clock -name clk_cfg -period 1882 [get_ports clk_cfg]
set_clock_uncertainty -setup 50 [get_clocks clk_cfg]
set_clock_uncertainty -hold 10 [get_clocks clk_cfg]

# define the ADC clock
create_clock -name clk_adc -period 941 [get_ports clk_adc]
set_clock_uncertainty -setup 30 [get_clocks clk_adc]
set_clock_uncertainty -hold 10 [get_clocks clk_adc]

# select the functional clocks
# scan_mode = 0 sets the three clock muxes to their functional inputs and
# releases the internal resets.
set_case_analysis 0 [get_ports scan_mode]

# select the functional data
# scan_en = 0 holds the scan flops on their data inputs and leaves the
# clock gates to their functional enables.
set_case_analysis 0 [get_ports scan_en]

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

# budget the ADC bus
# The bus is source synchronous with clk_adc, so its budget counts from the
# clock pin.
set adc_inputs [get_ports {adc_x_data[*] adc_y_data[*]}]
set_input_delay -clock clk_adc -min 60 $adc_inputs
set_input_delay -clock clk_adc -max 380 $adc_inputs

# budget the baseband outputs
set outside [at_mean_arrival clk_core]
set baseband_outputs [get_ports {bb_x_data[*] bb_y_data[*] bb_valid}]
set_output_delay {*}$outside -min -30 $baseband_outputs
set_output_delay {*}$outside -max 425 $baseband_outputs

# budget the AXI4-Lite port
set outside [at_mean_arrival clk_cfg]
set axi_inputs [get_ports {
  s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready
}]
set axi_outputs [get_ports {
  s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
  s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid
}]
set_input_delay {*}$outside -min 0 $axi_inputs
set_input_delay {*}$outside -max 940 $axi_inputs
set_output_delay {*}$outside -min 0 $axi_outputs
set_output_delay {*}$outside -max 940 $axi_outputs

# bound the scan ports
# The tester holds scan_in steady and ignores scan_out in functional
# operation, so these ports only need a bound. Half a core period each way
# against clk_core covers a chain that starts or ends in any domain.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 470 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 470 [get_ports {scan_out[*]}]

# bound the ADC FIFO pointers
# The write pointer's Gray code crosses into a two-stage synchronizer on
# clk_core. Its paths are held to 300 ps without clock latency, so that all
# bits settle well within one period, and hold is not checked because the two
# clocks have no fixed phase.
set_max_delay 300 -ignore_clock_latency \
  -from [get_cells {u_adc_fifo.write_gray[*}] \
  -to [get_cells {u_adc_fifo.u_write_gray_sync.first_stage[*}]
set_false_path -hold \
  -from [get_cells {u_adc_fifo.write_gray[*}] \
  -to [get_cells {u_adc_fifo.u_write_gray_sync.first_stage[*}]

# The read pointer's Gray code crosses into a two-stage synchronizer on
# clk_adc, with the same 300 ps bound and no hold check.
set_max_delay 300 -ignore_clock_latency \
  -from [get_cells {u_adc_fifo.read_gray[*}] \
  -to [get_cells {u_adc_fifo.u_read_gray_sync.first_stage[*}]
set_false_path -hold \
  -from [get_cells {u_adc_fifo.read_gray[*}] \
  -to [get_cells {u_adc_fifo.u_read_gray_sync.first_stage[*}]

# bound the ADC FIFO words
# A word is read only after the synchronized write pointer shows it written,
# two or more core cycles after the write. One core period bounds the path
# from the memory through the read multiplexer, and hold is not checked.
set_max_delay 941 -ignore_clock_latency \
  -from [get_cells {u_adc_fifo.storage[*}] \
  -to [get_cells {u_adc_fifo.rd_data[*}]
set_false_path -hold \
  -from [get_cells {u_adc_fifo.storage[*}] \
  -to [get_cells {u_adc_fifo.rd_data[*}]

# bound the ADC FIFO restart
# The read side raises its clear request one clk_core cycle before its
# pointer clears. The request enters a two-stage synchronizer on clk_adc and
# is held to 300 ps like the Gray pointers, so the write side never sees the
# pointer jump before the request. Hold is not checked.
set_max_delay 300 -ignore_clock_latency \
  -from [get_cells {u_adc_fifo.clear_request$*}] \
  -to [get_cells {u_adc_fifo.u_clear_sync.first_stage$*}]
set_false_path -hold \
  -from [get_cells {u_adc_fifo.clear_request$*}] \
  -to [get_cells {u_adc_fifo.u_clear_sync.first_stage$*}]

# The acknowledge follows the synchronized request and enters a two-stage
# synchronizer on clk_core. It is held to 300 ps like the request, and hold
# is not checked.
set_max_delay 300 -ignore_clock_latency \
  -from [get_cells {u_adc_fifo.clear_ack$*}] \
  -to [get_cells {u_adc_fifo.u_ack_sync.first_stage$*}]
set_false_path -hold \
  -from [get_cells {u_adc_fifo.clear_ack$*}] \
  -to [get_cells {u_adc_fifo.u_ack_sync.first_stage$*}]

# The write side raises its restart level one clk_adc cycle before its
# pointer clears. The level enters a two-stage synchronizer on clk_core and
# is held to 300 ps like the Gray pointers, so the read side never sees the
# pointer jump before the level. Hold is not checked.
set_max_delay 300 -ignore_clock_latency \
  -from [get_cells {u_adc_fifo.restart_needed$*}] \
  -to [get_cells {u_adc_fifo.u_restart_sync.first_stage$*}]
set_false_path -hold \
  -from [get_cells {u_adc_fifo.restart_needed$*}] \
  -to [get_cells {u_adc_fifo.u_restart_sync.first_stage$*}]

# bound the overflow flag
# The overflow toggle on clk_adc enters the register file's two-stage
# synchronizer on clk_cfg. One core period bounds it, and hold is not
# checked.
set_max_delay 941 -ignore_clock_latency \
  -from [get_cells {u_adc_fifo.overflow_toggle$*}] \
  -to [get_cells {u_regs.u_overflow_sync.first_stage$*}]
set_false_path -hold \
  -from [get_cells {u_adc_fifo.overflow_toggle$*}] \
  -to [get_cells {u_regs.u_overflow_sync.first_stage$*}]

# bound the reset ports
# rst_adc_n is asserted asynchronously and has no input delay. One core
# period bounds its path to the first stage of its synchronizer on clk_adc,
# and hold is not checked.
set_max_delay 941 -ignore_clock_latency \
  -from [get_ports rst_adc_n] \
  -to [get_cells {u_adc_reset_sync.first_stage$*}]
set_false_path -hold \
  -from [get_ports rst_adc_n] \
  -to [get_cells {u_adc_reset_sync.first_stage$*}]

# rst_core_n is asserted asynchronously and has no input delay. One core
# period bounds its path to the first stage of its synchronizer on clk_core,
# and hold is not checked.
set_max_delay 941 -ignore_clock_latency \
  -from [get_ports rst_core_n] \
  -to [get_cells {u_core_reset_sync.first_stage$*}]
set_false_path -hold \
  -from [get_ports rst_core_n] \
  -to [get_cells {u_core_reset_sync.first_stage$*}]

# rst_cfg_n is asserted asynchronously and has no input delay. One core
# period bounds its path to the first stage of its synchronizer on clk_cfg,
# and hold is not checked.
set_max_delay 941 -ignore_clock_latency \
  -from [get_ports rst_cfg_n] \
  -to [get_cells {u_cfg_reset_sync.first_stage$*}]
set_false_path -hold \
  -from [get_ports rst_cfg_n] \
  -to [get_cells {u_cfg_reset_sync.first_stage$*}]
