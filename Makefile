FLOW_HOME ?= /opt/orfs/flow
# Runs repeat exactly only at a fixed thread count: every flow stage runs on eight.
NUM_CORES := 8
FUNCTION_CORES ?= 6
WORK_HOME := $(CURDIR)/build/flow
VARIANT := base
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/hailsham_mf/$(VARIANT)
OBJECTS := $(WORK_HOME)/objects/ihp-sg13g2/hailsham_mf/$(VARIANT)
REPORTS := $(WORK_HOME)/reports/ihp-sg13g2/hailsham_mf/$(VARIANT)

ORFS_ANY := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)
ORFS := $(ORFS_ANY) FLOW_VARIANT=$(VARIANT)
OPENROAD := openroad -exit -no_init -no_splash -threads $(NUM_CORES)

.PHONY: ci ci-model ci-function ci-early flow-inputs synth floorplan place cts route finish eco ci-flow flow-settings check-constraints check-floorplan placed-timing layout-image cell-count \
  clean-flow

# TEST COMMAND
ci: ci-model ci-function ci-flow ci-early

ci-model:
	python3 -m unittest model/test_model.py

ci-function:
	signoff run signoff/hailsham_mf.toml --only lock,design,bench,mutants --out build/signoff/ci-function -j $(FUNCTION_CORES)

ci-early: ci-flow
	signoff run signoff/hailsham_mf.toml --early $(RESULTS)/3_place.odb --out build/signoff/ci-early -j $(NUM_CORES)

# INPUTS BY CONTENT
# A new checkout gives every source a new date, and ORFS follows dates only. The build keeps a hash of the
# flow's inputs: when it differs the stages start again, and when it matches the results are dated after the sources.
FLOW_INPUTS := design.json $(sort $(wildcard rtl/*.sv constraints/*.sdc $(filter-out flow/eco.tcl,$(wildcard flow/*.tcl)))) flow/config.mk
# Comment lines are left out of the hash, so that a comment alone starts nothing again.
FLOW_HASH = $(shell cat $(FLOW_INPUTS) | grep -v -E '^[[:space:]]*(#|//)' | sha256sum | cut -c1-32)

flow-inputs:
	mkdir -p $(WORK_HOME)
	if [ "$$(cat $(WORK_HOME)/inputs.sha 2>/dev/null)" = "$(FLOW_HASH)" ]; then \
	  find $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/objects $(WORK_HOME)/reports -type f -exec touch {} + 2>/dev/null || true; \
	else \
	  rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/objects $(WORK_HOME)/reports; \
	  echo $(FLOW_HASH) > $(WORK_HOME)/inputs.sha; \
	fi

# FLOW STAGES
synth: flow-inputs
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

finish: route
	$(ORFS) finish

# ECO
# A scripted round on the routed database, in a variant of its own: timing repair with extracted parasitics,
# the touched nets routed again, fill, then the flow's final report and GDS. It is redone when the routed
# database or the script changes.
ECO_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/hailsham_mf/eco
ECO_HASH = $(shell cat $(WORK_HOME)/inputs.sha flow/eco.tcl | grep -v -E '^[[:space:]]*#' | sha256sum | cut -c1-32)
ECO_SETUP_MARGIN ?= 0.02
ECO_HOLD_MARGIN ?= 0.02

eco: finish
	if [ "$$(cat $(ECO_RESULTS)/eco.sha 2>/dev/null)" != "$(ECO_HASH)" ] || [ ! -f $(ECO_RESULTS)/6_final.gds ]; then \
	  rm -rf $(ECO_RESULTS) $(WORK_HOME)/logs/ihp-sg13g2/hailsham_mf/eco $(WORK_HOME)/reports/ihp-sg13g2/hailsham_mf/eco \
	    $(WORK_HOME)/objects/ihp-sg13g2/hailsham_mf/eco && \
	  $(ORFS_ANY) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    HMF_ECO_FROM=$(RESULTS) HMF_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) HMF_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) && \
	  test -f $(ECO_RESULTS)/6_1_fill.odb && \
	  $(ORFS_ANY) FLOW_VARIANT=eco do-6_report do-gds && \
	  echo $(ECO_HASH) > $(ECO_RESULTS)/eco.sha; \
	else \
	  find $(ECO_RESULTS) -type f -exec touch {} +; \
	fi

# CI: PLACEMENT, THEN THE CHECKS
# Global placement leaves cells over the macros and their keep-outs, so the checks read the legalized placement.
PLACED ?= $(RESULTS)/3_place.odb

ci-flow: place
	$(MAKE) --no-print-directory check-constraints check-floorplan placed-timing

# The checks read the flow's own settings, written out as Tcl.
FLOW_SETTINGS := CORNERS PLATFORM_DIR SLOW_LIB_FILES FAST_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER RESULTS_DIR \
  HMF_UTILIZATION HMF_ASPECT HMF_CORE_MARGIN HMF_CELL_GROWTH HMF_MACRO_HALO HMF_ROOT VERILOG_FILES LIB_FILES
FLOW_ENV := $(OBJECTS)/flow_settings.tcl

flow-settings:
	mkdir -p $(OBJECTS)
	$(ORFS) $(addprefix print-,$(FLOW_SETTINGS)) | sed -E 's/^([A-Z_0-9]+): (.*)$$/set ::env(\1) {\2}/' > $(FLOW_ENV)

check-constraints: flow-settings
	for mode in func shift bist; do \
	  HMF_SETTINGS=$(FLOW_ENV) HMF_DB=$(PLACED) HMF_MODE=$$mode HMF_REPORTS=$(REPORTS)/constraints \
	    $(OPENROAD) scripts/check_constraints.tcl || exit 1; \
	done

check-floorplan: flow-settings
	HMF_SETTINGS=$(FLOW_ENV) HMF_DB=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl

placed-timing: flow-settings
	for corner in slow fast; do \
	  HMF_SETTINGS=$(FLOW_ENV) HMF_DB=$(PLACED) HMF_CORNER=$$corner HMF_REPORT=$(REPORTS)/placed_timing_$$corner.rpt \
	    $(OPENROAD) scripts/placed_timing.tcl || exit 1; \
	done

# PICTURE OF THE PLACED DESIGN
IMAGE ?= $(WORK_HOME)/hailsham_mf_placed.png
SRAM_LEFS := $(foreach m,RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)
PLATFORM_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

layout-image:
	mkdir -p $(OBJECTS)
	echo 'read_db $$::env(HMF_DB); write_def $$::env(HMF_DEF)' > $(OBJECTS)/write_def.tcl
	HMF_DB=$(PLACED) HMF_DEF=$(OBJECTS)/image.def $(OPENROAD) $(OBJECTS)/write_def.tcl
	klayout -zz -r scripts/layout_image.py -rd design=$(OBJECTS)/image.def -rd "lefs=$(PLATFORM_LEFS) $(SRAM_LEFS)" \
	  -rd layers=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd image=$(IMAGE)

# CELLS BY UNIT
cell-count: flow-settings
	HMF_SETTINGS=$(FLOW_ENV) python3 scripts/count_cells.py

clean-flow:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/objects $(WORK_HOME)/reports
