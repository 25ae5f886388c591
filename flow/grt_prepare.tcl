# OLD REPORTS
# The router writes a congestion report only for a route that overflows, so
# a report left by an earlier run would be counted again.
foreach report [concat [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] [glob -nocomplain $::env(REPORTS_DIR)/grt_summary.txt]] {
  file delete $report
}
