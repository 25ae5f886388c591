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
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set depth $::env(MOUTH_DEPTH)
set mouths [dict create]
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
    set mouth [expr {[lindex $left 1] > $middle ? [lindex $left 1] / double($dbu) - $depth : [lindex $left 3] / double($dbu)}]
    dict lappend mouths $mouth [list [expr {[lindex $left 2] / double($dbu)}] [expr {[lindex $nearest 0] / double($dbu)}]]
    incr channels
    unset nearest
  }
}
utl::info FLW 990 "Density cap of $::env(CHANNEL_MAX_DENSITY)% on $channels pair channels."

# MOUTHS AND ROW CENTRES
# Each channel's mouth is capped, and so is the band's edge between the two
# middle mouths of a row, in front of the two banks beside the row return
# muxes. Along the band's edges run the read-data buses from every bank to
# their row mux, and they meet the channels' own traffic at the mouths; the
# placer packed these strips to 70% and more.
dict for {bottom spans} $mouths {
  set spans [lsort -real -index 0 $spans]
  foreach span $spans {
    create_blockage -region [list [lindex $span 0] $bottom [lindex $span 1] [expr {$bottom + $depth}]] \
      -max_density $::env(MOUTH_MAX_DENSITY)
  }
  set half [expr {[llength $spans] / 2}]
  create_blockage -region [list [lindex $spans [expr {$half - 1}] 1] $bottom [lindex $spans $half 0] [expr {$bottom + $depth}]] \
    -max_density $::env(MOUTH_MAX_DENSITY)
}
utl::info FLW 991 "Density cap of $::env(MOUTH_MAX_DENSITY)% on the mouths and row centres, $depth um deep."

# BEHIND THE FILTER MEMORIES
# Only M6 crosses the filter memories, so the band east of them is kept for
# the request port's cells. At lower densities the queue spread into it, and
# each net between its two halves crossed the memories.
set filter_right 0
set filter_bottom [$core yMax]
set filter_top [$core yMin]
foreach inst [$block getInsts] {
  if { [string match *u_filter* [$inst getName]] && [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set filter_right [expr {max($filter_right, [$box xMax])}]
    set filter_bottom [expr {min($filter_bottom, [$box yMin])}]
    set filter_top [expr {max($filter_top, [$box yMax])}]
  }
}
create_blockage -region [list [expr {$filter_right / double($dbu)}] [expr {$filter_bottom / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {$filter_top / double($dbu)}]] -max_density $::env(FILTER_EAST_MAX_DENSITY)

# REGION CHANNELS
# Each lane's two memories face a channel of their own, with some 200 pins on
# each side. The placer packed it to 80% against the R0 memory's pins, and
# their buses then had no room to spread before crossing the memory on M6.
set region_boxes {}
foreach inst [$block getInsts] {
  if { [string match *u_region* [$inst getName]] && [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
  }
}
foreach left $region_boxes {
  if { [lindex $left 4] != "MY" } {
    continue
  }
  foreach right $region_boxes {
    if { [lindex $right 4] == "R0" && [lindex $right 1] == [lindex $left 1] } {
      create_blockage -region [list [expr {[lindex $left 2] / double($dbu)}] [expr {[lindex $left 1] / double($dbu)}] \
        [expr {[lindex $right 0] / double($dbu)}] [expr {[lindex $left 3] / double($dbu)}]] \
        -max_density $::env(REGION_CHANNEL_MAX_DENSITY)
    }
  }
}
utl::info FLW 992 "Density cap of $::env(FILTER_EAST_MAX_DENSITY)% behind the filter memories,\
  $::env(REGION_CHANNEL_MAX_DENSITY)% on the region channels."
