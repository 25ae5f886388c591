# LAYOUT AND VIEWS
# DB_FILE is the final database with its M7 band obstructions, LEF_FILE the
# abstract written from it, LIBERTY_FILES the timing views and SDC_FILES the
# constraints of each mode. With REFERENCE_LEF, the abstract of the other
# speed grade, the two must drop into the same place at the top.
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

foreach name {DB_FILE LEF_FILE} {
  if { ![file exists $::env($name)] } {
    puts "FAIL  inputs: $name $::env($name) not found"
    exit 1
  }
}
read_db $::env(DB_FILE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set m7 [$tech findLayer M7]

# The abstract is read back by the LEF reader into a library of its own.
if { [catch {read_lef -library $::env(LEF_FILE)} message] } {
  puts "FAIL  abstract: $message"
  exit 1
}
set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster [$block getName]]
  if { $found != "NULL" } {
    set master $found
  }
}
if { $master == "" } {
  puts "FAIL  abstract: no macro [$block getName] in $::env(LEF_FILE)"
  exit 1
}

proc microns { value } {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}

# SIZE
judge abstract/size [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
  "[microns [$master getWidth]] x [microns [$master getHeight]] um against a die of [microns [$die dx]] x [microns [$die dy]] um"

# PINS
# Every port of the layout is a pin of the abstract with the same direction
# and the same shapes.
set shapes [dict create]
foreach term [$master getMTerms] {
  set boxes {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set shapes [$term getName] [list [$term getIoType] [$term getSigType] $boxes]
}
set missing {}
set different {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if { ![dict exists $shapes $name] } {
    lappend missing $name
    continue
  }
  if { [$port getSigType] in {POWER GROUND} } {
    continue
  }
  set boxes {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lassign [dict get $shapes $name] direction type abstract_boxes
  if { $direction ne [$port getIoType] || [lsort $boxes] ne [lsort $abstract_boxes] } {
    lappend different $name
  }
}
proc some { names } {
  return [expr {[llength $names] ? " ([join [lrange $names 0 3] {, }])" : ""}]
}
set extra [expr {[llength [$master getMTerms]] - [llength [$block getBTerms]] + [llength $missing]}]
judge abstract/pins [expr {[llength $missing] == 0 && [llength $different] == 0 && $extra == 0}] \
  "[llength [$master getMTerms]] pins for [llength [$block getBTerms]] ports, [llength $missing] missing[some $missing],\
   [llength $different] with another direction or shape[some $different], $extra extra"

# PIN ORDER
# Our order along each edge, from the south or west end: event port 1 from
# the middle of the west edge down and port 0 with the reset from the middle
# up, the request port across the middle of the east edge, and on the south
# edge each chain's input beside its output, with scan_en and clk between
# chains 7 and 8.
proc bus { name width } {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}
set expected [dict create]
dict set expected west [concat [lreverse [concat ev1_valid ev1_ready [bus ev1_data 48]]] \
                               rst_n ev0_valid ev0_ready [bus ev0_data 48]]
dict set expected east [concat req_valid req_ready [bus req_data 48]]
set south {}
for {set chain 0} {$chain < 16} {incr chain} {
  if { $chain == 8 } {
    lappend south scan_en clk
  }
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
dict set expected south $south
dict set expected north {}
dict set layers west M4
dict set layers east M4
dict set layers south M5

set edges [dict create west {} east {} south {} north {}]
set off_edge {}
dict for {name pin} $shapes {
  lassign $pin direction type boxes
  if { $type in {POWER GROUND} } {
    continue
  }
  lassign [lindex $boxes 0] layer x0 y0 x1 y1
  if { $x0 == [$die xMin] } {
    dict lappend edges west [list $y0 $name $layer]
  } elseif { $x1 == [$die xMax] } {
    dict lappend edges east [list $y0 $name $layer]
  } elseif { $y0 == [$die yMin] } {
    dict lappend edges south [list $x0 $name $layer]
  } elseif { $y1 == [$die yMax] } {
    dict lappend edges north [list $x0 $name $layer]
  } else {
    lappend off_edge $name
  }
}
judge abstract/edges [expr {[llength $off_edge] == 0}] "[llength $off_edge] pins off the die edge[some $off_edge]"
foreach edge {west east south north} {
  set placed [lsort -integer -index 0 [dict get $edges $edge]]
  set names [lmap pin $placed {lindex $pin 1}]
  set wanted [dict get $expected $edge]
  set first ""
  for {set i 0} {$i < max([llength $names], [llength $wanted])} {incr i} {
    if { [lindex $names $i] ne [lindex $wanted $i] } {
      set first "; position $i holds '[lindex $names $i]' where '[lindex $wanted $i]' belongs"
      break
    }
  }
  set wrong_layer [llength [lsearch -all -inline -not -index 2 $placed [expr {[dict exists $layers $edge] ? [dict get $layers $edge] : "none"}]]]
  judge abstract/order/$edge [expr {$first eq "" && $wrong_layer == 0}] \
    "[llength $names] pins in our order[expr {$first eq "" ? "" : $first}], $wrong_layer off their layer"
}

# SUPPLY PINS
# Power and ground pins carry the layout's own M8 and M9 straps, and nothing
# else of the abstract is drawn on those layers.
foreach {net use} {VDD POWER VSS GROUND} {
  set straps {}
  set layout_net [$block findNet $net]
  if { $layout_net != "NULL" } {
    foreach swire [$layout_net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] in {M8 M9} } {
          lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set pin_boxes {}
  set pin_use none
  if { [dict exists $shapes $net] } {
    lassign [dict get $shapes $net] direction pin_use pin_boxes
  }
  set counts [lmap layer {M8 M9} {llength [lsearch -all -index 0 $pin_boxes $layer]}]
  judge abstract/supply/$net [expr {$pin_use eq $use && [llength $straps] > 0 && [lsort $straps] eq [lsort $pin_boxes]}] \
    "$pin_use pin with [lindex $counts 0] M8 and [lindex $counts 1] M9 straps, [llength $straps] straps in the layout"
}

# OBSTRUCTIONS
set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc area { rects } {
  set sum 0.0
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set sum [expr {$sum + double($x1 - $x0) * ($y1 - $y0)}]
  }
  return $sum
}
proc overlaps { rects box } {
  lassign $box left bottom right top
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if { $left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0 } {
      return 1
    }
  }
  return 0
}

# M1 to M6 are closed but for the pin windows, which take well under a
# thousandth of the die.
set die_area [expr {double([$die dx]) * [$die dy]}]
foreach layer [$tech getLayers] {
  if { [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= [$m7 getRoutingLevel] } {
    continue
  }
  set name [$layer getName]
  set rects [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
  set covered [expr {[area $rects] / $die_area}]
  set on_pins 0
  dict for {pin_name pin} $shapes {
    foreach box [lindex $pin 2] {
      if { [lindex $box 0] eq $name && [overlaps $rects [lrange $box 1 4]] } {
        incr on_pins
      }
    }
  }
  judge abstract/closed/$name [expr {$covered >= 0.999 && $covered <= 1.0 && $on_pins == 0}] \
    [format "%.4f%% of the die obstructed, %d pin shapes under it" [expr {100 * $covered}] $on_pins]
}
foreach name {M8 M9} {
  set count [expr {[dict exists $obstructions $name] ? [llength [dict get $obstructions $name]] : 0}]
  judge abstract/open/$name [expr {$count == 0}] "$count obstructions"
}

# RESERVED BANDS
# No M7 or V7 obstruction and no pin reaches into a band, and the obstructions
# cover every M7 shape of the block, so the bands are the only opening.
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] == $m7 } {
    lappend bands [list [$box xMin] [$die yMin] [$box xMax] [$die yMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
if { [llength $bands] == 0 } {
  puts "FAIL  bands/present: no M7 band in the layout"
  exit 1
}
set centres [lmap band $bands {expr {([lindex $band 0] + [lindex $band 2]) / 2.0}}]
set widths [lsort -unique [lmap band $bands {microns [expr {[lindex $band 2] - [lindex $band 0]}]}]]
puts "info  bands/layout: [llength $bands] bands of $widths um, centres at\
  [join [lmap centre $centres {microns $centre}] {, }] um"
puts "info  bands/pitch: [microns [expr {([lindex $centres end] - [lindex $centres 0]) / ([llength $centres] - 1)}]] um on average,\
  [join [lsort -unique [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] {microns [expr {$b - $a}]}]] { or }] um apart"

foreach name {M7 V7} {
  set rects [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
  set blocked 0
  foreach band $bands {
    incr blocked [overlaps $rects $band]
  }
  set open [expr {$die_area - [area $rects]}]
  judge abstract/bands/$name [expr {[llength $rects] > 0 && $blocked == 0}] \
    [format "%d bands, %d obstructed, %.1f%% of the die open" [llength $bands] $blocked [expr {100 * $open / $die_area}]]
}
set pins_in_bands 0
dict for {name pin} $shapes {
  foreach box [lindex $pin 2] {
    if { [lindex $box 0] in {M7 V7} } {
      foreach band $bands {
        incr pins_in_bands [overlaps [list [lrange $box 1 4]] $band]
      }
    }
  }
}
judge abstract/bands/pins [expr {$pins_in_bands == 0}] "$pins_in_bands pin shapes in the bands"

set m7_rects [expr {[dict exists $obstructions M7] ? [dict get $obstructions M7] : {}}]
proc inside { rects box } {
  lassign $box left bottom right top
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if { $left >= $x0 && $right <= $x1 && $bottom >= $y0 && $top <= $y1 } {
      return 1
    }
  }
  return 0
}
set shapes_m7 0
set uncovered 0
set example ""
foreach net [$block getNets] {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        foreach via_box [$box getViaBoxes] {
          if { [$via_box getTechLayer] == $m7 } {
            lappend boxes [list [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
          }
        }
      } elseif { [$box getTechLayer] == $m7 } {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set walker [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $walker begin $wire
    while { [$walker next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set dx [expr {[$shape xMin] - [[$via getBBox] xMin]}]
        set dy [expr {[$shape yMin] - [[$via getBBox] yMin]}]
        foreach via_box [$via getBoxes] {
          if { [$via_box getTechLayer] == $m7 } {
            lappend boxes [list [expr {[$via_box xMin] + $dx}] [expr {[$via_box yMin] + $dy}] \
                                [expr {[$via_box xMax] + $dx}] [expr {[$via_box yMax] + $dy}]]
          }
        }
      } elseif { [$shape getTechLayer] == $m7 } {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach box $boxes {
    incr shapes_m7
    if { ![inside $m7_rects $box] } {
      incr uncovered
      set example " such as [$net getName] at x [microns [lindex $box 0]] um"
    }
  }
}
judge abstract/bands/covered [expr {$shapes_m7 > 0 && $uncovered == 0}] \
  "$uncovered of $shapes_m7 M7 shapes of the layout outside the M7 obstructions$example"

# TIMING VIEWS
# Each view must read, and must hold one cell, named as the block, with the
# abstract's signal pins. The pins are taken from the file itself, because
# the timer merges cells of one name across libraries.
set signal_pins [lsort [lmap {name pin} $shapes {expr {[lindex $pin 1] in {POWER GROUND} ? [continue] : $name}}]]
foreach file $::env(LIBERTY_FILES) {
  set view [file rootname [file tail $file]]
  if { [catch {read_liberty $file} message] } {
    judge views/$view 0 $message
    continue
  }
  set input [open $file]
  set text [read $input]
  close $input
  set cells [lmap {line name} [regexp -all -inline {\n  cell \("([^"]+)"\)} $text] {set name}]
  set ports [lsort [lmap {line name} [regexp -all -inline {\n    pin\("([^"]+)"\)} $text] {set name}]]
  judge views/$view [expr {$cells eq [list [$block getName]] && $ports eq $signal_pins}] \
    "cells [join $cells {, }] with [llength $ports] pins, [llength $signal_pins] in the abstract"
}

# CONSTRAINTS BY MODE
# Each file is named for its mode and must hold that mode's clock period and
# scan enable value, with a min and a max delay on every signal port but the
# clock. The functional file would still read cleanly under the shift name,
# so the mode is judged from the file's own lines.
set modes [dict create func [list $::env(CLOCK_PERIOD_PS) 0] shift {10000 1}]
set port_inputs {}
set port_outputs {}
foreach port [$block getBTerms] {
  if { [$port getSigType] in {POWER GROUND} || [$port getName] eq "clk" } {
    continue
  }
  if { [$port getIoType] eq "INPUT" } {
    lappend port_inputs [$port getName]
  } else {
    lappend port_outputs [$port getName]
  }
}
if { [llength $::env(SDC_FILES)] == 0 } {
  judge views/constraints 0 "no constraint files given"
}
foreach file $::env(SDC_FILES) {
  set view [file rootname [file tail $file]]
  if { ![regexp {_([a-z]+)$} $view -> mode] || ![dict exists $modes $mode] } {
    judge views/$view 0 "no mode of ours in the name"
    continue
  }
  if { ![file exists $file] } {
    judge views/$view 0 "$file not found"
    continue
  }
  lassign [dict get $modes $mode] wanted_period wanted_scan
  set input [open $file]
  set lines [split [read $input] \n]
  close $input
  set periods {}
  set scan_values {}
  set delays [dict create]
  foreach line $lines {
    if { [regexp {^create_clock -name clk -period ([0-9.]+) } $line -> period] } {
      lappend periods [expr {round($period)}]
    } elseif { [regexp {^set_case_analysis (\S+) \[get_ports \{scan_en\}\]} $line -> value] } {
      lappend scan_values $value
    } elseif { [regexp {^set_(input|output)_delay .* -(min|max) .*\[get_ports \{([^\}]+)\}\]$} $line -> kind bound names] } {
      foreach name $names {
        dict lappend delays $kind/$name $bound
      }
    }
  }
  set complete 0
  foreach {kind names} [list input $port_inputs output $port_outputs] {
    foreach name $names {
      if { [dict exists $delays $kind/$name] && [lsort -unique [dict get $delays $kind/$name]] eq {max min} } {
        incr complete
      }
    }
  }
  set ports [expr {[llength $port_inputs] + [llength $port_outputs]}]
  judge views/$view [expr {$periods eq [list $wanted_period] && $scan_values eq [list $wanted_scan] && $complete == $ports}] \
    "clk period [join $periods {, }] ps for $wanted_period, scan_en held at [join $scan_values {, }] for $wanted_scan,\
     $complete of $ports signal ports with min and max delays"
}

# OTHER GRADE
# The other grade's abstract has the same size, the same pins with the same
# shapes, and the same obstructions on every layer, so the M7 bands and the
# supply straps agree too.
if { [info exists ::env(REFERENCE_LEF)] && $::env(REFERENCE_LEF) ne "" } {
  # The LEF reader names a library after its file, and both abstracts are needlefish.lef, so the other grade's is read
  # from a copy of another name; a library that is not new means that the read failed.
  set reference ""
  if { [file exists $::env(REFERENCE_LEF)] } {
    set copy [file join [file dirname $::env(LEF_FILE)] other_grade_reference.lef]
    file copy -force $::env(REFERENCE_LEF) $copy
    set libraries [llength [[ord::get_db] getLibs]]
    if { ![catch {read_lef -library $copy} message] && [llength [[ord::get_db] getLibs]] == $libraries + 1 } {
      set library [lindex [[ord::get_db] getLibs] end]
      set reference [$library findMaster [$block getName]]
    }
    file delete $copy
  }
  if { $reference eq "" || $reference eq "NULL" } {
    judge grade/read 0 "no macro [$block getName] read from $::env(REFERENCE_LEF)"
  } else {
    judge grade/size [expr {[$reference getWidth] == [$master getWidth] && [$reference getHeight] == [$master getHeight]}] \
      "[microns [$reference getWidth]] x [microns [$reference getHeight]] um against [microns [$master getWidth]] x\
       [microns [$master getHeight]] um"
    set moved {}
    set absent {}
    dict for {name pin} $shapes {
      set term [$reference findMTerm $name]
      if { $term eq "NULL" } {
        lappend absent $name
        continue
      }
      set boxes {}
      foreach reference_pin [$term getMPins] {
        foreach box [$reference_pin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if { [$term getIoType] ne [lindex $pin 0] || [lsort $boxes] ne [lsort [lindex $pin 2]] } {
        lappend moved $name
      }
    }
    set extra [expr {[llength [$reference getMTerms]] - [dict size $shapes] + [llength $absent]}]
    judge grade/pins [expr {[llength $moved] == 0 && [llength $absent] == 0 && $extra == 0}] \
      "[dict size $shapes] pins, [llength $absent] missing from the other grade[some $absent],\
       [llength $moved] with another direction or shape[some $moved], $extra extra"
    set reference_obstructions [dict create]
    foreach box [$reference getObstructions] {
      dict lappend reference_obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set layers [lsort -unique [concat [dict keys $obstructions] [dict keys $reference_obstructions]]]
    set differing {}
    foreach layer $layers {
      set ours [expr {[dict exists $obstructions $layer] ? [lsort [dict get $obstructions $layer]] : {}}]
      set theirs [expr {[dict exists $reference_obstructions $layer] ? [lsort [dict get $reference_obstructions $layer]] : {}}]
      if { $layer in {M7 V7} ? $ours ne $theirs : [area $ours] != [area $theirs] } {
        lappend differing $layer
      }
    }
    judge grade/obstructions [expr {[llength $differing] == 0}] \
      "[llength $layers] layers compared, M7 and V7 shape by shape, [llength $differing] differ[some $differing]"
  }
}

puts "check_abstract: $failures failed"
exit [expr {$failures > 0}]
