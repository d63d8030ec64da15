set script_dir [file dirname [file normalize [info script]]]
source $script_dir/corners.tcl
set ::hmf_clock_tree_library 1
source $script_dir/clock_tree_counts.tcl

foreach name {HMF_DB HMF_CORNER HMF_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "Clock tree record: $name is not set"
  }
}
set database [file join [pwd] $::env(HMF_DB)]
set corner $::env(HMF_CORNER)
set report [file join [pwd] $::env(HMF_REPORT)]
# The constraints source their parts by paths relative to the repository.
cd [file dirname $script_dir]

# DATABASE AND PARASITICS
if {[catch {corner_libraries $corner} message]} {
  error "Clock tree record: $message"
}
if {![file readable $database]} {
  error "Clock tree record: database $database is missing or unreadable"
}
read_corner_libraries $corner
if {[catch {read_db $database} message] || [ord::get_db_block] eq "NULL"} {
  error "Clock tree record: cannot read database $database: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set routed [database_is_routed]
if {$routed} {
  # The timer takes the extracted parasitics only when they are read back from SPEF.
  set spef [file rootname $report].spef
  file mkdir [file dirname $report]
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
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# CLOCK NETWORK
hmf_clock_tree::trace $block
set driver $hmf_clock_tree::driver
set parent $hmf_clock_tree::parent
set kind $hmf_clock_tree::kind
set input $hmf_clock_tree::input
set output $hmf_clock_tree::output
set failures {}
# Arrivals are read for the rising edge at every stage, which holds only without inverters in the tree.
dict for {cell cell_kind} $kind {
  if {$cell_kind eq "inverter"} {
    lappend failures "inverter $cell in the clock tree"
  }
}

# Cells from the top of the tree down to the net's driver.
proc path_of {net} {
  global driver parent path_cache
  if {[info exists path_cache($net)]} {
    return $path_cache($net)
  }
  set cells {}
  set up $net
  while {[dict get $driver $up] ne ""} {
    lappend cells [dict get $driver $up]
    set up [dict get $parent $up]
  }
  set path_cache($net) [lreverse $cells]
  return $path_cache($net)
}

proc net_at {cell pin} {
  return [[[[ord::get_db_block] findInst $cell] findITerm $pin] getNet]
}

proc input_net {cell} {
  return [[net_at $cell [dict get $::input $cell]] getName]
}

proc output_net {cell} {
  return [net_at $cell [dict get $::output $cell]]
}

proc arrival {cell pin} {
  global arrivals
  set key $cell/$pin
  if {[info exists arrivals($key)]} {
    return $arrivals($key)
  }
  set sta_pin [get_pins -quiet $key]
  if {[llength $sta_pin] != 1} {
    lappend ::failures "no timing pin $key"
    set arrivals($key) ""
    return ""
  }
  set value [get_property $sta_pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
    set value ""
  }
  set arrivals($key) $value
  return $value
}

proc cell_out {cell} {
  return [arrival $cell [dict get $::output $cell]]
}

proc cell_in {cell} {
  return [arrival $cell [dict get $::input $cell]]
}

proc mean {values} {
  if {[llength $values] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc number {value {width 7} {digits 3}} {
  if {$value eq ""} {
    return [format %${width}s -]
  }
  return [format %${width}.${digits}f $value]
}

proc difference {late early} {
  if {$late eq "" || $early eq ""} {
    return ""
  }
  return [expr {$late - $early}]
}

proc nanoseconds {value} {
  return [expr {$value eq "" ? "-" : [format "%.3f ns" $value]}]
}

proc verdict {figure limit} {
  if {$figure eq ""} {
    return "no figure"
  }
  return [expr {$figure <= $limit ? "met" : "missed"}]
}

proc microns {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

# GROUPS
# A register goes by its instance name. Synthesis renamed a few (_93856_), and those go by the net on their
# Q output, as in the clock report. Within a unit, a register goes by the innermost gate of its own unit.
proc unit_of {name} {
  foreach unit {u_lane0 u_lane1 u_distributor u_merger u_regs u_bist_ctrl} {
    if {[string match $unit.* $name]} {
      return $unit
    }
  }
  return ""
}

proc sink_unit {inst} {
  set name [$inst getName]
  set unit [unit_of $name]
  if {$unit eq "" && [string first . $name] < 0} {
    set q [$inst findITerm Q]
    if {$q ne "NULL" && [$q getNet] ne "NULL"} {
      set unit [unit_of [[$q getNet] getName]]
    }
  }
  return $unit
}

proc short_gate {gate} {
  set parts [split [regsub {\.u_cell$} $gate ""] .]
  set name [lindex $parts end]
  if {$name eq "u_gate"} {
    set name [lindex $parts end-1]
  }
  return [regsub {_gate$} [regsub {^u_} $name ""] ""]
}

set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}

set records {}
set gated_units {}
foreach sink $hmf_clock_tree::sinks {
  lassign $sink cell pin net
  set inst [$block findInst $cell]
  set unit [sink_unit $inst]
  set gates {}
  foreach up [path_of $net] {
    if {[dict get $kind $up] eq "gate"} {
      lappend gates $up
    }
  }
  set own ""
  foreach gate $gates {
    if {$unit ne "" && [string match $unit.* $gate]} {
      set own $gate
    }
  }
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    if {![string match *_CLK $pin]} {
      lappend failures "clock net $net reaches macro pin $cell/$pin"
    } else {
      lappend records [list $cell $pin $net $unit [expr {[string match *BIST_CLK $pin] ? "macro BIST" : "macro"}] \
        $gates $own]
    }
  } elseif {[dict exists $register_pins [string map {\\ {}} $cell/$pin]]} {
    lappend records [list $cell $pin $net $unit register $gates $own]
    if {$own ne ""} {
      dict set gated_units $unit 1
    }
  } else {
    lappend failures "clock net $net reaches $cell/$pin, neither a register nor a macro clock pin"
  }
}

proc group_of {unit type own} {
  if {$type eq "macro"} {
    return [expr {$unit in {u_lane0 u_lane1} ? "[string range $unit 2 end] macros" : "other macros"}]
  }
  if {$type eq "macro BIST"} {
    return [expr {$unit in {u_lane0 u_lane1} ? "[string range $unit 2 end] macro BIST" : "other macro BIST"}]
  }
  if {$unit in {u_lane0 u_lane1}} {
    return "[string range $unit 2 end] [expr {$own eq "" ? "ungated" : [short_gate $own]}]"
  }
  if {$unit eq ""} {
    return shared
  }
  if {$own eq "" && [dict exists $::gated_units $unit]} {
    return "$unit ungated"
  }
  return $unit
}

set group_pins [dict create]
set group_chains [dict create]
set sink_group [dict create]
foreach record $records {
  lassign $record cell pin net unit type gates own
  set group [group_of $unit $type $own]
  dict lappend group_pins $group [list $cell $pin $net $gates]
  dict lappend group_chains $group [join [lmap gate $gates {short_gate $gate}] " > "]
  dict set sink_group $cell/$pin $group
}

set expected {}
foreach lane {lane0 lane1} {
  foreach part {ungated hash walk run drain collar macros} {
    lappend expected "$lane $part"
  }
}
lappend expected u_distributor u_merger u_regs u_bist_ctrl shared
set order {}
foreach group $expected {
  lappend order $group
  foreach variant [list "$group ungated" [regsub {macros$} $group {macro BIST}]] {
    if {$variant ne $group && [dict exists $group_pins $variant]} {
      lappend order $variant
    }
  }
}
foreach group [lsort [dict keys $group_pins]] {
  if {$group ni $order} {
    lappend order $group
  }
}
foreach group $expected {
  if {![dict exists $group_pins $group]} {
    lappend failures "group $group has no clock pin"
  }
}

# ARRIVALS AND STAGES
# Stages on each pin's path: the top of the tree (the first cell below port clk), each gate's CLK and GCLK,
# the first buffer below the innermost gate, the last buffer before the pin. Buffers are read at their output.
proc stages_of {net gates} {
  set path [path_of $net]
  if {[llength $path] == 0} {
    return [dict create]
  }
  set stages [dict create top [cell_out [lindex $path 0]]]
  set index 0
  foreach gate $gates {
    incr index
    dict set stages g${index}_clk [cell_in $gate]
    dict set stages g${index}_gclk [cell_out $gate]
  }
  set below [expr {[llength $gates] ? [lsearch -exact $path [lindex $gates end]] + 1 : 0}]
  if {$below > 0 && $below < [llength $path]} {
    dict set stages first [cell_out [lindex $path $below]]
  }
  set last [lindex $path end]
  if {[dict get $::kind $last] ne "gate"} {
    dict set stages last [cell_out $last]
  }
  return $stages
}

proc buffer_counts {net gates} {
  set counts [dict create before 0 between 0 after 0 delay_before 0 delay_between 0 delay_after 0]
  set segment before
  set seen 0
  foreach cell [path_of $net] {
    if {[dict get $::kind $cell] eq "gate"} {
      incr seen
      set segment [expr {$seen == [llength $gates] ? "after" : "between"}]
      continue
    }
    dict incr counts $segment
    if {[hmf_clock_tree::origin_of $cell] in $::hmf_clock_tree::delay_origins} {
      dict incr counts delay_$segment
    }
  }
  return $counts
}

proc collect {} {
  global group_pins order
  set result [dict create]
  foreach group $order {
    if {![dict exists $group_pins $group]} {
      continue
    }
    set values {}
    set clocks {}
    set stage_values [dict create]
    set count_values [dict create]
    foreach entry [dict get $group_pins $group] {
      lassign $entry cell pin net gates
      set value [arrival $cell $pin]
      if {$value eq ""} {
        continue
      }
      lappend values $value
      foreach clock [get_property [get_pins $cell/$pin] clocks] {
        lappend clocks [get_name $clock]
      }
      dict for {stage stage_value} [stages_of $net $gates] {
        if {$stage_value ne ""} {
          dict lappend stage_values $stage $stage_value
        }
      }
      dict for {segment count} [buffer_counts $net $gates] {
        dict lappend count_values $segment $count
      }
    }
    dict set result $group [list $values [lsort -unique $clocks] $stage_values $count_values]
  }
  return $result
}

# TARGETS IN THE FUNCTIONAL MODE
# Read before mbist_mode is lifted below. Registers and macro clock pins are taken as the clock report takes
# them; the BIST controller's registers have no arrival in this mode and stay out of the spread.
set slew_limit 0.150

proc functional_arrival {pin} {
  if {[llength [get_property $pin clocks]] == 0} {
    return ""
  }
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc slew {cell pin} {
  set sta_pin [get_pins -quiet $cell/$pin]
  if {[llength $sta_pin] != 1} {
    lappend ::failures "no timing pin $cell/$pin"
    return ""
  }
  set values {}
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $sta_pin $property]
    if {$value ne "" && $value ne "INF" && $value > 0 && $value < 1e6} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    lappend ::failures "no slew at $cell/$pin"
    return ""
  }
  return [tcl::mathfunc::max {*}$values]
}

set register_arrival [dict create]
set register_clocks [dict create]
set unclocked [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match sg13g2_*lgcp* $master] || $master in $hmf_srams} {
    continue
  }
  set value [functional_arrival $pin]
  if {$value eq ""} {
    set unit [sink_unit [[sta::sta_to_db_pin $pin] getInst]]
    dict incr unclocked [expr {$unit eq "" ? "shared" : $unit}]
    continue
  }
  dict set register_arrival [get_full_name $pin] $value
  foreach clock [get_property $pin clocks] {
    dict incr register_clocks [get_name $clock]
  }
}
if {[dict size $register_arrival] == 0} {
  lappend failures "no register clock pin has an arrival in the functional mode"
}

set spread_arrival $register_arrival
set macro_fanin {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  foreach mterm [[$inst getMaster] getMTerms] {
    set pin_name [$mterm getName]
    if {![string match *_CLK $pin_name] || [string match *BIST_CLK $pin_name]} {
      continue
    }
    set port [string range $pin_name 0 end-4]
    set clock_pin [get_pins -quiet $name/$pin_name]
    set value [expr {[llength $clock_pin] == 1 ? [functional_arrival $clock_pin] : ""}]
    if {$value ne ""} {
      dict set spread_arrival $name/$pin_name $value
    }
    set data_pins [get_pins -quiet [list $name/${port}_ADDR* $name/${port}_DIN* $name/${port}_BM* \
      $name/${port}_MEN $name/${port}_WEN $name/${port}_REN]]
    set fanin {}
    if {[llength $data_pins]} {
      foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
        set start_name [get_full_name $start]
        if {[dict exists $register_arrival $start_name]} {
          lappend fanin [dict get $register_arrival $start_name]
        }
      }
    }
    if {$value eq "" || [llength $fanin] == 0} {
      lappend failures "macro clock pin $name/$pin_name has no arrival or no timed fan-in register in the\
        functional mode"
      continue
    }
    set fanin_mean [mean $fanin]
    lappend macro_fanin [list $name/$pin_name $value [llength $fanin] $fanin_mean [expr {$value - $fanin_mean}]]
  }
}
set macro_fanin [lsort -index 0 -dictionary $macro_fanin]

set spread ""
if {[dict size $spread_arrival]} {
  set spread_order [lsort -real -stride 2 -index 1 $spread_arrival]
  set earliest [lrange $spread_order 0 1]
  set latest [lrange $spread_order end-1 end]
  set spread [expr {[lindex $latest 1] - [lindex $earliest 1]}]
}

set functional_gate_slew {}
dict for {cell cell_kind} $kind {
  if {$cell_kind eq "gate"} {
    set value [slew $cell [dict get $input $cell]]
    if {$value ne ""} {
      lappend functional_gate_slew [list $cell/[dict get $input $cell] $value]
    }
  }
}

# The functional constraints hold mbist_mode at 0, which stops the BIST controller's clock at its gate. Pins
# without an arrival are read again with the case lifted, as the flow does when it delays that clock.
collect
set bist_free {}
foreach key [array names arrivals] {
  if {$arrivals($key) eq ""} {
    unset arrivals($key)
    lappend bist_free $key
  }
}
if {![llength [get_ports -quiet mbist_mode]]} {
  lappend failures "no port mbist_mode"
} else {
  unset_case_analysis [get_ports mbist_mode]
}
set timing [collect]
set bist_free [lmap key $bist_free {expr {$arrivals($key) ne "" ? $key : [continue]}}]

# FANOUT BELOW EACH CELL
set served [dict create]
set gates_below [dict create]
dict for {group entries} $group_pins {
  foreach entry $entries {
    foreach cell [path_of [lindex $entry 2]] {
      dict incr served $cell|$group
    }
  }
}
dict for {cell cell_kind} $kind {
  if {$cell_kind eq "gate"} {
    foreach up [path_of [input_net $cell]] {
      dict incr gates_below $up
    }
  }
}

proc served_by {cell} {
  set pairs {}
  foreach group $::order {
    if {[dict exists $::served $cell|$group]} {
      lappend pairs [list $group [dict get $::served $cell|$group]]
    }
  }
  set pairs [lsort -integer -decreasing -index 1 $pairs]
  set text [join [lmap pair [lrange $pairs 0 2] {join $pair " "}] ", "]
  if {[llength $pairs] > 3} {
    append text ", [expr {[llength $pairs] - 3}] more"
  }
  return $text
}

proc position_of {cell} {
  set above {}
  foreach up [path_of [input_net $cell]] {
    if {[dict get $::kind $up] eq "gate"} {
      set above $up
    }
  }
  set below [expr {[dict exists $::gates_below $cell] ? [dict get $::gates_below $cell] : 0}]
  if {$above eq ""} {
    return [expr {$below ? "ahead" : "ungated"}]
  }
  return [expr {$below ? "between" : "behind"}]
}

proc gate_above {cell} {
  set above none
  foreach up [path_of [input_net $cell]] {
    if {[dict get $::kind $up] eq "gate"} {
      set above [short_gate $up]
    }
  }
  return $above
}

# DELAY BUFFERS AHEAD OF GATES
# The ECO rounds put their name ahead of the step's prefix (eco2_clock_delay_*), and their slew buffers
# (eco_clock_slew_*) are no delay buffers.
set delay_patterns {delaybuf_* clock_delay_* eco*_clock_delay_* *bist*delay*}
set ahead_of_gates {}
dict for {cell cell_kind} $kind {
  if {$cell_kind ni {buffer inverter} || ![dict exists $gates_below $cell]} {
    continue
  }
  foreach pattern $delay_patterns {
    if {[string match $pattern $cell]} {
      lappend ahead_of_gates $cell
      break
    }
  }
}
set ahead_of_gates [lsort -dictionary $ahead_of_gates]

# SLEW AT EVERY CLOCK PIN
set slew_classes {{tree buffer pins} {delay buffer pins} {gate CLK pins} {gate GCLK pins} {register clock pins}
  {macro clock pins}}
set slews [dict create]
set gate_slew [dict create]
dict for {cell cell_kind} $kind {
  switch $cell_kind {
    gate {
      set clock_in [slew $cell [dict get $input $cell]]
      set clock_out [slew $cell [dict get $output $cell]]
      dict lappend slews {gate CLK pins} [list $cell/[dict get $input $cell] $clock_in]
      dict lappend slews {gate GCLK pins} [list $cell/[dict get $output $cell] $clock_out]
      dict set gate_slew $cell [list $clock_in $clock_out]
    }
    dummy {
      dict lappend slews {tree buffer pins} [list $cell/[dict get $input $cell] [slew $cell [dict get $input $cell]]]
    }
    default {
      set class [expr {[hmf_clock_tree::origin_of $cell] in $hmf_clock_tree::delay_origins ? \
        {delay buffer pins} : {tree buffer pins}}]
      foreach pin [list [dict get $input $cell] [dict get $output $cell]] {
        dict lappend slews $class [list $cell/$pin [slew $cell $pin]]
      }
    }
  }
}
foreach record $records {
  lassign $record cell pin net unit type
  set class [expr {$type eq "register" ? {register clock pins} : {macro clock pins}}]
  dict lappend slews $class [list $cell/$pin [slew $cell $pin]]
}

# DELAY-ONLY BUFFERS
# The delay buffers of the tree builder, the flow and the ECO, the ECO's clock buffers, and every clock buffer
# that drives exactly one load. Consecutive buffers of one load each make a chain.
set single [dict create]
dict for {cell cell_kind} $kind {
  if {$cell_kind in {buffer inverter} && [hmf_clock_tree::load_count [output_net $cell]] == 1} {
    dict set single $cell 1
  }
}
set listed {}
dict for {cell cell_kind} $kind {
  if {$cell_kind ni {buffer inverter}} {
    continue
  }
  set origin [hmf_clock_tree::origin_of $cell]
  if {[dict exists $single $cell] || $origin in $hmf_clock_tree::delay_origins || $origin eq "ECO clock"} {
    lappend listed $cell
  }
}

proc next_in_chain {cell} {
  foreach iterm [[output_net $cell] getITerms] {
    if {[$iterm isInputSignal]} {
      set load [[$iterm getInst] getName]
      if {[dict exists $::single $load]} {
        return $load
      }
    }
  }
  return ""
}

set chains {}
set chain_of [dict create]
dict for {cell one} $single {
  set up [dict get $driver [input_net $cell]]
  if {$up ne "" && [dict exists $single $up]} {
    continue
  }
  set chain [list $cell]
  while {[set next [next_in_chain [lindex $chain end]]] ne ""} {
    lappend chain $next
  }
  lappend chains $chain
}
set chains [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $chains]
for {set index 0} {$index < [llength $chains]} {incr index} {
  foreach member [lindex $chains $index] {
    dict set chain_of $member $index
  }
}

# MACRO ROWS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $macros] == 0} {
  lappend failures "no macro of type BLOCK"
}
set rows {}
foreach macro [lsort -integer -index 2 $macros] {
  lassign $macro name x0 y0 x1 y1
  if {[llength $rows] && [lindex $rows end 1] == $y0} {
    lassign [lindex $rows end] names row_y0 row_x0 row_x1 row_y1
    lset rows end [list [concat $names [list $name]] $row_y0 [expr {min($row_x0, $x0)}] [expr {max($row_x1, $x1)}] \
      [expr {max($row_y1, $y1)}]]
  } else {
    lappend rows [list [list $name] $y0 $x0 $x1 $y1]
  }
}

proc rows_spanned {x0 y0 x1 y1} {
  set spanned {}
  set index 0
  foreach row $::rows {
    incr index
    lassign $row names row_y0 row_x0 row_x1 row_y1
    if {$y0 < $row_y0 && $y1 > $row_y1 && $x1 > $row_x0 && $x0 < $row_x1} {
      lappend spanned $index
    }
  }
  return $spanned
}

proc bounding_box {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]]
}

set decoder [odb::dbWireDecoder]
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  $::decoder begin $wire
  set total 0
  set previous ""
  while {[set opcode [$::decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_VWIRE]} {
      set previous ""
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$::decoder getPoint] x y
      if {$previous ne ""} {
        incr total [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      }
      set previous [list $x $y]
    }
  }
  return $total
}

set spanning {}
dict for {net_name up} $driver {
  set net [$block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < 2} {
    continue
  }
  set box [bounding_box $loads]
  set spanned [rows_spanned {*}$box]
  if {[llength $spanned]} {
    lappend spanning [list $net_name $up [llength $loads] $box $spanned [wire_length $net]]
  }
}

set gate_spans {}
dict for {cell cell_kind} $kind {
  if {$cell_kind ne "gate"} {
    continue
  }
  set iterms {}
  foreach record $records {
    lassign $record sink_cell pin net
    if {[lsearch -exact [path_of $net] $cell] >= 0} {
      lappend iterms [[$block findInst $sink_cell] findITerm $pin]
    }
  }
  if {[llength $iterms] == 0} {
    lappend failures "clock gate $cell has no clock pin below it"
    continue
  }
  set box [bounding_box $iterms]
  lappend gate_spans [list $cell [llength $iterms] $box [rows_spanned {*}$box]]
}

# COUNTS
set census [hmf_clock_tree::census $block]

# REPORT
set lines {}
lappend lines "Clock tree record written by scripts/clock_tree_record.tcl: $database at the $corner corner,"
lappend lines "parasitics $parasitics, constraints/func.sdc with propagated clocks. Arrivals are late, of the"
lappend lines "edge that reaches the registers rising, in ns after the edge at port clk."
lappend lines ""

lappend lines "ARRIVAL BY GROUP"
lappend lines [format "%-20s %-9s %5s %7s %7s %7s %7s  %s" group clock pins min mean max skew gates]
dict for {group entry} $timing {
  lassign $entry values clocks
  set chains_text [lsort -unique [dict get $group_chains $group]]
  set chain_text [join [lmap chain $chains_text {expr {$chain eq "" ? "none" : $chain}}] " | "]
  set pins [llength [dict get $group_pins $group]]
  if {[llength $values] == 0} {
    lappend failures "group $group has no pin with an arrival"
    lappend lines [format "%-20s %-9s %5d %7s %7s %7s %7s  %s" $group - $pins - - - - $chain_text]
    continue
  }
  if {[llength $values] < $pins} {
    lappend failures "group $group has [expr {$pins - [llength $values]}] of $pins pins without an arrival"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  lappend lines [format "%-20s %-9s %5d %s %s %s %s  %s" $group [join $clocks ,] [llength $values] [number $low] \
    [number [mean $values]] [number $high] [number [expr {$high - $low}]] $chain_text]
}
lappend lines ""
set free_groups [dict create]
foreach key $bist_free {
  if {[dict exists $sink_group $key]} {
    dict incr free_groups [dict get $sink_group $key]
  }
}
set free_text [join [lmap {group count} $free_groups {format "%s (%d pins)" $group $count}] ", "]
if {$free_text eq ""} {
  set free_text "no group"
}
lappend lines "Read with mbist_mode free, because the functional constraints stop that clock at its gate: $free_text."
lappend lines "The macro BIST rows are the A_BIST_CLK and B_BIST_CLK pins, which the clock report leaves out."
lappend lines ""

lappend lines "WHERE THE DELAY BUILDS UP"
lappend lines "Mean arrival at each stage of the group's paths: top of the tree, each gate's CLK and GCLK, the first"
lappend lines "buffer below the innermost gate, the last buffer before the pins, the pins. Then the split: up to the"
lappend lines "first gate, inside the gates, between the gates, and below the innermost gate."
lappend lines [format "%-20s %7s %7s %7s %7s %7s %7s %7s %7s | %7s %7s %7s %7s" group top g1_clk g1_gclk g2_clk \
  g2_gclk first last pins to_gate gates between below]
dict for {group entry} $timing {
  lassign $entry values clocks stage_values
  set means [dict create]
  foreach stage {top g1_clk g1_gclk g2_clk g2_gclk first last} {
    dict set means $stage [expr {[dict exists $stage_values $stage] ? [mean [dict get $stage_values $stage]] : ""}]
  }
  set pins [mean $values]
  set gate_delay ""
  foreach index {1 2} {
    set delay [difference [dict get $means g${index}_gclk] [dict get $means g${index}_clk]]
    if {$delay ne ""} {
      set gate_delay [expr {($gate_delay eq "" ? 0.0 : $gate_delay) + $delay}]
    }
  }
  set innermost [expr {[dict get $means g2_gclk] ne "" ? [dict get $means g2_gclk] : [dict get $means g1_gclk]}]
  lappend lines [format "%-20s %s %s %s %s %s %s %s %s | %s %s %s %s" $group \
    {*}[lmap stage {top g1_clk g1_gclk g2_clk g2_gclk first last} {number [dict get $means $stage]}] [number $pins] \
    [number [dict get $means g1_clk]] [number $gate_delay] \
    [number [difference [dict get $means g2_clk] [dict get $means g1_gclk]]] [number [difference $pins $innermost]]]
}
lappend lines ""
lappend lines "Mean number of clock buffers on the path, and of delay buffers among them, above the first gate,"
lappend lines "between the gates and below the innermost gate (all under 'above' when the path has no gate)."
lappend lines [format "%-20s %7s %7s %7s | %7s %7s %7s" group above between below delay_ab delay_bt delay_bl]
dict for {group entry} $timing {
  set count_values [lindex $entry 3]
  set row [format %-20s $group]
  foreach segment {before between after} {
    append row " [number [mean [dict get $count_values $segment]] 7 1]"
  }
  append row " |"
  foreach segment {delay_before delay_between delay_after} {
    append row " [number [mean [dict get $count_values $segment]] 7 1]"
  }
  lappend lines $row
}
lappend lines ""

lappend lines "DELAY-ONLY BUFFERS"
lappend lines "Positions: ahead (no gate above, a gate below: switches while the gates are closed), ungated (no gate"
lappend lines "above or below), between (gates above and below), behind (a gate above, none below). Delay is the"
lappend lines "arrival at the buffer's output less that at its input, summed over the buffers."
set summary_count [dict create]
set summary_delay [dict create]
foreach cell $listed {
  set origin [hmf_clock_tree::origin_of $cell]
  set class $origin
  if {$origin ni $hmf_clock_tree::delay_origins && $origin ne "ECO clock"} {
    set class "single load, $origin"
  }
  set position [position_of $cell]
  set key $class|$position
  dict incr summary_count $key
  set delay [difference [cell_out $cell] [cell_in $cell]]
  if {$delay ne ""} {
    set sum [expr {[dict exists $summary_delay $key] ? [dict get $summary_delay $key] : 0.0}]
    dict set summary_delay $key [expr {$sum + $delay}]
  }
}
lappend lines [format "%-28s %-8s %6s %8s" kind position count delay]
foreach key [lsort [dict keys $summary_count]] {
  lassign [split $key |] class position
  set delay [expr {[dict exists $summary_delay $key] ? [dict get $summary_delay $key] : ""}]
  lappend lines [format "%-28s %-8s %6d %s" $class $position [dict get $summary_count $key] [number $delay 8]]
}
lappend lines ""
lappend lines "Chains of clock buffers with one load each, from the top down (length, first and last buffer, kinds,"
lappend lines "arrival at the last output less that at the first input, position, gate above, groups served)."
set index 0
foreach chain $chains {
  incr index
  set kinds [dict create]
  foreach member $chain {
    dict incr kinds [hmf_clock_tree::origin_of $member]
  }
  set kinds_text [join [lmap {origin count} $kinds {format "%d %s" $count $origin}] ", "]
  set first [lindex $chain 0]
  set last [lindex $chain end]
  lappend lines [format "chain %-3d %2d  %s .. %s  (%s)  %s  %s, above %s  serves %s" $index [llength $chain] \
    $first $last $kinds_text [number [difference [cell_out $last] [cell_in $first]]] [position_of $first] \
    [gate_above $first] [served_by $last]]
}
lappend lines ""
lappend lines "Each listed buffer: name, kind, master, loads, own delay, chain, position, gate above, groups served."
foreach cell [lsort -dictionary $listed] {
  set master [[[$block findInst $cell] getMaster] getName]
  set chain [expr {[dict exists $chain_of $cell] ? [dict get $chain_of $cell] + 1 : "-"}]
  lappend lines [format "%-36s %-16s %-14s %3d %s %4s %-8s %-10s %s" $cell [hmf_clock_tree::origin_of $cell] $master \
    [hmf_clock_tree::load_count [output_net $cell]] [number [difference [cell_out $cell] [cell_in $cell]]] $chain \
    [position_of $cell] [gate_above $cell] [served_by $cell]]
}
lappend lines ""

lappend lines "MACRO ROWS AND CLOCK NETS"
lappend lines "Macros of type BLOCK, in rows by the lower edge. A net or subtree spans a row when the bounding box of"
lappend lines "its loads reaches below and above the row and overlaps it in x. Coordinates in um."
set index 0
foreach row $rows {
  incr index
  lassign $row names y0 x0 x1 y1
  lappend lines [format "row %d  y %s to %s, x %s to %s: %s" $index [microns $y0] [microns $y1] [microns $x0] \
    [microns $x1] [join $names {, }]]
}
lappend lines ""
lappend lines "Clock nets whose loads span a macro row ([llength $spanning] of [dict size $driver] clock nets):"
lappend lines [format "%-44s %-36s %5s %-34s %-7s %9s  %s" net driver loads "load box" rows wire serves]
foreach entry [lsort -index 0 $spanning] {
  lassign $entry net_name up loads box spanned length
  lassign [lmap value $box {microns $value}] x0 y0 x1 y1
  set box_text "($x0, $y0) ($x1, $y1)"
  set length_text [expr {$length eq "" ? "unrouted" : [microns $length]}]
  lappend lines [format "%-44s %-36s %5d %-34s %-7s %9s  %s" $net_name [expr {$up eq "" ? "port clk" : $up}] $loads \
    $box_text [join $spanned ,] $length_text [served_by $up]]
}
lappend lines ""
lappend lines "Clock pins below each gate, their bounding box and the rows it spans:"
foreach entry [lsort -index 0 $gate_spans] {
  lassign $entry cell pins box spanned
  lappend lines [format "%-32s %5d pins  (%s, %s) (%s, %s)  rows %s" $cell $pins [microns [lindex $box 0]] \
    [microns [lindex $box 1]] [microns [lindex $box 2]] [microns [lindex $box 3]] \
    [expr {[llength $spanned] ? [join $spanned ,] : "none"}]]
}
lappend lines ""

lappend lines "SLEW"
lappend lines "Late slew, the larger of rise and fall, in ns at every pin of the clock tree, read with mbist_mode"
lappend lines "free so that the pins behind the BIST controller's gate have one (no other pin's slew depends on"
lappend lines "it). Tree buffer pins are the inputs and outputs of the tree's buffers and inverters other than delay"
lappend lines "buffers (those of COUNTS), and the inputs of the dummy loads. Macro clock pins include A_BIST_CLK and"
lappend lines "B_BIST_CLK."
lappend lines [format "%-20s %6s %7s %6s  %s" class pins worst over "worst pin"]
set all_over 0
set all_pins 0
foreach class $slew_classes {
  set entries [expr {[dict exists $slews $class] ? [dict get $slews $class] : {}}]
  set entries [lmap entry $entries {expr {[lindex $entry 1] eq "" ? [continue] : $entry}}]
  if {[llength $entries] == 0} {
    lappend failures "no $class with a slew"
    lappend lines [format "%-20s %6d %7s %6s  %s" $class 0 - - -]
    continue
  }
  set worst [lindex [lsort -real -decreasing -index 1 $entries] 0]
  set over [llength [lmap entry $entries {expr {[lindex $entry 1] > $slew_limit ? 1 : [continue]}}]]
  incr all_over $over
  incr all_pins [llength $entries]
  lappend lines [format "%-20s %6d %s %6d  %s" $class [llength $entries] [number [lindex $worst 1]] $over \
    [lindex $worst 0]]
}
lappend lines [format "%-20s %6d %7s %6d" "all clock pins" $all_pins "" $all_over]
lappend lines "Over is the number of pins over [format %.3f $slew_limit] ns."
lappend lines ""
lappend lines "Clock gates on the tree ([dict size $gate_slew]), slew at CLK and GCLK:"
lappend lines [format "%-36s %-16s %7s %7s" gate master CLK GCLK]
foreach cell [lsort -dictionary [dict keys $gate_slew]] {
  lassign [dict get $gate_slew $cell] clock_in clock_out
  set master [[[$block findInst $cell] getMaster] getName]
  lappend lines [format "%-36s %-16s %s %s%s" $cell $master [number $clock_in] [number $clock_out] \
    [expr {$clock_in ne "" && $clock_in > $slew_limit ? "  over" : ""}]]
}
lappend lines ""

lappend lines "COUNTS"
set classes [dict create]
dict for {name entry} $census {
  lassign $entry class master origin
  dict lappend classes $class $master
  if {$class eq "clock buffer" && $origin in $hmf_clock_tree::delay_origins} {
    dict lappend classes {delay buffer} $master
  }
}
foreach class {{clock buffer} {delay buffer} {dummy load} {clock gate} {hold cell} {tie cell}} {
  set masters [expr {[dict exists $classes $class] ? [dict get $classes $class] : {}}]
  set by_master [dict create]
  foreach master $masters {
    dict incr by_master $master
  }
  set text [join [lmap master [lsort -dictionary [dict keys $by_master]] {
    format "%s %d" $master [dict get $by_master $master]
  }] ", "]
  lappend lines [format "%-14s %5d  %s" $class [llength $masters] $text]
}
lappend lines "Delay buffers are the tree builder's (delaybuf_*), the flow's behind the gates (clock_delay_*), the ECO's"
lappend lines "(eco*_clock_delay_*) and the BIST delay buffers of the flow and the ECO. Hold cells are sg13g2_dlygate* cells and buffers named"
lappend lines "hold<n>. Antenna cells on clock nets: [llength $hmf_clock_tree::diodes]."
lappend lines ""
lappend lines "Clock buffers by the step that placed them (instance name prefix):"
set by_origin [dict create]
dict for {name entry} $census {
  lassign $entry class master origin
  if {$class eq "clock buffer"} {
    dict lappend by_origin $origin $master
  }
}
set origin_rows {}
foreach {pattern origin} $hmf_clock_tree::origins {
  lappend origin_rows [list $origin "$origin ($pattern)"]
}
lappend origin_rows {other other}
foreach row $origin_rows {
  lassign $row origin label
  set masters [expr {[dict exists $by_origin $origin] ? [dict get $by_origin $origin] : {}}]
  if {$origin eq "other" && [llength $masters] == 0} {
    continue
  }
  set by_master [dict create]
  foreach master $masters {
    dict incr by_master $master
  }
  set text [join [lmap master [lsort -dictionary [dict keys $by_master]] {
    format "%s %d" $master [dict get $by_master $master]
  }] ", "]
  lappend lines [string trimright [format "%-36s %5d  %s" $label [llength $masters] $text]]
}
set tree_gates [llength [lmap {cell cell_kind} $kind {expr {$cell_kind eq "gate" ? $cell : [continue]}}]]
set all_gates [llength [lmap {name entry} $census {expr {[lindex $entry 0] eq "clock gate" ? $name : [continue]}}]]
lappend lines "Clock gates on the tree traced from port clk: $tree_gates of $all_gates."
lappend lines ""

lappend lines "TARGETS"
lappend lines "Read in the functional mode: constraints/func.sdc as it is, with mbist_mode held at 0. A missed"
lappend lines "target is a figure of this record; the last line says only whether the record could be made. The gate"
lappend lines "clock pin slew is judged at the typ corner and printed at every corner."
set target_format "%-34s %10s %10s  %s"
lappend lines [format $target_format target figure limit verdict]
lappend lines [format $target_format "clock spread" [nanoseconds $spread] [nanoseconds 0.5] [verdict $spread 0.5]]
set macro_late ""
if {[llength $macro_fanin]} {
  set macro_order [lsort -real -index 4 $macro_fanin]
  set macro_early_entry [lindex $macro_order 0]
  set macro_late_entry [lindex $macro_order end]
  set macro_late [lindex $macro_late_entry 4]
}
lappend lines [format $target_format "macro clock late on its fan-in" [nanoseconds $macro_late] \
  [nanoseconds 0.25] [verdict $macro_late 0.25]]
lappend lines [format $target_format "delay buffers ahead of gates" [llength $ahead_of_gates] 0 \
  [verdict [llength $ahead_of_gates] 0]]
set gate_worst ""
if {[llength $functional_gate_slew]} {
  set gate_worst_entry [lindex [lsort -real -decreasing -index 1 $functional_gate_slew] 0]
  set gate_worst [lindex $gate_worst_entry 1]
}
set gate_verdict [expr {$corner eq "typ" ? [verdict $gate_worst $slew_limit] : "judged at typ only"}]
lappend lines [format $target_format "gate clock pin slew ($corner)" [nanoseconds $gate_worst] \
  [nanoseconds $slew_limit] $gate_verdict]
lappend lines ""

set clock_text [join [lmap {clock count} $register_clocks {format "%s %d" $clock $count}] ", "]
set macro_count [expr {[dict size $spread_arrival] - [dict size $register_arrival]}]
set register_count [dict size $register_arrival]
lappend lines "Clock spread, the largest minus the smallest arrival over $register_count register clock pins"
lappend lines "($clock_text) and $macro_count macro A_CLK and B_CLK pins with an arrival:"
if {$spread ne ""} {
  lappend lines [format "  latest   %s %s" [number [lindex $latest 1]] [lindex $latest 0]]
  lappend lines [format "  earliest %s %s" [number [lindex $earliest 1]] [lindex $earliest 0]]
}
set unclocked_text [join [lmap {unit count} $unclocked {format "%s %d" $unit $count}] ", "]
if {$unclocked_text eq ""} {
  set unclocked_text none
}
lappend lines "Register clock pins left out without an arrival: $unclocked_text. The BIST controller's clock stops"
lappend lines "at its gate with mbist_mode at 0, so the spread leaves it out; ARRIVAL BY GROUP reads it with"
lappend lines "mbist_mode free."
lappend lines ""
lappend lines "Macro functional clock pins against the mean arrival of the registers in their input fan-in (address,"
lappend lines "data, byte mask and enables), as the clock report computes it; late = arrival - mean."
lappend lines [format "%-40s %8s %6s %8s %8s" pin arrival regs mean late]
foreach entry $macro_fanin {
  lassign $entry pin value count fanin_mean late
  lappend lines [format "%-40s %s %6d %s %s" $pin [number $value 8] $count [number $fanin_mean 8] [number $late 8]]
}
if {$macro_late ne ""} {
  lappend lines [format "Latest against its fan-in: %s, %.3f ns." [lindex $macro_late_entry 0] $macro_late]
  lappend lines [format "Earliest against its fan-in: %s, %.3f ns." [lindex $macro_early_entry 0] \
    [lindex $macro_early_entry 4]]
}
lappend lines ""
lappend lines "Delay buffers ahead of a gate, the buffers named [join $delay_patterns {, }] on the clock"
lappend lines "tree whose clock reaches a gate's CLK pin (positions ahead and between in DELAY-ONLY BUFFERS):\
 [expr {[llength $ahead_of_gates] ? [llength $ahead_of_gates] : "none"}]."
for {set index 0} {$index < [llength $ahead_of_gates]} {incr index 3} {
  set row [lmap cell [lrange $ahead_of_gates $index [expr {$index + 2}]] {format %-36s $cell}]
  lappend lines [string trimright "  [join $row]"]
}
if {$gate_worst ne ""} {
  lappend lines [format "Gate CLK pin with the largest slew in the functional mode: %s, %.3f ns." \
    [lindex $gate_worst_entry 0] $gate_worst]
}
lappend lines ""

set failures [lsort -unique $failures]
if {[llength $failures]} {
  lappend lines "Clock tree record: FAIL, [join $failures {; }]."
} else {
  lappend lines "Clock tree record: PASS"
}

file mkdir [file dirname $report]
set stream [open $report w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
if {[llength $failures]} {
  exit 1
}
puts "Clock tree record: written to $report"
