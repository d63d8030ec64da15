source $::env(HMF_SETTINGS)
set mode $::env(HMF_MODE)

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HMF_DB)

set problems 0

# SDC
# Any warning while reading fails, an object that matches nothing above all. The SDC sources its parts by
# paths from the project root, which must be the working folder.
utl::redirectStringBegin
set failed [catch {read_sdc constraints/$mode.sdc} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$failed} {
  puts "Constraint check ($mode): read_sdc stopped: $message"
  incr problems
}
foreach line [split $log "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    puts "Constraint check ($mode): SDC message: $line"
    incr problems
  }
}

# CHECK_SETUP
# The database is read after detailed placement, when the chains are stitched, so a scan data or enable pin
# without a net fails (scripts/check_floorplan.tcl follows the chains themselves). Case analysis leaves logic
# of the other mode untimed (the stopped BIST clock in func), so an endpoint fails only where no mode times it:
# in shift, which clocks every register, at once, and in the functional modes where neither func nor bist
# times it (the bist run reads the func run's list). Every other finding of check_setup fails.
if {!$failed} {
  set reports $::env(HMF_REPORTS)
  file mkdir $reports
  check_setup -verbose > $reports/check_setup_$mode.txt
  set stream [open $reports/check_setup_$mode.txt]
  set unstitched {}
  set untimed {}
  set endpoint_list 0
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} {
      set endpoint_list 1
      continue
    }
    if {[regexp {^Warning:} $line]} {
      set endpoint_list 0
    }
    if {!$endpoint_list} {
      puts "Constraint check ($mode): check_setup: $line"
      incr problems
      continue
    }
    set pin [sta::find_pin $line]
    if {$pin ne "NULL" && [get_property $pin lib_pin_name] in {SCD SCE} && [$pin net] eq "NULL"} {
      lappend unstitched $line
    } else {
      lappend untimed $line
    }
  }
  close $stream
  set stream [open $reports/unconstrained_$mode.txt w]
  puts -nonewline $stream [join [lsort $untimed] "\n"]
  close $stream
  puts "Constraint check ($mode): [llength $unstitched] unconnected scan pins,\
    [llength $untimed] other unconstrained endpoints."
  foreach endpoint [lrange $unstitched 0 9] {
    puts "Constraint check ($mode): unconnected scan pin: $endpoint"
  }
  incr problems [llength $unstitched]

  set never {}
  if {$mode eq "shift"} {
    set never $untimed
  } elseif {$mode eq "bist"} {
    set stream [open $reports/unconstrained_func.txt]
    set in_func [split [read $stream] "\n"]
    close $stream
    foreach endpoint $untimed {
      if {$endpoint in $in_func} {
        lappend never $endpoint
      }
    }
  }
  foreach endpoint [lrange $never 0 19] {
    puts "Constraint check ($mode): unconstrained endpoint: $endpoint"
  }
  incr problems [llength $never]
}

if {$problems} {
  puts "Constraint check ($mode): FAIL, $problems problems above."
  exit 1
}
puts "Constraint check ($mode): PASS, the SDC read without messages and check_setup found nothing beyond the counts above."
