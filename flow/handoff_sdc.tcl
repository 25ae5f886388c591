# FINAL LAYOUT AT THE SLOW CORNER
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(HANDOFF_SPEF_IN)

# CONSTRAINTS OF ONE MODE
# Read as sign-off reads them after the tree, and written out resolved, so
# the port budgets count from the register picked at this layout's mean
# clock arrival and the file needs no helper of its own.
set mode $::env(HANDOFF_MODE)
if { $mode ni {func shift} } {
  utl::error FLW 1121 "Unknown mode $mode."
}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(NEEDLEFISH_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $::env(HANDOFF_SDC_OUT)

# PORT PATHS
# Setup and hold at the slow corner through the ports.
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set report $::env(REPORTS_DIR)/handoff_ports_$mode.txt
report_checks -path_delay max -from $inputs -format end -group_path_count 5 -digits 1 > $report
report_checks -path_delay max -to [all_outputs] -format end -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -from $inputs -format end -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -to [all_outputs] -format end -group_path_count 5 -digits 1 >> $report
utl::info FLW 1120 "Constraints of mode $mode in $::env(HANDOFF_SDC_OUT), port paths in $report."
