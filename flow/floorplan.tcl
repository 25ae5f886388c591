# CELL AND MACRO AREA
# The core is sized for the netlist after the scan swap, so every DFFHQN flop
# is counted at the area of the SDFH cell that will replace it.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] } {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if { $scan_master == "NULL" } {
      utl::error FLW 901 "No scan twin for [$master getName]."
    }
    set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
    set area $scan_area
  }
  set cell_area [expr {$cell_area + $area}]
}

# CORE AND DIE
# Height steps of 2.16 um keep the rows (0.27 um) in even pairs and both bank
# rows on the M4 pin grid (0.048 um); width steps of 0.432 um are whole sites
# (0.054 um) and whole M5 tracks (0.048 um).
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT)
set margin $::env(FLOORPLAN_MARGIN)
set height_step 2.16
set width_step 0.432

set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {$height_step * round(sqrt($core_target / $aspect) / $height_step)}]
set core_width [expr {$width_step * round($aspect * $core_height / $width_step)}]
set core_util [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# REPORT
set report [open $::env(REPORTS_DIR)/floorplan_size.txt w]
puts $report [format "standard_cells_um2  %.1f" $cell_area]
puts $report [format "scan_growth_um2     %.1f" $scan_growth]
puts $report [format "macros_um2          %.1f" $macro_area]
puts $report [format "core_um             %.3f x %.3f" $core_width $core_height]
puts $report [format "die_um              %.3f x %.3f" $die_width $die_height]
puts $report [format "utilization_pct     %.2f" $core_util]
close $report
utl::info FLW 900 [format "Core %.3f x %.3f um at %.2f%% (cells %.1f um2 after scan, macros %.1f um2)" \
  $core_width $core_height $core_util $cell_area $macro_area]
