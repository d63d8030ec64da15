# ECO: DRIVERS OVER THEIR LOAD OR SLEW LIMIT ON THE ROUTED WIRES
# repair_design in the ECO steps decides with estimated wires: on the third pass it left wire34290, an
# sg13g2_buf_1 that the second round had made, on a net routed to 324.6 fF at the slow corner (limit 300),
# which gave three SRAM BIST data pins 1.25 ns of slew (limit 0.595), through a whole round whose own
# extraction read 0.308 pF of wire on that net. This step reads the round's extraction at the slow corner
# (CORNERS=slow), where loads and slews are largest, with placement estimates for any net that an earlier
# step of the round changed, and sizes up the driver of each pin that breaks its load or slew limit
# there: a buffer or inverter to the size HMF_LOADS_SIZE of its kind, a logic cell to the strongest drive of
# its kind. A logic cell that is already the strongest of its kind gets a buffer (HMF_LOADS_BUFFER) at its
# output beside it, which takes over every load of the net; HMF_LOADS_BUFFER = none leaves it, and a buffer or
# inverter already at that size, to the functional step's repair_design. That repair did not always mend it:
# in the run at commit ff5bc77, the second round's step listed _68045_, an sg13g2_o21ai_1 (the only size of its
# kind) 378 um from its one load, and sign-off read 2.53 ns of slew there at the slow corner (limit 2.507) on
# the final layout. The nets on a sized or buffered cell lose their wires, so that the round's route step
# routes them again. Reads HMF_DB and the extraction in HMF_ECO_SPEF_DIR, writes HMF_OUT.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(HMF_ROOT)/scripts/eco_snapshot.tcl
if {$::env(CORNERS) ne "slow"} {
  error "ECO loads: CORNERS is '$::env(CORNERS)', expected slow"
}
read_db $::env(HMF_DB)
remove_fillers
hmf_eco_wire_rc
set ::clock_tree_built 1
set block [ord::get_db_block]
set size $::env(HMF_LOADS_SIZE)
set buffer_cell $::env(HMF_LOADS_BUFFER)
if {$buffer_cell ne "none" && [[ord::get_db] findMaster $buffer_cell] eq "NULL"} {
  error "ECO loads: HMF_LOADS_BUFFER '$buffer_cell' is no cell of the kit"
}

# Violating pins of one check, read from the report (capacitance in fF, slew in ns).
proc hmf_loads_violators {check} {
  sta::redirect_string_begin
  report_check_types $check -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
      lappend pins $pin
    } elseif {[string match "*VIOLATED*" $line]} {
      error "ECO loads: unparsed report line '$line'"
    }
  }
  return $pins
}

# The functional constraints: the limits are the Liberty's and the SDC's, the same in every mode, and OpenSTA
# takes one mode's constraints a session.
set drivers [dict create]
foreach mode {func} {
  read_sdc $::env(HMF_ROOT)/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  hmf_eco_parasitics loads_$mode
  set_cmd_units -capacitance fF -time ns
  foreach check {-max_capacitance -max_slew} {
    foreach name [hmf_loads_violators $check] {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      }
      if {[llength $driver] != 1} {
        error "ECO loads: no single driver for $name"
      }
      dict set drivers [get_property [get_cells -of_objects $driver] full_name] "$check $mode $name"
    }
  }
}
puts "ECO loads: [dict size $drivers] drivers over a limit at the slow corner: [dict keys $drivers]"

set sized 0
set resized {}
set buffered {}
set left {}
set dbu [$block getDbUnitsPerMicron]
dict for {name reason} $drivers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set target ""
  if {[regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> kind drive]} {
    if {$drive < $size} {
      set target ${kind}_$size
    }
  } elseif {[regexp {^(sg13g2_.+)_(\d+)$} $master -> kind drive]} {
    # Logic cells take the strongest drive of their kind that the kit has.
    foreach other [[[ord::get_db] findLib sg13g2_stdcell] getMasters] {
      if {[regexp "^[string map {. \\.} $kind]_(\\d+)\$" [$other getName] -> other_drive] && $other_drive > $drive &&
          [$other getName] ni $::env(DONT_USE_CELLS)} {
        set drive $other_drive
        set target [$other getName]
      }
    }
  }
  if {$target eq "" && $buffer_cell ne "none" && ![regexp {^sg13g2_(buf|inv)_} $master]} {
    # The strongest logic cell of its kind: a buffer beside it drives the net's loads.
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
        lappend outputs $net
      }
    }
    # A clock net is left to the clock step and the repairs, since a buffer there moves every sink behind it.
    if {[llength $outputs] == 0} {
      lappend left "$name ($master, no signal output, $reason)"
      continue
    }
    if {[llength $outputs] > 1} {
      error "ECO loads: $name has [llength $outputs] signal outputs, expected 1"
    }
    set net [lindex $outputs 0]
    set net_name [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lassign [$inst getLocation] x y
    # insert_buffer appends a number to the names that it is given, and leaves the old net on the loads.
    set buffer [insert_buffer -net [get_nets $net_name] -buffer_cell $buffer_cell \
      -buffer_name $::env(HMF_ECO_ROUND)_loads_buffer_ -net_name $::env(HMF_ECO_ROUND)_loads_net_ \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    set buffer_name [get_full_name $buffer]
    if {[$block findInst $buffer_name] eq "NULL"} {
      error "ECO loads: insert_buffer made no buffer on $net_name"
    }
    lappend buffered $buffer_name
    puts "ECO loads: $name ($master, the strongest of its kind) buffered by $buffer_name ($buffer_cell) ($reason)"
    continue
  }
  if {$target eq ""} {
    lappend left "$name ($master, $reason)"
    continue
  }
  replace_cell $name $target
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO loads: $name sized from $master to $target ($reason)"
  lappend resized $name
  incr sized
}

# Every other instance is locked while the sized cells and the new buffers are legalised, so that no routed
# cell moves. A buffered driver stays locked, since its input nets keep their wires.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $resized && [$inst getName] ni $buffered} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
write_db $::env(HMF_OUT)
puts "ECO loads: $sized drivers sized, [llength $buffered] buffered, [llength $left] left to the functional step's repair: $left"
