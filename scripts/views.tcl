source [file dirname [info script]]/corners.tcl

set view $::env(HMF_VIEW)
set corner [expr {[info exists ::env(HMF_CORNER)] ? $::env(HMF_CORNER) : "slow"}]
set database $::env(HMF_DB)
set sdc_file [expr {[info exists ::env(HMF_SDC)] ? $::env(HMF_SDC) : "constraints/func.sdc"}]
set handoff $::env(HMF_HANDOFF)
file mkdir $handoff

# A view fails when its file is missing, empty or lacks a line that every such view has. The file is read
# in pieces until every pattern has matched, since the parasitics run to hundreds of megabytes.
proc check_view {path patterns} {
  if {![file exists $path] || [file size $path] == 0} {
    error "Views: $path is missing or empty"
  }
  set stream [open $path]
  set rest ""
  while {[llength $patterns] && !([eof $stream] && $rest eq "")} {
    set text $rest[read $stream 4000000]
    set cut [expr {[eof $stream] ? [string length $text] : [string last "\n" $text] + 1}]
    set rest [string range $text $cut end]
    set text [string range $text 0 [expr {$cut - 1}]]
    set patterns [lmap pattern $patterns {
      if {[regexp -line -- $pattern $text]} continue
      set pattern
    }]
  }
  close $stream
  if {[llength $patterns]} {
    error "Views: $path has no line matching '[lindex $patterns 0]'"
  }
  puts "Views: wrote $path, [file size $path] bytes"
}

proc physical_only_masters {} {
  set names {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

if {![file exists $database]} {
  error "Views: database $database is missing"
}

# The libraries come first where the view times the design.
if {$view in {sdc lib}} {
  read_corner_libraries $corner
}
read_db $database
set design [[ord::get_db_block] getName]

switch $view {
  lef {
    set path $handoff/$design.lef
    write_abstract_lef -bloat_occupied_layers $path
    check_view $path [list "^MACRO $design\$" {^\s*PIN VDD$} {^\s*USE POWER ;} {^\s*PIN VSS$} {^\s*USE GROUND ;} \
      {^\s*PIN clk$}]
  }

  netlist {
    # Fill cells carry no logic, so both netlists leave them out.
    set fill [physical_only_masters]
    set path $handoff/$design.v
    write_verilog -remove_cells $fill $path
    check_view $path [list "^module $design" {^endmodule}]
    set path $handoff/${design}_supplies.v
    write_verilog -include_pwr_gnd -remove_cells $fill $path
    check_view $path [list "^module $design" {^\s*inout VDD;} {^\s*inout VSS;} {\.VDD\(VDD\)} {^endmodule}]
  }

  spef {
    set path $handoff/${design}_$corner.spef
    extract_corner $corner $path
    check_view $path [list {^\*SPEF} {^\*D_NET }]
  }

  sdc {
    # The port budgets count from the mean clock arrival at the registers, so the SDC is read on the
    # extracted layout and written out with every object resolved.
    read_spef $handoff/${design}_$corner.spef
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    set path $handoff/$design.sdc
    write_sdc -no_timestamp $path
    check_view $path {^create_clock ^create_generated_clock ^set_input_delay ^set_output_delay ^set_propagated_clock}
  }

  lib {
    # One corner per session. With several corners loaded the fast model takes the slow corner's clock to
    # output, which hides hold misses at the top level.
    read_spef $handoff/${design}_$corner.spef
    # write_timing_model counts the SDC's driving cells into its arcs (the one on clk added 76 ps to every
    # clock to output arc), so they are dropped while the SDC is read. The top level drives the pins itself.
    rename set_driving_cell hmf_set_driving_cell
    proc set_driving_cell {args} {}
    read_sdc $sdc_file
    rename set_driving_cell {}
    rename hmf_set_driving_cell set_driving_cell
    # The model gets arcs only for clocks that start at a port, so the AXI4-Lite pins had none. The divided
    # clock is deleted, and its registers are then timed from clk through the divider's gate. The port
    # budgets are read without ::clock_tree_built, because OpenSTA crashes once a delay with a reference
    # pin loses its clock; they do not enter the model.
    delete_generated_clock [get_clocks axil_clk]
    set_propagated_clock [all_clocks]
    # Without a full timing update first, the model's clock to output arcs came out 46 to 90 ps short.
    sta::find_timing -full_update
    set path $handoff/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $path
    check_view $path [list "^library \\(${design}_$corner\\)" "cell \\(\"?$design\"?\\)" {pin\s*\("?clk"?\)} \
      {timing_type\s*:\s*"?setup_rising} {timing_type\s*:\s*"?hold_rising} {timing_type\s*:\s*"?rising_edge}]
    set stream [open $path]
    set text [read $stream]
    close $stream
    foreach pin {s_axis_tdata[0] m_axis_tdata[0] s_axil_wdata[0] s_axil_rdata[0]} {
      set start [string first "pin(\"$pin\")" $text]
      set next [string first "pin(" $text [expr {$start + 1}]]
      if {$start < 0 || [string first "timing()" [string range $text $start [expr {$next < 0 ? "end" : $next}]]] < 0} {
        error "Views: $path has no timing arc on $pin"
      }
    }
  }

  default {
    error "Views: unknown view '$view', expected lef, netlist, spef, sdc or lib"
  }
}
