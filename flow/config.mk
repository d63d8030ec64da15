export DESIGN_NAME = hailsham_mf
export DESIGN_NICKNAME = hailsham_mf
export PLATFORM = ihp-sg13g2

HMF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export HMF_ROOT

# SOURCES
ifneq ($(wildcard $(HMF_ROOT)/design.json),)
  export VERILOG_FILES := $(addprefix $(HMF_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(HMF_ROOT)/design.json'))['files']))"))
else
  export VERILOG_FILES := $(sort $(wildcard $(HMF_ROOT)/rtl/*.sv))
endif
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(HMF_ROOT)/constraints/flow.sdc
export HMF_SDC_FILE = $(SDC_FILE)

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# RUN
export NUM_CORES ?= 8
export OR_SEED = 42
export SKIP_REPORT_METRICS = 1

# SYNTHESIS
# The area script maps faster logic than the delay script on this kit, and the buffers that ABC leaves are
# removed at the floorplan, where repair rebuilds what the placed netlist needs.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695

# FLOORPLAN
export HMF_UTILIZATION = 53
export HMF_ASPECT = 1.6
# The supply ring sits between core and die, and its Metal5 sides take 33 um (two 15 um rails).
export HMF_CORE_MARGIN = 34
# Cell area added after synthesis that the core must hold at the planned utilization. At the first placement,
# scan flops, a tie cell for each flop without reset and placement buffering had taken the cells to 1.37 times
# the synthesis area; the clock tree and timing and hold repair add about 17% more.
export HMF_CELL_GROWTH = 1.6
export HMF_MACRO_HALO = 10
export PRE_FLOORPLAN_TCL = $(HMF_ROOT)/flow/die_size.tcl
export POST_FLOORPLAN_TCL = $(HMF_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(HMF_ROOT)/flow/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(HMF_ROOT)/flow/check_macros.tcl
export PDN_TCL = $(HMF_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(HMF_ROOT)/flow/supply_pins.tcl
export MAKE_TRACKS = $(HMF_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(HMF_ROOT)/flow/fastroute.tcl
# Wire parasitics fitted to the sign-off extraction of the first full pass: the platform's values gave Metal5
# a third of its extracted capacitance, so global-route repair left 275 pins over the load limit.
export LAYER_PARASITICS_FILE = $(HMF_ROOT)/flow/layer_rc.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
# The macros and keep-outs leave the cells about 3.5 mm2 of core. At a target density of 0.60 the placer
# spread the walker logic of a lane across its channel and the centre band and missed the placement target
# by 0.1 ns; 0.70 kept those paths short at the same congestion estimate.
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(HMF_ROOT)/flow/post_place.tcl
export POST_DETAIL_PLACE_TCL = $(HMF_ROOT)/flow/post_detail_place.tcl

# CLOCK TREE
# Buffers sized for their loads: a sink buffer drives a cluster of eight flops (up to eight by the Liberty
# fanout limit), the tree's segments take buf_4 and buf_8, and only the root buf_16. Left to choose, the tree
# builder made every buffer the kit's largest, and the tree drew 27 mW of the 72.5 of the workload.
# Buffers every 250 um: every 100 um gave the root tree 13 levels and 2.3 ns to the first registers. No dummy
# loads: the balance behind the gates evens out the groups, and the 469 dummies of release 1.0 switched with
# the tree (0.8 mW of the workload at the tree step).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 250 -sink_clustering_size 8 \
  -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -dont_use_dummy_load
export HOLD_SLACK_MARGIN = 0.05
# Repair of slew and load keeps 20% under the limits, for the detours that detailed routing adds around the
# macro rows (the first pass: clock and signal nets up to five times their bounding box).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HMF_ROOT)/flow/post_cts.tcl
# First guess of the delay of one sg13g2_buf_2 behind a clock gate at the slow corner, and the clock pin
# slews that get a buffer, on registers and macros and on gates (flow/clock_tree.tcl). Sign-off holds the
# register clock pins to 150 ps at the typical corner, about 0.19 ns at the slow one, and the tree is built
# with room for routing. The gates' 0.10 ns keeps their pins within 150 ps at the typical corner once routed.
export HMF_CLOCK_DELAY_STEP_NS = 0.12
export HMF_CLOCK_SLEW_NS = 0.15
export HMF_GATE_CLOCK_SLEW_NS = 0.10

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(HMF_ROOT)/flow/global_route.tcl

# FILL
# Fill cells only: the kit's decap cells break its M1.b rule where they abut.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
