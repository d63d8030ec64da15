# CORE AND DIE FROM THE PLANNED UTILIZATION
# ABC's buffers are left out of the cell area, since the floorplan stage removes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_buf_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($macro_area + $cell_area * $::env(HMF_CELL_GROWTH)) / ($::env(HMF_UTILIZATION) / 100.0)}]

# The die is W x H with W = aspect * H, and the core is the die less the margin on every side.
set aspect $::env(HMF_ASPECT)
set margin $::env(HMF_CORE_MARGIN)
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set die_width [expr {$aspect * $die_height}]

# Snap the core to the placement sites and rows, then grow the die by the margin.
set site_width 0.48
set row_height 3.78
set core_x0 [expr {ceil($margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($margin / 0.42) * 0.42}]
set core_width [expr {round(($die_width - 2.0 * $margin) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2.0 * $margin) / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_x1 $die_y1]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "Floorplan: macros %.0f um2, cells %.0f um2 (x%.2f), core %.3f x %.3f, die %.3f x %.3f" \
  $macro_area $cell_area $::env(HMF_CELL_GROWTH) $core_width $core_height $die_x1 $die_y1]
