# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 over logic and macros alike, at
# twice the density of the platform's grid. The bank rows draw about
# 3.4 W/mm2, and the grid is sized for 4 W/mm2 over the whole core rather
# than in two densities.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513

# M7 BETWEEN THE BANDS
# The reserved bands are the M7 obstructions already in the block. Each gap
# between two bands gets pairs of straps on a 3.24 um pitch, centred in the
# gap, and nothing comes nearer than 1 um to a band.
set strap_width 0.544
set strap_spacing 0.544
set pair_pitch 3.24
set clearance 1.0
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] == "M7" } {
    lappend bands [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
if { [llength $bands] == 0 } {
  utl::error FLW 970 "No M7 bands found; the band step must run before the grid."
}
set gaps {}
set start $core_left
foreach band [lsort -real -index 0 $bands] {
  lappend gaps [list $start [lindex $band 0]]
  set start [lindex $band 1]
}
lappend gaps [list $start $core_right]

# Each pair is its own stripe set, placed by the centre of its power strap,
# since pdngen offsets count from the core edge and one set a call keeps the
# pairs where the gaps put them.
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set core_width [expr {$core_right - $core_left}]
set m7_pairs 0
foreach gap $gaps {
  lassign $gap left right
  set room [expr {$right - $left - 2 * $clearance}]
  if { $room < $pair_width } {
    continue
  }
  set pairs [expr {int(($room - $pair_width) / $pair_pitch) + 1}]
  set first [expr {$left + $clearance + ($room - ($pairs - 1) * $pair_pitch - $pair_width) / 2}]
  for {set pair 0} {$pair < $pairs} {incr pair} {
    set center [expr {$first + $pair * $pair_pitch + $strap_width / 2}]
    add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing \
      -pitch $core_width -offset [expr {$center - $core_left}] -number_of_straps 1
    incr m7_pairs
  }
}

# CHIP GRID ON M8 AND M9
# M8 and M9 continue the chip grid, each rail on the bump pitch and counted
# from the die corner. Power straps lie BUMP_POWER_OFFSET from the corner and
# ground straps half a pitch further on, so the bumps of each rail sit on the
# crossings of its own straps. The first strap set starts with the rail that
# lies at least a quarter pitch in, so that no bundle runs off the die.
set bump_pitch $::env(BUMP_PITCH)
set half_pitch [expr {$bump_pitch / 2}]
set quarter_pitch [expr {$bump_pitch / 4}]
set power_offset [expr {fmod($::env(BUMP_POWER_OFFSET), $bump_pitch)}]
set ground_offset [expr {fmod($power_offset + $half_pitch, $bump_pitch)}]
if { $power_offset >= $quarter_pitch && ($power_offset < $ground_offset || $ground_offset < $quarter_pitch) } {
  set first_rail POWER
  set first_offset $power_offset
} else {
  set first_rail GROUND
  set first_offset $ground_offset
}

# Each strap is a bundle of fingers just under the 2 um width limit of M8 and
# M9. A single strap carried the region memories' current 35 um to the
# nearest bump and made half of their drop. pdngen drops a finger that comes
# within 2 um of another of its net, hence the 2.48 um gaps.
set finger_width 1.92
set finger_pitch 4.4
set fingers 5
for {set finger 0} {$finger < $fingers} {incr finger} {
  set shift [expr {($finger - ($fingers - 1) / 2.0) * $finger_pitch}]
  add_pdn_stripe -grid core -layer M8 -width $finger_width -spacing [expr {$half_pitch - $finger_width}] \
    -pitch $bump_pitch -offset [expr {$first_offset + $shift - ($core_bottom - $die_bottom)}] \
    -starts_with $first_rail -extend_to_boundary
  add_pdn_stripe -grid core -layer M9 -width $finger_width -spacing [expr {$half_pitch - $finger_width}] \
    -pitch $bump_pitch -offset [expr {$first_offset + $shift - ($core_left - $die_left)}] \
    -starts_with $first_rail -extend_to_boundary
}

# VIAS
# The via arrays between M6 and M7 and between M8 and M9 need wider cut
# pitches than the generated default, which breaks the cut spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The macros have their supply rails on M4; the core grid's M5 straps cross
# them and take them up.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

utl::info FLW 971 "Grid: [llength $gaps] M7 gaps with $m7_pairs strap pairs."
