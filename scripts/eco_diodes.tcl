# ECO: ANTENNA DIODES BESIDE SRAM INPUTS
# The flow's antenna checker leaves out an SRAM's own Metal2 between its pin and its input gates, which the
# stricter copy of the kit's antenna deck counts (63 to 81 of the ratio on the nets that it found over the
# limit), and repair_antennas -ratio_margin did not act on the cumulative ratio: on the third pass's final
# layout the checker read 185.95 on u_lane0.u_win_b_odd.u_macro/A_ADDR[7] (net24419), found no violation,
# and the stricter deck read 249.0 there. So each SRAM input whose net the checker reads over
# HMF_DIODE_RATIO on any metal, and each SRAM input on a net without a wire whose driver lies more than
# HMF_DIODE_DISTANCE_UM away, gets an sg13g2_antennanp beside its pin. The diode joins the net on Metal1
# beside the pin, so the metal above it no longer charges the gate alone. The net's wire is destroyed, so
# that the round's route step routes it again to the diode as well (it routes every net without a wire).
# The diodes are named after the round (eco3_diode_0, ...), so that no two rounds give the same name.
# Reads HMF_DB, writes HMF_OUT.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(HMF_ROOT)/scripts/eco_snapshot.tcl
read_db $::env(HMF_DB)
remove_fillers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(HMF_DIODE_RATIO)
set reach $::env(HMF_DIODE_DISTANCE_UM)
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "ECO diodes: sg13g2_antennanp not found"
}

proc hmf_diode_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The checker's report of one net, parsed: for each pin, the largest cumulative area ratio on a layer with a
# rule, scaled to a limit of 200. The checker raises a layer's limit once the net reaches diffusion there
# (56,544 on Metal5 of net24419), so the ratio is read against that layer's own limit.
proc hmf_diode_ratios {net_name} {
  utl::redirectStringBegin
  check_antennas -net $net_name -verbose
  set text [utl::redirectStringEnd]
  set ratios [dict create]
  set pin ""
  set last ""
  set parsed 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^Pin:\s+(\S+)} $line -> name]} {
      set pin $name
      dict set ratios $pin 0.0
    } elseif {[regexp {^Cumulative area ratio:\s+([-0-9.eE+]+)$} $line -> value]} {
      set last $value
    } elseif {[regexp {^Required ratio:\s+([-0-9.eE+]+)\s+\(Cumulative area\)} $line -> required]} {
      if {$pin eq "" || $last eq ""} {
        error "ECO diodes: unparsed report of $net_name near '$line'"
      }
      incr parsed
      if {$required > 0} {
        set scaled [expr {$last * 200.0 / $required}]
        if {$scaled > [dict get $ratios $pin]} {
          dict set ratios $pin $scaled
        }
      }
      set last ""
    }
  }
  if {[string first "Net: $net_name" $text] >= 0 && $parsed == 0} {
    error "ECO diodes: no cumulative ratio read for $net_name"
  }
  return $ratios
}

set targets {}
set nets_read 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if {[$net getWire] eq "NULL"} {
      set driver [hmf_diode_driver $net]
      if {$driver eq ""} {
        continue
      }
      lassign [$driver getAvgXY] ok dx dy
      lassign [$iterm getAvgXY] ok px py
      set distance [expr {(abs($dx - $px) + abs($dy - $py)) / double($dbu)}]
      if {$distance > $reach} {
        lappend targets [list $iterm $net [format "no wire, driver %.0f um away" $distance]]
      }
      continue
    }
    incr nets_read
    set ratios [hmf_diode_ratios [$net getName]]
    if {![dict exists $ratios $pin]} {
      error "ECO diodes: the checker's report of [$net getName] has no pin $pin"
    }
    set ratio [dict get $ratios $pin]
    if {$ratio > $limit} {
      lappend targets [list $iterm $net [format "ratio %.1f" $ratio]]
    }
  }
}
puts "ECO diodes: $nets_read SRAM input nets read, [llength $targets] over the threshold"

set count 0
set diodes [dict create]
foreach target $targets {
  lassign $target iterm net reason
  set inst [$iterm getInst]
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] ok px py
  # Beside the pin, outside the macro's keep-out; legalisation moves it to the nearest free site.
  set halo [expr {int(($::env(HMF_MACRO_HALO) + 2.0) * $dbu)}]
  if {$py - [$box yMin] < [$box yMax] - $py} {
    set y [expr {[$box yMin] - $halo - int(3.78 * $dbu)}]
  } else {
    set y [expr {[$box yMax] + $halo}]
  }
  set name $::env(HMF_ECO_ROUND)_diode_$count
  hmf_eco_check_free $name
  set diode [odb::dbInst_create $block $diode_master $name]
  dict set diodes $name 1
  $diode setLocation [expr {int($px)}] $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "ECO diodes: $name on [$net getName] at [$inst getName]/[[$iterm getMTerm] getName] ($reason)"
  incr count
}
# Every other instance is locked while the diodes are legalised, so that no routed cell moves.
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $diodes [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_connect
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
write_db $::env(HMF_OUT)
puts "ECO diodes: wrote $count diodes"
