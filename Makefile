FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
FUNCTION_CORES ?= 8
WORK_HOME := $(CURDIR)/build/flow
VARIANT := base
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/hailsham_mf/$(VARIANT)
OBJECTS := $(WORK_HOME)/objects/ihp-sg13g2/hailsham_mf/$(VARIANT)
REPORTS := $(WORK_HOME)/reports/ihp-sg13g2/hailsham_mf/$(VARIANT)

ORFS := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES)
OPENROAD := openroad -exit -no_init -no_splash -threads $(NUM_CORES)

.PHONY: ci ci-model ci-function ci-early flow-inputs synth floorplan place ci-flow flow-settings check-constraints check-floorplan placed-timing layout-image cell-count \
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
FLOW_INPUTS := design.json $(sort $(wildcard rtl/*.sv constraints/*.sdc flow/*.tcl)) flow/config.mk
FLOW_HASH = $(shell cat $(FLOW_INPUTS) | sha256sum | cut -c1-32)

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
