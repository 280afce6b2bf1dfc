include = "signoff/hfe.limits.toml"
design = "design.json"

# 112,000 placed cells take the tools several times the default time-outs
patience = 3

# clk_cfg is clk_core divided by 2 outside the block, with rising edges aligned
related_clocks = [["clk_core", "clk_cfg"]]

# flow variant whose results are judged
[vars]
flow_variant = "base"

[files]
synth = "build/flow/results/asap7/hfe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/hfe/$flow_variant/6_final.odb"
gds = "build/flow/results/asap7/hfe/$flow_variant/6_final.gds"

# project models with plain writes; the kit's OR each write into the old word
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# scan ports in functional operation, where the tester holds them quiet
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# AXI responses
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR, so bit 0 of each response is always 0"

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that changes clock domain passes a lockup latch, clocked by the domain it leaves"

# ADC FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_adc_fifo.write_gray", "u_adc_fifo.read_gray"]
reason = "Gray pointers of the ADC FIFO, one bit changes per word, into two-stage synchronizers"

# ADC FIFO restart
[[crossing]]
scheme = "synchroniser"
from = ["u_adc_fifo.clear_request", "u_adc_fifo.clear_ack"]
reason = "clear request and acknowledge of the FIFO restart, levels held until answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_fifo.restart_needed"]
reason = "restart level of the write side, set by the clk_adc reset or an overflow and held until the clear request arrives"

# FIFO overflow flag
[[crossing]]
scheme = "synchroniser"
from = ["u_adc_fifo.overflow_toggle"]
reason = "overflow toggle into the register file's synchronizer on clk_cfg"

# ADC FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_adc_fifo.storage"]
reason = "FIFO words, read only where the synchronized write pointer shows them written"

# reset ports
[[crossing]]
scheme = "reset"
from = ["rst_adc_n", "rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset ports, each into a two-flop synchronizer in its own domain"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

# IR feed points
# Each assumed bump of the modem top feeds the M9 straps of its net under its
# pad. flow/floorplan.py lists these points in floorplan.json, and
# scripts/feed_points.py --print prints them as below (CI compares the two).
[power]
sources.VDD = [
  ["M9", 18.448, 25],
  ["M9", 24.592, 25],
  ["M9", 30.736, 25],
  ["M9", 67.6, 25],
  ["M9", 73.744, 25],
  ["M9", 79.888, 25],
  ["M9", 116.752, 25],
  ["M9", 122.896, 25],
  ["M9", 129.04, 25],
  ["M9", 172.048, 25],
  ["M9", 178.192, 25],
  ["M9", 221.2, 25],
  ["M9", 227.344, 25],
  ["M9", 233.488, 25],
  ["M9", 18.448, 75],
  ["M9", 24.592, 75],
  ["M9", 30.736, 75],
  ["M9", 67.6, 75],
  ["M9", 73.744, 75],
  ["M9", 79.888, 75],
  ["M9", 116.752, 75],
  ["M9", 122.896, 75],
  ["M9", 129.04, 75],
  ["M9", 172.048, 75],
  ["M9", 178.192, 75],
  ["M9", 221.2, 75],
  ["M9", 227.344, 75],
  ["M9", 233.488, 75],
  ["M9", 18.448, 125],
  ["M9", 24.592, 125],
  ["M9", 30.736, 125],
  ["M9", 67.6, 125],
  ["M9", 73.744, 125],
  ["M9", 79.888, 125],
  ["M9", 116.752, 125],
  ["M9", 122.896, 125],
  ["M9", 129.04, 125],
  ["M9", 172.048, 125],
  ["M9", 178.192, 125],
  ["M9", 221.2, 125],
  ["M9", 227.344, 125],
  ["M9", 233.488, 125],
]
sources.VSS = [
  ["M9", 46.096, 50],
  ["M9", 52.24, 50],
  ["M9", 58.384, 50],
  ["M9", 95.248, 50],
  ["M9", 101.392, 50],
  ["M9", 107.536, 50],
  ["M9", 144.4, 50],
  ["M9", 150.544, 50],
  ["M9", 156.688, 50],
  ["M9", 193.552, 50],
  ["M9", 199.696, 50],
  ["M9", 205.84, 50],
  ["M9", 46.096, 100],
  ["M9", 52.24, 100],
  ["M9", 58.384, 100],
  ["M9", 95.248, 100],
  ["M9", 101.392, 100],
  ["M9", 107.536, 100],
  ["M9", 144.4, 100],
  ["M9", 150.544, 100],
  ["M9", 156.688, 100],
  ["M9", 193.552, 100],
  ["M9", 199.696, 100],
  ["M9", 205.84, 100],
  ["M9", 46.096, 150],
  ["M9", 52.24, 150],
  ["M9", 58.384, 150],
  ["M9", 95.248, 150],
  ["M9", 101.392, 150],
  ["M9", 107.536, 150],
  ["M9", 144.4, 150],
  ["M9", 150.544, 150],
  ["M9", 156.688, 150],
  ["M9", 193.552, 150],
  ["M9", 199.696, 150],
  ["M9", 205.84, 150],
]
