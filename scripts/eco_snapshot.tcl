# ROUTE SNAPSHOT
# Instances (master, place, orientation) and each signal net's pins, written before the first repair of the
# ECO round and compared by its route step.
proc hmf_eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc hmf_eco_routed_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

proc hmf_eco_write_snapshot {path {instances 1}} {
  set stream [open $path w]
  if {$instances} {
    foreach inst [[ord::get_db_block] getInsts] {
      puts $stream [list inst [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[hmf_eco_routed_net $net]} {
      puts $stream [list net [$net getName] [hmf_eco_net_pins $net]]
    }
  }
  close $stream
}

# Nets to route again: every net on a pin of an instance that is new, resized, moved or turned, and every
# net whose pins differ from the snapshot (a load moved to a new buffer, pins swapped on a gate).
proc hmf_eco_touched_nets {path} {
  set insts [dict create]
  set nets [dict create]
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    switch [lindex $line 0] {
      inst { dict set insts [lindex $line 1] [lrange $line 2 end] }
      net { dict set nets [lindex $line 1] [lindex $line 2] }
      default { error "ECO: unreadable snapshot line '$line'" }
    }
  }
  close $stream
  if {[dict size $insts] == 0 || [dict size $nets] == 0} {
    error "ECO: the snapshot $path is empty"
  }
  set touched [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $insts $name] && [dict get $insts $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [hmf_eco_routed_net $net]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {![hmf_eco_routed_net $net]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [hmf_eco_net_pins $net]} {
      dict set touched $name $net
    }
  }
  return $touched
}

# NAMES
# A name that the round gives to a new instance or net must not be on the layout yet.
proc hmf_eco_check_free {name} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
    error "ECO: the name $name is taken on this layout"
  }
}

# WIRE VALUES FOR ESTIMATES
# The fitted wire values are set corner by corner; with the slow corner alone (the setup step and the steps
# before the repairs) the fast corner's lines stop the file once the slow corner's are set.
proc hmf_eco_wire_rc {} {
  if {[catch {uplevel #0 [list source $::env(HMF_ROOT)/flow/layer_rc.tcl]} message]} {
    if {$::env(CORNERS) ne "slow" || ![string match "*STA-0107*" $message]} {
      error $message
    }
  }
  # The flow's values leave the typical corner without wire capacitance, and estimate_parasitics then
  # estimates no net at any corner (EST-0018). The ECO sessions give it the nominal values of
  # flow/layer_rc.tcl.
  if {"typ" in $::env(CORNERS)} {
    set_wire_rc -corner typ -signal -resistance $::hmf_layer_res -capacitance 1.80e-4
    set_wire_rc -corner typ -clock -resistance $::hmf_layer_res -capacitance 1.64e-4
  }
}

# PARASITICS OF AN EDITED LAYOUT
# The round extracts its starting database once (scripts/spef.tcl), with a snapshot of each net's pins. A
# net whose pins changed since then would keep the extraction of the old net, pins that left it included
# (STA-1651). Such nets, and nets made since, take their placement estimate; every other net keeps its
# extracted wire.

# SPEF names escape dots and brackets where the database names do not, and the database escapes some
# brackets itself, so names are compared without backslashes.
proc hmf_eco_spef_key {name} {
  return [string map {\\ {}} $name]
}

proc hmf_eco_read_net_pins {path} {
  set nets [dict create]
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    switch [lindex $line 0] {
      inst {}
      net { dict set nets [lindex $line 1] [lindex $line 2] }
      default { error "ECO parasitics: unreadable snapshot line '$line'" }
    }
  }
  close $stream
  if {[dict size $nets] == 0} {
    error "ECO parasitics: the snapshot $path has no net"
  }
  return $nets
}

# Each signal net on the layout with its pins.
proc hmf_eco_current_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[hmf_eco_routed_net $net]} {
      dict set nets [$net getName] [list $net [hmf_eco_net_pins $net]]
    }
  }
  return $nets
}

proc hmf_eco_read_insts {path} {
  set insts [dict create]
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "inst"} {
      dict set insts [lindex $line 1] [lindex $line 3]
    }
  }
  close $stream
  return $insts
}

proc hmf_eco_split_pin {pin} {
  set at [string last / $pin]
  if {$at < 0} {
    return [list $pin ""]
  }
  return [list [string range $pin 0 [expr {$at - 1}]] [string range $pin [expr {$at + 1}] end]]
}

# A net whose input pins went to new instances beside them, as delay buffers ahead of clock subtrees or hold
# buffers ahead of registers do, keeps its wire: its extraction holds with the pins renamed. A new input pin
# takes the node of the nearest removed pin, pairs taken nearest first. Where one buffer took several pins, as
# a slew buffer or a bunch of delayed sinks does, the removed pins left over become inner nodes of the net, so
# that the wire towards them still loads it: on the eco2 layout at commit afa3a64 the net of five registers
# that a slew buffer took was estimated, the tree step read them within the lifted sinks, and after routing
# they came 0.36 ns after every other sink. A renamed pin lies within 30 um of its new pin, and an inner one
# within 100 um (the clock step's grouping radius) of a new pin. Returns a list of {old instance, old pin, new
# instance, new pin, new master}, with an empty new instance for a pin that becomes an inner node, or an empty
# list when the net must be estimated: a new pin that is not an input of a new instance, a removed pin that is
# not an input of an instance of the snapshot or farther than 100 um from every new pin, or a new pin without
# a removed pin within 30 um.
proc hmf_eco_renamed_pins {before after insts} {
  set removed [lmap pin $before {expr {$pin in $after ? [continue] : $pin}}]
  set added [lmap pin $after {expr {$pin in $before ? [continue] : $pin}}]
  if {[llength $removed] == 0 || [llength $added] == 0 || [llength $added] > [llength $removed] ||
      [dict size $insts] == 0} {
    return {}
  }
  set block [ord::get_db_block]
  set limit [expr {$::hmf_eco_rename_distance_um * [$block getDbUnitsPerMicron]}]
  set inner_limit [expr {$::hmf_eco_inner_distance_um * [$block getDbUnitsPerMicron]}]
  set free {}
  foreach pin $added {
    lassign [hmf_eco_split_pin $pin] name term
    set inst [$block findInst $name]
    if {$term eq "" || [dict exists $insts $name] || $inst eq "NULL"} {
      return {}
    }
    set mterm [[$inst getMaster] findMTerm $term]
    if {$mterm eq "NULL" || [$mterm getIoType] ne "INPUT"} {
      return {}
    }
    lappend free [list $name $term [$inst getLocation] [[$inst getMaster] getName]]
  }
  set old {}
  set pairs {}
  foreach pin $removed {
    lassign [hmf_eco_split_pin $pin] name term
    set inst [$block findInst $name]
    if {$term eq "" || ![dict exists $insts $name] || $inst eq "NULL"} {
      return {}
    }
    set mterm [[$inst getMaster] findMTerm $term]
    if {$mterm eq "NULL" || [$mterm getIoType] ne "INPUT"} {
      return {}
    }
    lassign [dict get $insts $name] x y
    set near 0
    for {set i 0} {$i < [llength $free]} {incr i} {
      lassign [lindex $free $i 2] new_x new_y
      set distance [expr {hypot($new_x - $x, $new_y - $y)}]
      if {$distance <= $inner_limit} {
        set near 1
      }
      if {$distance <= $limit} {
        lappend pairs [list $distance [llength $old] $i]
      }
    }
    if {!$near} {
      return {}
    }
    lappend old [list $name $term]
  }
  set taken_old [dict create]
  set taken_new [dict create]
  set renames {}
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance o n
    if {[dict exists $taken_old $o] || [dict exists $taken_new $n]} {
      continue
    }
    dict set taken_old $o 1
    dict set taken_new $n 1
    lassign [lindex $old $o] name term
    lassign [lindex $free $n] new_name new_term location master
    lappend renames [list $name $term $new_name $new_term $master]
  }
  if {[dict size $taken_new] != [llength $free]} {
    return {}
  }
  for {set o 0} {$o < [llength $old]} {incr o} {
    if {![dict exists $taken_old $o]} {
      lassign [lindex $old $o] name term
      lappend renames [list $name $term "" "" ""]
    }
  }
  return $renames
}
set hmf_eco_rename_distance_um 30
set hmf_eco_inner_distance_um 100

# Keys of the nets whose extraction no longer holds, each with the nets on the layout to estimate, and the nets
# whose extraction holds with pins renamed. Two nets whose names differ only in backslashes cannot be told
# apart in the SPEF, so both are estimated.
proc hmf_eco_stale_nets {snapshot current} {
  set before [hmf_eco_read_net_pins $snapshot]
  set insts [hmf_eco_read_insts $snapshot]
  set stale [dict create]
  set owners [dict create]
  set renamed [dict create]
  dict for {name pins} $before {
    set key [hmf_eco_spef_key $name]
    if {[dict exists $owners $key]} {
      dict set stale $key {}
    }
    dict set owners $key $name
  }
  dict for {name entry} $current {
    lassign $entry net pins
    set key [hmf_eco_spef_key $name]
    if {[dict exists $stale $key] || ![dict exists $before $name]} {
      dict lappend stale $key $net
    } elseif {[dict get $before $name] ne $pins} {
      set rename [hmf_eco_renamed_pins [dict get $before $name] $pins $insts]
      if {[llength $rename]} {
        dict set renamed $key $rename
      } else {
        dict lappend stale $key $net
      }
    }
  }
  dict for {name pins} $before {
    if {![dict exists $current $name]} {
      dict lappend stale [hmf_eco_spef_key $name]
    }
  }
  return [list $stale $owners $renamed]
}

# Copy of a SPEF without the D_NET sections of the stale nets. Every section must name a net of the snapshot.
proc hmf_eco_spef_name {name} {
  return [regsub -all {[^A-Za-z0-9_]} $name {\\&}]
}

proc hmf_eco_filter_spef {source target stale owners {renamed {}}} {
  set stream [open $source]
  set data [read $stream]
  close $stream
  set first [string first "\n*D_NET " $data]
  if {$first < 0} {
    error "ECO parasitics: $source has no D_NET section"
  }

  # NAME MAP
  # Its entries run to the first blank line, one "*index name" a line.
  set map [dict create]
  set start [string first "\n*NAME_MAP\n" $data]
  if {$start >= 0 && $start < $first} {
    set end [string first "\n\n" $data [expr {$start + 11}]]
    if {$end < 0 || $end > $first} {
      set end $first
    }
    set entries [split [string trim [string range $data [expr {$start + 11}] $end]] " \n"]
    if {[llength $entries] % 2 || ![string match {\*[0-9]*} [lindex $entries 0]]} {
      error "ECO parasitics: unreadable name map in $source"
    }
    set map [dict create {*}$entries]
  }

  # Index of each instance name, for the pins to rename.
  set index [dict create]
  if {[dict size $renamed]} {
    dict for {token name} $map {
      dict set index [hmf_eco_spef_key $name] $token
    }
  }

  # D_NET SECTIONS
  set out [open $target w]
  set moved 0
  puts -nonewline $out [string range $data 0 $first]
  set kept 0
  set dropped 0
  set position [expr {$first + 1}]
  while {$position > 0} {
    set next [string first "\n*D_NET " $data $position]
    set stop [expr {$next < 0 ? [string length $data] : $next + 1}]
    set space [string first " " $data [expr {$position + 7}]]
    set token [string range $data [expr {$position + 7}] [expr {$space - 1}]]
    set raw_token $token
    if {[string index $token 0] eq "*"} {
      if {![dict exists $map $token]} {
        error "ECO parasitics: $source names net $token, which its name map does not hold"
      }
      set token [dict get $map $token]
    }
    set key [hmf_eco_spef_key $token]
    if {![dict exists $owners $key]} {
      error "ECO parasitics: $source has net $token, which the snapshot of its database does not hold"
    }
    if {[dict exists $stale $key]} {
      incr dropped
    } elseif {[dict exists $renamed $key]} {
      set section [string range $data $position [expr {$stop - 1}]]
      set inner 0
      foreach rename [dict get $renamed $key] {
        lassign $rename old_name old_pin new_name new_pin new_master
        set old_key [hmf_eco_spef_key $old_name]
        set old_token [expr {[dict exists $index $old_key] ? [dict get $index $old_key] : [hmf_eco_spef_name $old_name]}]:$old_pin
        if {$new_name eq ""} {
          # A pin left over becomes an inner node of the net, numbered above any that the extraction writes.
          set pattern "^\\*I [regsub -all {\W} $old_token {\\&}] I .*\n"
          if {[regsub -line -- $pattern $section "" section] != 1} {
            error "ECO parasitics: net $token in $source has no connection $old_token to take out"
          }
          set node "$raw_token:[expr {900000 + [incr inner]}]"
          set renamed_section [string map [list "$old_token " "$node " "$old_token\n" "$node\n"] $section]
          if {$renamed_section eq $section} {
            error "ECO parasitics: net $token in $source has no node $old_token to make inner"
          }
          set section $renamed_section
          continue
        }
        set new_token [hmf_eco_spef_name $new_name]:$new_pin
        set renamed_section [string map [list "$old_token " "$new_token " "$old_token\n" "$new_token\n"] $section]
        if {$renamed_section eq $section} {
          error "ECO parasitics: net $token in $source has no pin $old_token to rename"
        }
        set pattern "^(\\*I [regsub -all {\W} $new_token {\\&}] I .*\\*D )\\S+"
        regsub -line -- $pattern $renamed_section "\\1$new_master" section
      }
      puts -nonewline $out $section
      incr kept
      incr moved
    } else {
      puts -nonewline $out [string range $data $position [expr {$stop - 1}]]
      incr kept
    }
    set position [expr {$next < 0 ? -1 : $next + 1}]
  }
  close $out
  return [list $kept $dropped $moved]
}

# Reads the round's extraction at every corner of the session, as above. Call it after the SDC, so that
# clock nets take the clock wire values.
# CONSTRAINTS AND PARASITICS OF A MODE
# The port budgets count from the register clock pin nearest the mean clock arrival when the SDC is read
# (at_mean_arrival). Read ahead of the parasitics, it took a pin 0.026 ns earlier than sign-off's on the final
# layout of the run at commit ff5bc77, and the session read setup +0.018 ns from m_axis_tready where sign-off
# read -0.008 ns. With HMF_ECO_SDC_AGAIN = 1 the SDC is read again once the parasitics are in (the session then
# read -0.0055 ns), and the parasitics once more, since a load set after them is timed wrongly until then.
proc hmf_eco_constraints {sdc label} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  hmf_eco_parasitics $label
  if {$::env(HMF_ECO_SDC_AGAIN) eq "1"} {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    hmf_eco_parasitics $label
  } elseif {$::env(HMF_ECO_SDC_AGAIN) ne "0"} {
    error "ECO: HMF_ECO_SDC_AGAIN is '$::env(HMF_ECO_SDC_AGAIN)', expected 0 or 1"
  }
}

proc hmf_eco_parasitics {label} {
  set spef_dir $::env(HMF_ECO_SPEF_DIR)
  set work $::env(OBJECTS_DIR)/parasitics/$label
  set design [[ord::get_db_block] getName]
  estimate_parasitics -placement
  file mkdir $work
  set current [hmf_eco_current_nets]
  set estimate [dict create]
  foreach corner $::env(CORNERS) {
    lassign [hmf_eco_stale_nets $spef_dir/${design}_$corner.pins $current] stale owners renamed
    set copy $work/${design}_$corner.spef
    lassign [hmf_eco_filter_spef $spef_dir/${design}_$corner.spef $copy $stale $owners $renamed] kept dropped moved
    read_spef -corner $corner $copy
    file delete $copy
    dict for {key nets} $stale {
      foreach net $nets {
        dict set estimate [$net getName] $net
      }
    }
    puts [format "ECO parasitics %s %s: %d nets extracted, %d extracted nets left out, %d nets changed or removed since the extraction, %d kept with pins renamed" \
      $label $corner $kept $dropped [dict size $stale] $moved]
  }

  # read_spef replaces every net's parasitics at its corner, estimates included, so the stale nets are
  # estimated again, at every corner at once.
  set count 0
  dict for {name net} $estimate {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set sta_net [sta::find_net $name]
    if {$sta_net eq "NULL" || [[sta::sta_to_db_net $sta_net] getName] ne $name} {
      error "ECO parasitics: net $name not found by the timer"
    }
    est::estimate_parasitic_net $sta_net
    incr count
  }
  sta::delays_invalid
  file delete $work
  puts "ECO parasitics $label: $count nets with placement estimates"
}
