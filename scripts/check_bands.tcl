# LAYOUT
# DEF_FILE is a routed layout that still carries the M7 band obstructions,
# read with the kit's views from PLATFORM_DIR.
set failures 0
proc judge { item ok detail } {
  global failures
  if { $ok } {
    puts "pass  $item: $detail"
  } else {
    puts "FAIL  $item: $detail"
    incr failures
  }
}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef] {
  read_lef $lef
}
if { [catch {read_def $::env(DEF_FILE)} message] } {
  puts "FAIL  layout: $message"
  exit 1
}
set block [ord::get_db_block]
set die [$block getDieArea]
set m7 [[[ord::get_db] getTech] findLayer M7]
set level [$m7 getRoutingLevel]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# BANDS AND THEIR SHARE
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] == $m7 } {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
set grid [$block findTrackGrid $m7]
if { [llength $bands] == 0 || $grid == "NULL" } {
  puts "FAIL  bands/present: [llength $bands] M7 bands in the layout"
  exit 1
}
set bands [lsort -integer -index 0 $bands]

set tracks 0
set reserved 0
foreach x [$grid getGridX] {
  if { $x <= [$die xMin] || $x >= [$die xMax] } {
    continue
  }
  incr tracks
  foreach band $bands {
    if { $x > [lindex $band 0] && $x < [lindex $band 1] } {
      incr reserved
      break
    }
  }
}
set share [expr {100.0 * $reserved / $tracks}]
# At least a third of the tracks, counted in whole tracks: the bands may hold more, never fewer.
set needed [expr {($tracks + 2) / 3}]
judge bands/share [expr {$reserved >= $needed}] \
  [format "%d bands hold %d of %d M7 tracks (%.2f%%), a third is %d" [llength $bands] $reserved $tracks $share $needed]

# SHAPES IN THE BANDS
# Signal wires and vias, supply wires and vias, and pins: every M7 shape of
# the block is held against every band.
proc in_band { left right } {
  global bands
  foreach band $bands {
    if { $left < [lindex $band 1] && $right > [lindex $band 0] } {
      return 1
    }
  }
  return 0
}

proc touches_m7 { via } {
  global level
  foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
    if { [$layer getRoutingLevel] == $level } {
      return 1
    }
  }
  return 0
}

set signal_shapes 0
set supply_shapes 0
set pin_shapes 0
set example ""
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set hit 0
        foreach via_box [$box getViaBoxes] {
          if { [[$via_box getTechLayer] getRoutingLevel] == $level && [in_band [$via_box xMin] [$via_box xMax]] } {
            set hit 1
          }
        }
      } else {
        set hit [expr {[$box getTechLayer] == $m7 && [in_band [$box xMin] [$box xMax]]}]
      }
      if { $hit } {
        incr supply_shapes
        set example [format "%s at x %.3f um" [$net getName] [expr {[$box xMin] / $dbu}]]
      }
    }
  }

  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  set walker [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $walker begin $wire
  while { [$walker next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getVia]
      }
      set hit [expr {[touches_m7 $via] && [in_band [$shape xMin] [$shape xMax]]}]
    } else {
      set hit [expr {[$shape getTechLayer] == $m7 && [in_band [$shape xMin] [$shape xMax]]}]
    }
    if { $hit } {
      incr signal_shapes
      set example [format "%s at x %.3f um" [$net getName] [expr {[$shape xMin] / $dbu}]]
    }
  }
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if { [$box getTechLayer] == $m7 && [in_band [$box xMin] [$box xMax]] } {
        incr pin_shapes
        set example "pin [$port getName]"
      }
    }
  }
}
set drawn [expr {$signal_shapes + $supply_shapes + $pin_shapes}]
judge bands/empty [expr {$drawn == 0}] \
  "$signal_shapes signal, $supply_shapes supply and $pin_shapes pin shapes on M7 inside the bands[expr {$drawn > 0 ? ", such as $example" : ""}]"

puts "check_bands: $failures failed"
exit [expr {$failures > 0}]
