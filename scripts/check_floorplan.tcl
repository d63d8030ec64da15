source $::env(HMF_SETTINGS)
read_db $::env(HMF_DB)

# TARGETS
set target_utilization 53.0
# The core is sized from the synthesis area with one allowance for scan, tie cells, tree and repair. How much
# of it placement has spent follows the share of flops and of flops without reset, which moves the projected
# figure by up to about 1.5 points, and rounding the core to rows and sites by under 0.3, so 2 points are
# accepted either way.
set utilization_tolerance 2.0
# Clock tree and timing and hold repair still to come after placement, as a factor on the standard-cell area.
set repair_allowance 1.17
set target_aspect 1.6
set aspect_tolerance 0.01
set margin_range {28.0 36.0}
set keep_out 10.0
set walker_channel {170.0 190.0}
set centre_min 300.0
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "Floorplan check: pass: $text"
  } else {
    puts "Floorplan check: FAIL: $text"
    incr failures
  }
}

# FLOW SETTINGS
verdict [expr {$::env(HMF_UTILIZATION) == $target_utilization}] "flow utilization setting $::env(HMF_UTILIZATION)%"
verdict [expr {$::env(HMF_ASPECT) == $target_aspect}] "flow outline setting $::env(HMF_ASPECT):1"
verdict [expr {"slow" in $::env(CORNERS) && "fast" in $::env(CORNERS)}] "flow corners $::env(CORNERS)"
set min_layer [lsearch $signal_layers $::env(MIN_ROUTING_LAYER)]
set max_layer [lsearch $signal_layers $::env(MAX_ROUTING_LAYER)]
verdict [expr {$min_layer >= 0 && $max_layer == [llength $signal_layers] - 1}] \
  "flow signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), within Metal1 to Metal5"

# OUTLINE
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
verdict [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
  [format "die %.2f x %.2f um, outline %.3f:1, long side east-west" $die_width $die_height $aspect]
foreach {side value} [list west [um [expr {[$core xMin] - [$die xMin]}]] south [um [expr {[$core yMin] - [$die yMin]}]] \
                          east [um [expr {[$die xMax] - [$core xMax]}]] north [um [expr {[$die yMax] - [$core yMax]}]]] {
  verdict [expr {$value >= [lindex $margin_range 0] && $value <= [lindex $margin_range 1]}] \
    [format "core margin on the %s side %.2f um" $side $value]
}

# UTILIZATION
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set placed [expr {100.0 * ($macro_area + $cell_area) / $core_area}]
set projected [expr {100.0 * ($macro_area + $cell_area * $repair_allowance) / $core_area}]
verdict [expr {abs($projected - $target_utilization) <= $utilization_tolerance && $placed <= $target_utilization}] \
  [format "utilization %.1f%% placed, %.1f%% with tree and repair (target %.0f%% +- %.0f)" \
    $placed $projected $target_utilization $utilization_tolerance]

# MACRO BANDS AND ORIENTATION
# Signal pins face the channel that holds their logic: lane 0 chain row and copy B north, copy A south,
# and lane 1 the mirror image.
proc pin_side {inst} {
  set box [$inst getBBox]
  set pin [[$inst findITerm A_CLK] getBBox]
  return [expr {abs([$pin yMin] - [$box yMin]) < abs([$box yMax] - [$pin yMax]) ? "south" : "north"}]
}

proc macro {lane name} {
  set found {}
  foreach inst $::macros {
    if {[string match "*u_lane${lane}*${name}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set facing {u_head {north south} u_chain0 {north south} u_chain1 {north south} u_chain2 {north south}
  u_win_a_even {south north} u_win_a_odd {south north} u_win_b_even {north south} u_win_b_odd {north south}}
verdict [expr {[llength $macros] == 16}] "[llength $macros] macros"
dict for {name sides} $facing {
  foreach lane {0 1} {
    set inst [macro $lane $name]
    if {[llength $inst] != 1} {
      verdict 0 "u_lane$lane $name matches [llength $inst] macros"
      continue
    }
    set side [pin_side $inst]
    verdict [expr {$side eq [lindex $sides $lane]}] \
      "u_lane$lane $name pins face $side ([$inst getOrient]), wanted [lindex $sides $lane]"
  }
}

foreach lane {0 1} {
  set row {}
  foreach name {u_head u_chain0 u_chain1 u_chain2} {
    lappend row [[macro $lane $name] getBBox]
  }
  set ordered 1
  set level 1
  for {set i 1} {$i < 4} {incr i} {
    set ordered [expr {$ordered && [[lindex $row $i] xMin] > [[lindex $row [expr {$i - 1}]] xMax]}]
    set level [expr {$level && [[lindex $row $i] yMin] == [[lindex $row 0] yMin]}]
  }
  set edge [expr {$lane == 0 ? [[lindex $row 0] yMin] == [$core yMin] : [[lindex $row 0] yMax] == [$core yMax]}]
  verdict [expr {$ordered && $level && $edge}] \
    "lane $lane chain row: head, chain0, chain1, chain2 west to east on the [expr {$lane ? "north" : "south"}] core edge"

  set chain1 [lindex $row 2]
  set a_even [[macro $lane u_win_a_even] getBBox]
  set a_odd [[macro $lane u_win_a_odd] getBBox]
  set b_even [[macro $lane u_win_b_even] getBBox]
  set b_odd [[macro $lane u_win_b_odd] getBBox]
  set centre [expr {([$chain1 xMin] + [$chain1 xMax]) / 2}]
  set above [expr {[$a_even xMin] < $centre && [$a_odd xMax] > $centre && [$a_even xMax] < [$a_odd xMin]}]
  if {$lane == 0} {
    set channel [um [expr {[$a_even yMin] - [$chain1 yMax]}]]
    set back_to_back [expr {[$b_even yMin] >= [$a_even yMax] && [um [expr {[$b_even yMin] - [$a_even yMax]}]] <= $keep_out}]
    set lane_edge [$b_even yMax]
  } else {
    set channel [um [expr {[$chain1 yMin] - [$a_even yMax]}]]
    set back_to_back [expr {[$a_even yMin] >= [$b_even yMax] && [um [expr {[$a_even yMin] - [$b_even yMax]}]] <= $keep_out}]
    set lane_edge [$b_even yMin]
  }
  verdict [expr {$above && [$a_even yMin] == [$a_odd yMin] && [$b_even yMin] == [$b_odd yMin]}] \
    "lane $lane copy A even and odd side by side over chain1, copy B level with them"
  verdict $back_to_back "lane $lane copy B back to back with copy A"
  verdict [expr {$channel >= [lindex $walker_channel 0] && $channel <= [lindex $walker_channel 1]}] \
    [format "lane %d walker channel %.1f um" $lane $channel]
  set edges($lane) $lane_edge
}
set centre_height [um [expr {$edges(1) - $edges(0)}]]
verdict [expr {$centre_height >= $centre_min}] [format "centre band %.1f um" $centre_height]

# KEEP-OUTS
# Each macro needs a hard placement blockage that covers it and the keep-out margin inside the core, and no
# standard cell may lie within that margin.
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [$blockage getBBox]
  }
}
set margin_dbu [expr {round($keep_out * $dbu)}]
set uncovered 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {max([$core xMin], [$box xMin] - $margin_dbu)}]
  set y0 [expr {max([$core yMin], [$box yMin] - $margin_dbu)}]
  set x1 [expr {min([$core xMax], [$box xMax] + $margin_dbu)}]
  set y1 [expr {min([$core yMax], [$box yMax] + $margin_dbu)}]
  set covered 0
  foreach blockage $blockages {
    if {[$blockage xMin] <= $x0 && [$blockage yMin] <= $y0 && [$blockage xMax] >= $x1 && [$blockage yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    puts "Floorplan check: [$inst getName] has no blockage over its keep-out"
    incr uncovered
  }
  set zones([$inst getName]) [list $x0 $y0 $x1 $y1]
}
verdict [expr {$uncovered == 0}] "a $keep_out um keep-out blockage around every macro"
set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach {name zone} [array get zones] {
    lassign $zone x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {$intruders < 10} {
        puts "Floorplan check: [$inst getName] lies in the keep-out of $name"
      }
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] "$intruders standard cells inside macro keep-outs"

# PINS
# Stream in on the west edge and stream out on the east edge, beside the centre band; everything else on
# the north edge, above the gap east of lane 1's chain row.
set gap_x0 [expr {[[[macro 1 u_chain2] getBBox] xMax] + $margin_dbu}]
set wrong 0
set counts {west 0 east 0 north 0}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[string match s_axis_* $name]} {
    set wanted west
  } elseif {[string match m_axis_* $name]} {
    set wanted east
  } else {
    set wanted north
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    puts "Floorplan check: $name has [llength $pins] pins"
    incr wrong
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set side ""
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  switch $wanted {
    west -
    east {
      set placed_right [expr {$side eq $wanted && $y > $edges(0) && $y < $edges(1)}]
    }
    north {
      set placed_right [expr {$side eq $wanted && $x >= $gap_x0 && $x <= [$core xMax]}]
    }
  }
  if {!$placed_right || $layer ni $signal_layers} {
    if {$wrong < 10} {
      puts [format "Floorplan check: %s on the %s edge at (%.2f, %.2f) on %s, wanted %s" \
        $name [expr {$side eq "" ? "no" : $side}] [um $x] [um $y] $layer $wanted]
    }
    incr wrong
  } else {
    dict incr counts $wanted
  }
}
verdict [expr {$wrong == 0}] "pins by group: [dict get $counts west] west, [dict get $counts east] east,\
  [dict get $counts north] north, $wrong misplaced"

# SCAN FLOPS AND CLOCK GATES
set scan_flops 0
set plain_flops {}
set clock_gates 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain_flops [$inst getName]
  } elseif {$master eq "sg13g2_slgcp_1"} {
    set out [[$inst findITerm GCLK] getNet]
    if {$out ne "NULL" && [llength [$out getITerms]] > 1} {
      incr clock_gates
    }
  }
}
verdict [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] \
  "$scan_flops scan flops, [llength $plain_flops] flops without scan [lrange $plain_flops 0 4]"
verdict [expr {$clock_gates > 0 && [$block findInst u_clock_divider.u_gate.u_cell] ne "NULL"}] \
  "$clock_gates clock gates driving registers, divider gate u_clock_divider.u_gate.u_cell present"

# SCAN CHAINS
# Eight chains, chain i from scan_in[i] to scan_out[i], with the lengths that the integration note gives (section
# Scan). A chain is followed from the port's net through buffers only (port, repair and hold buffers) to the one
# scan data pin (SCD) that the net reaches, then on from that flop's Q, until a net reaches scan_out[i] and no
# SCD pin. Every scan flop must be on exactly one chain, with its SCD and SCE connected and its SCE driven from
# scan_en through buffers only. An inverter on a chain, a fork to two SCD pins or a loop stops that chain.
set chain_lengths {897 897 897 897 897 896 896 896}

proc scan_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# The scan data pins and scan_out ports that a net reaches through buffers, and the nets it passes.
proc scan_reach {start} {
  set scd {}
  set ports {}
  set nets [list $start]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend scd $inst
      } elseif {[scan_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return [list $scd $ports [dict values $seen]]
}

set scan_insts {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    lappend scan_insts $inst
  }
}
set on_chain [dict create]
for {set c 0} {$c < [llength $chain_lengths]} {incr c} {
  set wanted [lindex $chain_lengths $c]
  set in_port [$block findBTerm "scan_in\[$c\]"]
  set length 0
  set ended 0
  set stop "scan_in\[$c\] is missing or unconnected"
  set net [expr {$in_port eq "NULL" ? "NULL" : [$in_port getNet]}]
  while {$net ne "NULL"} {
    lassign [scan_reach $net] scd ports
    if {[llength $scd] == 0} {
      if {[llength $ports] == 1 && [lindex $ports 0] eq "scan_out\[$c\]"} {
        set ended 1
        set stop ""
      } else {
        set stop "after $length flops the chain reaches no scan flop and the ports {$ports}"
      }
      break
    }
    if {[llength $scd] > 1 || [llength $ports] > 0} {
      set stop "after $length flops the chain forks to [llength $scd] scan data pins and the ports {$ports}"
      break
    }
    set inst [lindex $scd 0]
    if {[dict exists $on_chain [$inst getName]]} {
      set stop "after $length flops the chain reaches [$inst getName] again, of chain [dict get $on_chain [$inst getName]]"
      break
    }
    dict set on_chain [$inst getName] $c
    incr length
    set q [$inst findITerm Q]
    set net [expr {$q eq "NULL" ? "NULL" : [$q getNet]}]
    if {$net eq "NULL"} {
      set stop "[$inst getName] has no net on Q"
    }
  }
  verdict [expr {$ended && $length == $wanted}] \
    "scan chain $c: $length flops from scan_in\[$c\] to scan_out\[$c\], wanted $wanted[expr {$stop eq "" ? "" : "; $stop"}]"
}
set enable_ids [dict create]
set enable_port [$block findBTerm scan_en]
if {$enable_port ne "NULL" && [$enable_port getNet] ne "NULL"} {
  lassign [scan_reach [$enable_port getNet]] unused unused enable_nets
  foreach net $enable_nets {
    dict set enable_ids [$net getId] 1
  }
}
set off_chain {}
set open_scd {}
set open_sce {}
foreach inst $scan_insts {
  if {![dict exists $on_chain [$inst getName]]} {
    lappend off_chain [$inst getName]
  }
  if {[[$inst findITerm SCD] getNet] eq "NULL"} {
    lappend open_scd [$inst getName]
  }
  set sce [[$inst findITerm SCE] getNet]
  if {$sce eq "NULL" || ![dict exists $enable_ids [$sce getId]]} {
    lappend open_sce [$inst getName]
  }
}
verdict [expr {[llength $scan_insts] > 0 && [llength $off_chain] == 0}] \
  "[llength $scan_insts] scan flops, [dict size $on_chain] on the chains, [llength $off_chain] off every chain\
  [lrange $off_chain 0 4]"
verdict [expr {[llength $open_scd] == 0 && [llength $open_sce] == 0}] \
  "[llength $open_scd] scan data pins unconnected [lrange $open_scd 0 4], [llength $open_sce] scan enable pins\
  not on scan_en through buffers [lrange $open_sce 0 4]"

# ROUTING LAYERS
# Signals on Metal1 to Metal5 only, the supply grid on Metal5 and TopMetal1, and nothing at all on TopMetal2.
# Before routing, signal layers are held by the flow settings above and by the pins here.
set top2 [$tech findLayer TopMetal2]
set on_top2 0
set misplaced_layers 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        if {[$via getTopLayer] eq $top2} {
          incr on_top2
        }
      } elseif {[$wire getTechLayer] eq $top2} {
        incr on_top2
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal2"} {
        incr on_top2
      }
      if {[$bterm getSigType] in {POWER GROUND} ? $layer ne "TopMetal1" : $layer ni $signal_layers} {
        incr misplaced_layers
      }
    }
  }
}
verdict [expr {$on_top2 == 0}] "$on_top2 shapes on TopMetal2"
verdict [expr {$misplaced_layers == 0}] "$misplaced_layers signal pins above Metal5 or supply pins off TopMetal1"

if {$failures} {
  puts "Floorplan check: FAIL, $failures targets missed."
  exit 1
}
puts "Floorplan check: PASS."
