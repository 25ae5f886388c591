# BUMPS
# Each rail has a bump every BUMP_PITCH in both directions: power bumps at
# the half pitches from the die corner, ground bumps half a pitch further on,
# both on the crossings of their own M8 and M9 straps. A bump feeds the block
# wherever its rail's M9 strap runs under the pad, so each bump becomes a row
# of points along that strap, 2 um apart, within the pad and the die.
source [file join [file dirname [info script]] flow_settings.tcl]
set settings [flow_settings $::env(FLOW_CONFIG)]
set pitch [dict get $settings BUMP_PITCH]
set pad [dict get $settings BUMP_PAD_SIZE]
set step 2.0

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / $dbu}]
set die_right [expr {[$die xMax] / $dbu}]
set die_bottom [expr {[$die yMin] / $dbu}]
set die_top [expr {[$die yMax] / $dbu}]

# M9 STRAPS
proc m9_straps { net_name } {
  global dbu
  set straps {}
  set net [[ord::get_db_block] findNet $net_name]
  if { $net == "NULL" } {
    error "No supply net $net_name."
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "M9" } {
        lappend straps [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] \
                             [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
      }
    }
  }
  return $straps
}

# FEED POINTS
set lines {}
set counts {}
foreach {net offset} [list VDD 0.5 VSS 1.0] {
  set straps [m9_straps $net]
  set points {}
  for {set i 0} {$die_left + ($i + $offset) * $pitch < $die_right} {incr i} {
    set x [expr {$die_left + ($i + $offset) * $pitch}]
    set strap ""
    foreach candidate $straps {
      if { [lindex $candidate 0] <= $x && $x <= [lindex $candidate 1] } {
        set strap $candidate
      }
    }
    if { $strap == "" } {
      puts stderr "No $net strap on M9 under the bumps at x = $x um."
      exit 1
    }
    set centre [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
    for {set j 0} {$die_bottom + ($j + $offset) * $pitch < $die_top} {incr j} {
      set y [expr {$die_bottom + ($j + $offset) * $pitch}]
      set low [expr {max($y - $pad / 2, [lindex $strap 2])}]
      set high [expr {min($y + $pad / 2, [lindex $strap 3])}]
      for {set point $low} {$point <= $high + 1e-6} {set point [expr {$point + $step}]} {
        lappend points [format {["M9", %.3f, %.3f]} $centre $point]
      }
    }
  }
  lappend lines "sources.$net = \[[join $points {, }]\]"
  lappend counts "$net [llength $points]"
}

set output [open $::env(SOURCES_FILE) w]
puts $output "# under \[power\] in the sign-off configuration"
puts $output [join $lines \n]
close $output
puts "power_sources: feed points [join $counts {, }] in $::env(SOURCES_FILE)"
