# MACROS BY QUERY
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set banks [dict create]
set regions [dict create]
set filters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set name [$inst getName]
  set master_name [$master getName]
  if { $master_name == "fakeram_256x64"
       && [regexp {gen_bank\\?\[(\d+)\\?\]} $name -> index] && [string match *u_bank* $name] } {
    dict set banks $index $inst
  } elseif { $master_name == "fakeregfile_128x64"
             && [regexp {gen_macro\\?\[(\d+)\\?\]} $name -> index] && [string match *u_region* $name] } {
    dict set regions $index $inst
  } elseif { $master_name == "fakeregfile_128x64"
             && [regexp {gen_macro\\?\[(\d+)\\?\]} $name -> index] && [string match *u_filter* $name] } {
    dict set filters $index $inst
  } else {
    utl::error FLW 920 "Macro $name ($master_name) has no place in the floorplan."
  }
}
foreach {kind found expected} [list banks $banks 16 regions $regions 4 filters $filters 2] {
  for {set i 0} {$i < $expected} {incr i} {
    if { ![dict exists $found $i] } {
      utl::error FLW 921 "Macro $i of the $kind is missing."
    }
  }
  if { [dict size $found] != $expected } {
    utl::error FLW 922 "Found [dict size $found] $kind, expected $expected."
  }
}

# GEOMETRY
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc master_size { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [master_size [dict get $banks 0]] bank_width bank_height
lassign [master_size [dict get $regions 0]] memory_width memory_height

# Macro origins go on a 0.432 um grid, which is whole sites and whole M5
# tracks; heights are already on the 0.048 um M4 grid of the macro pins.
proc snap { value } {
  return [expr {0.432 * round($value / 0.432)}]
}

proc place_fixed { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# PATTERN BANKS
# Two rows of eight, flush with the north and south core edges. Each pair
# (2k, 2k+1) faces a channel: the left bank is mirrored (MY) so that its pins
# on the left edge face east, the right bank stays R0 with pins facing west.
# Neighbouring pairs stand back to back, and what width is left over goes to
# the west and east strips that hold the port registers. The pair width is
# rounded up to the grid, so a channel is never narrower than asked.
set pair_width [expr {0.432 * ceil((2 * $bank_width + $::env(PAIR_CHANNEL_WIDTH)) / 0.432)}]
set channel_width [expr {$pair_width - 2 * $bank_width}]
set strip_width [expr {($core_right - $core_left - 4 * $pair_width) / 2}]
if { $strip_width < 10.0 } {
  utl::error FLW 923 [format "Core too narrow for the bank rows: strips of %.2f um." $strip_width]
}
set rows_left [snap [expr {$core_left + $strip_width}]]

# The right bank of a pair abuts the next pair's left bank, so only the left
# banks sit on the grid.
for {set bank 0} {$bank < 16} {incr bank} {
  set column [expr {$bank % 8}]
  set pair_left [expr {$rows_left + ($column / 2) * $pair_width}]
  if { $bank < 8 } {
    # The pins of the north row must lie on the 0.048 um M4 grid, so the row
    # comes down to it where the core's top edge is off it.
    set y [expr {0.048 * floor(($core_top - $bank_height) / 0.048 + 1e-6)}]
  } else {
    set y $core_bottom
  }
  if { $column % 2 == 0 } {
    place_fixed [dict get $banks $bank] $pair_left $y MY
  } else {
    set x [expr {$pair_left + $pair_width - $bank_width}]
    place_fixed [dict get $banks $bank] $x $y R0
  }
}

# REGION AND FILTER MEMORIES
# MACRO_STYLE chooses between the block's stacked pairs (the default) and the
# compact derivative's single row.
set band_bottom [expr {$core_bottom + $bank_height}]
set band_top [expr {$core_top - $bank_height}]
set halo [lindex $::env(MACRO_PLACE_HALO) 1]
set middle [expr {0.048 * round(($band_bottom + $band_top) / 2 / 0.048)}]

# An R0 memory's pins on its west edge are 24 nm squares, and at the 0.432 um
# grid an M5 track runs through the middle of each, where the router stacks
# vias on neighbouring pins and never closes (1,413 markers at the filter
# memories). A 24 nm shift centres each pin between two M5 tracks, so it is
# reached on M4.
set pin_shift 0.024
set region_channel $::env(REGION_CHANNEL_WIDTH)
set rows_right [expr {$rows_left + 4 * $pair_width}]
set style [expr {[info exists ::env(MACRO_STYLE)] ? $::env(MACRO_STYLE) : "stacked"}]

if { $style == "stacked" } {
  # The region memories stand at the west end of the central band as two pairs,
  # one against the north bank row and one against the south row, each around a
  # channel of its own. Every region memory is mirrored, so its pins face east:
  # the west memory's into the channel and the east memory's towards the update
  # pipes, where the placer puts that memory's lane logic. Facing the channel
  # too, the east memories were reached across their own width on M6 by some
  # 100 address and data nets each. The gap left between the pairs at mid-height is
  # where the event pins enter and where the tracker's results leave eastward on
  # the lower layers; with the pairs back to back at the middle, that traffic
  # had to cross the east memories on M6 and overflowed. A west strip between
  # the core edge and the memories holds the port registers.
  # The filter memories keep their pins west, towards the walkers, and stand
  # under the east end of the bank rows, so the east strip stays free for the
  # request queue and its port.
  if { $band_top - $band_bottom < 2 * ($memory_height + $halo) } {
    utl::error FLW 924 [format "Central band of %.2f um cannot hold two memories of %.2f um." \
      [expr {$band_top - $band_bottom}] $memory_height]
  }
  set upper_y [expr {0.048 * floor(($band_top - $halo - $memory_height) / 0.048)}]
  set lower_y [expr {0.048 * ceil(($band_bottom + $halo) / 0.048)}]

  set region_left [snap [expr {$core_left + $::env(REGION_WEST_STRIP)}]]
  for {set index 0} {$index < 4} {incr index} {
    set lane [expr {$index / 2}]
    set y [expr {$lane == 0 ? $upper_y : $lower_y}]
    if { $index % 2 == 0 } {
      place_fixed [dict get $regions $index] $region_left $y MY
    } else {
      set x [snap [expr {$region_left + $memory_width + $region_channel}]]
      place_fixed [dict get $regions $index] $x $y MY
    }
  }

  set filter_x [expr {[snap [expr {$rows_right - $memory_width}]] + $pin_shift}]
  place_fixed [dict get $filters 0] $filter_x $middle R0
  place_fixed [dict get $filters 1] $filter_x [expr {$middle - $memory_height}] R0
} elseif { $style == "row" } {
  # The band is too low for two memories one above the other. The region
  # memories stand in one row across its middle, from the west strip
  # eastward, as two facing pairs like the banks: 0 mirrored with its pins
  # east and 1 at R0 with its pins west around one channel, 2 and 3 around
  # the next, 1 and 2 back to back. Every lane takes ops from both event
  # ports, so each channel is reached from the corridor above the row (port
  # 0) and the one below it (port 1). The filter memories form a third
  # facing pair at the east end, the east one flush with the bank rows, and
  # the tag check stands in their channel between the walkers and the
  # request queue.
  set row_y [expr {0.048 * round(($middle - $memory_height / 2) / 0.048)}]
  if { $row_y - $halo < $band_bottom || $row_y + $memory_height + $halo > $band_top } {
    utl::error FLW 926 [format "Central band of %.2f um cannot hold a memory of %.2f um with its halo." \
      [expr {$band_top - $band_bottom}] $memory_height]
  }
  # REGION_ORIENTATIONS may turn a memory round, such as memory 0 to face
  # the west strip (R0) or memory 3 to face east (MY).
  set orientations [expr {[info exists ::env(REGION_ORIENTATIONS)] ? $::env(REGION_ORIENTATIONS) : {MY R0 MY R0}}]
  proc shift_for { orientation } {
    return [expr {$orientation == "R0" ? 0.024 : 0.0}]
  }
  set x0 [expr {[snap [expr {$core_left + $::env(REGION_WEST_STRIP)}]] + [shift_for [lindex $orientations 0]]}]
  # REGION_CHANNEL_WIDTHS may give the two channels widths of their own.
  set channels [expr {[info exists ::env(REGION_CHANNEL_WIDTHS)] ? $::env(REGION_CHANNEL_WIDTHS) \
                        : [list $region_channel $region_channel]}]
  set x1 [expr {[snap [expr {$x0 + $memory_width + [lindex $channels 0]}]] + [shift_for [lindex $orientations 1]]}]
  set x2 [expr {$x1 + $memory_width}]
  set x3 [expr {[snap [expr {$x2 + $memory_width + [lindex $channels 1]}]] + [shift_for [lindex $orientations 3]]}]
  foreach index {0 1 2 3} x [list $x0 $x1 $x2 $x3] orientation $orientations {
    place_fixed [dict get $regions $index] $x $row_y $orientation
  }
  set filter_east [expr {[snap [expr {$rows_right - $memory_width}]] + $pin_shift}]
  set filter_west [snap [expr {$filter_east - $::env(FILTER_CHANNEL_WIDTH) - $memory_width}]]
  if { $filter_west < $x3 + $memory_width + 20.0 } {
    utl::error FLW 927 "The filter pair would come within 20 um of the region row."
  }
  place_fixed [dict get $filters 0] $filter_west $row_y MY
  place_fixed [dict get $filters 1] $filter_east $row_y R0
} else {
  utl::error FLW 928 "MACRO_STYLE is stacked or row, not $style."
}

utl::info FLW 925 [format "Macros placed: strips %.2f um, pair channels %.2f um, band %.2f um." \
  $strip_width $channel_width [expr {$band_top - $band_bottom}]]
