# CLOCK BALANCE AFTER THE TREE
# The tree builder balances gates with small subtrees as if they were registers and then delays them again as
# gates: the divider's and the BIST controller's gates came out about 1.5 ns after the lane gates' leaves, and
# the register block behind the divider 2.5 ns after the mean register. This removes delay buffers from the
# chain in front of each such gate, nearest the gate first, until the mean arrival at its registers is within
# the tolerance of the mean arrival at every other register of core_clk. Timing is read at the slow corner.
namespace eval hmf_balance {
  # The BIST controller's gate shares the chain in front of the divider's, and its registers are untimed in
  # the functional mode (its gate is closed by case analysis), so it moves with the divider's.
  variable gates {u_clock_divider.u_gate.u_cell}
  variable tolerance 0.15
}

proc hmf_balance::arrival {pin} {
  set a [get_property $pin arrival_max_rise]
  if {$a eq "" || $a eq "INF" || abs($a) > 1e6} {
    return ""
  }
  return $a
}

proc hmf_balance::mean {values} {
  if {[llength $values] == 0} {
    return ""
  }
  set s 0.0
  foreach v $values { set s [expr {$s + $v}] }
  return [expr {$s / [llength $values]}]
}

# Delay buffers on the clock path in front of a gate's clock pin, nearest the gate first. The walk passes
# through every buffer of the tree up to the port.
proc hmf_balance::chain_of {gate} {
  set block [ord::get_db_block]
  set inst [$block findInst $gate]
  set chain {}
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} { set driver [$it getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
      break
    }
    if {[string match delaybuf* [$driver getName]]} {
      lappend chain [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

proc hmf_balance::register_arrivals {} {
  # Every sequential clock pin on core_clk, with its instance name.
  set out {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [get_property $pin full_name]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_slgcp* $cell] || [string match sg13g2_buf* $cell]} {
      continue
    }
    set a [arrival $pin]
    if {$a ne ""} {
      lappend out [list [get_full_name $pin] $a]
    }
  }
  return $out
}

proc hmf_balance::run {} {
  variable gates
  variable tolerance
  set prefixes [dict create u_clock_divider.u_gate.u_cell {u_regs.*}]
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set arrivals [register_arrivals]
    set changed 0
    foreach gate $gates {
      set mine {}
      set others {}
      foreach entry $arrivals {
        lassign $entry pin a
        set hit 0
        foreach p [dict get $prefixes $gate] {
          if {[string match $p $pin]} { set hit 1 }
        }
        if {$hit} { lappend mine $a } else { lappend others $a }
      }
      set m [mean $mine]
      set o [mean $others]
      if {$m eq "" || $o eq ""} {
        utl::error FLW 931 "Clock balance: no registers found for $gate."
      }
      set excess [expr {$m - $o}]
      set chain [chain_of $gate]
      puts [format "Clock balance round %d: %s registers at %.3f ns, others at %.3f ns, %d delay buffers in front" \
        $round $gate $m $o [llength $chain]]
      if {$excess <= $tolerance || [llength $chain] == 0} {
        continue
      }
      # The delay of one buffer in the chain, read from its pins.
      set first [lindex $chain 0]
      set d [expr {[arrival [get_pins $first/X]] - [arrival [get_pins $first/A]]}]
      set n [expr {max(1, min([llength $chain], int(floor($excess / max($d, 0.02)))))}]
      set names [lrange $chain 0 [expr {$n - 1}]]
      if {[llength $names] > 0} {
        puts "Clock balance: removing [llength $names] delay buffers in front of $gate"
        remove_buffers {*}$names
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
  }
}

hmf_balance::run
