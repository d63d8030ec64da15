set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# MACRO BANDS
# Lane 0 fills the south half from the core edge up, and lane 1 is its mirror image about the centre line.
# Signal pins of every macro lie on its bottom edge, so R0 faces them south and MX faces them north.
set halo $::env(HMF_MACRO_HALO)
set row_gap [expr {2 * $halo}]
set walker_channel 180.0
set back_to_back_gap 4.0
# A channel between the two window macros of each row. The macros block Metal1 to Metal4 and Metal5 runs
# east-west, so every net between a lane's walker channel and the centre band crosses a window row in this
# channel or around the row's ends. With only the two keep-outs (20 um) between them in the first pass, the
# 917 nets that crossed a window row were routed 2.4 times their bounding box, the longest 2.5 mm for a span
# of 0.5 mm. 200 um holds about 500 vertical tracks on Metal2 and Metal4 at the global-route adjustments.
set window_channel 200.0
set centre_min 300.0

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "Macro pattern $pattern matches [llength $found] instances."
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Each entry: lane-0 position (x and y of the lower-left corner) and orientation, for one macro name.
set placements {}

set x $core_x0
foreach name {u_head u_chain0 u_chain1 u_chain2} {
  set inst [find_macro "*u_lane0*${name}*"]
  lassign [macro_size $inst] width height
  set x [snap $x 0.48]
  lappend placements [list $name $x $core_y0 MX $width $height]
  if {$name eq "u_chain1"} {
    set chain1_centre [expr {$x + $width / 2.0}]
  }
  set chain_height $height
  set x [expr {$x + $width + $row_gap}]
}
set chain_row_east [expr {$x - $row_gap}]

lassign [macro_size [find_macro "*u_lane0*u_win_a_even*"]] window_width window_height
set window_row_width [expr {2 * $window_width + $window_channel}]
set window_x0 [snap [expr {$chain1_centre - $window_row_width / 2.0}] 0.48]
set window_x1 [snap [expr {$window_x0 + $window_width + $window_channel}] 0.48]
set copy_a_y [expr {$core_y0 + $chain_height + $walker_channel}]
set copy_b_y [expr {$copy_a_y + $window_height + $back_to_back_gap}]
lappend placements [list u_win_a_even $window_x0 $copy_a_y R0 $window_width $window_height]
lappend placements [list u_win_a_odd $window_x1 $copy_a_y R0 $window_width $window_height]
lappend placements [list u_win_b_even $window_x0 $copy_b_y MX $window_width $window_height]
lappend placements [list u_win_b_odd $window_x1 $copy_b_y MX $window_width $window_height]

set lane_top [expr {$copy_b_y + $window_height}]
set centre_height [expr {$core_y1 - $core_y0 - 2.0 * ($lane_top - $core_y0)}]
if {$centre_height < $centre_min} {
  utl::error FLW 902 [format "Centre band is %.1f um high, below %.0f um: the core is too short for the bands." \
    $centre_height $centre_min]
}
if {$chain_row_east > $core_x1} {
  utl::error FLW 903 "Chain row ends at $chain_row_east um, beyond the core edge at $core_x1 um."
}
puts [format "Bands: lane rows %.2f um high, centre %.2f um, chain row east end %.2f um" \
  [expr {$lane_top - $core_y0}] $centre_height $chain_row_east]

set mirrored {R0 MX MX R0}
foreach entry $placements {
  lassign $entry name x y orient width height
  foreach lane {0 1} {
    set inst [find_macro "*u_lane${lane}*${name}*"]
    if {$lane == 1} {
      set y [expr {$core_y0 + $core_y1 - $y - $height}]
      set orient [dict get $mirrored $orient]
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM

    # KEEP-OUTS
    set x0 [expr {max($core_x0, $x - $halo)}]
    set y0 [expr {max($core_y0, $y - $halo)}]
    set x1 [expr {min($core_x1, $x + $width + $halo)}]
    set y1 [expr {min($core_y1, $y + $height + $halo)}]
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
}

# PINS
# Stream in on the west edge and stream out on the east edge, both across the centre band. Clock, resets,
# register bus, phase and test ports on the north edge, above the gap east of lane 1's chain row.
set centre_y0 $lane_top
set centre_y1 [expr {$core_y1 - ($lane_top - $core_y0)}]
set north_x0 [expr {$chain_row_east + $halo}]
set north_x1 $core_x1

set west_pins {}
set east_pins {}
set north_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[string match s_axis_* $name]} {
    lappend west_pins $name
  } elseif {[string match m_axis_* $name]} {
    lappend east_pins $name
  } else {
    lappend north_pins $name
  }
}

proc spread {names layer side from to die_x1 die_y1} {
  set count [llength $names]
  set step [expr {($to - $from) / ($count + 1)}]
  set grid [expr {$side eq "north" ? 0.48 : 0.42}]
  if {$step < 2 * $grid} {
    utl::error FLW 904 "$count pins do not fit on the $side edge between $from and $to um."
  }
  set position $from
  foreach name [lsort -dictionary $names] {
    set position [expr {$position + $step}]
    set along [snap $position $grid]
    switch $side {
      west {
        place_pin -pin_name $name -layer $layer -location [list 0 $along] -pin_size {1.0 0.3} \
          -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer $layer -location [list $die_x1 $along] -pin_size {1.0 0.3} \
          -force_to_die_boundary
      }
      north {
        place_pin -pin_name $name -layer $layer -location [list $along $die_y1] -pin_size {0.3 1.0} \
          -force_to_die_boundary
      }
    }
  }
}

spread $west_pins Metal3 west $centre_y0 $centre_y1 $die_x1 $die_y1
spread $east_pins Metal3 east $centre_y0 $centre_y1 $die_x1 $die_y1
spread $north_pins Metal2 north $north_x0 $north_x1 $die_x1 $die_y1
