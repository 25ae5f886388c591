# CELL AND MACRO AREA
# The netlist is judged as it will be after the scan swap, so every DFFHQN flop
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

# FIT IN THE FROZEN CORE
# The outline was frozen at RTL freeze (DIE_AREA and CORE_AREA). A netlist
# whose cells after scan no longer fit it at FLOORPLAN_UTILIZATION_MAX stops
# here, before anything is placed.
lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set core_util [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
lassign $::env(DIE_AREA) die_left die_bottom die_right die_top

# REPORT
set report [open $::env(REPORTS_DIR)/floorplan_size.txt w]
puts $report [format "standard_cells_um2  %.1f" $cell_area]
puts $report [format "scan_growth_um2     %.1f" $scan_growth]
puts $report [format "macros_um2          %.1f" $macro_area]
puts $report [format "core_um             %.3f x %.3f" $core_width $core_height]
puts $report [format "die_um              %.3f x %.3f" [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}]]
puts $report [format "utilization_pct     %.2f" $core_util]
puts $report [format "utilization_max_pct %.2f" $::env(FLOORPLAN_UTILIZATION_MAX)]
close $report
utl::info FLW 900 [format "Core %.3f x %.3f um at %.2f%% (cells %.1f um2 after scan, macros %.1f um2)" \
  $core_width $core_height $core_util $cell_area $macro_area]
if { $core_util > $::env(FLOORPLAN_UTILIZATION_MAX) } {
  utl::error FLW 902 [format "The netlist needs %.2f%% of the frozen core, over the %.2f%% it may start at:\
    remove cells or plan a new outline." $core_util $::env(FLOORPLAN_UTILIZATION_MAX)]
}
