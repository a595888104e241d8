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
set sram_master ""
set srams 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_master $master
    incr srams
    continue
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
if {$srams != 6} {
  utl::error FLW 801 "expected 6 SRAMs in the bank netlist, found $srams"
}

set spare_area [expr {($cell_area + $scan_growth) * $::env(SPARE_AREA_PCT) / 100.0}]
set logic_area [expr {$cell_area + $scan_growth + $spare_area}]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set sram_area [expr {$srams * $sram_width * $sram_height}]

# OUTLINE
# Two SRAM columns, their outer edges and the strip between them set the die
# width, so that four banks and their gaps fill the tile. The area at the target
# utilization sets the height, in whole microns, but never less than a column.
set site_width 0.054
set row_height 0.27
set halo $::env(MACRO_ROWS_HALO_X)
set margin $::env(CORE_MARGIN_UM)
set die_width [expr {2 * ($sram_width + $::env(BANK_EDGE_WIDTH)) + $::env(BANK_STRIP_WIDTH)}]
set core_width [expr {floor(($die_width - 2 * $margin) / $site_width + 1e-6) * $site_width}]
set needed [expr {($logic_area + $sram_area) * 100.0 / $::env(TARGET_UTILIZATION)}]
set column [expr {3 * $sram_height + 2 * 2 * $halo}]
set core_height [expr {max($needed / $core_width, $column)}]
set die_height [expr {ceil($core_height + 2 * $margin)}]
set core_height [expr {floor(($die_height - 2 * $margin) / $row_height + 1e-6) * $row_height}]
set utilization [expr {100.0 * ($logic_area + $sram_area) / ($core_width * $core_height)}]

puts "cells $cells, of which flops $flops"
puts [format "cell area %.1f um2, scan growth %.1f um2, spare allowance %.1f um2" $cell_area $scan_growth $spare_area]
puts [format "SRAM area %.1f um2 (%d x %.2f x %.2f um)" $sram_area $srams $sram_width $sram_height]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" $core_width $core_height $die_width $die_height $utilization]

set out [open $::env(WORK_HOME)/outline.mk w]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
close $out
