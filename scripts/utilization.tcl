# UTILIZATION
# Cell and macro area over the core of DEF_FILE, read with the kit's views
# from PLATFORM_DIR. Taps, fill and decap cells are left out of the cells, as
# the floorplan counts them; spares (named with the flow configuration's
# SPARE_PREFIX, FLOW_CONFIG) are counted and also shown apart. Writes
# REPORT_FILE and prints it.
source [file join [file dirname [info script]] flow_settings.tcl]
set settings [flow_settings $::env(FLOW_CONFIG)]
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef] {
  read_lef $lef
}
if { [catch {read_def $::env(DEF_FILE)} message] } {
  puts "utilization: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / $dbu / $dbu}]
set prefix [expr {[dict exists $settings SPARE_PREFIX] ? [dict get $settings SPARE_PREFIX] : ""}]
set cells 0
set cell_area 0.0
set macro_area 0.0
set spares 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { [$master isFiller] || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]] } {
    continue
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if { $prefix != "" && [string first $prefix [$inst getName]] == 0 } {
      incr spares
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
if { $core_area <= 0 || $cells == 0 } {
  puts "utilization: no core or no cells in $::env(DEF_FILE)"
  exit 1
}
set report [open $::env(REPORT_FILE) w]
puts $report [format "core_um2 %.1f" $core_area]
puts $report [format "macro_um2 %.1f" $macro_area]
puts $report [format "cells %d" $cells]
puts $report [format "cell_um2 %.1f" $cell_area]
puts $report [format "spare_cells %d" $spares]
puts $report [format "spare_um2 %.1f" $spare_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report
set file [open $::env(REPORT_FILE)]
puts -nonewline [read $file]
close $file
