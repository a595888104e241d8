read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# CELL AREA
# Plain flops are counted as the scan flops that replace them at the floorplan.
set cell_area 0.0
set scan_growth 0.0
set flops 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    utl::error FLW 851 "remap has no macros, but [$inst getName] is a [$master getName]"
  }
  incr cells
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [master_area $twin] - $area}]
    incr flops
  }
}

set spare_area [expr {($cell_area + $scan_growth) * $::env(SPARE_AREA_PCT) / 100.0}]
set logic_area [expr {$cell_area + $scan_growth + $spare_area}]

# OUTLINE
# Remap shares the tile's north band with the mesh stop, so its die takes the
# mesh stop's height and the width follows from the area at the target
# utilization. The die is rounded up to whole microns and the core trimmed to
# whole sites and rows.
set site_width 0.054
set row_height 0.27
set margin $::env(CORE_MARGIN_UM)
set needed [expr {$logic_area * 100.0 / $::env(TARGET_UTILIZATION)}]
set die_height $::env(REMAP_DIE_HEIGHT)
set core_height [expr {floor(($die_height - 2 * $margin) / $row_height + 1e-6) * $row_height}]
set die_width [expr {ceil($needed / $core_height + 2 * $margin)}]
set core_width [expr {floor(($die_width - 2 * $margin) / $site_width + 1e-6) * $site_width}]
set utilization [expr {100.0 * $logic_area / ($core_width * $core_height)}]

puts "cells $cells, of which flops $flops"
puts [format "cell area %.1f um2, scan growth %.1f um2, spare allowance %.1f um2" $cell_area $scan_growth $spare_area]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" $core_width $core_height $die_width $die_height $utilization]

set out [open $::env(WORK_HOME)/outline.mk w]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
close $out
