# sanderling-hfe: limits of the specification

kind = "block"
kit = "asap7"

# planned size is about 50,000 instances; this ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeram_256x64 = 2.0

[timing]
# crossings and asynchronous inputs, datapath only
max_delay_ns = 0.941

# clocks in functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_adc"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.010, 0.050]

# scan shift
[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# ADC bus, source synchronous with the forwarded clk_adc
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.060, 0.380]
against = "pin"

# baseband to the equalizer
[[timing.port]]
name = ["bb_*"]
modes = ["func"]
output_ns = [-0.030, 0.425]
against = "mean"

# AXI4-Lite on clk_cfg
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
against = "mean"

# every port in scan shift is held to the tester's 5 ns
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
against = "mean"

# throughput: complex output samples of both polarizations per core cycle
[[goal]]
figure = "bench_output_samples_per_cycle"
min = 4.0

# frequency loop latency in core cycles
[[goal]]
figure = "bench_loop_latency_cycles"
max = 22

# outline fixed at the RTL freeze of release 1.1: 219.456 x 137.430 um die, 1.6:1, 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 30160
