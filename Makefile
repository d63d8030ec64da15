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

.PHONY: ci ci-model ci-function ci-early flow-inputs synth floorplan place cts route finish eco1 eco2 eco3 eco4 eco ci-flow flow-settings check-constraints check-floorplan placed-timing layout-image cell-count \
  power-ratios views own-checks signoff clean-flow

# TEST COMMAND
ci: ci-model ci-function ci-flow ci-early

ci-model:
	python3 -m unittest model/test_model.py

ci-function:
	signoff run signoff/hailsham_mf.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j $(FUNCTION_CORES)

ci-early: ci-flow
	signoff run signoff/hailsham_mf.toml --early $(RESULTS)/3_place.odb --out build/signoff/ci-early -j $(NUM_CORES)

# INPUTS BY CONTENT
# A new checkout gives every source a new date, and ORFS follows dates only. The build keeps a hash of each
# stage's inputs. From the first stage whose hash differs, that stage's and every later stage's results are
# removed, and every result left gets one and the same date after the sources, so that ORFS redoes exactly the
# removed stages. Touching them one by one would give each its own time, and ORFS would then redo later stages.
# Each flow script belongs to the first stage that reads it; one that belongs to no stage stops the build.
STAGE_FILES_1 := $(sort $(wildcard rtl/*.sv constraints/*.sdc)) flow/config.mk
STAGE_FILES_2 := flow/die_size.tcl flow/scan_replace.tcl flow/floorplan.tcl flow/check_macros.tcl flow/pdn.tcl \
  flow/supply_pins.tcl flow/check_supply.tcl flow/tracks.tcl flow/layer_rc.tcl flow/fastroute.tcl
STAGE_FILES_3 := flow/post_place.tcl flow/scan_stitch.tcl flow/post_detail_place.tcl flow/buffers.tcl
STAGE_FILES_4 := flow/post_cts.tcl flow/macro_clock.tcl flow/clock_tree.tcl
STAGE_FILES_5 := flow/global_route.tcl
UNSTAGED := $(filter-out $(STAGE_FILES_2) $(STAGE_FILES_3) $(STAGE_FILES_4) $(STAGE_FILES_5) flow/eco.tcl,$(wildcard flow/*.tcl))
# Comment lines are left out of the hash, so that a comment alone starts nothing again. Of design.json only
# what the flow reads counts, so that a bench change starts nothing again.
DESIGN_KEYS = python3 -c "import json; d = json.load(open('design.json')); \
  print(json.dumps({k: d[k] for k in ('top', 'files', 'inc', 'clocks', 'macros', 'platform')}, sort_keys=True))"
STAGE_HASH = $(shell ($(if $(filter 1,$(1)),$(DESIGN_KEYS);) cat $(STAGE_FILES_$(1))) | grep -v -E '^[[:space:]]*(\#|//)' | sha256sum | cut -c1-32)
STAGE_HASHES = $(foreach stage,1 2 3 4 5,$(call STAGE_HASH,$(stage)))
FLOW_HASH = $(shell echo $(STAGE_HASHES) | sha256sum | cut -c1-32)
BASE_FOLDERS = $(foreach kind,results logs reports,$(WORK_HOME)/$(kind)/ihp-sg13g2/hailsham_mf/base)

flow-inputs:
	@test -z "$(UNSTAGED)" || { echo "flow-inputs: $(UNSTAGED) belong to no stage of the flow"; exit 1; }
	mkdir -p $(WORK_HOME)
	set -- $(STAGE_HASHES); first=0; stage=1; \
	for hash in "$$@"; do \
	  if [ $$first = 0 ] && [ "$$(sed -n $${stage}p $(WORK_HOME)/stages.sha 2>/dev/null)" != "$$hash" ]; then first=$$stage; fi; \
	  stage=$$((stage + 1)); \
	done; \
	if [ $$first = 1 ]; then \
	  rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/objects $(WORK_HOME)/reports; \
	elif [ $$first != 0 ]; then \
	  echo "flow-inputs: stage $$first and later start again"; \
	  for folder in $(BASE_FOLDERS); do \
	    for digit in $$(seq $$first 6); do rm -f $$folder/$${digit}_*; done; \
	  done; \
	fi; \
	printf '%s\n' "$$@" > $(WORK_HOME)/stages.sha; \
	echo $(FLOW_HASH) > $(WORK_HOME)/inputs.sha; \
	now=$$(date +%s); \
	find $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/objects $(WORK_HOME)/reports -type f -exec touch -d @$$now {} + 2>/dev/null || true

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
# Rounds of repair on the routed database, each in a variant of its own. flow/eco_round.py lists the rounds and
# their settings, and runs a round: the starting layout extracted at each corner, the steps before the repairs,
# the repair steps of flow/eco.tcl (func, bist, shift, setup), each timed in every mode at every corner beside
# the step after it, then route and the flow's final report and GDS. The rounds after the second (eco3, eco4 and the last,
# eco) first time the layout of the round before on their own extraction and pass it through unchanged when it
# meets their pass-through levels and their steps before the repairs change nothing. A round is redone when the
# flow's inputs, the round before it, the ECO scripts or its own settings change, and each target brings the
# rounds before it up to date first. The round's summary, with the STA-1651 lines of each session and the time
# of each stage, is eco_summary.txt in its results folder.
ECO_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/hailsham_mf/eco
ECO_ROUND := python3 flow/eco_round.py --work-home $(WORK_HOME) --flow-home $(FLOW_HOME) --cores $(NUM_CORES)

eco1 eco2 eco3 eco4 eco: finish
	$(ECO_ROUND) $@

# CI: PLACEMENT, THEN THE CHECKS
# Global placement leaves cells over the macros and their keep-outs, so the checks read the legalized placement.
PLACED ?= $(RESULTS)/3_place.odb

ci-flow: place
	$(MAKE) --no-print-directory check-constraints check-floorplan placed-timing

# The checks read the flow's own settings, written out as Tcl.
FLOW_SETTINGS := CORNERS PLATFORM_DIR SLOW_LIB_FILES FAST_LIB_FILES LAYER_PARASITICS_FILE MIN_ROUTING_LAYER MAX_ROUTING_LAYER RESULTS_DIR \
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
	HMF_SETTINGS=$(FLOW_ENV) HMF_DB=$(PLACED) HMF_REPORT=$(REPORTS)/placed_timing.rpt $(OPENROAD) scripts/placed_timing.tcl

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

# HAND-OFF VIEWS
# One openroad session for each view and corner. A corner's parasitics come before its SDC and timing model.
# The final layout is the ECO round's.
FINAL ?= $(ECO_RESULTS)
FINAL_DB = $(FINAL)/6_final.odb
FINAL_GDS = $(FINAL)/6_final.gds
HANDOFF := $(CURDIR)/build/handoff
CHECKS := $(CURDIR)/build/checks
VIEW_CORNERS := slow typ fast
CHECK_OPENROAD := openroad -exit -no_init -no_splash -threads 2
# One openroad session for each view and corner or mode. A corner's parasitics come before its timing model, and
# all three before the SDCs. The final layout is the ECO round's.
VIEW_MODES := func shift bist
VIEW = HMF_DB=$(FINAL_DB) HMF_HANDOFF=$(HANDOFF) $(CHECK_OPENROAD) scripts/views.tcl
PYTHON_EXE ?= python3

views:
	find $(HANDOFF) -mindepth 1 -maxdepth 1 ! -name power -exec rm -rf {} + 2>/dev/null || true
	mkdir -p $(HANDOFF)
	test -s $(FINAL_GDS)
	cp $(FINAL_GDS) $(HANDOFF)/hailsham_mf.gds
	HMF_VIEW=lef $(VIEW)
	HMF_VIEW=netlist $(VIEW)
	for corner in $(VIEW_CORNERS); do \
	  HMF_VIEW=spef HMF_CORNER=$$corner $(VIEW) || exit 1; \
	  HMF_VIEW=lib HMF_CORNER=$$corner $(VIEW) || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
	  HMF_VIEW=sdc HMF_MODE=$$mode $(VIEW) || exit 1; \
	done
	python3 scripts/views_manifest.py --handoff $(HANDOFF) --gds $(FINAL_GDS) --database $(FINAL_DB)

# OWN CHECKS
# Each check runs, and the target fails at the end if any of them failed. The clock tree record fails the
# checks when it misses one of the tree's targets (spread, macros against their launch registers, delay
# buffers ahead of gates at the slow corner, gate clock pin slew at the typical one). The stricter antenna deck runs in
# the background from the start, since it takes the longest.
CHECK_MODES := func shift bist

own-checks:
	mkdir -p $(CHECKS) $(HANDOFF)/power build/gatecheck
	status=0; \
	$(PYTHON_EXE) scripts/antenna_strict.py $(FINAL_GDS) --top hailsham_mf --db $(FINAL_DB) --work $(CURDIR)/build/gatecheck/antenna \
	  --report $(CHECKS)/antenna_strict.txt > build/gatecheck/antenna.log 2>&1 & antenna=$$!; \
	for corner in $(VIEW_CORNERS); do \
	  for mode in $(CHECK_MODES); do \
	    HMF_CORNER=$$corner HMF_MODE=$$mode HMF_DB=$(FINAL_DB) HMF_CHECKS=$(CHECKS) $(CHECK_OPENROAD) scripts/clock_report.tcl || status=1; \
	  done; \
	done; \
	python3 scripts/clock_summary.py $(CHECKS) --corners "$(VIEW_CORNERS)" || status=1; \
	for corner in slow typ; do \
	  HMF_DB=$(FINAL_DB) HMF_CORNER=$$corner HMF_REPORT=$(CHECKS)/clock_tree_$$corner.txt $(CHECK_OPENROAD) \
	    scripts/clock_tree_record.tcl > $(CHECKS)/clock_tree_$$corner.log 2>&1 || { tail $(CHECKS)/clock_tree_$$corner.log; status=1; }; \
	  sed -n '/^target /,/^$$/p' $(CHECKS)/clock_tree_$$corner.txt > $(CHECKS)/clock_tree_targets_$$corner.txt; \
	  cat $(CHECKS)/clock_tree_targets_$$corner.txt; \
	  grep -q '^target ' $(CHECKS)/clock_tree_targets_$$corner.txt && ! grep -q ' missed$$' $(CHECKS)/clock_tree_targets_$$corner.txt || status=1; \
	done; \
	HMF_DB=$(FINAL_DB) HMF_CHECKS=$(CHECKS) $(CHECK_OPENROAD) scripts/check_utilization.tcl || status=1; \
	$(PYTHON_EXE) scripts/check_topmetal2.py $(FINAL_GDS) --top hailsham_mf --report $(CHECKS)/topmetal2.txt || status=1; \
	python3 scripts/scan_shift_sim.py $(FINAL)/6_final.v $(RESULTS)/scan_chains.txt --out build/gatecheck/scan --jobs 3 || status=1; \
	python3 scripts/xcheck_sim.py $(FINAL)/6_final.v --out build/gatecheck/xcheck || status=1; \
	python3 scripts/power_ratios.py --netlist $(FINAL)/6_final.v --spef $(FINAL)/6_final.spef --odb $(FINAL_DB) \
	  --handoff $(HANDOFF)/power --jobs 2 || status=1; \
	python3 scripts/bist_fault_sim.py --rtl --netlist $(FINAL)/6_final.v --out build/gatecheck/bist_fault --jobs 2 || status=1; \
	wait $$antenna || status=1; \
	cat build/gatecheck/antenna.log; \
	exit $$status

# POWER, RATIOS AND IR DROP ON THE FINAL LAYOUT
power-ratios:
	python3 scripts/power_ratios.py --netlist $(FINAL)/6_final.v --spef $(FINAL)/6_final.spef --odb $(FINAL_DB) \
	  --handoff $(HANDOFF)/power --jobs 2

# CYCLE RECORDS
# The bench compares each block's cycle count in the seed-independent runs with a record of the frozen RTL.
# The bench fails while the records are stale, so its result is ignored here; the records come from its binary.
cycle-records:
	signoff run signoff/hailsham_mf.toml --only design,bench --out build/signoff/cycle-records -j $(FUNCTION_CORES) || true
	python3 scripts/record_cycles.py build/signoff/cycle-records/bench/obj/bench

# SIGN-OFF
# The flow from a clean checkout to the GDS and the ECO round, the sign-off command on the ECO round's layout,
# the project's own checks beside it, then the hand-off views. Every part runs; the target fails at the end if
# any failed.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: eco
	status=0; \
	signoff run signoff/hailsham_mf.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) > build/signoff_run.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	wait $$run || status=1; \
	cat build/signoff_run.log; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

clean-flow:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/objects $(WORK_HOME)/reports
