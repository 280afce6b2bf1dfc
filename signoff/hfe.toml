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

# synthesized cells, the size derived for release 1.1 with 10% in hand
[[goal]]
figure = "synth_cells"
max = 99187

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
  ["M9", 6.16, 18.715],
  ["M9", 12.304, 18.715],
  ["M9", 18.448, 18.715],
  ["M9", 55.312, 18.715],
  ["M9", 61.456, 18.715],
  ["M9", 67.6, 18.715],
  ["M9", 104.464, 18.715],
  ["M9", 110.608, 18.715],
  ["M9", 116.752, 18.715],
  ["M9", 153.616, 18.715],
  ["M9", 159.76, 18.715],
  ["M9", 165.904, 18.715],
  ["M9", 202.768, 18.715],
  ["M9", 208.912, 18.715],
  ["M9", 6.16, 68.715],
  ["M9", 12.304, 68.715],
  ["M9", 18.448, 68.715],
  ["M9", 55.312, 68.715],
  ["M9", 61.456, 68.715],
  ["M9", 67.6, 68.715],
  ["M9", 104.464, 68.715],
  ["M9", 110.608, 68.715],
  ["M9", 116.752, 68.715],
  ["M9", 153.616, 68.715],
  ["M9", 159.76, 68.715],
  ["M9", 165.904, 68.715],
  ["M9", 202.768, 68.715],
  ["M9", 208.912, 68.715],
  ["M9", 6.16, 118.715],
  ["M9", 12.304, 118.715],
  ["M9", 18.448, 118.715],
  ["M9", 55.312, 118.715],
  ["M9", 61.456, 118.715],
  ["M9", 67.6, 118.715],
  ["M9", 104.464, 118.715],
  ["M9", 110.608, 118.715],
  ["M9", 116.752, 118.715],
  ["M9", 153.616, 118.715],
  ["M9", 159.76, 118.715],
  ["M9", 165.904, 118.715],
  ["M9", 202.768, 118.715],
  ["M9", 208.912, 118.715],
]
sources.VSS = [
  ["M9", 27.664, 43.715],
  ["M9", 33.808, 43.715],
  ["M9", 39.952, 43.715],
  ["M9", 76.816, 43.715],
  ["M9", 82.96, 43.715],
  ["M9", 89.104, 43.715],
  ["M9", 125.968, 43.715],
  ["M9", 132.112, 43.715],
  ["M9", 138.256, 43.715],
  ["M9", 181.264, 43.715],
  ["M9", 187.408, 43.715],
  ["M9", 193.552, 43.715],
  ["M9", 27.664, 93.715],
  ["M9", 33.808, 93.715],
  ["M9", 39.952, 93.715],
  ["M9", 76.816, 93.715],
  ["M9", 82.96, 93.715],
  ["M9", 89.104, 93.715],
  ["M9", 125.968, 93.715],
  ["M9", 132.112, 93.715],
  ["M9", 138.256, 93.715],
  ["M9", 181.264, 93.715],
  ["M9", 187.408, 93.715],
  ["M9", 193.552, 93.715],
]
