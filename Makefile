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

.PHONY: synth floorplan global_place place cts route eco final gds signoff own-checks views views-eco ci-flow ci xcheck equiv equiv-proof reports clean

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

# Release 1.2: the canceller tap registers, a functional ECO on release 1.1's final
# database. The RTL and bench changes are patches in eco/, which are applied to a copy
# of the project. The copy's own make synthesizes the patched RTL with the frozen
# synthesis script. The ECO then copies the cones of the registers whose next state
# changed into the database, places and repairs them with every start cell locked,
# routes only the changed nets with every other wire held, and hands the result to
# the flow's final stage in a variant of its own.
ECO_COPY       := build/eco/project
ECO_PATCHES    := eco/rtl.patch eco/bench.patch
ECO_SYNTH      := $(ECO_COPY)/build/flow/results/asap7/hfe/base/1_2_yosys.v
ECO_RESULTS    := $(WORK_HOME)/results/asap7/hfe/eco
ORFS_ECO       := $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=eco,$(ORFS))
TAP_ECO_INPUTS := flow/eco_cones.py flow/tap_eco.tcl flow/tap_eco_route.py flow/tap_eco_final.tcl eco/route_extra_nets.txt \
	flow/eco_timing.tcl flow/clock_arrivals.tcl constraints/func.sdc constraints/shift.sdc $(ECO_PATCHES)
TAP_ECO_HASH   := $(call stage_hash,$(FINAL_HASH),$(call section,ECO,),$(TAP_ECO_INPUTS))
PLATFORM_LEF   := $(FLOW_HOME)/platforms/asap7/lef
PLATFORM_LIB   := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: eco-copy tap_eco
tap_eco: $(STAMPS)/tap_eco-$(TAP_ECO_HASH)

# Lay out the tracked files again and apply the patches. The copy is refreshed by
# content, so that its own make redoes only what a patch changed.
eco-copy:
	@$(call check_inputs,$(ECO_PATCHES))
	rm -rf build/eco/incoming
	mkdir -p build/eco/incoming $(ECO_COPY)
	git ls-files -z | tar --null -T - -c | tar -x -C build/eco/incoming
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d build/eco/incoming -i $(FLOW_ROOT)/$$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	if find build/eco/incoming -name '*.rej' | grep -q .; then echo "eco: rejected hunks"; exit 1; fi
	rsync -rc --delete --exclude /build build/eco/incoming/ $(ECO_COPY)/
	rm -rf build/eco/incoming
	python3 flow/eco_design.py --copy $(ECO_COPY) --output build/eco/design.json

$(STAMPS)/tap_eco-$(TAP_ECO_HASH): | $(STAMPS)/final-$(FINAL_HASH)
	rm -f $(STAMPS)/tap_eco-*
	$(MAKE) --no-print-directory eco-copy
	$(MAKE) --no-print-directory -C $(ECO_COPY) synth
	mkdir -p $(ECO_RESULTS)
	python3 flow/eco_cones.py --prove --old $(RESULTS_DIR)/1_2_yosys.v --new $(ECO_SYNTH) \
	  --lef '$(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef' '$(PLATFORM_LEF)/asap7sc7p5t_DFF*.lef' \
	    '$(PLATFORM_LEF)/asap7sc7p5t_DFHV2X.lef' '$(PLATFORM_LEF)/fakeram*.lef' \
	  --lib '$(PLATFORM_LIB)/*_TT_nldm_2*.lib*' '$(PLATFORM_LIB)/fakeram*.lib' \
	  --output $(ECO_RESULTS)/tap_eco_cones.json | tee $(ECO_RESULTS)/tap_eco_cones.log
	cp $(RESULTS_DIR)/6_final.odb $(ECO_RESULTS)/5_9_start.odb
	HFE_TAP_ECO_SPEF=$(RESULTS_DIR)/6_final.spef HFE_TAP_ECO_CONES=$(ECO_RESULTS)/tap_eco_cones.json \
	  $(ORFS_ECO) run RUN_SCRIPT=$(FLOW_ROOT)/flow/tap_eco.tcl RUN_LOG_NAME_STEM=5_9_tap_eco
	rm -f $(ECO_RESULTS)/tap_eco_extra_nets.txt
	for attempt in 1 2 3; do \
	  rm -f $(ECO_RESULTS)/tap_eco_route.status; \
	  $(ORFS_ECO) run RUN_SCRIPT=$(FLOW_ROOT)/flow/tap_eco_route.py RUN_LOG_NAME_STEM=5_9_tap_eco_route_$$attempt; \
	  result=$$(cat $(ECO_RESULTS)/tap_eco_route.status 2>/dev/null); \
	  [ "$$result" = routed ] && break; \
	  [ "$$result" = retry ] || { echo "eco: routing attempt $$attempt stopped ($$result)"; exit 1; }; \
	done; \
	[ "$$(cat $(ECO_RESULTS)/tap_eco_route.status)" = routed ] || { echo "eco: routing left violations after 3 attempts"; exit 1; }
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_ROOT)/flow/tap_eco_final.tcl RUN_LOG_NAME_STEM=5_9_tap_eco_final
	cp $(RESULTS_DIR)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS_DIR)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report do-gds
	touch $@

# Whole sign-off of both releases. Release 1.1's run goes side by side with its hand-off
# views and project checks, and with the tap ECO of release 1.2, which needs only 1.1's
# final database. Release 1.2's run then goes side by side with its own views and checks,
# which also compare its abstract's pins with 1.1's. Everything runs, and any part that
# fails fails the target. Each run writes its figures to runs/signoff.csv (--record). The
# release runs are runs of their own (`signoff run signoff/NAME.toml --release`), once the
# recorded figures are committed: sign-off refuses to record and release in one run.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?= --record
signoff: final
	mkdir -p build/signoff build/own_checks build/own_checks_eco build/eco; status=0; \
	{ $(MAKE) --no-print-directory views > build/own_checks/views.txt 2>&1 || { echo "FAIL views (build/own_checks/views.txt)"; exit 1; }; \
	  bash scripts/own_checks.sh; } > build/own_checks/summary.txt 2>&1 & own=$$!; \
	$(MAKE) --no-print-directory tap_eco > build/eco/tap_eco.txt 2>&1 & eco=$$!; \
	signoff run signoff/hfe.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) | tee build/signoff/hfe.txt || status=1; \
	wait $$own || status=1; \
	cat build/own_checks/summary.txt; \
	if wait $$eco; then \
	  { $(MAKE) --no-print-directory views-eco > build/own_checks_eco/views.txt 2>&1 || { echo "FAIL views (build/own_checks_eco/views.txt)"; exit 1; }; \
	    bash scripts/own_checks.sh $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef build/own_checks_eco \
	      $(VIEWS_ECO) build/scan_eco $(VIEWS)/hfe.lef; } > build/own_checks_eco/summary.txt 2>&1 & own_eco=$$!; \
	  signoff run signoff/hfe_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) | tee build/signoff/hfe_eco.txt || status=1; \
	  wait $$own_eco || status=1; \
	  cat build/own_checks_eco/summary.txt; \
	else \
	  echo "FAIL tap_eco (build/eco/tap_eco.txt)"; tail -n 30 build/eco/tap_eco.txt; status=1; \
	fi; \
	exit $$status

own-checks: views
	bash scripts/own_checks.sh

# Hand-off views: a timing model per corner and mode, each in a session of its own, the
# abstract, netlist, SPEF, GDS and SDC, the model check and the manifest
VIEWS := build/views
views: final
	HFE_ORFS="$(ORFS)" HFE_RESULTS=$(RESULTS_DIR) HFE_VIEWS=$(VIEWS) bash scripts/views.sh

# The same views of release 1.2, from the ECO's database
VIEWS_ECO := build/views_eco
views-eco: tap_eco
	HFE_ORFS="$(ORFS_ECO)" HFE_RESULTS=$(ECO_RESULTS) HFE_VIEWS=$(VIEWS_ECO) bash scripts/views.sh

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
