# SUPPLY PINS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $floating] > 0 } {
  utl::error FLW 980 "[llength $floating] supply pins on no net, such as [lrange $floating 0 4]."
}

# GRID
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# MACROS
# Each macro must be fixed, lie inside the core on the manufacturing grid,
# and overlap no other macro.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set faults {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if { [$macro getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend faults "$name is [$macro getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "$name leaves the core"
  }
  lassign [$macro getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if { $other == $macro || [$other getName] < $name } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
if { [llength $faults] > 0 } {
  utl::error FLW 981 "Illegal macros:\n[join $faults \n]"
}
utl::info FLW 982 "Grid and macros checked: [llength $macros] macros, supplies connected."
