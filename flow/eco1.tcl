# ROUTED DATABASE
# The signed-off block of the frozen release, with its parasitics for each
# corner. The edits come from the patched RTL's synthesis.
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

set block [ord::get_db_block]
set db [ord::get_db]

# CELLS AND NETS AS SIGNED OFF
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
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

# EDITS
# Tie inputs go to a tie cell of their own; a new register takes its clock
# from the nearest register of its gated group, found after placement.
proc eco_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

set ties 0
proc eco_tie { inst pin value } {
  global ties
  set block [ord::get_db_block]
  set master [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco1_tie_$ties"]
  set net [odb::dbNet_create $block "eco1_tie_net_$ties"]
  [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
  [$inst findITerm $pin] connect $net
  incr ties
}

set clock_groups [dict create]
proc eco_clock { inst siblings } {
  global clock_groups
  dict set clock_groups [$inst getName] $siblings
}

remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)

# PLACEMENT OF NEW CELLS
# Each new cell starts at the mean of the cells that it connects to, placed
# ones first; the legalizer then moves only new cells.
set added {}
foreach inst [$block getInsts] {
  if { ![dict exists $placed [$inst getName]] } {
    lappend added $inst
  }
}
proc mean_location { inst fanout } {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    if { [llength [$net getITerms]] > $fanout } {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour == $inst || [$neighbour getPlacementStatus] ni {PLACED LOCKED FIRM} } {
        continue
      }
      lassign [$neighbour getLocation] x y
      incr xs $x
      incr ys $y
      incr count
    }
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}
# Nets of high fanout count only for a cell that has no other neighbour.
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    set location [mean_location $inst 40]
    if { $location == {} } {
      set location [mean_location $inst 100000]
    }
    if { $location != {} } {
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if { [$inst getPlacementStatus] ni {PLACED} } {
    utl::error FLW 1060 "ECO: new cell [$inst getName] connects to no placed cell."
  }
}

# CLOCK AND SCAN OF NEW REGISTERS
# A new register takes the leaf clock net of the nearest register of its
# gated group, and the scan enable of the nearest scan flop. It joins the
# chain of that flop right after it.
proc distance { a b } {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc chain_of { flop } {
  set seen 0
  set current $flop
  while { $seen < 100000 } {
    set net [[$current findITerm SI] getNet]
    foreach bterm [$net getBTerms] {
      if { [string match scan_in* [$bterm getName]] } {
        return [$bterm getName]
      }
    }
    # Hold buffers may sit on a scan hop.
    set previous ""
    while { $previous == "" } {
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver == "" } {
        utl::error FLW 1061 "ECO: the chain through [$flop getName] breaks ahead of [$current getName]."
      }
      if { [string match SDFH* [[$driver getMaster] getName]] } {
        set previous $driver
      } else {
        set inputs {}
        foreach iterm [$driver getITerms] {
          if { [$iterm isInputSignal] } {
            lappend inputs $iterm
          }
        }
        if { [llength $inputs] != 1 } {
          utl::error FLW 1061 "ECO: the chain through [$flop getName] passes [$driver getName], which is no buffer."
        }
        set net [[lindex $inputs 0] getNet]
        foreach bterm [$net getBTerms] {
          if { [string match scan_in* [$bterm getName]] } {
            return [$bterm getName]
          }
        }
      }
    }
    set current $previous
    incr seen
  }
  utl::error FLW 1062 "ECO: no chain head found from [$flop getName]."
}

set scan_flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && [dict exists $placed [$inst getName]] } {
    lappend scan_flops $inst
  }
}
# The stitch report of the frozen release: flops, first and last flop a chain.
set lengths [open $::env(SCAN_REPORT_SOURCE) r]
set chain_header [gets $lengths]
set chain_rows [dict create]
while { [gets $lengths line] >= 0 } {
  if { [string trim $line] != "" } {
    dict set chain_rows [lindex $line 0] [lrange $line 1 end]
  }
}
close $lengths

dict for {name siblings} $clock_groups {
  set inst [$block findInst $name]
  set best ""
  foreach sibling $siblings {
    set other [$block findInst $sibling]
    if { $other == "NULL" } {
      utl::error FLW 1063 "ECO: register $sibling of the gated group of $name is not in the layout."
    }
    if { $best == "" || [distance $inst $other] < [distance $inst $best] } {
      set best $other
    }
  }
  if { $best == "" } {
    utl::error FLW 1064 "ECO: $name has no register of its gated group in the layout."
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]

  set nearest ""
  foreach flop $scan_flops {
    if { $nearest == "" || [distance $inst $flop] < [distance $inst $nearest] } {
      set nearest $flop
    }
  }
  # The new register goes into the chain just ahead of that flop.
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
  set output [[$inst findITerm QN] getNet]
  if { $output == "NULL" } {
    set output [odb::dbNet_create $block "eco1_scan_[$inst getName]"]
    [$inst findITerm QN] connect $output
  }
  set scan_in [$nearest findITerm SI]
  set link [$scan_in getNet]
  $scan_in disconnect
  $scan_in connect $output
  [$inst findITerm SI] connect $link
  set chain [chain_of $inst]
  if { ![regexp {^scan_in\[([0-9]+)\]$} $chain -> index] || ![dict exists $chain_rows $index] } {
    utl::error FLW 1068 "ECO: $chain is not a chain of the stitch report."
  }
  lassign [dict get $chain_rows $index] flops first last
  if { $first == [string map {\\ {}} [$nearest getName]] } {
    set first [string map {\\ {}} [$inst getName]]
  }
  dict set chain_rows $index [list [expr {$flops + 1}] $first $last]
  utl::info FLW 1065 "ECO: $name joins $chain ahead of [$nearest getName]."
}

# CHAIN LENGTHS
# The stitch report with the new flops counted in.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report $chain_header
dict for {index row} $chain_rows {
  lassign $row flops first last
  puts $report "$index $flops [string map {\[ \\\[ \] \\\]} $first] [string map {\[ \\\[ \] \\\]} $last]"
}
close $report

# REPAIR OF THE NEW LOGIC
# Synthesis sized the copied logic for no wires. With parasitics estimated
# from placement, slew and load are repaired, then setup at the slow corner,
# on the new cells and nets alone: the frozen cells are held untouched, so
# that estimates cannot resize logic that extraction signed off. Hold waits
# for the extracted round.
set frozen_cells {}
foreach inst [$block getInsts] {
  if { [dict exists $placed [$inst getName]] } {
    lappend frozen_cells [$inst getName]
  }
}
set_dont_touch [get_cells $frozen_cells]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
unset_dont_touch [get_cells $frozen_cells]

# LEGALIZE
# Every cell of the frozen layout that the repair left alone is locked, so
# that only new and resized cells move.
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
# A net is routed again when its pins changed or one of its cells is new or
# resized. Fill cells, removed ahead of the edits, are not counted.
set removed 0
set resized 0
dict for {name record} $placed {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    if { ![[$db findMaster [lindex $record 0]] isFiller] } {
      incr removed
    }
  } elseif { [lindex $record 0] != [[$inst getMaster] getName] } {
    incr resized
  }
}
set added {}
foreach inst [$block getInsts] {
  if { ![dict exists $placed [$inst getName]] } {
    lappend added $inst
  }
}
set touched [dict create]
foreach inst $changed {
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
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
dict for {name net} $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set summary [open $::env(REPORTS_DIR)/eco1_summary.txt w]
puts $summary "cells_added [llength $added]"
puts $summary "cells_removed $removed"
puts $summary "cells_resized $resized"
puts $summary "flops_added [dict size $clock_groups]"
puts $summary "nets_rerouted [dict size $touched]"
close $summary
utl::info FLW 1066 "ECO: [llength $added] cells added, $removed removed, [dict size $touched] nets to route again."

# ROUTE
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco1_drc.rpt -verbose 1
set rounds 0
while { [check_antennas] > 0 && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco1_drc.rpt -verbose 1
  incr rounds
}
if { [drt::detailed_route_num_drvs] > 0 } {
  utl::error FLW 1067 "ECO route left [drt::detailed_route_num_drvs] violations; see 5_eco1_drc.rpt."
}

# FILL AND SAVE
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
