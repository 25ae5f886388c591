# SIGNED-OFF DATABASE
# The compact derivative of release 1.3 as signed off. Every cell keeps its
# master and place; only the spares' pins and the nets on them change.
set source $::env(ECO_SOURCE)
read_db $source/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set spare_prefix $::env(SPARE_PREFIX)

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set wired [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set wired [$net getName] [net_pins $net]
  }
}
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# SPARES
# A gate of the patch takes the free spare of its kind that lies nearest to
# the cells that it connects to: the drivers of its input nets and the
# loads that it takes over.
set used [dict create]
proc location { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc find_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 1201 "ECO 2: net $name is not in the layout."
  }
  return $net
}
proc find_iterm { pin } {
  set slash [string last / $pin]
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
  if { $inst == "NULL" } {
    utl::error FLW 1202 "ECO 2: no instance for pin $pin."
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if { $iterm == "NULL" } {
    utl::error FLW 1202 "ECO 2: no pin $pin."
  }
  return $iterm
}
# The spares and their tie nets are dont_touch, which odb enforces on every
# connection: a used spare becomes logic, and its tie net is opened for the
# change and held again after it.
proc take_spare { inst } {
  $inst setDoNotTouch 0
}
proc move_iterm { iterm net } {
  set old [$iterm getNet]
  set hold [expr {$old != "NULL" && [$old isDoNotTouch]}]
  if { $hold } {
    $old setDoNotTouch 0
  }
  $iterm disconnect
  if { $hold } {
    $old setDoNotTouch 1
  }
  if { $net != "NULL" } {
    $iterm connect $net
  }
}

proc net_anchor { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [location [$iterm getInst]]
    }
  }
  return {}
}
proc nearest_spare { kind points } {
  global spare_prefix used
  set xs 0
  set ys 0
  foreach point $points {
    lassign $point x y
    incr xs $x
    incr ys $y
  }
  set x [expr {$xs / [llength $points]}]
  set y [expr {$ys / [llength $points]}]
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [string first $spare_prefix $name] != 0 || [dict exists $used $name] } {
      continue
    }
    if { [[$inst getMaster] getName] != $kind } {
      continue
    }
    lassign [location $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if { $best == "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 1203 "ECO 2: no free spare $kind left."
  }
  return [list $best $x $y $best_distance]
}

# A spare's input leaves its tie net for the given net; its output drives a
# new net named after the gate. Loads listed as INSTANCE/PIN move onto it.
# Inputs listed as static (a register that changes only on a CONTROL write)
# do not count, so that the gate stays beside the timed path.
proc spare_gate { name kind inputs output loads reason {static {}} } {
  global used
  set block [ord::get_db_block]
  set points {}
  dict for {pin net_name} $inputs {
    if { $pin in $static } {
      continue
    }
    set anchor [net_anchor [find_net $net_name]]
    if { $anchor != {} } {
      lappend points $anchor
    }
  }
  foreach load $loads {
    lappend points [location [[find_iterm $load] getInst]]
  }
  lassign [nearest_spare $kind $points] inst x y distance
  dict set used [$inst getName] [list $name $kind $reason]
  take_spare $inst
  dict for {pin net_name} $inputs {
    move_iterm [$inst findITerm $pin] [find_net $net_name]
  }
  set net [odb::dbNet_create $block "eco2_$name"]
  [$inst findITerm $output] connect $net
  foreach load $loads {
    move_iterm [find_iterm $load] $net
  }
  utl::info FLW 1204 [format "ECO 2: %s is %s, %.1f um from the centre of its connections." $name [$inst getName] \
    [expr {$distance / 1000.0}]]
  return $inst
}

# A spare flop: the patch gives its D; the clock comes from the leaf net of a
# register of its gated group, the scan enable from the nearest scan flop,
# and it joins the chain of the nearest flop of a shorter chain.
proc spare_flop { name kind sibling reason } {
  global used
  set block [ord::get_db_block]
  set sibling_inst [$block findInst $sibling]
  if { $sibling_inst == "NULL" } {
    utl::error FLW 1205 "ECO 2: register $sibling is not in the layout."
  }
  lassign [nearest_spare $kind [list [location $sibling_inst]]] inst x y distance
  dict set used [$inst getName] [list $name $kind $reason]
  take_spare $inst
  move_iterm [$inst findITerm CLK] [[$sibling_inst findITerm CLK] getNet]
  set net [odb::dbNet_create $block "eco2_${name}_n"]
  [$inst findITerm QN] connect $net
  utl::info FLW 1204 [format "ECO 2: %s is %s, %.1f um from %s." $name [$inst getName] [expr {$distance / 1000.0}] \
    $sibling]
  return $inst
}

proc connect_pin { inst pin net_name } {
  move_iterm [$inst findITerm $pin] [find_net $net_name]
}

global_route -start_incremental
source $::env(ECO_PATCH)

# SCAN
# A used spare flop joins the chain of the nearest scan flop among the
# chains that are one flop short, just ahead of it, and takes that flop's
# scan enable.
set lengths [open $::env(SCAN_REPORT_SOURCE) r]
set chain_header [gets $lengths]
set chain_rows [dict create]
while { [gets $lengths line] >= 0 } {
  if { [string trim $line] != "" } {
    dict set chain_rows [lindex $line 0] [lrange $line 1 end]
  }
}
close $lengths
proc chain_of { flop } {
  set current $flop
  for {set hops 0} {$hops < 100000} {incr hops} {
    set net [[$current findITerm SI] getNet]
    while { 1 } {
      foreach bterm [$net getBTerms] {
        if { [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] } {
          return $index
        }
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver == "" } {
        utl::error FLW 1206 "ECO 2: the chain through [$flop getName] breaks ahead of [$current getName]."
      }
      if { [string match SDFH* [[$driver getMaster] getName]] } {
        break
      }
      set inputs {}
      foreach iterm [$driver getITerms] {
        if { [$iterm isInputSignal] } {
          lappend inputs $iterm
        }
      }
      if { [llength $inputs] != 1 } {
        utl::error FLW 1206 "ECO 2: the chain through [$flop getName] passes [$driver getName], which is no buffer."
      }
      set net [[lindex $inputs 0] getNet]
    }
    set current $driver
  }
  utl::error FLW 1207 "ECO 2: no chain head found from [$flop getName]."
}
set shortest [lindex [lsort -integer [lmap row [dict values $chain_rows] {lindex $row 0}]] 0]
set stitched 0
dict for {name record} $used {
  set inst [$block findInst $name]
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set nearest ""
  set nearest_distance 0
  lassign [location $inst] x y
  foreach other [$block getInsts] {
    set other_name [$other getName]
    if { ![string match SDFH* [[$other getMaster] getName]] || [string first $spare_prefix $other_name] == 0 } {
      continue
    }
    lassign [location $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if { $nearest != "" && $distance >= $nearest_distance } {
      continue
    }
    set index [chain_of $other]
    if { [lindex [dict get $chain_rows $index] 0] != $shortest } {
      continue
    }
    set nearest $other
    set nearest_distance $distance
  }
  if { $nearest == "" } {
    utl::error FLW 1208 "ECO 2: no chain of $shortest flops for $name."
  }
  set index [chain_of $nearest]
  connect_pin $inst SE [[[$nearest findITerm SE] getNet] getName]
  set scan_in [$nearest findITerm SI]
  set link [$scan_in getNet]
  move_iterm $scan_in [[$inst findITerm QN] getNet]
  # The hop into the new flop runs through a spare buffer: the flop takes a
  # leaf behind the settings gate, whose clock can arrive some 25 ps after
  # the flop ahead of it in the chain, and the direct hop then held by 8.8 ps
  # at FF where 10 are wanted (rebuild of run 023).
  set function [lindex $record 0]
  lassign [nearest_spare BUFx2_ASAP7_75t_L [list [location $inst]]] buffer
  dict set used [$buffer getName] [list ${function}_scan BUFx2_ASAP7_75t_L "scan hop into $function, for hold"]
  take_spare $buffer
  move_iterm [$buffer findITerm A] $link
  set hop [odb::dbNet_create $block "eco2_${function}_scan"]
  [$buffer findITerm Y] connect $hop
  move_iterm [$inst findITerm SI] $hop
  lassign [dict get $chain_rows $index] flops first last
  if { $first == [$nearest getName] } {
    set first [$inst getName]
  }
  dict set chain_rows $index [list [expr {$flops + 1}] $first $last]
  incr stitched
  utl::info FLW 1209 [format "ECO 2: %s joins scan_in\[%d\] ahead of %s, %.1f um away." $name $index \
    [$nearest getName] [expr {$nearest_distance / 1000.0}]]
}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report $chain_header
dict for {index row} $chain_rows {
  lassign $row flops first last
  puts $report "$index $flops [string map {\[ \\\[ \] \\\]} $first] [string map {\[ \\\[ \] \\\]} $last]"
}
close $report

# FROZEN CELLS
# Every cell must keep its master and place.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $placed $name] } {
    utl::error FLW 1210 "ECO 2: cell $name was added."
  }
  lassign [dict get $placed $name] master location orient
  if { $master != [[$inst getMaster] getName] || $location != [$inst getLocation] || $orient != [$inst getOrient] } {
    utl::error FLW 1210 "ECO 2: cell $name changed master or place."
  }
}
if { [dict size $placed] != [llength [$block getInsts]] } {
  utl::error FLW 1210 "ECO 2: cells were removed."
}

# TOUCHED NETS
# Only nets whose pins changed are routed again. Every other signal net is
# held with dont_touch, so that the router neither rips it up nor moves it.
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![dict exists $wired $name] || [dict get $wired $name] != [net_pins $net] } {
    dict set touched $name $net
  }
}
set held {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held $net
  }
}
# A net that lost a pin is routed anew; one that only gained pins keeps its
# wire, which the router extends to them. The new wiring keeps to M2 to M6,
# so that M7, where the bands lie, and the masks above it stay as signed off.
proc wire_layers { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  while { [$decoder next] != $odb::dbWireDecoder_END_DECODE } {
    catch { lappend layers [[$decoder getLayer] getName] }
  }
  return [lsort -unique $layers]
}
lassign [split $::env(ECO_LAYERS) -] lowest highest
set allowed {M1}
for {set level [string range $lowest 1 end]} {$level <= [string range $highest 1 end]} {incr level} {
  lappend allowed M$level
}
set extended 0
set kept_layers {}
set anew {}
dict for {name net} $touched {
  set before [expr {[dict exists $wired $name] ? [dict get $wired $name] : {}}]
  set lost 0
  foreach pin $before {
    if { $pin ni [net_pins $net] } {
      set lost 1
    }
  }
  if { $lost && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  if { [$net getWire] == "NULL" } {
    lappend anew $net
  } else {
    incr extended
    set outside 0
    foreach layer [wire_layers [$net getWire]] {
      if { $layer ni $allowed } {
        set outside 1
      }
    }
    if { $outside } {
      lappend kept_layers $name
    } else {
      lappend anew $net
    }
  }
}
# A net that already reaches above them keeps its layers, since a range
# below its wire would route it anew.
set_net_routing -layers $::env(ECO_LAYERS) $anew
utl::info FLW 1211 "ECO 2: [dict size $used] spares used, [dict size $touched] nets to route again,\
  $extended of them extended, [llength $kept_layers] with wire above $highest ($kept_layers)."

# ROUTE
# Without -allow_congestion an overflow of the global route stops the stage.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_eco2_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco2_drc.rpt -verbose 1
set markers [drt::detailed_route_num_drvs]
foreach net $held {
  $net setDoNotTouch 0
}
if { $markers > 0 } {
  utl::error FLW 1212 "ECO 2 route left $markers violations; see 5_eco2_drc.rpt."
}

# RECORD
set summary [open $::env(REPORTS_DIR)/eco2_summary.txt w]
puts $summary "cells_added 0"
puts $summary "cells_removed 0"
puts $summary "cells_resized 0"
puts $summary "cells_moved 0"
puts $summary "spares_used [dict size $used]"
puts $summary "flops_stitched $stitched"
puts $summary "nets_rerouted [dict size $touched]"
puts $summary "route_markers $markers"
close $summary
set spares [open $::env(REPORTS_DIR)/spares_used.txt w]
dict for {name record} $used {
  lassign $record role kind reason
  lassign [location [$block findInst $name]] x y
  puts $spares [format "%s %s %s %.2f %.2f %s" $name $role $kind [expr {$x / 1000.0}] [expr {$y / 1000.0}] $reason]
}
close $spares
set nets [open $::env(REPORTS_DIR)/nets_rerouted.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $nets $name
}
close $nets

global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
