# PAIR CHANNEL DENSITY
# The pair channels hold each bank's request, write-buffer and read-data
# registers and their hold buffers. For global placement only, a density cap
# keeps crossbar logic out of them, which would choke the channel mouths. The
# caps go again once global placement is done, since the detailed placer
# takes them for hard blockages over the tap cells.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x64" } {
    set box [$inst getBBox]
    lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
  }
}

set dbu [$block getDbUnitsPerMicron]
set channels 0
foreach left [lsort -integer -index 0 $banks] {
  if { [lindex $left 4] != "MY" } {
    continue
  }
  foreach right $banks {
    if { [lindex $right 4] == "R0" && [lindex $right 1] == [lindex $left 1] && [lindex $right 0] > [lindex $left 2] } {
      if { ![info exists nearest] || [lindex $right 0] < [lindex $nearest 0] } {
        set nearest $right
      }
    }
  }
  if { [info exists nearest] } {
    create_blockage -region [list [expr {[lindex $left 2] / double($dbu)}] [expr {[lindex $left 1] / double($dbu)}] \
      [expr {[lindex $nearest 0] / double($dbu)}] [expr {[lindex $left 3] / double($dbu)}]] \
      -max_density $::env(CHANNEL_MAX_DENSITY)
    incr channels
    unset nearest
  }
}
utl::info FLW 990 "Density cap of $::env(CHANNEL_MAX_DENSITY)% on $channels pair channels."
