# OLD REPORTS
# The router writes a congestion report only for a route that overflows, so
# a report left by an earlier run would be counted again.
foreach report [concat [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] [glob -nocomplain $::env(REPORTS_DIR)/grt_summary.txt]] {
  file delete $report
}

# LAYER RESERVES
# GRT_LAYER_ADJUSTMENTS, where a configuration sets it, gives layers a
# reserve of their own for the routes from here on, as pairs of layer and
# share.
if { [info exists ::env(GRT_LAYER_ADJUSTMENTS)] } {
  foreach {layer share} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
  }
}
