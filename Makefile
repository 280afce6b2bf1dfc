# sanderling-hfe implementation flow

ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME must point to the flow directory of OpenROAD-flow-scripts)
endif

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_ROOT     := $(CURDIR)
DESIGN_CONFIG := $(FLOW_ROOT)/flow/config.mk
WORK_HOME     := $(FLOW_ROOT)/build/flow

# Size parameter override, built in a variant of its own
CANCEL_TAPS ?=
ifeq ($(strip $(CANCEL_TAPS)),)
FLOW_VARIANT ?= base
else
FLOW_VARIANT ?= taps$(CANCEL_TAPS)
endif

# A fixed thread count keeps the placer and the resizer repeatable
NUM_CORES := 8

# The platform sets DONT_USE_CELLS with '=', so only the command line can extend it.
# DFFHQx4 is added because it has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_ROOT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(DESIGN_CONFIG) \
	WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	$(if $(strip $(CANCEL_TAPS)),CANCEL_TAPS=$(CANCEL_TAPS))

RESULTS_DIR := $(WORK_HOME)/results/asap7/hfe/$(FLOW_VARIANT)
STAMPS      := $(WORK_HOME)/stamps/$(FLOW_VARIANT)

# Stage inputs
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

YOSYS_INPUTS        := flow/synth.tcl flow/map_arrays.tcl $(RTL_FILES)
SYNTH_INPUTS        := constraints/func.sdc flow/scan_swap.tcl
FLOORPLAN_INPUTS    := flow/floorplan.py flow/macro_place.tcl flow/io_pins.tcl flow/m7_bands.tcl flow/pdn.tcl
GLOBAL_PLACE_INPUTS := flow/halves.tcl flow/scan_stitch.tcl flow/halves_release.tcl
PLACE_INPUTS        :=
CTS_INPUTS          := flow/pre_cts.tcl flow/post_cts.tcl flow/clock_arrivals.tcl
ROUTE_INPUTS        :=
ECO_INPUTS          := flow/eco.tcl flow/clock_arrivals.tcl flow/eco_timing.tcl flow/eco_route.tcl flow/eco_check.tcl constraints/func.sdc constraints/shift.sdc
FINAL_INPUTS        := flow/pre_final.tcl

# Stage stamps are named by a hash of the input contents and the previous stage's hash,
# because file dates change every time the checkout is laid out again. Each stage hashes
# its own section of the configuration, so that a placement setting does not redo synthesis,
# and Yosys sees only the clock periods of the constraints.
comment_sign := \#
section      = awk '$$0 == "$(comment_sign) $(2)" { exit } $$0 == "$(comment_sign) $(1)" { keep = 1 } keep' flow/config.mk
stage_hash   = $(shell { echo '$(1)'; $(2); sha1sum /dev/null $(3) 2>&1; } | sha1sum | cut -c1-16)

YOSYS_HASH        := $(call stage_hash,$(FLOW_VARIANT) $(CANCEL_TAPS) $(NUM_CORES) $(DONT_USE_CELLS),\
	$(call section,hfe flow configuration,Floorplan); grep -h -- -period constraints/func.sdc,$(YOSYS_INPUTS))
SYNTH_HASH        := $(call stage_hash,$(YOSYS_HASH),true,$(SYNTH_INPUTS))
FLOORPLAN_HASH    := $(call stage_hash,$(SYNTH_HASH),$(call section,Floorplan,Placement),$(FLOORPLAN_INPUTS))
GLOBAL_PLACE_HASH := $(call stage_hash,$(FLOORPLAN_HASH),$(call section,Placement,Clock tree),$(GLOBAL_PLACE_INPUTS))
PLACE_HASH        := $(call stage_hash,$(GLOBAL_PLACE_HASH),true,$(PLACE_INPUTS))
CTS_HASH          := $(call stage_hash,$(PLACE_HASH),$(call section,Clock tree,Routing),$(CTS_INPUTS))
ROUTE_HASH        := $(call stage_hash,$(CTS_HASH),$(call section,Routing,Final),$(ROUTE_INPUTS))
ECO_HASH          := $(call stage_hash,$(ROUTE_HASH),$(call section,ECO,),$(ECO_INPUTS))
FINAL_HASH        := $(call stage_hash,$(ECO_HASH),$(call section,Final,ECO),$(FINAL_INPUTS))

check_inputs = missing="$(filter-out $(wildcard $(1)),$(1))"; \
	if [ -n "$$missing" ]; then echo "Missing flow inputs: $$missing"; exit 1; fi
forget = rm -f $(foreach stage,$(1),$(STAMPS)/$(stage)-*)

.PHONY: synth floorplan global_place place cts route eco final gds signoff own-checks views ci-flow ci xcheck equiv equiv-proof reports clean

synth: $(STAMPS)/synth-$(SYNTH_HASH)
floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_HASH)
global_place: $(STAMPS)/global_place-$(GLOBAL_PLACE_HASH)
place: $(STAMPS)/place-$(PLACE_HASH)
cts: $(STAMPS)/cts-$(CTS_HASH)
route: $(STAMPS)/route-$(ROUTE_HASH)
eco: $(STAMPS)/eco-$(ECO_HASH)
final: $(STAMPS)/final-$(FINAL_HASH)

# Synthesis
$(STAMPS)/yosys-$(YOSYS_HASH):
	@$(call check_inputs,$(YOSYS_INPUTS))
	$(call forget,yosys synth floorplan global_place place cts route eco final)
	mkdir -p $$(readlink -m $(WORK_HOME))
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys
	mkdir -p $(STAMPS) && touch $@

# Netlist database with the constraints and scan flops. The scan swap replaces the flops that
# the exceptions name, so OpenSTA's copy of the constraints loses them, and the floorplan
# reads the original file instead.
$(STAMPS)/synth-$(SYNTH_HASH): | $(STAMPS)/yosys-$(YOSYS_HASH)
	@$(call check_inputs,$(SYNTH_INPUTS))
	$(call forget,synth floorplan global_place place cts route eco final)
	cp constraints/func.sdc $(RESULTS_DIR)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	cp constraints/func.sdc $(RESULTS_DIR)/1_synth.sdc
	touch $@

# Outline, macros, taps and grid
$(STAMPS)/floorplan-$(FLOORPLAN_HASH): | $(STAMPS)/synth-$(SYNTH_HASH)
	@$(call check_inputs,$(FLOORPLAN_INPUTS))
	$(call forget,floorplan global_place place cts route eco final)
	openroad -no_splash -exit -python flow/floorplan.py --odb $(RESULTS_DIR)/1_synth.odb --output build/floorplan
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

# Global placement and pins
$(STAMPS)/global_place-$(GLOBAL_PLACE_HASH): | $(STAMPS)/floorplan-$(FLOORPLAN_HASH)
	@$(call check_inputs,$(GLOBAL_PLACE_INPUTS))
	$(call forget,global_place place cts route eco final)
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# Resizing and detailed placement
$(STAMPS)/place-$(PLACE_HASH): | $(STAMPS)/global_place-$(GLOBAL_PLACE_HASH)
	@$(call check_inputs,$(PLACE_INPUTS))
	$(call forget,place cts route eco final)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# Clock tree and timing repair
$(STAMPS)/cts-$(CTS_HASH): | $(STAMPS)/place-$(PLACE_HASH)
	@$(call check_inputs,$(CTS_INPUTS))
	$(call forget,cts route eco final)
	$(ORFS) clean_cts
	$(ORFS) do-cts
	touch $@

# Global and detailed routing
$(STAMPS)/route-$(ROUTE_HASH): | $(STAMPS)/cts-$(CTS_HASH)
	@$(call check_inputs,$(ROUTE_INPUTS))
	$(call forget,route eco final)
	$(ORFS) clean_route
	$(ORFS) do-route
	touch $@

# Repair of the routed design in both modes, in three sessions: the repair on the
# router's database (5_3_fillcell.odb) up to the incremental global route, the
# detailed route of the changes, and the extraction and timing of the result
# (5_4_eco.odb), which the final stage reads.
$(STAMPS)/eco-$(ECO_HASH): | $(STAMPS)/route-$(ROUTE_HASH)
	@$(call check_inputs,$(ECO_INPUTS))
	$(call forget,eco final)
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_check.tcl RUN_LOG_NAME_STEM=5_6_eco_check
	touch $@

# Final report and GDS, from the ECO's routed database. The router's own database stays
# in 5_3_fillcell.odb, which the ECO reads.
$(STAMPS)/final-$(FINAL_HASH): | $(STAMPS)/eco-$(ECO_HASH)
	@$(call check_inputs,$(FINAL_INPUTS))
	$(call forget,final)
	$(ORFS) clean_finish
	cp $(RESULTS_DIR)/5_4_eco.odb $(RESULTS_DIR)/5_route.odb
	$(ORFS) do-finish do-gds
	touch $@

gds: final

# Whole sign-off. The sign-off run goes side by side with the hand-off views and the
# project checks, and any part that fails fails the target. The run writes its figures
# to runs/signoff.csv (--record). The release run is a run of its own
# (`signoff run signoff/hfe.toml --release`), once the recorded figures are committed:
# sign-off refuses to record and release in one run.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?= --record
signoff: final
	mkdir -p build/signoff build/own_checks; status=0; \
	{ $(MAKE) --no-print-directory views > build/own_checks/views.txt 2>&1 || { echo "FAIL views (build/own_checks/views.txt)"; exit 1; }; \
	  bash scripts/own_checks.sh; } > build/own_checks/summary.txt 2>&1 & own=$$!; \
	signoff run signoff/hfe.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) | tee build/signoff/hfe.txt || status=1; \
	wait $$own || status=1; \
	cat build/own_checks/summary.txt; \
	exit $$status

own-checks: views
	bash scripts/own_checks.sh

# Hand-off views: a timing model per corner and mode, each in a session of its own, the
# abstract, netlist, SPEF, GDS and SDC, the model check and the manifest
VIEWS := build/views
views: final
	HFE_ORFS="$(ORFS)" HFE_RESULTS=$(RESULTS_DIR) HFE_VIEWS=$(VIEWS) bash scripts/views.sh

# CI: the flow through global placement, then the placement checks
ci-flow: global_place
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_3_check

# Every check of the continuous integration
ci:
	bash scripts/ci.sh

# Module simulations of the rewritten units against release 1.0, which stand in
# for the proofs that do not finish
equiv:
	bash tests/equiv/halfband.sh --sim-only
	bash tests/equiv/image_canceller_sim.sh
	bash tests/equiv/freq_detector.sh --sim-only

# Sequential equivalence runs against release 1.0, each partition bounded in time
equiv-proof:
	status=0; \
	bash tests/equiv/halfband.sh || status=1; \
	bash tests/equiv/image_canceller.sh || status=1; \
	bash tests/equiv/freq_detector.sh || status=1; \
	exit $$status

# Four-state reset check in Icarus
xcheck:
	bash scripts/reset_xcheck.sh

# Cell counts and worst paths by unit, and a picture of the layout
REPORT_STAGE ?= 3_place
reports:
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_units.tcl RUN_LOG_NAME_STEM=report_units_$(REPORT_STAGE) \
		REPORT_STAGE=$(REPORT_STAGE)
	$(if $(filter 1_%,$(REPORT_STAGE)),,openroad -no_splash -exit -python flow/layout_picture.py \
		$(RESULTS_DIR)/$(REPORT_STAGE).odb $(WORK_HOME)/reports/asap7/hfe/$(FLOW_VARIANT)/$(REPORT_STAGE).png)

clean:
	rm -rf $(WORK_HOME)/*/asap7/hfe/$(FLOW_VARIANT) $(STAMPS)
