# hfe flow configuration

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_ROOT

export DESIGN_NAME = hfe
export PLATFORM    = asap7

# Design sources
export VERILOG_FILES = $(addprefix $(FLOW_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/design.json))
export SDC_FILE      = $(FLOW_ROOT)/constraints/func.sdc

# The SDC path under a name of our own, because ORFS unsets SDC_FILE after synthesis
export HFE_FUNC_SDC = $(SDC_FILE)

ifneq ($(strip $(CANCEL_TAPS)),)
export VERILOG_TOP_PARAMS = CANCEL_TAPS $(CANCEL_TAPS)
endif

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Libraries and corners
# LVT comes first because the first Vt named gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0

# ABC maps each unit on its own, because on the flat design it relaxes every path to the
# slowest one. flow/synth.tcl flattens the mapped units afterwards.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 200
export SYNTH_SCRIPT            = $(FLOW_ROOT)/flow/synth.tcl

# The stock FAx1/HAxp5 adder map gives slow carry chains at the slow corner, so ABC maps the adders.
export ADDER_MAP_FILE =

# flow/map_arrays.tcl maps the register arrays to flops before optimization, so
# that every register keeps its RTL name and bit number.
export SYNTH_CANONICALIZE_TCL = $(FLOW_ROOT)/flow/map_arrays.tcl

export POST_SYNTH_TCL = $(FLOW_ROOT)/flow/scan_swap.tcl

# Floorplan
# flow/floorplan.py sizes the outline from the synthesized cells and writes the figures that the hooks read.
export HFE_FLOORPLAN = $(FLOW_ROOT)/build/floorplan/floorplan.tcl
-include $(FLOW_ROOT)/build/floorplan/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/macro_place.tcl
export IO_CONSTRAINTS      = $(FLOW_ROOT)/flow/io_pins.tcl
export PRE_PDN_TCL         = $(FLOW_ROOT)/flow/m7_bands.tcl
export PDN_TCL             = $(FLOW_ROOT)/flow/pdn.tcl
export HOLD_SLACK_MARGIN   = 20

# Placement
# flow/halves.tcl fences each polarization's decimator and canceller into its
# own half for global placement, and flow/halves_release.tcl removes the
# fences before resizing (run 024).
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_ROOT)/flow/halves.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_ROOT)/flow/halves_release.tcl
export PLACE_DENSITY = 0.60

# Clock tree
# BUFx12 in LVT gives the trees their buffers. Clusters of up to 30 sinks
# within 60 um and repeaters 80 um apart took the mean clk_core insertion at SS
# from 363 to 330 ps in trials on the placed design. flow/pre_cts.tcl sets the
# clock wire estimate and takes the SRAM clock pins off, and flow/post_cts.tcl
# hangs them on the register tree and balances clk_cfg to clk_core.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 30
export CTS_CLUSTER_DIAMETER   = 60
export CTS_BUF_DISTANCE       = 80
export PRE_CTS_TCL            = $(FLOW_ROOT)/flow/pre_cts.tcl
# The tree stage repairs setup to 30 ps of estimated slack: in run 014 the
# detector's fourth-power paths, repaired to 10 ps on estimated wires, lost
# 27 ps on their routed and extracted wires.
export SETUP_SLACK_MARGIN     = 30

# Timing is repaired in POST_CTS_TCL, after the SDC has been read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_ROOT)/flow/post_cts.tcl

# Routing
# Clock nets route on M4 to M7 and signals on M2 to M7 (the platform's
# fastroute.tcl), with the M7 bands blocked since the floorplan.
# The repair after global routing is skipped, because its repair_design took
# about 40 ms a net (over an hour for this block) and changed no net in the
# first 38,000.
export SKIP_INCREMENTAL_REPAIR = 1

# Final
# The platform gives M8 and M9 no resistance, which stops the drop analysis of
# the final report, so flow/pre_final.tcl sets them.
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/flow/pre_final.tcl
# ECO
# flow/eco.tcl repairs the routed design in func and shift modes at once, on
# the extracted wires: slew and capacitance with 10% margin, setup with 10 ps
# and hold with 15 ps.
export HFE_SHIFT_SDC        = $(FLOW_ROOT)/constraints/shift.sdc
export HFE_ECO_SLEW_MARGIN  = 10
export HFE_ECO_SETUP_MARGIN = 10
export HFE_ECO_HOLD_MARGIN  = 15
