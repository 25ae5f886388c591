# SCAN ENABLE
# Repair at global route may have rebuilt part of the scan_en tree.
source $::env(FLOW_DIR)/scan_enable.tcl

# TIMING AT GLOBAL ROUTE
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_total [sta::total_negative_slack -max]
set hold_total [sta::total_negative_slack -min]

# CELLS
set block [ord::get_db_block]
set cells 0
set fast_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr fast_cells
  }
}
set fast_share [expr {100.0 * $fast_cells / max(1, $cells)}]

# OVERFLOW
# An incremental route that stores no markers of its own leaves those of an
# earlier one in place, and writes them again into its report (GRT-1279), so
# the flow's last report can repeat an overflow that the last route no longer
# has. The markers are cleared, and the route is closed once more without a
# change, so that the markers and the report left are those of the route as
# it stands. The prepare hook deleted every earlier report.
if { ![grt::have_routes] } {
  utl::error FLW 1031 "No global route in this session, so its overflow is unknown."
}
set block [ord::get_db_block]
set category [$block findMarkerCategory "Global route"]
if { $category != "NULL" } {
  odb::dbMarkerCategory_destroy $category
}
set congestion $::env(REPORTS_DIR)/congestion_final.rpt
global_route -start_incremental
global_route -end_incremental -congestion_report_file $congestion
set category [$block findMarkerCategory "Global route"]
set overflow [expr {$category == "NULL" ? 0 : [llength [$category getAllMarkers]]}]
set reported 0
if { [file exists $congestion] } {
  set file [open $congestion]
  foreach line [split [read $file] \n] {
    if { [string match "violation type*" $line] } {
      incr reported
    }
  }
  close $file
}
if { $reported != $overflow } {
  utl::error FLW 1032 "The last route stored $overflow congestion markers and its report lists $reported."
}

# VERDICT
# Setup must be within GRT_SETUP_FLOOR of met; the make rule holds the
# overflow to its limit.
set floor $::env(GRT_SETUP_FLOOR)
set ready [expr {$setup >= $floor ? "yes" : "no"}]

set report [open $::env(REPORTS_DIR)/grt_summary.txt w]
puts $report [format "setup_wns_ps %.1f" $setup]
puts $report [format "setup_tns_ps %.1f" $setup_total]
puts $report [format "hold_wns_ps %.1f" $hold]
puts $report [format "hold_tns_ps %.1f" $hold_total]
puts $report "cells $cells"
puts $report [format "utilization_pct %.1f" [expr {100.0 * [rsz::utilization]}]]
puts $report [format "slvt_pct %.1f" $fast_share]
puts $report "setup_floor_ps $floor"
puts $report "route_ready $ready"
puts $report "overflow_edges $overflow"
close $report

set report $::env(REPORTS_DIR)/grt_timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1 > $report
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1 >> $report
utl::info FLW 1030 [format "Global route: setup %.1f ps, hold %.1f ps, %d cells, SLVT %.1f%%, %d overflow edges, setup ready: %s." \
  $setup $hold $cells $fast_share $overflow $ready]
