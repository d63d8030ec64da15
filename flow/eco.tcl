# ECO ON THE ROUTED DATABASE
# Runs in the flow's environment (make run) with the results folder of the eco variant, and writes its
# 6_1_fill.odb and .sdc there for the flow's final report and GDS steps. Timing is read with the sign-off
# run's parasitics of each corner; only the nets whose pins were added, resized or moved are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HMF_ECO_FROM)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1

proc hmf_eco_mode {sdc} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef -corner slow $::env(HMF_ECO_SPEF_SLOW)
  read_spef -corner fast $::env(HMF_ECO_SPEF_FAST)
}

proc hmf_eco_report {stage} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "ECO %s: setup %.3f ns, hold %.3f ns, setup TNS %.3f ns" $stage $setup $hold $tns]
}

hmf_eco_mode $::env(HMF_SDC_FILE)
hmf_eco_report before

# SNAPSHOT
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental

# BIST CONTROLLER CLOCK
# The BIST controller's gate shares the delay chain that the clock balance shortened for the register
# block, so its registers come early in the BIST and shift modes. Delay buffers in front of its clock pin
# bring their mean arrival back to the other registers' mean, read in the BIST mode at the slow corner.
hmf_eco_mode constraints/bist.sdc
set bist_pins {}
set other_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match sg13g2_sdfrbpq* $cell]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} {
    continue
  }
  if {[string match u_bist_ctrl.* [get_full_name $pin]]} {
    lappend bist_pins $arrival
  } else {
    lappend other_pins $arrival
  }
}
if {[llength $bist_pins] == 0 || [llength $other_pins] == 0} {
  utl::error FLW 941 "ECO: no timed BIST controller registers in the BIST mode."
}
set bist_mean [expr {[tcl::mathop::+ {*}$bist_pins] / [llength $bist_pins]}]
set other_mean [expr {[tcl::mathop::+ {*}$other_pins] / [llength $other_pins]}]
set gate [$block findInst u_bist_ctrl.u_gate.u_cell]
lassign [$gate getLocation] gate_x gate_y
set dbu [$block getDbUnitsPerMicron]
set count [expr {int(round(($other_mean - $bist_mean) / $::env(HMF_ECO_DELAY_BUFFER_NS)))}]
puts [format "ECO: BIST controller registers at %.3f ns, others at %.3f ns, %d delay buffers added" \
  $bist_mean $other_mean [expr {max(0, $count)}]]
for {set i 0} {$i < $count} {incr i} {
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins u_bist_ctrl.u_gate.u_cell/CLK] \
    -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] \
    -buffer_name eco_bist_delay_$i -net_name eco_bist_clock_$i
}

# ELECTRICAL
# The functional constraints hold test_mode by case analysis, which leaves its net unbuffered.
hmf_eco_mode $::env(HMF_SDC_FILE)
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(HMF_ECO_SLEW_MARGIN) -cap_margin $::env(HMF_ECO_CAP_MARGIN) -verbose

# The shift constraints cannot follow the functional ones in one session (OpenSTA keeps a port's delay
# with a reference pin), so shift hold is not repaired here.

# FUNCTIONAL SETUP AND HOLD
hmf_eco_mode $::env(HMF_SDC_FILE)
hmf_eco_report repaired-electrical
repair_timing -setup -setup_margin $::env(HMF_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HMF_ECO_HOLD_MARGIN) -verbose
hmf_eco_report repaired
detailed_placement
check_placement -verbose

# NETS TO ROUTE AGAIN
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO: [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# ROUTE AND FILL
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
