# ROUTE AGAIN
# A route that stops with a few violations left is taken up again: the nets
# named in the violation report, and the nets on pins within a micron of a
# violation, lose their wires and are routed anew around the rest with a new
# seed, at most twice.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set calls 0
while { [drt::detailed_route_num_drvs] > 0 && $calls < 2 } {
  set file [open $drc_report]
  set text [read $file]
  close $file

  set nets [dict create]
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if { $net != "NULL" } {
      dict set nets $name $net
    }
  }
  set boxes [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text]
  foreach {- left bottom right top} $boxes {
    set near [list [expr {round(($left - 1) * $dbu)}] [expr {round(($bottom - 1) * $dbu)}] \
      [expr {round(($right + 1) * $dbu)}] [expr {round(($top + 1) * $dbu)}]]
    foreach net [dict values $nets] {
      foreach iterm [$net getITerms] {
        foreach neighbour [[$iterm getInst] getITerms] {
          set box [$neighbour getBBox]
          if { [$neighbour getNet] != "NULL" && [$box xMax] >= [lindex $near 0] && [$box xMin] <= [lindex $near 2]
               && [$box yMax] >= [lindex $near 1] && [$box yMin] <= [lindex $near 3]
               && [[$neighbour getNet] getSigType] ni {POWER GROUND} } {
            dict set nets [[$neighbour getNet] getName] [$neighbour getNet]
          }
        }
      }
    }
  }

  dict for {name net} $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  incr calls
  utl::info FLW 1060 "Routing [dict size $nets] nets at the last violations again."
  detailed_route -output_drc $drc_report -verbose 1 -or_seed $calls
}
