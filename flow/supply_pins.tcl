# SUPPLY PINS
# Three taps per rail on each of the north and south ring sides, on TopMetal1 where a strap of the rail
# crosses its own ring side.
set block [ord::get_db_block]
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set ring_layer [[ord::get_db_tech] findLayer Metal5]
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set tap_targets {}
foreach fraction {0.1667 0.5 0.8333} {
  lappend tap_targets [expr {[$core xMin] + round($fraction * $core_width)}]
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  set ring_sides {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {[$wire getTechLayer] eq $top_metal && [$wire getWireShapeType] eq "STRIPE"} {
        lappend straps [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
      }
      if {[$wire getTechLayer] eq $ring_layer && [$wire getWireShapeType] eq "RING"} {
        lappend ring_sides [list [$wire yMin] [$wire yMax]]
      }
    }
  }
  set ring_sides [lsort -unique $ring_sides]
  if {[llength $ring_sides] != 2} {
    utl::error FLW 911 "$net_name has [llength $ring_sides] Metal5 ring sides, expected north and south."
  }

  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial

  foreach target $tap_targets {
    foreach side $ring_sides {
      lassign $side side_y0 side_y1
      set best {}
      foreach strap [lsort -unique $straps] {
        lassign $strap x0 x1 y0 y1
        if {$y0 > $side_y0 || $y1 < $side_y1} {
          continue
        }
        set distance [expr {abs(($x0 + $x1) / 2 - $target)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
          set best [list $x0 $x1 $distance]
        }
      }
      if {$best eq ""} {
        utl::error FLW 912 "No $net_name strap on TopMetal1 crosses its ring side at $side."
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_metal [lindex $best 0] $side_y0 [lindex $best 1] $side_y1
      $pin setPlacementStatus FIRM
    }
  }
}

source $::env(HMF_ROOT)/flow/check_supply.tcl
