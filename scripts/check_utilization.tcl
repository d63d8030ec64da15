set database $::env(HMF_DB)
set limit [expr {[info exists ::env(HMF_UTILIZATION_LIMIT)] ? $::env(HMF_UTILIZATION_LIMIT) : 53.0}]
set report $::env(HMF_CHECKS)/utilization.txt

if {![file exists $database]} {
  puts "Utilization check: FAIL, database $database is missing."
  exit 1
}
read_db $database

# AREAS
# Utilization is the macro area plus the standard-cell area over the core area. Fill cells only occupy
# space that is left over, so they are not counted.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set macro_area 0.0
set cell_area 0.0
set macros 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$core_area <= 0 || $macros == 0 || $cells == 0} {
  puts "Utilization check: FAIL, cannot measure: core $core_area um2, $macros macros, $cells standard cells."
  exit 1
}

set utilization [expr {100.0 * ($macro_area + $cell_area) / $core_area}]
set text [format "Utilization %.2f%% of the core, limit %.2f%%: %d macros %.4f mm2 and %d standard cells %.4f mm2\
  in a core of %.4f mm2 (%s)." $utilization $limit $macros [expr {$macro_area / 1e6}] $cells [expr {$cell_area / 1e6}] \
  [expr {$core_area / 1e6}] [file tail $database]]
file mkdir [file dirname $report]
set stream [open $report w]
puts $stream $text
close $stream
puts $text

if {$utilization > $limit} {
  puts "Utilization check: FAIL, above the limit."
  exit 1
}
puts "Utilization check: PASS."
