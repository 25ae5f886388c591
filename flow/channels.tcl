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
# A cap of 100% leaves the strip free.
if { $::env(FILTER_EAST_MAX_DENSITY) < 100 } {
  create_blockage -region [list [expr {$filter_right / double($dbu)}] [expr {$filter_bottom / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {$filter_top / double($dbu)}]] -max_density $::env(FILTER_EAST_MAX_DENSITY)
}

# REGION CHANNELS
# Each lane's west memory faces a channel of its own with some 200 pins. The
# placer packed it to 80% against the pins, and their buses then had no room
# to spread before crossing the memory on M6.
set region_boxes {}
foreach inst [$block getInsts] {
  if { [string match *u_region* [$inst getName]] && [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
  }
}
# A channel lies between a memory and its nearest neighbour to the east at
# the same height; memories that abut leave none.
foreach left $region_boxes {
  set nearest ""
  foreach right $region_boxes {
    if { [lindex $right 1] == [lindex $left 1] && [lindex $right 0] > [lindex $left 2]
         && ($nearest == "" || [lindex $right 0] < [lindex $nearest 0]) } {
      set nearest $right
    }
  }
  if { $nearest != "" } {
    create_blockage -region [list [expr {[lindex $left 2] / double($dbu)}] [expr {[lindex $left 1] / double($dbu)}] \
      [expr {[lindex $nearest 0] / double($dbu)}] [expr {[lindex $left 3] / double($dbu)}]] \
      -max_density $::env(REGION_CHANNEL_MAX_DENSITY)
  }
}
utl::info FLW 992 "Density cap of $::env(FILTER_EAST_MAX_DENSITY)% behind the filter memories,\
  $::env(REGION_CHANNEL_MAX_DENSITY)% on the region channels."

# EVENT PORT REGIONS
# Each event port's registers and clock gates are held in the west strip on
# its own side of the middle, with the logic that feeds only them. The
# placer had drawn both ports into the south region channel, so port 0's
# inputs crossed half the die to reach them. Held anywhere along their half
# of the edge, the ports' outputs crossed the west region memories on M6 and
# overflowed at their west edges, so the ports stay near the gap between the
# memories, through which their data leaves eastward on the lower layers.
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set strip_right [expr {$core_left + $::env(REGION_WEST_STRIP)}]
set core_middle [expr {($core_bottom + $core_top) / 2}]
set port_reach $::env(PORT_REGION_HEIGHT)
# The regions may start PORT_REGION_OFFSET (um) from the middle.
set port_offset [expr {[info exists ::env(PORT_REGION_OFFSET)] ? $::env(PORT_REGION_OFFSET) : 0}]
set port0_bottom [expr {$core_middle + $port_offset}]
set port1_top [expr {$core_middle - $port_offset}]
set regions [list u_port0 [list $core_left $port0_bottom $strip_right [expr {$port0_bottom + $port_reach}]] u_port0. {} \
                  u_port1 [list $core_left [expr {$port1_top - $port_reach}] $strip_right $port1_top] u_port1. {}]

# Takes into the group the logic ahead of the seeds that feeds nothing else,
# level by level.
proc hold_cone { group seeds levels } {
  set held [dict create]
  foreach inst $seeds {
    dict set held $inst 1
  }
  set added 0
  set frontier $seeds
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
          continue
        }
        foreach source [$net getITerms] {
          set driver [$source getInst]
          if { ![$source isOutputSignal] || [dict exists $held $driver] || [[$driver getMaster] isSequential] \
                 || [$driver isBlock] || [$driver getGroup] != "NULL" } {
            continue
          }
          set private 1
          foreach output [$driver getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              foreach load [[$output getNet] getITerms] {
                if { [$load isInputSignal] && ![dict exists $held [$load getInst]] } {
                  set private 0
                }
              }
            }
          }
          if { $private } {
            $group addInst $driver
            dict set held $driver 1
            lappend next $driver
            incr added
          }
        }
      }
    }
    set frontier $next
  }
  return $added
}

foreach {name box prefixes seeds} $regions {
  lassign $box left bottom right top
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if { [$inst isBlock] } {
      continue
    }
    # Cell names escape their brackets; the prefixes are written plain.
    set plain [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if { [string first $prefix $plain] == 0 } {
        $group addInst $inst
        break
      }
    }
  }
  set members [llength [$group getInsts]]
  incr members [hold_cone $group [concat [$group getInsts] $seeds] $::env(REGION_CONE_LEVELS)]
  if { $members == 0 } {
    utl::error FLW 993 "No cells found for region $name."
  }
  utl::info FLW 994 [format "%s: %d cells held in x %.2f to %.2f, y %.2f to %.2f um." $name $members $left $right \
    $bottom $top]
}
