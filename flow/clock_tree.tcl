# CLOCK TREE AFTER THE TREE BUILDER
# The tree builder balances each clock gate's subtree against the others with delay buffers ahead of the gates,
# where they switch while the gates are closed. These procedures take them out, balance the groups of registers
# behind each gate with small delay buffers behind the gate instead, and buffer clock pins whose slew is over the
# limit. Timing is read at the slow corner with placement parasitics; the caller reads the constraints.
namespace eval hmf_tree {
  variable delay_cell sg13g2_buf_2
  variable tolerance 0.05
  variable prefix clock_delay
  variable count 0
}

proc hmf_tree::arrival {pin} {
  set a [get_property $pin arrival_max_rise]
  if {$a eq "" || $a eq "INF" || abs($a) > 1e6} {
    return ""
  }
  return $a
}

proc hmf_tree::mean {values} {
  if {[llength $values] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc hmf_tree::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc hmf_tree::is_gate {inst} {
  return [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
}

# A buffer or inverter of the tree passes the clock on; dummy loads have nothing on their output.
proc hmf_tree::is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}]
}

proc hmf_tree::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc hmf_tree::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock sinks below a net through the tree's repeaters: register and macro clock pins, and gate clock pins.
# Antenna diodes are no sinks.
proc hmf_tree::sinks_below {net} {
  set registers {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      continue
    }
    if {[is_gate $inst]} {
      lappend gates $inst
    } elseif {[is_repeater $inst]} {
      set out [output_net $inst]
      if {$out ne ""} {
        lassign [sinks_below $out] more_registers more_gates
        lappend registers {*}$more_registers
        lappend gates {*}$more_gates
      }
    } else {
      lappend registers $iterm
    }
  }
  return [list $registers $gates]
}

# GROUPS
# A group is the registers and macros that one clock source reaches without another gate: the port clk or a
# gate's output. Its delay goes in at its entries. Behind a gate that drives no other gate these are the loads
# of the gate's output, which one buffer takes over. Elsewhere they are the topmost repeaters that serve
# registers only, and the clock pins on nets that also lead to gates, each of which gets a buffer of its own.
proc hmf_tree::entries_below {net} {
  set entries {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_gate $inst] || [string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      continue
    }
    if {[is_repeater $inst]} {
      set out [output_net $inst]
      if {$out eq ""} {
        continue
      }
      lassign [sinks_below $out] registers gates
      if {[llength $gates] == 0} {
        if {[llength $registers]} {
          lappend entries $iterm
        }
      } else {
        lappend entries {*}[entries_below $out]
      }
    } else {
      lappend entries $iterm
    }
  }
  return $entries
}

proc hmf_tree::loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc hmf_tree::source_group {net} {
  lassign [sinks_below $net] registers gates
  if {[llength $registers] == 0} {
    return ""
  }
  if {[llength $gates] == 0} {
    return [dict create registers $registers entries [loads $net] shared 1 net $net]
  }
  set entries [entries_below $net]
  set registers {}
  foreach entry $entries {
    set inst [$entry getInst]
    if {[is_repeater $inst]} {
      lappend registers {*}[lindex [sinks_below [output_net $inst]] 0]
    } else {
      lappend registers $entry
    }
  }
  return [dict create registers $registers entries $entries shared 0 net $net]
}

proc hmf_tree::groups {} {
  set block [ord::get_db_block]
  set groups [dict create]
  set group [source_group [[$block findBTerm clk] getNet]]
  if {$group ne ""} {
    dict set groups clk $group
  }
  foreach inst [$block getInsts] {
    if {![is_gate $inst]} {
      continue
    }
    set out [output_net $inst]
    if {$out eq ""} {
      continue
    }
    set group [source_group $out]
    if {$group ne ""} {
      dict set groups [$inst getName] $group
    }
  }
  return $groups
}

proc hmf_tree::group_mean {group} {
  set values {}
  foreach iterm [dict get $group registers] {
    set a [arrival [get_pins -quiet [pin_name $iterm]]]
    if {$a ne ""} {
      lappend values $a
    }
  }
  return [mean $values]
}

# The gate that clocks an instance of the tree, or none below the port.
proc hmf_tree::gate_above {inst} {
  set net [[$inst findITerm A] getNet]
  while {1} {
    set drv [driver $net]
    if {$drv eq ""} {
      return ""
    }
    set inst [$drv getInst]
    if {[is_gate $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# DELAY BUFFERS AHEAD OF GATES
# The tree builder's delay buffers (delaybuf_*) go where they switch in idle: those whose clock reaches gates
# only, and those on the ungated tree. The balance puts small ones back where the ungated registers need them.
proc hmf_tree::remove_delay_ahead_of_gates {} {
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set names {}
  set kept 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf* [$inst getName]] || ![is_repeater $inst]} {
      continue
    }
    set out [output_net $inst]
    if {$out eq ""} {
      continue
    }
    lassign [sinks_below $out] registers gates
    if {([llength $registers] == 0 && [llength $gates] > 0) || [gate_above $inst] eq ""} {
      lappend names [$inst getName]
    } else {
      incr kept
    }
  }
  puts "Clock tree: [llength $names] delay buffers ahead of clock gates or on the ungated tree removed,\
    $kept behind gates kept"
  # remove_buffers with no name strips every buffer of the design.
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

# DELAY BEHIND GATES
# One delay buffer ahead of a group's entries: one buffer for all the loads of a gate's output, else one for
# each entry. The buffers are named after the group, so that the balance can find them again.
proc hmf_tree::delay_group {group} {
  variable delay_cell
  variable prefix
  variable count
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[dict get $group shared]} {
    set sets [list [dict get $group entries]]
  } else {
    set sets [lmap iterm [dict get $group entries] {list $iterm}]
  }
  foreach iterms $sets {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set n [llength $iterms]
    while {[$block findInst ${prefix}_$count] ne "NULL" || [$block findNet ${prefix}_${count}_net] ne "NULL"} {
      incr count
    }
    set buffer [hmf_buffers::insert [[lindex $iterms 0] getNet] $iterms $delay_cell ${prefix}_$count \
      [expr {$sum_x / $n / $dbu}] [expr {$sum_y / $n / $dbu}]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    incr count
  }
}

# Up to count delay buffers of each of a group's chains, nearest its source first. A chain starts at an entry
# and runs through single-load nets.
proc hmf_tree::chain_delays {group count} {
  if {[dict get $group shared]} {
    set starts [list [lindex [dict get $group entries] 0]]
    if {[llength [dict get $group entries]] != 1} {
      return {}
    }
  } else {
    set starts [dict get $group entries]
  }
  set names {}
  foreach iterm $starts {
    set taken 0
    while {$taken < $count} {
      set inst [$iterm getInst]
      if {![string match *clock_delay_* [$inst getName]]} {
        break
      }
      lappend names [$inst getName]
      incr taken
      set out [output_net $inst]
      set next [loads $out]
      if {[llength $next] != 1} {
        break
      }
      set iterm [lindex $next 0]
    }
  }
  return $names
}

# The tree step brings each group to the latest group's mean as read before the first buffer.
proc hmf_tree::balance {step_ns} {
  estimate_parasitics -placement
  set means [dict create]
  dict for {name group} [groups] {
    set m [group_mean $group]
    if {$m eq ""} {
      utl::error FLW 951 "Clock tree: group $name has no timed clock pin."
    }
    dict set means $name $m
  }
  balance_to [tcl::mathfunc::max {*}[dict values $means]] $step_ns {estimate_parasitics -placement}
}

# Mean arrival over the clock pins of every group.
proc hmf_tree::register_mean {} {
  set values {}
  dict for {name group} [groups] {
    foreach iterm [dict get $group registers] {
      set a [arrival [get_pins -quiet [pin_name $iterm]]]
      if {$a ne ""} {
        lappend values $a
      }
    }
  }
  if {[llength $values] == 0} {
    utl::error FLW 952 "Clock tree: no clock pin has an arrival."
  }
  return [mean $values]
}

# Each group is brought to the target within the tolerance. The number of buffers a round follows the delay
# that the group's last change gave, at first step_ns a buffer; a group past the target loses buffers nearest
# its source. After each round's edits the command refresh gives the parasitics again. With shared_only set,
# only the groups behind a gate that drives no other gate are changed, so that no net of the root's tree is.
proc hmf_tree::balance_to {target step_ns refresh {shared_only 0}} {
  variable tolerance
  set means [dict create]
  set steps [dict create]
  set added [dict create]
  for {set round 0} {$round < 12} {incr round} {
    set groups [groups]
    set late [dict create]
    set out {}
    dict for {name group} $groups {
      if {$shared_only && ![dict get $group shared]} {
        continue
      }
      set m [group_mean $group]
      if {[dict exists $added $name] && [dict get $added $name] != 0} {
        set step [expr {($m - [dict get $means $name]) / [dict get $added $name]}]
        dict set steps $name [expr {min(0.4, max(0.02, $step))}]
      }
      dict set means $name $m
      dict set added $name 0
      set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : $step_ns}]
      set n [expr {int(round(abs($target - $m) / $step))}]
      if {$m < $target - $tolerance && $n > 0} {
        puts [format "Clock tree round %d: %s at %.3f ns, target %.3f ns, %d delay buffers in" $round $name $m $target $n]
        dict set late $name $n
      } elseif {$m > $target + $tolerance && $n > 0} {
        set names [chain_delays $group $n]
        if {[llength $names]} {
          puts [format "Clock tree round %d: %s at %.3f ns, target %.3f ns, %d delay buffers out" $round $name $m \
            $target [llength $names]]
          lappend out {*}$names
          dict set added $name [expr {-min($n, [llength $names])}]
        }
      }
    }
    if {[dict size $late] == 0 && [llength $out] == 0} {
      break
    }
    # The resizer's parasitics go wrong when it removes buffers after database edits, so removals come first.
    if {[llength $out]} {
      remove_buffers {*}$out
    }
    dict for {name n} $late {
      set group [dict get $groups $name]
      for {set i 0} {$i < $n} {incr i} {
        delay_group $group
        set group [source_group [dict get $group net]]
      }
      dict set added $name $n
    }
    {*}$refresh
  }
  dict for {name group} $groups {
    puts [format "Clock tree: group %-36s %5d pins, mean %.3f ns" $name [llength [dict get $group registers]] \
      [group_mean $group]]
  }
}

# CLOCK PIN SLEW
# Register, macro and gate clock pins over their limit get a buffer beside each group of them on one net. The
# gates take a lower limit and a buffer each, since they sit apart at the ends of the root's long nets and a
# slow edge there adds to the whole subtree below. Antenna diodes are no clock pins. The pins of one net are
# grouped by place, each group within the radius of its first pin: on the first round's layout of the first
# run with the macro gates, the slow pins of clknet_5_27__leaf_clk_regs lay in two groups 600 um apart, and one
# buffer between them drove both. With a donor radius above zero (the ECO's clock step, on extracted wires),
# a group of register or macro pins takes its buffer's input from another clock net of the same source (the
# same gate output, or the port, through repeaters alone) that leads to no gate and has a clock pin under the
# limit within that radius of the group, the earliest such net. A net routed far round the macro rows reaches
# its far pins late and slow, and a buffer there adds its delay to the slow edge (u_lane1.u_ctrl.search_depth,
# 0.44 ns of slew on that layout, came 0.36 ns after every other sink behind such a buffer). A repeater left
# without loads is taken out with its net and its antenna diodes, and so on up the tree. The parasitics are
# read again after the buffers go in, so that the lift sees their delay.
proc hmf_tree::source_of {net} {
  while {1} {
    set drv [driver $net]
    if {$drv eq ""} {
      return port
    }
    set inst [$drv getInst]
    if {![is_repeater $inst]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

proc hmf_tree::leads_to_gate {net} {
  foreach iterm [loads $net] {
    if {[is_gate [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

proc hmf_tree::place_groups {iterms radius} {
  set groups {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] seed_x seed_y members
      if {hypot($x - $seed_x, $y - $seed_y) <= $radius} {
        lappend members $iterm
        lset groups $i [list $seed_x $seed_y $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  return [lmap group $groups {lindex $group 2}]
}

proc hmf_tree::prune_empty {net} {
  set removed 0
  while {$net ne "NULL" && $net ne ""} {
    set drv [driver $net]
    if {$drv eq "" || [llength [loads $net]] || ![is_repeater [$drv getInst]]} {
      break
    }
    set inst [$drv getInst]
    set above [[$inst findITerm A] getNet]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      $iterm disconnect
      if {[string match sg13g2_antenna* [[$load getMaster] getName]]} {
        odb::dbInst_destroy $load
      }
    }
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
    incr removed
    set net $above
  }
  return $removed
}

proc hmf_tree::buffer_slow_pins {limit_ns gate_limit_ns {parasitics {estimate_parasitics -placement}}
                                {group_um 100} {donor_um 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  {*}$parasitics
  set slow [dict create]
  set fine {}
  foreach inst [$block getInsts] {
    if {[is_repeater $inst] || [string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm isOutputSignal] || [[$iterm getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set pin [get_pins -quiet [pin_name $iterm]]
      if {[llength $pin] == 0} {
        continue
      }
      set slew [get_property $pin slew_max]
      set limit [expr {[is_gate $inst] ? $gate_limit_ns : $limit_ns}]
      if {$slew ne "" && $slew > $limit} {
        set key [list [[$iterm getNet] getName]]
        if {[is_gate $inst]} {
          lappend key [$inst getName]
        }
        dict lappend slow $key $iterm
      } elseif {$slew ne "" && $donor_um > 0 && ![is_gate $inst] && ![leads_to_gate [$iterm getNet]]} {
        lassign [$iterm getAvgXY] ok x y
        lappend fine [list $x $y [$iterm getNet] [arrival $pin]]
      }
    }
  }
  variable prefix
  set buffers 0
  set donors 0
  set pruned 0
  set index 0
  set name_prefix [string map {clock_delay clock_slew} $prefix]
  set sources [dict create]
  dict for {key iterms} $slow {
    set net [$block findNet [lindex $key 0]]
    set groups [expr {[llength $key] > 1 ? [list $iterms] : [place_groups $iterms [expr {$group_um * $dbu}]]}]
    foreach group $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $group {
        lassign [$iterm getAvgXY] ok x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set n [llength $group]
      set x [expr {$sum_x / $n}]
      set y [expr {$sum_y / $n}]
      set from $net
      if {$donor_um > 0 && [llength $key] == 1} {
        set source [source_of $net]
        set best ""
        foreach candidate $fine {
          lassign $candidate cx cy cnet ca
          if {$cnet eq $net || $ca eq "" || hypot($cx - $x, $cy - $y) > $donor_um * $dbu} {
            continue
          }
          set cname [$cnet getName]
          if {![dict exists $sources $cname]} {
            dict set sources $cname [source_of $cnet]
          }
          if {[dict get $sources $cname] eq $source && $source ne "" && ($best eq "" || $ca < [lindex $best 1])} {
            set best [list $cnet $ca]
          }
        }
        if {$best ne ""} {
          set from [lindex $best 0]
          incr donors
        }
      }
      while {[$block findInst ${name_prefix}_$index] ne "NULL" || [$block findNet ${name_prefix}_${index}_net] ne "NULL"} {
        incr index
      }
      set buffer [hmf_buffers::insert $from $group sg13g2_buf_8 ${name_prefix}_$index [expr {$x / $dbu}] [expr {$y / $dbu}]]
      [[$buffer findITerm X] getNet] setSigType CLOCK
      puts [format "Clock tree: %d clock pins on %s over their slew limit, buffered from %s" $n [$net getName] [$from getName]]
      incr buffers
    }
    incr pruned [prune_empty $net]
  }
  puts "Clock tree: $buffers clock pin groups buffered, $donors from another net of their source, $pruned repeaters without loads taken out"
  if {$buffers} {
    {*}$parasitics
  }
  return $buffers
}

# SUBTREES AGAINST THE LATEST
# Balancing the groups evens out their means only. Inside a group whose tree crosses a macro row, the far
# subtrees come late: on the first layout of the gated tree, 103 of the 1,097 lowest buffers of the clock
# network fed registers more than 0.15 ns after the mean at the slow corner, most of them sg13g2_buf_4 with
# eight loads on a net routed around a macro (0.27 to 0.35 ns of own delay, against 0.2), up to 0.45 ns after
# it, and the ungated tree's lowest buffers fed theirs up to 0.25 ns before it. A larger buffer gains little
# there (0.06 ns from sg13g2_buf_4 to sg13g2_buf_8 on the latest, with the same lost on the late net above,
# which its larger input loads), so the early part of the tree is brought up towards the latest instead. The
# floor is the latest sink less the spread asked for. Each round, every topmost subtree with a sink under the
# floor, whose latest sink stays at or before the latest of all once its earliest is lifted to the floor, gets
# that many delay buffers ahead of it; sinks on a net that also feeds such subtrees get theirs together. The
# subtrees that serve a gate are left to the groups' balance. After each round's edits the command refresh
# gives the parasitics again. Returns the names of the new instances.
namespace eval hmf_tree {
  variable spread_goal 0.40
}

# Clock sinks below a repeater through repeaters only, or "gate" when a gate lies below.
proc hmf_tree::subtree_sinks {inst memo_name} {
  upvar 1 $memo_name memo
  set name [$inst getName]
  if {[dict exists $memo $name]} {
    return [dict get $memo $name]
  }
  set sinks {}
  set out [output_net $inst]
  if {$out ne ""} {
    foreach iterm [loads $out] {
      set load [$iterm getInst]
      if {[is_gate $load]} {
        set sinks gate
        break
      }
      if {[is_repeater $load]} {
        set below [subtree_sinks $load memo]
        if {$below eq "gate"} {
          set sinks gate
          break
        }
        lappend sinks {*}$below
      } else {
        lappend sinks $iterm
      }
    }
  }
  dict set memo $name $sinks
  return $sinks
}

# {name {mean min max}} for each repeater of the clock network that serves sinks and no gate, the driver of
# each one's input where that is a repeater, and the arrival at every such sink.
proc hmf_tree::subtrees {} {
  set block [ord::get_db_block]
  set repeaters {}
  set parent [dict create]
  foreach inst [$block getInsts] {
    if {![is_repeater $inst]} {
      continue
    }
    set out [output_net $inst]
    if {$out eq "" || [$out getSigType] ne "CLOCK"} {
      continue
    }
    lappend repeaters $inst
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL"} {
      set source [driver $input]
      if {$source ne "" && [is_repeater [$source getInst]]} {
        dict set parent [$inst getName] [[$source getInst] getName]
      }
    }
  }
  set memo [dict create]
  set stats [dict create]
  set arrivals [dict create]
  foreach inst $repeaters {
    set sinks [subtree_sinks $inst memo]
    if {$sinks eq "gate" || [llength $sinks] == 0} {
      continue
    }
    set values {}
    foreach iterm $sinks {
      set pin [pin_name $iterm]
      if {![dict exists $arrivals $pin]} {
        dict set arrivals $pin [arrival [get_pins -quiet $pin]]
      }
      set a [dict get $arrivals $pin]
      if {$a ne ""} {
        lappend values $a
      }
    }
    if {[llength $values] == 0} {
      continue
    }
    dict set stats [$inst getName] [list [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  set timed [lsearch -all -inline -not -exact [dict values $arrivals] ""]
  if {[llength $timed] == 0} {
    utl::error FLW 953 "Clock tree: no clock sink below the tree's repeaters has an arrival."
  }
  puts [format "Clock tree subtrees: %d sinks below repeaters from %.3f to %.3f ns, mean %.3f ns" \
    [llength $timed] [tcl::mathfunc::min {*}$timed] [tcl::mathfunc::max {*}$timed] [mean $timed]]
  return [list $stats $parent $timed]
}

# Whether a repeater or one above it is named.
proc hmf_tree::covered {name parent named} {
  while {1} {
    if {[dict exists $named $name]} {
      return 1
    }
    if {![dict exists $parent $name]} {
      return 0
    }
    set name [dict get $parent $name]
  }
}

# A chain of n delay buffers ahead of the given loads of one net, beside the first load. The buffer that
# drives several registers is an sg13g2_buf_4, so that their pins need no slew buffer after the lift.
proc hmf_tree::delay_chain {iterms n} {
  variable delay_cell
  variable prefix
  variable count
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names {}
  lassign [[lindex $iterms 0] getAvgXY] ok x y
  for {set i 0} {$i < $n} {incr i} {
    while {[$block findInst ${prefix}_$count] ne "NULL" || [$block findNet ${prefix}_${count}_net] ne "NULL"} {
      incr count
    }
    set cell [expr {[llength $iterms] > 1 ? "sg13g2_buf_4" : $delay_cell}]
    set buffer [hmf_buffers::insert [[lindex $iterms 0] getNet] $iterms $cell ${prefix}_$count \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    lappend names ${prefix}_$count
    set iterms [list [$buffer findITerm A]]
    incr count
  }
  return $names
}

proc hmf_tree::balance_subtrees {step_ns refresh {rounds 3}} {
  variable spread_goal
  set block [ord::get_db_block]
  set changed {}
  lassign [subtrees] stats parent timed
  set latest [tcl::mathfunc::max {*}$timed]
  set floor [expr {$latest - $spread_goal}]
  for {set round 0} {$round < $rounds} {incr round} {
    # Subtrees that can be lifted, and the topmost of them.
    set fits [dict create]
    dict for {name values} $stats {
      lassign $values m lo hi
      set n [expr {int(ceil(($floor - $lo) / $step_ns))}]
      if {$n > 0 && $hi + $n * $step_ns <= $latest} {
        dict set fits $name $n
      }
    }
    set lifted [dict create]
    set buffers 0
    dict for {name n} $fits {
      if {[dict exists $parent $name] && [covered [dict get $parent $name] $parent $fits]} {
        continue
      }
      lappend changed {*}[delay_chain [list [[$block findInst $name] findITerm A]] $n]
      dict set lifted $name 1
      incr buffers $n
    }
    # Early sinks on the nets of repeaters that could not be lifted whole, and that no lifted subtree holds.
    set bunches 0
    dict for {name values} $stats {
      if {[dict exists $fits $name] || [covered $name $parent $lifted]} {
        continue
      }
      set loads {}
      set lo ""
      set hi ""
      foreach iterm [loads [output_net [$block findInst $name]]] {
        set load [$iterm getInst]
        if {[is_repeater $load] || [is_gate $load]} {
          continue
        }
        set a [arrival [get_pins -quiet [pin_name $iterm]]]
        if {$a eq "" || $a >= $floor} {
          continue
        }
        lappend loads $iterm
        set lo [expr {$lo eq "" ? $a : min($lo, $a)}]
        set hi [expr {$hi eq "" ? $a : max($hi, $a)}]
      }
      if {[llength $loads] == 0} {
        continue
      }
      set n [expr {int(ceil(($floor - $lo) / $step_ns))}]
      if {$hi + $n * $step_ns <= $latest} {
        lappend changed {*}[delay_chain $loads $n]
        incr buffers $n
        incr bunches
      }
    }
    puts [format "Clock tree subtrees, round %d: latest %.3f ns, floor %.3f ns, %d subtrees and %d bunches of sinks lifted by %d delay buffers" \
      $round $latest $floor [dict size $lifted] $bunches $buffers]
    if {$buffers == 0} {
      break
    }
    {*}$refresh
    lassign [subtrees] stats parent timed
    set latest [tcl::mathfunc::max $latest {*}$timed]
    set floor [expr {$latest - $spread_goal}]
  }
  return $changed
}
