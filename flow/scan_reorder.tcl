# SCAN ORDER BY CLOCK LEAF
# Once the tree stands, each chain keeps its flops, its ends and its length,
# but visits them one clock leaf at a time: flops on the same leaf net take
# their clock at nearly the same time, so a hop between them holds without
# buffers. The leaves follow one another in the order of the chain's stitch
# by location (each leaf placed at the mean of its flops' old positions), so
# the chain still climbs and comes down its strip. Buffers and inverters
# that placement put on the old links are left without loads and removed.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# The flops of a chain in their present order, from scan_in through SI and
# QN, passing the buffers and inverter pairs that placement put on the way.
proc chain_flops { chain } {
  set block [ord::get_db_block]
  set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set end [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  set pending [list $start]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDFH* $master] && [[$iterm getMTerm] getName] == "SI" } {
        if { [dict exists $seen [$inst getName]] } {
          utl::error FLW 1110 "Scan chain $chain loops at [$inst getName]."
        }
        dict set seen [$inst getName] 1
        lappend flops $inst
        lappend pending [[$inst findITerm QN] getNet]
      } elseif { [regexp {^(BUF|HB|INV)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain flops first last"
set hops 0
set same_leaf 0
set removed 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [chain_flops $chain]
  if { [llength $flops] == 0 } {
    utl::error FLW 1111 "Scan chain $chain has no flops."
  }
  # Leaves by the mean of their flops' ranks.
  set leaves [dict create]
  set rank 0
  foreach flop $flops {
    dict lappend leaves [[$flop findITerm CLK] getNet] [list $rank $flop]
    incr rank
  }
  set ordered {}
  dict for {leaf members} $leaves {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend ordered [list [expr {double($sum) / [llength $members]}] $members]
  }
  set order {}
  foreach entry [lsort -real -index 0 $ordered] {
    foreach member [lindex $entry 1] {
      lappend order [lindex $member 1]
    }
  }

  # Stitch again, straight from QN to SI.
  set block [ord::get_db_block]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_leaf ""
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set leaf [[$flop findITerm CLK] getNet]
    if { $previous_leaf != "" } {
      incr hops
      if { $leaf == $previous_leaf } {
        incr same_leaf
      }
    }
    set previous_leaf $leaf
    set previous [[$flop findITerm QN] getNet]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_end [$port getNet]
  $port disconnect
  $port connect $previous
  if { $old_end != $previous && [llength [$old_end getITerms]] <= 1 && [llength [$old_end getBTerms]] == 0 } {
    set driver [driver_of $old_end]
    if { $driver == "" || ![string match SDFH* [[$driver getMaster] getName]] } {
      odb::dbNet_destroy $old_end
    }
  }
  puts $report [format "%d %d %s %s" $chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

# Buffers and inverters left without loads.
set again 1
while { $again } {
  set again 0
  foreach inst [$block getInsts] {
    if { ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch] } {
      continue
    }
    set output [$inst findITerm Y]
    if { $output == "NULL" } {
      continue
    }
    set net [$output getNet]
    if { $net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
      continue
    }
    if { $net != "NULL" && [$net getSigType] != "SIGNAL" } {
      continue
    }
    odb::dbInst_destroy $inst
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
  }
}
utl::info FLW 1112 [format "Scan order by clock leaf: %d of %d hops on one leaf, %d buffers removed." \
  $same_leaf $hops $removed]
