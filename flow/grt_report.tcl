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

# VERDICT
# Setup must be within GRT_SETUP_FLOOR of met; the make rule adds the
# overflow from the last congestion report.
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
close $report

set report $::env(REPORTS_DIR)/grt_timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1 > $report
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1 >> $report
utl::info FLW 1030 [format "Global route: setup %.1f ps, hold %.1f ps, %d cells, SLVT %.1f%%, ready for detailed route: %s." \
  $setup $hold $cells $fast_share $ready]
