# FINAL LAYOUT
# The routed database still holds the M7 band obstructions, which the final
# DEF has lost.
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set band_layer [$tech findLayer M7]

proc microns { value } {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}

proc rect_line { box } {
  return "      RECT [join [lmap value $box {microns $value}]] ;"
}

# Cuts a hole out of a list of rectangles, each {xMin yMin xMax yMax}. A
# hole at a side of a rectangle splits it across that side first, so holes
# along one edge leave the rest of the layer in one piece.
proc subtract { rects hole } {
  lassign $hole left bottom right top
  set pieces {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if { $left >= $x1 || $right <= $x0 || $bottom >= $y1 || $top <= $y0 } {
      lappend pieces $rect
      continue
    }
    set left [expr {max($left, $x0)}]
    set right [expr {min($right, $x1)}]
    set bottom [expr {max($bottom, $y0)}]
    set top [expr {min($top, $y1)}]
    if { $left == $x0 || $right == $x1 } {
      if { $left > $x0 } { lappend pieces [list $x0 $y0 $left $y1] }
      if { $right < $x1 } { lappend pieces [list $right $y0 $x1 $y1] }
      if { $bottom > $y0 } { lappend pieces [list $left $y0 $right $bottom] }
      if { $top < $y1 } { lappend pieces [list $left $top $right $y1] }
    } else {
      if { $bottom > $y0 } { lappend pieces [list $x0 $y0 $x1 $bottom] }
      if { $top < $y1 } { lappend pieces [list $x0 $top $x1 $y1] }
      if { $left > $x0 } { lappend pieces [list $x0 $bottom $left $top] }
      if { $right < $x1 } { lappend pieces [list $right $bottom $x1 $top] }
    }
    lassign $hole left bottom right top
  }
  return $pieces
}

# SIGNAL PINS
# Listed edge by edge in the order of placement along the edge. lsort is
# stable, so the second sort keeps the first one's order within an edge.
set pins {}
set pin_boxes [dict create]
foreach port [$block getBTerms] {
  if { [$port getSigType] in {POWER GROUND} } {
    continue
  }
  set boxes {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      lappend boxes [list [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      dict lappend pin_boxes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if { [llength $boxes] == 0 } {
    utl::error FLW 1101 "Port [$port getName] has no pin shape."
  }
  lassign [lindex $boxes 0 1] x0 y0 x1 y1
  if { $x0 == [$die xMin] } {
    set key [list 0 $y0]
  } elseif { $y0 == [$die yMin] } {
    set key [list 1 $x0]
  } elseif { $x1 == [$die xMax] } {
    set key [list 2 $y0]
  } else {
    set key [list 3 $x0]
  }
  lappend pins [list {*}$key [$port getName] [$port getIoType] $boxes]
}
set pins [lsort -integer -index 1 $pins]
set pins [lsort -integer -index 0 $pins]

# SUPPLY PINS
# The block's M8 and M9 straps are part of the chip grid, so they are the
# supply pins and nothing else is declared on those layers.
set supplies {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] in {M8 M9} } {
        lappend boxes [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  if { [llength $boxes] == 0 } {
    utl::error FLW 1102 "Supply net [$net getName] has no strap on M8 or M9."
  }
  lappend supplies [list [$net getName] [$net getSigType] [lsort -index 0 $boxes]]
}

# OBSTRUCTIONS
# M1 to M6 are closed over the whole die but for a window round each pin,
# one pitch wide, so the top can reach the pin on its own layer.
set obstructions {}
foreach layer [$tech getLayers] {
  if { [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= [$band_layer getRoutingLevel] } {
    continue
  }
  set name [$layer getName]
  set rects [list $die_box]
  if { [dict exists $pin_boxes $name] } {
    set clearance [$layer getPitch]
    foreach box [dict get $pin_boxes $name] {
      lassign $box x0 y0 x1 y1
      set rects [subtract $rects [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
                                       [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]]
    }
  }
  lappend obstructions [list $name $rects]
}

# M7 closes everything between the reserved bands. Each obstruction stops
# half a spacing short of a band, which is as near as any wire of the block
# comes, so the top keeps every track of the band. V7 follows M7, since the
# block's only cuts to M8 land on its own M7 straps.
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] == $band_layer } {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
if { [llength $bands] == 0 } {
  utl::error FLW 1103 "The layout holds no M7 band."
}
set gap [expr {[$band_layer getSpacing] / 2}]
set rects [list $die_box]
foreach band $bands {
  set rects [subtract $rects [list [expr {[lindex $band 0] - $gap}] [$die yMin] [expr {[lindex $band 1] + $gap}] [$die yMax]]]
}
lappend obstructions [list M7 $rects] [list V7 $rects]

# LEF
set lef [open $::env(HANDOFF_LEF) w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO [$block getName]"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN [$block getName] 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"

foreach pin $pins {
  lassign $pin edge position name direction boxes
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}] ;"
  puts $lef "    PORT"
  foreach box $boxes {
    puts $lef "      LAYER [lindex $box 0] ;"
    puts $lef [rect_line [lindex $box 1]]
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

foreach supply $supplies {
  lassign $supply name type boxes
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $type ;"
  puts $lef "    PORT"
  set current ""
  foreach box $boxes {
    if { [lindex $box 0] ne $current } {
      set current [lindex $box 0]
      puts $lef "      LAYER $current ;"
    }
    puts $lef [rect_line [lindex $box 1]]
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

puts $lef "  OBS"
foreach obstruction $obstructions {
  puts $lef "    LAYER [lindex $obstruction 0] ;"
  foreach rect [lindex $obstruction 1] {
    puts $lef [rect_line $rect]
  }
}
puts $lef "  END"
puts $lef "END [$block getName]"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

utl::info FLW 1104 "Abstract: [llength $pins] signal pins, [llength $supplies] supplies,\
  [llength $bands] bands open on M7, in $::env(HANDOFF_LEF)."
