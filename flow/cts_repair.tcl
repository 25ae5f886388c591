# SCAN ORDER
# Where the configuration asks for it, the chains are ordered by clock leaf
# before any repair.
if { [info exists ::env(SCAN_ORDER_BY_LEAF)] && $::env(SCAN_ORDER_BY_LEAF) } {
  source $::env(FLOW_DIR)/scan_reorder.tcl
}

# UNGATED TREE
# The nets reached from clk through tree buffers and inverters alone, with
# the number of inversions on the way. Clock gates end the walk, since a
# memory must never sit behind one.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

set tree_nets [list [list $clock_net 0]]
for {set i 0} {$i < [llength $tree_nets]} {incr i} {
  lassign [lindex $tree_nets $i] net inversions
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] } {
      continue
    }
    set cell [sta::db_to_sta_inst $inst]
    set inverter [get_property $cell is_inverter]
    if { !$inverter && ![get_property $cell is_buffer] } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend tree_nets [list [$output getNet] [expr {$inversions + $inverter}]]
      }
    }
  }
}

# Every load pin of a true-polarity tree net is a place where a memory can
# be fed, at the arrival of that pin.
set taps {}
foreach entry $tree_nets {
  lassign $entry net inversions
  if { $inversions % 2 != 0 } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set box [$iterm getBBox]
      lappend taps [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]]
    }
  }
}
if { [llength $taps] == 0 } {
  utl::error FLW 1010 "clk has no buffer tree."
}

# REGISTER LATENCY
# Registers whose clock pin the tree does not reach, such as spare flops with
# their clock tied, have no arrival and stay out of the mean.
set latencies {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if { ![get_property [get_property $pin instance] is_memory] && $arrival > -1e30 && $arrival < 1e30 } {
    lappend latencies $arrival
  }
}
set register_latency [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set target [expr {$register_latency - $::env(MEMORY_CLOCK_LEAD)}]

# MEMORY CLOCK PINS ON THE REGISTER TREE
# Each memory gets a buffer of its own, fed from the ungated tree net whose
# load pin near the memory arrives nearest to MEMORY_CLOCK_LEAD ahead of the
# mean register latency. The buffer stands halfway between that pin and the
# memory. It is a BUFx12f, since a BUFx6f left 80 ps of slew on the two
# clock pins (50 fF) of a two-port memory. The lead is taken on purpose: it pays the memories' 50 ps input
# hold and adds to the read path, and their 218 ps clock-to-output still
# holds the read data registers.
set memories [dict create]
foreach entry $::memory_clock_pins {
  lassign $entry name pin
  dict lappend memories $name $pin
}

set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/cts_memory_clocks.txt w]
puts $report [format "register_latency_ps %.1f" $register_latency]
puts $report "memory feed_net distance_um arrival_ps"
set index 0
dict for {name pins} $memories {
  set inst [$block findInst $name]
  set box [[$inst findITerm [lindex $pins 0]] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Each micron of wire to the memory counts as two picoseconds of miss.
  set chosen ""
  foreach tap $taps {
    lassign $tap net x y arrival
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set score [expr {abs($arrival - $target) + 2.0 * $distance}]
    if { $chosen == "" || $score < [lindex $chosen 1] } {
      set chosen [list $tap $score $distance]
    }
  }
  lassign $chosen tap score distance
  lassign $tap feed x y arrival

  set buffer [odb::dbInst_create $block $buffer_master "memory_clock_$index"]
  set net [odb::dbNet_create $block "memory_clock_${index}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  $buffer setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED

  puts $report [format "%s %s %.1f %.1f" $name [$feed getName] $distance $arrival]
  incr index
}
set gated [expr {[info exists ::env(MEMORY_CLOCK_GATES)] && $::env(MEMORY_CLOCK_GATES)}]
if { $gated } {
  memory_gates_feed $taps $register_latency $report
}
close $report
utl::info FLW 1011 [format "%d memories hung on the register tree, aimed at %.1f ps against %.1f ps at the registers." \
  $index $target $register_latency]

# Where the memories' clocks are gated, every memory clock pin must be fed as
# planned before anything else is built on the tree.
if { $gated } {
  set failures [concat [memory_feeds_check] [memory_feeds_timing stdout]]
  foreach failure $failures {
    utl::warn FLW 1234 "Memory clock feed: $failure"
  }
  if { [llength $failures] > 0 } {
    utl::error FLW 1235 "[llength $failures] memory clock feed failures; see the warnings above."
  }
  utl::info FLW 1236 "$::memory_pins_fed memory clock pins fed as planned."
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which the
# constraints can only find once the tree stands, so they are read again.
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(NEEDLEFISH_SDC)
set_propagated_clock [all_clocks]

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SCAN ENABLE
source $::env(FLOW_DIR)/scan_enable.tcl

# REPORTS
set report $::env(REPORTS_DIR)/cts_timing.txt
report_clock_latency -clock clk -digits 1 > $report
report_clock_skew -clock clk -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -digits 1 >> $report
