# ECO: CLOCK GROUPS AND SUBTREES BALANCED AGAIN ON THE ROUTED WIRES
# The tree step balances the groups of clock sinks behind each gate with placement estimates. Routing then
# moves them apart: on the flow's layout of the first run with the macro gates the merger came 0.26 ns before
# the mean register and lane 1's macros 0.23 ns after it, at the slow corner. This step reads the round's
# extraction at the slow corner (CORNERS=slow) and brings the mean of each group behind a gate that drives no
# other gate to the mean of every register clock pin, within the tolerance, by adding or removing sg13g2_buf_2
# delay buffers behind its gate (flow/clock_tree.tcl). The root's tree stays as routed: a net that changes
# takes its placement estimate, which on the root's long nets differs from the extraction by more than the
# tolerance. Nets that it changes lose their wires, so that the round's route step routes them
# again, and the nets it changes take placement estimates from then on. Reads HMF_DB and the extraction in
# HMF_ECO_SPEF_DIR, writes HMF_OUT.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(HMF_ROOT)/scripts/eco_snapshot.tcl
source $::env(HMF_ROOT)/flow/buffers.tcl
source $::env(HMF_ROOT)/flow/clock_tree.tcl
if {$::env(CORNERS) ne "slow"} {
  error "ECO clock: CORNERS is '$::env(CORNERS)', expected slow"
}
read_db $::env(HMF_DB)
remove_fillers
hmf_eco_wire_rc
set ::clock_tree_built 1
set block [ord::get_db_block]
read_sdc $::env(HMF_ROOT)/constraints/func.sdc
unset_case_analysis [get_ports mbist_mode]
set_propagated_clock [all_clocks]
set hmf_tree::count [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clock_delay_*]]
set hmf_tree::prefix $::env(HMF_ECO_ROUND)_clock_delay

# GROUP MEANS ON THE EXTRACTION
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set pins_before [$net getName] [hmf_eco_net_pins $net]
  }
}
# The last round leaves the groups as they are (HMF_CLOCK_GROUPS 0) and lifts only the subtrees that its own
# extraction shows early.
hmf_eco_parasitics clock
set target [hmf_tree::register_mean]
puts [format "ECO clock: mean register clock arrival %.3f ns" $target]
if {$::env(HMF_CLOCK_GROUPS)} {
  hmf_tree::balance_to $target $::env(HMF_CLOCK_DELAY_STEP_NS) {hmf_eco_parasitics clock} 1
}

# SUBTREES
# The subtrees that routing took around the macro rows come late, and some of the ungated tree's come early
# (flow/clock_tree.tcl). The tree step's placement estimates do not show it: on the tree step's layout of the
# first run with the macro gates its sinks lay within 0.385 ns, and 0.81 ns on the extraction of the first
# round's layout. On the extraction, the early part of the tree is brought up towards the latest sink with
# delay buffers ahead of its subtrees. On the first round's layout of that run, a session of this step took
# the sinks from 3.210 to 4.021 ns to 3.631 to 4.000 ns with 206 delay buffers, new nets estimated.
# Slow clock pins are buffered first, so that the lift counts their buffers' delay. On the extracted wires a
# group of slow register pins takes its buffer's input from a nearby clock net of its source where one is
# within HMF_CLOCK_DONOR_UM (flow/clock_tree.tcl).
set slow_args [list $::env(HMF_CLOCK_SLEW_NS) $::env(HMF_GATE_CLOCK_SLEW_NS) {hmf_eco_parasitics clock} \
  $::env(HMF_CLOCK_GROUP_UM) $::env(HMF_CLOCK_DONOR_UM)]
hmf_tree::buffer_slow_pins {*}$slow_args
set hmf_tree::spread_goal $::env(HMF_CLOCK_SPREAD_NS)
set added [hmf_tree::balance_subtrees $::env(HMF_CLOCK_DELAY_STEP_NS) {hmf_eco_parasitics clock}]

# CLOCK PIN SLEW
# Detailed routing takes some clock nets around the macro rows, and their far pins then see a slow edge
# that the tree step's estimates did not show: on the flow's layout seven register clock pins were over
# 150 ps at the typical corner. The same buffers as in the tree step go in on the extracted wires.
hmf_tree::buffer_slow_pins {*}$slow_args

# WIRES OF CHANGED CLOCK NETS
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [hmf_eco_net_pins $net]} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "ECO clock: $unwired clock nets to route again"

# Every other instance is locked while the new buffers are legalised, so that no routed cell moves.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match $::env(HMF_ECO_ROUND)_clock_* [$inst getName]] &&
      [lsearch -exact $added [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
write_db $::env(HMF_OUT)
