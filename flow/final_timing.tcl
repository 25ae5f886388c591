# PARASITICS BY CORNER
# The stock report reads the extracted parasitics once for all corners; each
# corner reads them again on its own, as sign-off does.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(NEEDLEFISH_SDC)
set_propagated_clock [all_clocks]

# TIMING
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

set report [open $::env(REPORTS_DIR)/final_summary.txt w]
puts $report [format "setup_wns_ps %.1f" $setup]
puts $report [format "setup_tns_ps %.1f" $setup_total]
puts $report [format "hold_wns_ps %.1f" $hold]
puts $report [format "hold_tns_ps %.1f" $hold_total]
puts $report "cells $cells"
puts $report [format "utilization_pct %.1f" [expr {100.0 * [rsz::utilization]}]]
puts $report [format "slvt_pct %.1f" [expr {100.0 * $fast_cells / max(1, $cells)}]]
close $report

set report $::env(REPORTS_DIR)/final_timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1 > $report
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay min -corner fast -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
utl::info FLW 1040 [format "Final: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), %d cells." \
  $setup $setup_total $hold $hold_total $cells]
