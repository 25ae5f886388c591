# ROUTED DATABASE AND PARASITICS
# The routed block of the base run, with the parasitics that its final
# report extracted, read for each corner.
set source $::env(ECO_SOURCE)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(NEEDLEFISH_SDC)
set_propagated_clock [all_clocks]

# TIMING AS ROUTED
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/eco_before.txt w]
puts $report [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $report [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $report [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
close $report
report_check_types -max_slew -max_capacitance -violators -digits 1 > $::env(REPORTS_DIR)/eco_before_limits.txt

# CELLS AND NETS AS ROUTED
set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set wired [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set wired [$net getName] [net_pins $net]
  }
}

# REPAIR
# Slew and capacitance first, then setup at the slow corner and hold at the
# fast one wherever they are under the flow's margins. Earlier repairs held
# those margins only on estimated parasitics, and the extracted hold of a
# direct scan hop came out up to 6 ps lower, so this is the one round that
# holds them on extraction. A layout within its margins leaves the round
# with nothing to do.
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set setup_short [expr {[sta::worst_slack -max] < $::env(SETUP_SLACK_MARGIN)}]
set hold_short [expr {[sta::worst_slack -min] < $::env(HOLD_SLACK_MARGIN)}]
utl::info FLW 1051 "ECO: $limits slew and load violations, setup short: $setup_short, hold short: $hold_short."

remove_fillers
global_route -start_incremental
if { $limits > 0 } {
  repair_design
}
if { $setup_short } {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
}
if { $hold_short && [info exists ::env(ECO_HOLD_TARGETED)] && $::env(ECO_HOLD_TARGETED) } {
  # Only the endpoints under the margin get a buffer ahead of their pin, a
  # round at a time, since the repair command also lifts every endpoint near
  # the margin. Many such endpoints mean the flow's margin failed, and stop.
  for {set round 0} {$round < 3} {incr round} {
    set ends [find_timing_paths -path_delay min -corner fast -slack_max $::env(HOLD_SLACK_MARGIN) \
                -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    if { [llength $ends] == 0 } {
      break
    }
    if { [llength $ends] > $::env(ECO_HOLD_TARGETED) } {
      utl::error FLW 1053 "ECO: [llength $ends] endpoints under the hold margin, over the $::env(ECO_HOLD_TARGETED) that the round mends one by one."
    }
    foreach end $ends {
      set pin [get_property $end endpoint]
      utl::info FLW 1054 [format "ECO: hold buffer ahead of %s (%.1f ps)." [get_full_name $pin] [get_property $end slack]]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
    }
  }
} elseif { $hold_short } {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}

# LEGALIZE
# Cells that the repair left alone are locked, so that only new and resized
# cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $placed $name] || [lindex [dict get $placed $name] 0] != [[$inst getMaster] getName] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# TOUCHED NETS
# A net is routed again when its pins changed or one of its cells is new,
# resized or moved.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $placed $name] } {
    continue
  }
  lassign [dict get $placed $name] master location orient
  if { $master == [[$inst getMaster] getName] && ($location != [$inst getLocation] || $orient != [$inst getOrient]) } {
    lappend moved $inst
  }
}
set touched [dict create]
foreach inst [concat $changed $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![dict exists $wired $name] || [dict get $wired $name] != [net_pins $net] } {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 1050 "ECO: [llength $changed] new or resized cells, [llength $moved] moved, [dict size $touched] nets to route again."

# ROUTE AGAIN
# With nothing touched the routed wires stand as they are.
global_route -end_incremental
if { [dict size $touched] > 0 } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  set rounds 0
  while { [check_antennas] > 0 && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
    incr rounds
  }
  if { [drt::detailed_route_num_drvs] > 0 } {
    utl::error FLW 1052 "ECO route left [drt::detailed_route_num_drvs] violations; see 5_eco_drc.rpt."
  }
}

# FILL AND SAVE
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
