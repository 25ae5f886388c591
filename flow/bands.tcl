# RESERVED M7 BANDS
# The top level takes a third of the M7 tracks over the whole outline for its
# own buses. They are vertical bands spread evenly across the die, each a
# routing obstruction on M7, so nothing of this block is drawn there.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set layer [$tech findLayer M7]

set die [$block getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]

set tracks {}
foreach x [[$block findTrackGrid $layer] getGridX] {
  if { $x > [$die xMin] && $x < [$die xMax] } {
    lappend tracks $x
  }
}
set track_count [llength $tracks]
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]

# The band count follows the trial pitch; the band width is then set in whole
# tracks, rounded up, so that the bands hold at least a third of them.
set band_count [expr {max(1, round($die_width / $::env(BAND_PITCH)))}]
set band_tracks [expr {int(ceil($track_count / (3.0 * $band_count)))}]
set slot [expr {double($track_count) / $band_count}]

set reserved 0
for {set band 0} {$band < $band_count} {incr band} {
  set first [expr {round(($band + 0.5) * $slot - $band_tracks / 2.0)}]
  set last [expr {$first + $band_tracks - 1}]
  set left [expr {[lindex $tracks $first] - $track_pitch / 2}]
  set right [expr {[lindex $tracks $last] + $track_pitch / 2}]
  odb::dbObstruction_create $block $layer $left [$die yMin] $right [$die yMax]
  incr reserved $band_tracks
}

utl::info FLW 930 [format "M7 bands: %d of %.2f um, %d of %d tracks (%.1f%%)." \
  $band_count [expr {$band_tracks * $track_pitch / double($dbu)}] \
  $reserved $track_count [expr {100.0 * $reserved / $track_count}]]
