# ARGUMENTS
if { $argc != 1 } {
  puts stderr "usage: view_figures.tcl HANDOFF_FOLDER"
  exit 2
}
set folder [lindex $argv 0]
set design needlefish
set corners {SS ss TT tt FF ff}

proc fail { message } {
  puts stderr "view_figures: $message"
  exit 1
}

proc read_text { file } {
  if { ![file isfile $file] || ![file readable $file] } {
    fail "cannot read $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

proc number { text } {
  if { ![regexp {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $text value] } {
    return ""
  }
  return $value
}

# LIBERTY
# Each group becomes a dict of its type, name, simple and complex attributes
# and child groups. Comments and line continuations go first, so every
# statement ends in a brace or a semicolon.
proc read_liberty { file } {
  set text [read_text $file]
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {\\\n} $text {} text
  set depth 0
  set node(0) [dict create type file name $file attributes {} complex {} groups {}]
  foreach statement [regexp -all -inline {[^{};]*[{};]} $text] {
    set end [string index $statement end]
    set body [string trim [string range $statement 0 end-1]]
    if { $end == "\{" } {
      if { ![regexp {^(\w+)\s*\((.*)\)$} $body -> type name] } {
        fail "$file: cannot read the group '$body'"
      }
      incr depth
      set node($depth) [dict create type $type name [string trim $name { "}] attributes {} complex {} groups {}]
    } elseif { $end == "\}" } {
      if { $body != "" || $depth == 0 } {
        fail "$file: unbalanced group near '$body'"
      }
      dict lappend node([expr {$depth - 1}]) groups $node($depth)
      unset node($depth)
      incr depth -1
    } elseif { $body == "" } {
      continue
    } elseif { [regexp {^(\w+)\s*:\s*(.*)$} $body -> name value] } {
      dict set node($depth) attributes $name [string trim $value { "}]
    } elseif { [regexp {^(\w+)\s*\((.*)\)$} $body -> name value] } {
      dict set node($depth) complex $name $value
    } else {
      fail "$file: cannot read '$body'"
    }
  }
  if { $depth != 0 } {
    fail "$file: $depth groups left open"
  }
  set libraries [groups $node(0) library]
  if { [llength $libraries] != 1 } {
    fail "$file: [llength $libraries] libraries"
  }
  return [lindex $libraries 0]
}

proc groups { node type { name "" } } {
  set found {}
  foreach group [dict get $node groups] {
    if { [dict get $group type] == $type && ($name == "" || [dict get $group name] == $name) } {
      lappend found $group
    }
  }
  return $found
}

proc attribute { node name what } {
  if { ![dict exists $node attributes $name] } {
    fail "$what has no $name"
  }
  dict get $node attributes $name
}

proc find_pin { cell name what } {
  set pins [groups $cell pin $name]
  foreach bus [groups $cell bus] {
    lappend pins {*}[groups $bus pin $name]
  }
  if { [llength $pins] != 1 } {
    fail "$what: [llength $pins] pins $name"
  }
  lindex $pins 0
}

# Timing groups of a pin whose attributes match the pairs given; an empty
# value asks for the attribute to be absent.
proc find_timing { pin pairs what } {
  set found {}
  foreach timing [groups $pin timing] {
    set match 1
    foreach { name value } $pairs {
      set present [dict exists $timing attributes $name]
      if { $value == "" ? $present : !$present || [dict get $timing attributes $name] != $value } {
        set match 0
      }
    }
    if { $match } {
      lappend found $timing
    }
  }
  if { [llength $found] != 1 } {
    fail "$what: [llength $found] timing groups with $pairs"
  }
  lindex $found 0
}

# The first entry of a table: least slew, least load. Returns the value and
# the table's first index values.
proc first_entry { library timing table what } {
  set tables [groups $timing $table]
  if { [llength $tables] != 1 || ![dict exists [lindex $tables 0] complex values] } {
    fail "$what: no $table values"
  }
  set table [lindex $tables 0]
  set value [number [dict get $table complex values]]
  if { $value == "" } {
    fail "$what: unreadable values"
  }
  set indices {}
  set template [dict get $table name]
  if { $template != "scalar" } {
    set templates [groups $library lu_table_template $template]
    if { [llength $templates] != 1 } {
      fail "$what: no template $template"
    }
    set template [lindex $templates 0]
    foreach index {1 2} pattern {transition capacitance} {
      if { ![dict exists $template complex index_$index] } {
        continue
      }
      if { ![string match *$pattern [dict get $template attributes variable_$index]] } {
        fail "$what: variable $index of the table is not a $pattern"
      }
      lappend indices [number [dict get $template complex index_$index]]
    }
  }
  list $value $indices
}

# TIMING VIEWS
foreach { corner suffix } $corners {
  set file $folder/${design}_$suffix.lib
  set library [read_liberty $file]
  set cells [groups $library cell $design]
  if { [llength $cells] != 1 } {
    fail "$file: [llength $cells] cells $design"
  }
  set cell [lindex $cells 0]
  set area [attribute $cell area "$file cell $design"]
  if { ![string is double -strict $area] } {
    fail "$file: area $area"
  }
  dict set figure($corner) library [dict get $library name]
  dict set figure($corner) voltage [attribute $library nom_voltage $file]
  dict set figure($corner) temperature [attribute $library nom_temperature $file]
  dict set figure($corner) area $area

  set clock [find_pin $cell clk $file]
  foreach { key type } {early min_clock_tree_path late max_clock_tree_path} {
    set timing [find_timing $clock [list timing_type $type] "$file clk"]
    lassign [first_entry $library $timing cell_rise "$file clk $type"] value indices
    dict set figure($corner) tree_$key $value
    dict set figure($corner) tree_slew [lindex $indices 0]
  }
  set timing [find_timing $clock {timing_type minimum_period} "$file clk"]
  dict set figure($corner) period [lindex [first_entry $library $timing rise_constraint "$file clk minimum_period"] 0]

  # The model puts the early arcs in the groups with an sdf_cond.
  set valid [find_pin $cell req_valid $file]
  foreach { key condition } {early "1'b1" late ""} {
    set timing [find_timing $valid [list related_pin clk timing_type rising_edge sdf_cond $condition] "$file req_valid"]
    lassign [first_entry $library $timing cell_rise "$file req_valid $key"] value indices
    dict set figure($corner) valid_$key $value
    dict set figure($corner) valid_slew [lindex $indices 0]
    dict set figure($corner) valid_load [lindex $indices 1]
  }
}

proc row { label key { format "%.1f" } } {
  set line [format "%-36s" $label]
  foreach corner {SS TT FF} {
    append line [format " %14s" [format $format [dict get $::figure($corner) $key]]]
  }
  puts $line
}

puts [format "%-36s %14s %14s %14s" "view" {*}[lmap corner {SS TT FF} {dict get $figure($corner) library}]]
row "voltage (V)" voltage "%.2f"
row "temperature (C)" temperature "%.0f"
row "area (um2)" area "%.3f"
row "clock tree path, min (ps)" tree_early
row "clock tree path, max (ps)" tree_late
row "req_valid after clk, early (ps)" valid_early
row "req_valid after clk, late (ps)" valid_late
row "minimum period (ps)" period
row "clk slew of the figures (ps)" tree_slew "%g"
row "req_valid load of the figures (fF)" valid_load "%g"

# ABSTRACT
set file $folder/$design.lef
set macro ""
set pin ""
set layer ""
set in_obs 0
foreach line [split [read_text $file] \n] {
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]
  if { $keyword == "MACRO" } {
    set macro [lindex $words 1]
  } elseif { $macro != $design } {
    continue
  } elseif { $keyword == "SIZE" } {
    set width [lindex $words 1]
    set height [lindex $words 3]
  } elseif { $keyword == "PIN" } {
    set pin [lindex $words 1]
    set use($pin) SIGNAL
    set rects($pin) {}
  } elseif { $keyword == "USE" && $pin != "" } {
    set use($pin) [lindex $words 1]
  } elseif { $keyword == "OBS" } {
    set in_obs 1
  } elseif { $keyword == "LAYER" } {
    set layer [lindex $words 1]
  } elseif { $keyword == "RECT" && $pin != "" && !$in_obs } {
    lappend rects($pin) [list $layer {*}[lrange $words 1 4]]
  } elseif { $keyword == "END" && [lindex $words 1] == $pin } {
    set pin ""
  } elseif { $keyword == "END" && [lindex $words 1] == $design } {
    break
  }
}
if { ![info exists width] || ![string is double -strict $width] || ![string is double -strict $height] } {
  fail "$file: no SIZE for $design"
}
if { [array size rects] == 0 } {
  fail "$file: no pins"
}
puts ""
puts [format "abstract %s x %s um, %d pins" $width $height [array size rects]]

# SIGNAL PINS
# One shape a pin, at a die edge. Positions are the shape's centre along its
# edge, and an edge breaks into runs where the spacing opens past 1.5 times
# its median.
set tolerance 0.0005
foreach pin [lsort -dictionary [array names rects]] {
  if { $use($pin) in {POWER GROUND} } {
    continue
  }
  if { [llength $rects($pin)] != 1 } {
    fail "$file: pin $pin has [llength $rects($pin)] shapes"
  }
  lassign [lindex $rects($pin) 0] layer left bottom right top
  if { abs($left) < $tolerance } {
    set edge west
  } elseif { abs($right - $width) < $tolerance } {
    set edge east
  } elseif { abs($bottom) < $tolerance } {
    set edge south
  } elseif { abs($top - $height) < $tolerance } {
    set edge north
  } else {
    fail "$file: pin $pin is off the die edge"
  }
  if { $edge in {west east} } {
    set along [expr {($bottom + $top) / 2.0}]
    set size [format "%.3f x %.3f" [expr {$top - $bottom}] [expr {$right - $left}]]
  } else {
    set along [expr {($left + $right) / 2.0}]
    set size [format "%.3f x %.3f" [expr {$right - $left}] [expr {$top - $bottom}]]
  }
  lappend edge_pins($edge) [list $along $pin $layer $size]
}

foreach edge {west east south north} {
  if { ![info exists edge_pins($edge)] } {
    puts [format "pins %-5s none" $edge]
    continue
  }
  set pins [lsort -real -index 0 $edge_pins($edge)]
  set layers [lsort -unique [lmap entry $pins {lindex $entry 2}]]
  set sizes [lsort -unique [lmap entry $pins {lindex $entry 3}]]
  set axis [expr {$edge in {west east} ? "y" : "x"}]
  puts [format "pins %-5s %d on %s, %s um (width x depth), %s %.3f (%s) to %.3f (%s)" $edge [llength $pins] \
    [join $layers ,] [join $sizes ,] $axis [lindex $pins 0 0] [lindex $pins 0 1] [lindex $pins end 0] [lindex $pins end 1]]
  if { [llength $pins] < 2 } {
    continue
  }
  set spacings {}
  for {set index 1} {$index < [llength $pins]} {incr index} {
    lappend spacings [expr {[lindex $pins $index 0] - [lindex $pins $index-1 0]}]
  }
  set median [lindex [lsort -real $spacings] [expr {[llength $spacings] / 2}]]
  set start 0
  for {set index 1} {$index <= [llength $pins]} {incr index} {
    if { $index < [llength $pins] && [lindex $spacings $index-1] <= 1.5 * $median } {
      continue
    }
    set run [lrange $spacings $start [expr {$index - 2}]]
    set spread [expr {[llength $run] ? [format "spacing %.3f to %.3f" [tcl::mathfunc::min {*}$run] [tcl::mathfunc::max {*}$run]] : "single"}]
    puts [format "  run %s %.3f to %.3f, %d pins, %s to %s, %s" $axis [lindex $pins $start 0] [lindex $pins $index-1 0] \
      [expr {$index - $start}] [lindex $pins $start 1] [lindex $pins $index-1 1] $spread]
    if { $index < [llength $pins] } {
      puts [format "  gap %.3f" [lindex $spacings $index-1]]
    }
    set start $index
  }
}

# SUPPLY STRAPS
# Straps run across the whole block. Fingers whose centres lie within three
# finger widths form one bundle.
foreach pin [lsort [array names rects]] {
  if { $use($pin) ni {POWER GROUND} } {
    continue
  }
  set layers [lsort -unique [lmap shape $rects($pin) {lindex $shape 0}]]
  if { [llength $layers] == 0 } {
    fail "$file: supply pin $pin has no shapes"
  }
  foreach layer $layers {
    set fingers {}
    foreach shape $rects($pin) {
      lassign $shape shape_layer left bottom right top
      if { $shape_layer != $layer } {
        continue
      }
      if { abs($right - $left - $width) < $tolerance } {
        set direction horizontal
        lappend fingers [list [expr {($bottom + $top) / 2.0}] [expr {$top - $bottom}]]
      } elseif { abs($top - $bottom - $height) < $tolerance } {
        set direction vertical
        lappend fingers [list [expr {($left + $right) / 2.0}] [expr {$right - $left}]]
      } else {
        fail "$file: a $pin shape on $layer does not cross the block"
      }
    }
    set fingers [lsort -real -index 0 $fingers]
    set bundles {}
    set bundle {}
    foreach finger $fingers {
      if { [llength $bundle] && [lindex $finger 0] - [lindex $bundle end 0] > 3 * [lindex $finger 1] } {
        lappend bundles $bundle
        set bundle {}
      }
      lappend bundle $finger
    }
    lappend bundles $bundle
    set centres [lmap bundle $bundles {format %.3f [expr {([lindex $bundle 0 0] + [lindex $bundle end 0]) / 2.0}]}]
    set counts [lsort -unique -integer [lmap bundle $bundles {llength $bundle}]]
    set widths [lsort -unique [lmap finger $fingers {format %.3f [lindex $finger 1]}]]
    set first [lindex $bundles 0]
    set across [expr {[lindex $first end 0] - [lindex $first 0 0] + [lindex $first 0 1]}]
    if { [llength $first] > 1 } {
      set pitch [format "on %.3f um" [expr {([lindex $first end 0] - [lindex $first 0 0]) / ([llength $first] - 1)}]]
    } else {
      set pitch "alone"
    }
    puts [format "supply %s %s %s, %d bundles of %s fingers %s um wide %s, %.3f um across, centres %s %s" \
      $pin $layer $direction [llength $bundles] [join $counts ,] [join $widths ,] $pitch $across \
      [expr {$direction == "horizontal" ? "y" : "x"}] [join $centres ", "]]
  }
}
puts "view_figures: 3 timing views and the abstract read from $folder"
