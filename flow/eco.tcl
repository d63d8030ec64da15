# ECO ON THE ROUTED DATABASE
# Runs in the flow's environment (make run) with the results folder of the eco variant, one session a step:
# func, bist and shift each repair their own mode with that mode's constraints (OpenSTA cannot read a second
# mode's constraints in one session), and route then routes the touched nets again and writes 6_1_fill.odb
# and .sdc for the flow's final report and GDS steps. Timing is read with the round's extraction at each
# corner, and with placement estimates for the nets changed since.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(HMF_ROOT)/scripts/eco_snapshot.tcl
set step $::env(HMF_ECO_STEP)
set steps {func bist shift setup route}
set index [lsearch -exact $steps $step]
if {$index < 0} {
  error "ECO: unknown step '$step', expected one of $steps"
}
if {$index == 0} {
  read_db $::env(HMF_ECO_FROM)/6_final.odb
} else {
  read_db $::env(RESULTS_DIR)/6_0_eco_[lindex $steps [expr {$index - 1}]].odb
}
hmf_eco_wire_rc
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set round $::env(HMF_ECO_ROUND)
set setup_args $::env(HMF_ECO_SETUP_ARGS)

proc hmf_eco_mode {sdc} {
  hmf_eco_constraints $sdc eco_$::step
}

proc hmf_eco_report {stage} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "ECO %s %s: setup %.3f ns, hold %.3f ns, setup TNS %.3f ns" $::step $stage $setup $hold $tns]
}

# REPAIRS ON THE EXTRACTION
# repair_timing takes the parasitics for detailed routing when every net has a wire (design_is_routed), and
# its moves then ask the global router, which has loaded no nets in this session. That is why repair_timing
# crashed at its first move on a 6_final.odb read straight into the repairs (eco2 layout at commit afa3a64),
# and on the eco3 layout of the run at commit aa39e66, where the loads step had added no net (signal 11 in
# GlobalRouter::addDirtyNet at a pin swap, and in GlobalRouter::getPinGridPositions at a rebuffer). The
# router's incremental mode around the repairs loads its nets, but it stopped a repair with GRT-0703 on a
# clock step database. The check answers no during the repairs instead, so the resizer keeps the extraction
# as read and estimates the nets that its moves change from placement, as in every repair that has run after
# a pre-step left a net without a wire.
proc hmf_eco_repair_timing {args} {
  rename ::design_is_routed ::hmf_eco_design_is_routed
  proc ::design_is_routed {args} {
    return 0
  }
  catch {repair_timing {*}$args} result options
  rename ::design_is_routed {}
  rename ::hmf_eco_design_is_routed ::design_is_routed
  return -options $options $result
}

proc hmf_eco_save {} {
  detailed_placement
  check_placement -verbose
  write_db $::env(RESULTS_DIR)/6_0_eco_$::step.odb
}

switch $step {
  func {
    # SNAPSHOT
    hmf_eco_write_snapshot $::env(RESULTS_DIR)/eco_snapshot.txt
    remove_fillers

    # ELECTRICAL
    # The functional constraints hold test_mode by case analysis, so the flow's repairs after the tree leave its
    # net as placement buffered it: repair it here with the extracted wires, with the case lifted.
    hmf_eco_mode constraints/func.sdc
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $::env(HMF_ECO_SLEW_MARGIN) -cap_margin $::env(HMF_ECO_CAP_MARGIN) -verbose

    # The clock is left as the tree step built it: its delay, macro and slew buffers were placed there, and
    # the flow's hold repair has seen them.

    # FUNCTIONAL SETUP AND HOLD
    hmf_eco_mode constraints/func.sdc
    hmf_eco_report before
    hmf_eco_repair_timing -setup -setup_margin $::env(HMF_ECO_SETUP_MARGIN) -repair_tns 100 {*}$setup_args -verbose
    hmf_eco_repair_timing -hold -hold_margin $::env(HMF_ECO_HOLD_MARGIN) -verbose
    hmf_eco_report repaired
    hmf_eco_save
  }

  bist -
  shift {
    # TEST MODE HOLD AND SETUP
    # Only what fails in this mode is repaired; every mode is timed again after the step.
    hmf_eco_mode constraints/$step.sdc
    hmf_eco_report before
    hmf_eco_repair_timing -setup -setup_margin $::env(HMF_ECO_SETUP_MARGIN) {*}$setup_args -verbose
    hmf_eco_repair_timing -hold -hold_margin $::env(HMF_ECO_HOLD_MARGIN) -verbose
    hmf_eco_report repaired
    hmf_eco_save
  }

  setup {
    # SETUP AT THE SLOW CORNER ALONE
    # The port budgets count from a register picked at the mean clock arrival, and with three corners in one
    # session that pick differs from sign-off's, which times one corner a session: sign-off read -0.19 ns on
    # s_axis_tlast where the three-corner sessions read +0.07 ns. The step runs with the slow corner only.
    hmf_eco_mode constraints/func.sdc
    hmf_eco_report before
    hmf_eco_repair_timing -setup -setup_margin $::env(HMF_ECO_SETUP_MARGIN) -repair_tns 100 {*}$setup_args -verbose
    hmf_eco_report repaired
    hmf_eco_save
  }

  route {
    # NETS TO ROUTE AGAIN
    # Every net that the snapshot comparison finds, and every signal net of two pins or more without a wire.
    set touched [hmf_eco_touched_nets $::env(RESULTS_DIR)/eco_snapshot.txt]
    foreach net [$block getNets] {
      if {[hmf_eco_routed_net $net] && [$net getWire] eq "NULL" &&
          [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set touched [$net getName] $net
      }
    }
    puts "ECO: [dict size $touched] nets to route again"

    # The global router follows only connection changes made after -start_incremental, and it ignores a net
    # that has neither wire nor guide from before (362 nets of the earlier steps stayed unrouted). A net with
    # a wire has its first pin connected again and its wire removed; a net without one is made anew under
    # its name and takes over the pins.
    global_route -start_incremental
    dict for {name net} $touched {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
          $iterm disconnect
          $iterm connect $net
        }
        odb::dbWire_destroy $wire
        continue
      }
      set iterms [$net getITerms]
      set bterms [$net getBTerms]
      set type [$net getSigType]
      set rule [$net getNonDefaultRule]
      $net rename ${name}_eco_old
      set fresh [odb::dbNet_create $block $name]
      $fresh setSigType $type
      if {$rule ne "NULL"} {
        $fresh setNonDefaultRule $rule
      }
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $fresh
      }
      foreach bterm $bterms {
        $bterm disconnect
        $bterm connect $fresh
      }
      odb::dbNet_destroy $net
      dict set touched $name $fresh
    }
    global_route -end_incremental

    # ROUTE AND FILL
    set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
    if {[env_var_exists_and_non_empty OR_SEED]} {
      lappend route_args -or_seed $::env(OR_SEED)
    }
    detailed_route {*}$route_args
    # The antenna checker leaves out an SRAM's own Metal2 between its pin and its gates (the LEF's partial
    # metal area, up to 72 of the ratio), so the stricter deck found ratios up to 265 on SRAM inputs that
    # it passed. Repair keeps 40% under the limit. Rerouted nets can break the rules again, so up to
    # three rounds.
    for {set round 0} {$round < 3 && [repair_antennas -ratio_margin 40]} {incr round} {
      detailed_route {*}$route_args
    }
    check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

    set unrouted {}
    foreach net [$block getNets] {
      if {[hmf_eco_routed_net $net] && [$net getWire] eq "NULL" &&
          [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
      }
    }
    if {[llength $unrouted]} {
      error "ECO: [llength $unrouted] nets have no wire after routing: [lrange $unrouted 0 9]"
    }
    filler_placement $::env(FILL_CELLS)
    global_connect

    read_sdc $::env(HMF_SDC_FILE)
    set_propagated_clock [all_clocks]
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  }
}
