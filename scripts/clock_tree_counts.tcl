# CLOCK NETWORK
# The clock nets are traced from the clock port through buffers, inverters and the clock gates' CLK to GCLK
# arcs. A buffer or inverter whose output drives nothing is one of the tree builder's dummy loads.
namespace eval hmf_clock_tree {
  variable clock_port clk
  # Instance name prefixes given by the step that placed each clock buffer
  # The ECO rounds put their own name first (eco1_, eco2_, eco3_, eco_).
  variable origins {
    clkbuf_*          tree
    delaybuf_*        {tree delay}
    bist_delay_*      {flow BIST delay}
    clock_delay_*     {flow delay}
    clock_slew_*      {flow slew}
    macro_clock_*     {flow macro clock}
    eco*_bist_delay_* {ECO BIST delay}
    eco*_clock_delay_* {ECO delay}
    eco*_clock_slew_* {ECO clock}
  }
  variable delay_origins {{tree delay} {flow delay} {flow BIST delay} {ECO BIST delay} {ECO delay}}
}

proc hmf_clock_tree::kind_of {master} {
  switch -glob $master {
    sg13g2_buf_* {return buffer}
    sg13g2_inv_* {return inverter}
    sg13g2_slgcp_* - sg13g2_lgcp_* {return gate}
  }
  return ""
}

proc hmf_clock_tree::origin_of {name} {
  variable origins
  foreach {pattern origin} $origins {
    if {[string match $pattern $name]} {
      return $origin
    }
  }
  return other
}

proc hmf_clock_tree::output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Fills, by net name: driver (cell, empty for the port's net) and parent (the net at that cell's clock input);
# by cell name: kind, input and output (pin names); sinks, a list of {cell pin net} for every other load; and
# diodes, the antenna cells on clock nets.
proc hmf_clock_tree::trace {block} {
  variable clock_port
  variable driver [dict create]
  variable parent [dict create]
  variable kind [dict create]
  variable input [dict create]
  variable output [dict create]
  variable sinks {}
  variable diodes {}
  set bterm [$block findBTerm $clock_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "Clock tree: the block has no port $clock_port with a net"
  }
  set root [$bterm getNet]
  dict set driver [$root getName] ""
  dict set parent [$root getName] ""
  set queue [list $root]
  for {set i 0} {$i < [llength $queue]} {incr i} {
    set net [lindex $queue $i]
    set net_name [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set pin [[$iterm getMTerm] getName]
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        lappend diodes [list $name $net_name]
        continue
      }
      set cell_kind [kind_of [$master getName]]
      if {$cell_kind eq "" || ($cell_kind eq "gate" && $pin ne "CLK")} {
        lappend sinks [list $name $pin $net_name]
        continue
      }
      dict set input $name $pin
      set out [output_iterm $inst]
      if {$out eq "" || [$out getNet] eq "NULL" || [load_count [$out getNet]] == 0} {
        dict set kind $name dummy
        continue
      }
      dict set kind $name $cell_kind
      dict set output $name [[$out getMTerm] getName]
      set out_name [[$out getNet] getName]
      if {![dict exists $driver $out_name]} {
        dict set driver $out_name $name
        dict set parent $out_name $net_name
        lappend queue [$out getNet]
      }
    }
  }
  return [llength $queue]
}

# Loads on a net, leaving out antenna cells.
proc hmf_clock_tree::load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr count
    }
  }
  return $count
}

# Class, master and origin of every clock buffer, dummy load, clock gate, hold cell and tie cell, by instance name.
# Hold cells are the delay cells and the buffers that hold repair names hold<n>.
proc hmf_clock_tree::census {block} {
  variable kind
  trace $block
  set classes [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $kind $name]} {
      switch [dict get $kind $name] {
        dummy {set class {dummy load}}
        gate {set class {clock gate}}
        default {set class {clock buffer}}
      }
    } elseif {[kind_of $master] eq "gate"} {
      set class {clock gate}
    } elseif {[string match sg13g2_dlygate* $master] || [regexp {^hold[0-9]+$} $name]} {
      set class {hold cell}
    } elseif {[string match sg13g2_tie* $master]} {
      set class {tie cell}
    } else {
      continue
    }
    dict set classes $name [list $class $master [origin_of $name]]
  }
  return $classes
}

# The clock tree record sources the procedures above and stops here.
if {[info exists ::hmf_clock_tree_library]} {
  return
}

# DATABASES
foreach name {HMF_DBS HMF_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "Clock tree counts: $name is not set"
  }
}
set databases $::env(HMF_DBS)
set report $::env(HMF_REPORT)
if {[llength $databases] < 2} {
  error "Clock tree counts: HMF_DBS names fewer than two databases"
}
set labels {}
set census [dict create]
foreach path $databases {
  set label [file tail [file dirname $path]]/[file rootname [file tail $path]]
  if {![file readable $path]} {
    error "Clock tree counts: database $path is missing"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    error "Clock tree counts: cannot read $path: $message"
  }
  dict set census $label [hmf_clock_tree::census [[$db getChip] getBlock]]
  odb::dbDatabase_destroy $db
  lappend labels $label
  puts "Clock tree counts: $label read"
}

# CLASSES
set origins {}
dict for {label cells} $census {
  dict for {name entry} $cells {
    if {[lindex $entry 0] eq "clock buffer"} {
      lappend origins [lindex $entry 2]
    }
  }
}
set order {{clock buffers}}
foreach origin [lsort -unique $origins] {
  lappend order "  $origin"
}
lappend order {delay buffers} {dummy load} {clock gate} {hold cell} {tie cell}

proc in_class {entry row} {
  lassign $entry class master origin
  set row [string trim $row]
  if {$row eq "clock buffers"} {
    return [expr {$class eq "clock buffer"}]
  }
  if {$row eq "delay buffers"} {
    return [expr {$class eq "clock buffer" && $origin in $::hmf_clock_tree::delay_origins}]
  }
  if {$class eq "clock buffer"} {
    return [expr {$origin eq $row}]
  }
  return [expr {$class eq $row}]
}

proc members {cells row} {
  set out [dict create]
  dict for {name entry} $cells {
    if {[in_class $entry $row]} {
      dict set out $name [lindex $entry 1]
    }
  }
  return $out
}

# TABLES
set lines {}
lappend lines "Clock tree cells by database, counted by scripts/clock_tree_counts.tcl from the instance names and"
lappend lines "masters of each database. Clock buffers are the buffers and inverters on the nets traced from port clk"
lappend lines "that drive a load, by the step whose name prefix they carry. Delay buffers are the tree builder's"
lappend lines "(delaybuf_*), the flow's behind the gates (clock_delay_*) and the flow's and ECO's BIST delay buffers."
lappend lines "Hold cells are sg13g2_dlygate* cells and buffers named hold<n>."
lappend lines ""
set width [expr {max(14, [tcl::mathfunc::max {*}[lmap label $labels {string length $label}]] + 1)}]
set header [format "%-28s" class]
foreach label $labels {
  append header [format " %${width}s" $label]
}
lappend lines $header
foreach class $order {
  set row [format "%-28s" $class]
  foreach label $labels {
    append row [format " %${width}d" [dict size [members [dict get $census $label] $class]]]
  }
  lappend lines $row
}
lappend lines ""

lappend lines "Clock buffers and delay buffers by master."
foreach class {{clock buffers} {delay buffers}} {
  set masters {}
  foreach label $labels {
    dict for {name master} [members [dict get $census $label] $class] {
      lappend masters $master
    }
  }
  foreach master [lsort -unique $masters] {
    set row [format "%-28s" "[lindex [split $class] 0] $master"]
    foreach label $labels {
      set count 0
      dict for {name own} [members [dict get $census $label] $class] {
        if {$own eq $master} {
          incr count
        }
      }
      append row [format " %${width}d" $count]
    }
    lappend lines $row
  }
}
lappend lines ""

lappend lines "Added, removed and resized from each database to the next (+added -removed ~resized)."
set header [format "%-28s" class]
foreach from [lrange $labels 0 end-1] to [lrange $labels 1 end] {
  append header [format " %17s" $to]
}
lappend lines $header
set header [format "%-28s" ""]
foreach from [lrange $labels 0 end-1] to [lrange $labels 1 end] {
  append header [format " %17s" "from $from"]
}
lappend lines $header
foreach class $order {
  set row [format "%-28s" $class]
  foreach from [lrange $labels 0 end-1] to [lrange $labels 1 end] {
    set before [members [dict get $census $from] $class]
    set after [members [dict get $census $to] $class]
    set added 0
    set resized 0
    dict for {name master} $after {
      if {![dict exists $before $name]} {
        incr added
      } elseif {[dict get $before $name] ne $master} {
        incr resized
      }
    }
    set removed 0
    dict for {name master} $before {
      if {![dict exists $after $name]} {
        incr removed
      }
    }
    append row [format " %17s" "+$added -$removed ~$resized"]
  }
  lappend lines $row
}
lappend lines ""
lappend lines "Databases:"
foreach path $databases {
  lappend lines "  $path"
}

file mkdir [file dirname $report]
set stream [open $report w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
