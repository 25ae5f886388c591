# CONSTRAINTS
# The scan chains are stitched by now, so the check also covers the scan ports.
source $::env(FLOW_DIR)/check_constraints.tcl

# LEGAL PLACEMENT
check_placement -verbose

# TIMING AFTER DETAILED PLACEMENT
set report $::env(REPORTS_DIR)/place_timing.txt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
