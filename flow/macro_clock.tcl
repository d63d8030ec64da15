# MACRO CLOCK BUFFERS
# The tree builder ends the macros' clock branches on long wires: in the second pass a window macro's clock pin
# had 0.27 ns of slew, and the macro's hold time grows with clock slew. Each macro gets its own clock buffer
# beside its clock pins.
namespace eval hmf_macro_clock {}

proc hmf_macro_clock::is_block {inst} {
  return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}

proc hmf_macro_clock::clock_iterms {inst} {
  set out {}
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend out $iterm
    }
  }
  return $out
}

proc hmf_macro_clock::buffer_pins {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![is_block $inst]} {
      continue
    }
    set iterms [clock_iterms $inst]
    set by_net [dict create]
    foreach iterm $iterms {
      dict lappend by_net [[$iterm getNet] getName] $iterm
    }
    set box [$inst getBBox]
    dict for {net_name group} $by_net {
      set net [$block findNet $net_name]
      set sum_x 0.0
      foreach iterm $group {
        lassign [$iterm getAvgXY] ok px py
        set sum_x [expr {$sum_x + $px}]
      }
      lassign [[lindex $group 0] getAvgXY] ok px py
      if {$py - [$box yMin] < [$box yMax] - $py} {
        set y [expr {[$box yMin] / double($dbu) - 4.0}]
      } else {
        set y [expr {[$box yMax] / double($dbu) + 4.0}]
      }
      set buffer [hmf_buffers::insert $net $group sg13g2_buf_8 ${prefix}_$count \
        [expr {$sum_x / [llength $group] / $dbu}] $y]
      [[$buffer findITerm X] getNet] setSigType CLOCK
      incr count
    }
  }
  puts "Macro clocks: $count clock buffers beside their macro"
}
