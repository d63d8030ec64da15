# BIST CONTROLLER CLOCK DELAY
# The BIST controller's clock gate hangs on the delay chain that the clock balance shortens for the register
# block (flow/clock_balance.tcl), so its registers came 1.3 ns before the mean register in the BIST and shift
# modes of the first pass. Delay buffers in front of the gate's clock pin bring the mean arrival at its
# registers to the mean arrival at every other scan flop. The caller sets constraints under which the BIST
# controller's registers are clocked (mbist_mode not held at 0) and the parasitics; timing is read at the
# slow corner. Each buffer is taken to add buffer_ns.
namespace eval hmf_bist_clock {}

proc hmf_bist_clock::delay {buffer_ns prefix} {
  set block [ord::get_db_block]
  set bist {}
  set other {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match sg13g2_sdfrbpq* $cell]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} {
      continue
    }
    if {[string match u_bist_ctrl.* [get_full_name $pin]]} {
      lappend bist $arrival
    } else {
      lappend other $arrival
    }
  }
  if {[llength $bist] == 0 || [llength $other] == 0} {
    utl::error FLW 941 "No timed BIST controller registers: the constraints stop their clock."
  }
  set bist_mean [expr {[tcl::mathop::+ {*}$bist] / [llength $bist]}]
  set other_mean [expr {[tcl::mathop::+ {*}$other] / [llength $other]}]
  set count [expr {max(0, int(round(($other_mean - $bist_mean) / $buffer_ns)))}]
  puts [format "BIST clock: controller registers at %.3f ns, other scan flops at %.3f ns, %d delay buffers added" \
    $bist_mean $other_mean $count]
  set gate [$block findInst u_bist_ctrl.u_gate.u_cell]
  if {$gate eq "NULL"} {
    utl::error FLW 942 "No BIST controller clock gate u_bist_ctrl.u_gate.u_cell."
  }
  lassign [$gate getLocation] gate_x gate_y
  set dbu [$block getDbUnitsPerMicron]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins u_bist_ctrl.u_gate.u_cell/CLK] \
      -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] \
      -buffer_name ${prefix}_delay_$i -net_name ${prefix}_clock_$i
  }
  return $count
}
