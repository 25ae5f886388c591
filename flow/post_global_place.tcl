# CHANNEL CAPS
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
  }
}

# TIMING AT GLOBAL PLACEMENT
set report $::env(REPORTS_DIR)/place_gp_timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -format end -digits 1 >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
