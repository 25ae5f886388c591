# AFTER GLOBAL PLACEMENT
# The block's own step first: the density caps go and the timing is reported.
source $::env(FLOW_DIR)/post_global_place.tcl

# SPARE CELLS
# Islands of spare cells for later metal-only ECOs: one in every pair channel
# beside its banks' registers, one in each strip beside each bank row, and
# two rows of SPARE_BAND_COLUMNS over the central band. Each stands at the
# row point nearest its aim, so that none falls on a macro. Each island has
# one tie-low cell, which holds every input of its
# spares; their outputs stay open. The gates are dont_touch, so that repair
# neither sizes nor removes them. The flops are left free, since a
# dont_touch flop stops the tree builder, and their tied clock keeps them off
# the tree. Every name starts with SPARE_PREFIX.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set band_columns $::env(SPARE_BAND_COLUMNS)

# The mix of one island: kind, cell and count. The specification's section
# on the derivative gives the reasons.
set mix {
  inv    INVx2_ASAP7_75t_L    4
  nand2  NAND2x1_ASAP7_75t_L  3
  nor2   NOR2x1_ASAP7_75t_L   3
  aoi21  AOI21x1_ASAP7_75t_L  2
  oai21  OAI21x1_ASAP7_75t_L  2
  aoi22  AOI22x1_ASAP7_75t_L  2
  ao22   AO22x1_ASAP7_75t_L   2
  xnor2  XNOR2x1_ASAP7_75t_L  2
  xor2   XOR2x1_ASAP7_75t_L   1
  buf2   BUFx2_ASAP7_75t_L    2
  buf4   BUFx4_ASAP7_75t_L    2
  flop   SDFHx1_ASAP7_75t_L   2
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
foreach {kind cell count} $mix {
  if { [$db findMaster $cell] == "NULL" } {
    utl::error FLW 1100 "Spare cell $cell is not in the libraries."
  }
}

# The nearest point on a row to (x, y), in database units.
set ::row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set ::row_height [expr {[$box yMax] - [$box yMin]}]
}
proc nearest_row_point { x y } {
  global row_boxes
  set best ""
  foreach box $row_boxes {
    lassign $box left bottom right top
    set px [expr {min(max($x, $left + 2000), $right - 2000)}]
    if { $px < $left || $px > $right } {
      continue
    }
    set distance [expr {abs($px - $x) + abs($bottom - $y)}]
    if { $best == "" || $distance < [lindex $best 2] } {
      set best [list $px $bottom $distance]
    }
  }
  return $best
}

set core [$block getCoreArea]
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x64" } {
    set box [$inst getBBox]
    lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
  }
}
if { [llength $banks] != 16 } {
  utl::error FLW 1103 "Spares: [llength $banks] banks found, 16 expected."
}

# AIMS
set aims {}
set row_middles [lsort -unique -integer [lmap bank $banks {expr {([lindex $bank 1] + [lindex $bank 3]) / 2}}]]
foreach left $banks {
  if { [lindex $left 4] != "MY" } {
    continue
  }
  set nearest ""
  foreach right $banks {
    if { [lindex $right 4] == "R0" && [lindex $right 1] == [lindex $left 1] && [lindex $right 0] > [lindex $left 2]
         && ($nearest == "" || [lindex $right 0] < [lindex $nearest 0]) } {
      set nearest $right
    }
  }
  if { $nearest != "" } {
    lappend aims [list [expr {([lindex $left 2] + [lindex $nearest 0]) / 2}] [expr {([lindex $left 1] + [lindex $left 3]) / 2}]]
  }
}
set rows_left [tcl::mathfunc::min {*}[lmap bank $banks {lindex $bank 0}]]
set rows_right [tcl::mathfunc::max {*}[lmap bank $banks {lindex $bank 2}]]
foreach middle $row_middles {
  lappend aims [list [expr {([$core xMin] + $rows_left) / 2}] $middle] [list [expr {($rows_right + [$core xMax]) / 2}] $middle]
}
set band_bottom [tcl::mathfunc::min {*}[lmap bank $banks {lindex $bank 3}]]
set band_top [tcl::mathfunc::max {*}[lmap bank $banks {lindex $bank 1}]]
set core_width [expr {[$core xMax] - [$core xMin]}]
foreach y [list [expr {$band_bottom + ($band_top - $band_bottom) / 4}] [expr {$band_top - ($band_top - $band_bottom) / 4}]] {
  for {set column 0} {$column < $band_columns} {incr column} {
    lappend aims [list [expr {round([$core xMin] + ($column + 0.5) * $core_width / $band_columns)}] [expr {round($y)}]]
  }
}

set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report "island x_um y_um cells"
set total 0
set islands 0
foreach aim $aims {
  lassign $aim target_x target_y
  set point [nearest_row_point $target_x $target_y]
  if { $point == "" } {
    utl::error FLW 1101 "No row for spare island at ($target_x, $target_y)."
  }
  lassign $point x y
  set island [format "%s%02d" $prefix $islands]

  set tie [odb::dbInst_create $block $tie_master "${island}_tielo"]
  set low [odb::dbNet_create $block "${island}_low"]
  [$tie findITerm L] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1

  set cells 0
  foreach {kind cell count} $mix {
    set master [$db findMaster $cell]
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master "${island}_${kind}_$n"]
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] in {POWER GROUND} } {
          continue
        }
        if { [$mterm getIoType] == "INPUT" } {
          [$inst findITerm [$mterm getName]] connect $low
        }
      }
      # Spread along the row, two cells a micron, and over three rows.
      set offset [expr {($cells / 2) * $dbu / 2}]
      set shift [expr {($cells % 3) * $::row_height}]
      $inst setLocation [expr {$x + $offset}] [expr {$y + $shift}]
      $inst setPlacementStatus PLACED
      if { ![$master isSequential] } {
        $inst setDoNotTouch 1
      }
      incr cells
    }
  }
  $low setDoNotTouch 1
  puts $report [format "%s %.2f %.2f %d" $island [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $cells]
  incr total $cells
  incr islands
}
global_connect
if { $islands != $::env(SPARE_ISLANDS) } {
  utl::error FLW 1104 "Spares: $islands islands, SPARE_ISLANDS is $::env(SPARE_ISLANDS)."
}
puts $report "total $total spares in $islands islands"
close $report
utl::info FLW 1102 "Spares: $total cells in $islands islands."
