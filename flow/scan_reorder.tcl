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
      } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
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

# Every scan flop but the spares must lie on a chain, or the walk missed a
# cell on the way.
set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : ""}]
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]]
       && ($spare_prefix == "" || [string first $spare_prefix [$inst getName]] != 0) } {
    incr scan_flops
  }
}
set traced 0
for {set chain 0} {$chain < $chains} {incr chain} {
  incr traced [llength [chain_flops $chain]]
}
if { $traced != $scan_flops } {
  utl::error FLW 1113 "Scan chains reach $traced of $scan_flops scan flops before the order by clock leaf."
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

  # Stitch again, straight from QN to SI, from the net on the first flop's
  # scan input, which lies behind the port's input buffer.
  set block [ord::get_db_block]
  set previous [[[lindex $flops 0] findITerm SI] getNet]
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
  # The old last flop's output reaches scan_out through the port's output
  # buffer, and maybe an inverter pair. The walk goes back from the port
  # over cells whose output feeds only the way to the port, so that no
  # functional net is touched, and the farthest input with an even number
  # of inverters ahead of the port moves onto the new last flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set entry ""
  set inversions 0
  set net [$port getNet]
  while { [llength [$net getITerms]] + [llength [$net getBTerms]] == 2 } {
    set driver [driver_of $net]
    if { $driver == "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]] } {
      break
    }
    if { [regexp {^(INV|CKINV)} [[$driver getMaster] getName]] } {
      incr inversions
    }
    if { $inversions % 2 == 0 } {
      set entry [$driver findITerm A]
    }
    set net [[$driver findITerm A] getNet]
  }
  if { $entry == "" } {
    $port disconnect
    $port connect $previous
  } else {
    $entry disconnect
    $entry connect $previous
  }
  puts $report [format "%d %d %s %s" $chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

# Buffers and inverters left without loads.
set again 1
while { $again } {
  set again 0
  foreach inst [$block getInsts] {
    if { ![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch] } {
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
