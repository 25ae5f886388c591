# PIN PLACEMENT
# Every port is placed here, in our own order, and is fixed, so the pin
# placer that runs after this hook leaves them alone. West and east pins are
# on M4, south pins on M5; none is on M7, where the reserved bands lie.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

proc bus { name width } {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

# Places pins evenly over the segments given as {start end} pairs, taken in
# order along the edge, skipping the gaps between segments.
proc place_along { names edge layer segments } {
  set total 0.0
  foreach segment $segments {
    set total [expr {$total + [lindex $segment 1] - [lindex $segment 0]}]
  }
  set step [expr {$total / [llength $names]}]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set position [expr {$step / 2}]
  foreach name $names {
    set offset $position
    foreach segment $segments {
      set length [expr {[lindex $segment 1] - [lindex $segment 0]}]
      if { $offset <= $length } {
        set along [expr {[lindex $segment 0] + $offset}]
        break
      }
      set offset [expr {$offset - $length}]
    }
    switch $edge {
      west { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
    }
    if { [$block findBTerm $name] == "NULL" } {
      utl::error FLW 950 "Port $name is missing."
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# MACRO SPANS
# Pins stay clear of the macros that stand at an edge: the region memories at
# the west end of the central band and the south row of banks.
set keepout 2.0
set west_low $core_top
set west_high $core_bottom
set south_macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  if { $left <= $core_left + 0.01 && $bottom > $core_bottom + 0.01 && $top < $core_top - 0.01 } {
    set west_low [expr {min($west_low, $bottom)}]
    set west_high [expr {max($west_high, $top)}]
  }
  if { $bottom <= $core_bottom + 0.01 } {
    lappend south_macros [list $left $right]
  }
}

# WEST EDGE
# Event port 0 and the reset above the middle of the central band, event port 1
# below it, each bus in bit order from the middle outwards. A memory standing
# at the west edge pushes them past its ends.
if { $west_low > $west_high } {
  set west_low [expr {($core_bottom + $core_top) / 2}]
  set west_high $west_low
}
set north_names [concat rst_n ev0_valid ev0_ready [bus ev0_data 48]]
set south_names [lreverse [concat ev1_valid ev1_ready [bus ev1_data 48]]]
place_along $north_names west M4 [list [list [expr {$west_high + $keepout}] [expr {$core_top - $keepout}]]]
place_along $south_names west M4 [list [list [expr {$core_bottom + $keepout}] [expr {$west_low - $keepout}]]]

# EAST EDGE
# The request port sits across the middle of the east edge, beside the
# request queue in the east strip.
set east_names [concat req_valid req_ready [bus req_data 48]]
set middle [expr {($core_bottom + $core_top) / 2}]
set east_span [expr {1.2 * [llength $east_names]}]
place_along $east_names east M4 \
  [list [list [expr {$middle - $east_span / 2}] [expr {$middle + $east_span / 2}]]]

# SOUTH EDGE
# Test pins go in the strips and pair channels between the south banks, each
# chain's input beside its output, with scan_en and clk in the middle.
set south_segments {}
set start [expr {$core_left + $keepout}]
foreach span [lsort -real -index 0 $south_macros] {
  set end [expr {[lindex $span 0] - $keepout}]
  if { $end - $start > 1.0 } {
    lappend south_segments [list $start $end]
  }
  set start [expr {[lindex $span 1] + $keepout}]
}
if { $core_right - $keepout - $start > 1.0 } {
  lappend south_segments [list $start [expr {$core_right - $keepout}]]
}

set chains $::env(SCAN_CHAINS)
set test_names {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if { $chain == $chains / 2 } {
    lappend test_names scan_en clk
  }
  lappend test_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_along $test_names south M5 $south_segments

utl::info FLW 951 "Pins placed: [llength $north_names] + [llength $south_names] west,\
  [llength $east_names] east, [llength $test_names] south."
