# SUPPLY CONNECTIONS
# Every supply pin of every instance must sit on a supply net, and each supply net must reach its block pins.
# Before legal placement the cells' rails do not lie on the followpins, so the grid is then checked without them.
set grid_args {}
if {![info exists ::hmf_cells_legal]} {
  set grid_args -floorplanning
}
set block [ord::get_db_block]
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
foreach problem [lrange $problems 0 19] {
  puts "Supply check: $problem"
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName] {*}$grid_args} message]} {
    lappend problems "check_power_grid failed on [$net getName]: $message"
    puts "Supply check: check_power_grid failed on [$net getName]"
  }
}
if {[llength $problems]} {
  utl::error FLW 930 "[llength $problems] supply connection problems."
}
puts "Supply check: every supply pin is connected and every supply net passes check_power_grid."
