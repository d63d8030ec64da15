# Worst setup and hold slack of one mode at each corner, on a database of the ECO round with the
# parasitics of the round's extraction (estimates for the nets changed since). Run in the flow's environment
# with CORNERS set.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(HMF_ROOT)/scripts/eco_snapshot.tcl
read_db $::env(HMF_DB)
hmf_eco_wire_rc
set ::clock_tree_built 1
set mode $::env(HMF_MODE)
hmf_eco_constraints $::env(HMF_ROOT)/constraints/$mode.sdc timing_$::env(HMF_ECO_STEP)_$mode

proc worst {corner delay} {
  sta::redirect_string_begin
  report_checks -scenes $corner -path_delay $delay -format slack_only -digits 3
  set text [sta::redirect_string_end]
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+(e-?[0-9]+)?)\s*$} $line -> group slack] && $group ne "Group"} {
      lappend slacks $slack
    }
  }
  if {[llength $slacks] == 0} {
    error "ECO timing: no slack read for $corner $delay:\n$text"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

foreach corner $::env(CORNERS) {
  puts [format "ECO timing %s %s %s: setup %.3f ns, hold %.3f ns" $::env(HMF_ECO_STEP) $mode $corner \
    [worst $corner max] [worst $corner min]]
}
