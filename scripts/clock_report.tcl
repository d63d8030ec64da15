source [file dirname [info script]]/corners.tcl

set corner $::env(HMF_CORNER)
set sdc_file [expr {[info exists ::env(HMF_SDC)] ? $::env(HMF_SDC) : "constraints/func.sdc"}]
set report_dir $::env(HMF_CHECKS)
set report $report_dir/clock_$corner.txt

# DATABASE
# The routed database when there is one, else the latest after the clock tree.
if {[info exists ::env(HMF_DB)] && $::env(HMF_DB) ne ""} {
  set database $::env(HMF_DB)
} else {
  set database ""
  foreach stage {6_final 5_route 5_3_fillcell 5_2_route 5_1_grt 4_cts} {
    if {[file exists $::env(HMF_RESULTS)/$stage.odb]} {
      set database $::env(HMF_RESULTS)/$stage.odb
      break
    }
  }
  if {$database eq ""} {
    error "Clock report: no database after the clock tree in $::env(HMF_RESULTS)"
  }
}

# ONE CORNER
read_corner_libraries $corner
read_db $database
if {[database_is_routed]} {
  # The timer takes the extracted parasitics only when they are read back from SPEF.
  set spef $report_dir/clock_$corner.spef
  file mkdir $report_dir
  extract_corner $corner $spef
  read_spef $spef
  file delete $spef
  set parasitics "extracted (OpenRCX, RC scaled for the $corner corner)"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# CLOCK PINS
# Registers are grouped by the first clock gate above them, since the flat netlist has lost their module
# names. A register on the ungated tree goes by the name of the net on its Q output, so a lane register
# whose output net took the name of a top-level wire is counted in the shared part.
proc clock_gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      return [$inst getName]
    }
    if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $master]} {
      return ""
    }
    set net "NULL"
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        set net [$candidate getNet]
      }
    }
  }
  return ""
}

proc register_group {iterm} {
  set gate [clock_gate_above $iterm]
  if {$gate ne ""} {
    set name $gate
  } else {
    set q [[$iterm getInst] findITerm Q]
    set name [expr {$q ne "NULL" && [$q getNet] ne "NULL" ? [[$q getNet] getName] : ""}]
  }
  if {[string match u_lane0.* $name]} {
    return "lane 0"
  }
  if {[string match u_lane1.* $name]} {
    return "lane 1"
  }
  if {[string match u_regs.* $name] || $name eq "u_clock_divider.u_gate.u_cell"} {
    return "u_regs"
  }
  return "shared"
}

set arrivals {}
set untimed {}
set several_clocks 0
set register_count 0

proc record {pin group} {
  global arrivals untimed several_clocks
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] == 0 || $arrival eq "" || abs($arrival) > 1e6} {
    dict incr untimed $group
    return
  }
  if {[llength $clocks] > 1} {
    incr several_clocks
    return
  }
  dict lappend arrivals [get_name [lindex $clocks 0]] $group $arrival
}

foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match sg13g2_*lgcp* $master] || $master in $hmf_srams} {
    continue
  }
  incr register_count
  record $pin [register_group [sta::sta_to_db_pin $pin]]
}
set macro_count 0
foreach pin [get_pins -quiet {*/A_CLK */B_CLK}] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $hmf_srams} {
    incr macro_count
    record $pin macros
  }
}

# TABLE
proc statistics {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [list [llength $values] $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

set timed_registers 0
set lines {}
lappend lines "Clock arrival at the $corner corner: [file tail $database], parasitics $parasitics, $sdc_file,"
lappend lines "propagated clocks. Each pin's late arrival of the rising edge with the SDC's derates, in ns after the clock's"
lappend lines "edge at port clk, and skew as the largest minus the smallest arrival in the group."
lappend lines ""
lappend lines [format "%-9s %-10s %6s %8s %8s %8s %8s" clock group pins min mean max skew]
set clocks {core_clk axil_clk}
foreach clock [lsort [dict keys $arrivals]] {
  if {$clock ni $clocks} {
    lappend clocks $clock
  }
}
foreach clock $clocks {
  if {![dict exists $arrivals $clock]} {
    lappend lines [format "%-9s %-10s %6d" $clock - 0]
    continue
  }
  set by_group {}
  set every {}
  foreach {group arrival} [dict get $arrivals $clock] {
    dict lappend by_group $group $arrival
    if {$group ne "macros"} {
      lappend every $arrival
      incr timed_registers
    }
  }
  foreach group {"lane 0" "lane 1" shared u_regs macros} {
    if {[dict exists $by_group $group]} {
      lappend lines [format "%-9s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $clock $group {*}[statistics [dict get $by_group $group]]]
    }
  }
  if {[llength $every]} {
    lappend lines [format "%-9s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $clock registers {*}[statistics $every]]
  }
}
lappend lines ""
set untimed_text {}
dict for {group count} $untimed {
  lappend untimed_text "$group $count"
}
lappend lines "$register_count register clock pins and $macro_count macro clock pins (A_CLK, B_CLK) read."
lappend lines "Without an arrival: [expr {[llength $untimed_text] ? [join $untimed_text {, }] : {none}}]."
lappend lines "With more than one clock, left out: $several_clocks."

file mkdir $report_dir
set stream [open $report w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]

if {$timed_registers == 0} {
  puts "Clock report: FAIL, no register clock pin has an arrival."
  exit 1
}
puts "Clock report: written to $report"
