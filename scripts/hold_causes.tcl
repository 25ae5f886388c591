# HOLD CAUSES BEFORE REPAIR
# Reads a database after the tree (ANALYSIS_DB, with ANALYSIS_SPEF empty for
# placement estimates, at ANALYSIS_CORNER in SIGNOFF_MODE), takes out every
# buffer that hold repair put in (named hold*), and sorts every endpoint
# under ANALYSIS_WINDOW (ps) of hold by the class of its worst path and by
# cause:
#   skew         the capture clock arrives so much later than the launch
#                clock that the path would hold the window with both equal
#   short path   the path misses the window even with equal clocks
# and, for skew, by where the two clocks part: one leaf net, two leaves of
# the same clock gate or of the ungated tree, or two different gates. Writes
# ANALYSIS_REPORT.
source [file dirname [info script]]/analysis_load.tcl
set block [ord::get_db_block]

# HOLD BUFFERS OUT
# Each buffer's loads go back onto its input net, string by string.
set removed 0
foreach inst [$block getInsts] {
  if { ![string match hold* [$inst getName]] } {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if { [llength [$output getBTerms]] > 0 } {
    continue
  }
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
estimate_parasitics -placement

proc clock_pin { pin } {
  lindex [get_pins -of_objects [get_property $pin instance] -filter "is_clock"] 0
}
# The clock gate above a clock pin: the first ICG met walking up the tree.
proc clock_source { pin } {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set leaf [$net getName]
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return [list $leaf tree]
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return [list $leaf [$driver getName]]
    }
    set input [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    if { $input == "" || [$input getNet] == "NULL" } {
      return [list $leaf tree]
    }
    set net [$input getNet]
  }
}
proc is_memory_pin { pin } {
  expr {![get_property $pin is_port] && [get_property [get_property $pin instance] is_memory]}
}

set window $::env(ANALYSIS_WINDOW)
set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -slack_max $window \
  -sort_by_slack]
set table [dict create]
set lines {}
foreach end $ends {
  set start [get_property $end startpoint]
  set pin [get_property $end endpoint]
  set slack [get_property $end slack]
  set to_scan [expr {![get_property $pin is_port] && [get_property $pin lib_pin_name] == "SI"}]
  if { [get_property $start is_port] } {
    set class input
  } elseif { [is_memory_pin $start] } {
    set class memory_to_[expr {$to_scan ? "scan" : "register"}]
  } elseif { [get_property $pin is_port] } {
    set class output
  } elseif { [is_memory_pin $pin] } {
    set class register_to_memory
  } else {
    set class register_to_[expr {$to_scan ? "scan" : "register"}]
  }
  set gap 0.0
  set where none
  if { ![get_property $start is_port] && ![get_property $pin is_port] } {
    set launch [clock_pin $start]
    set capture [clock_pin $pin]
    set gap [expr {[get_property $capture arrival_max_rise] - [get_property $launch arrival_min_rise]}]
    lassign [clock_source $launch] launch_leaf launch_gate
    lassign [clock_source $capture] capture_leaf capture_gate
    if { $launch_leaf eq $capture_leaf } {
      set where one_leaf
    } elseif { $launch_gate eq $capture_gate } {
      set where [expr {$launch_gate eq "tree" ? "two_tree_leaves" : "two_leaves_one_gate"}]
    } else {
      set where two_gates
    }
  }
  set cause [expr {$slack + $gap >= $window ? "skew" : "short_path"}]
  set key "$class $cause $where"
  dict incr table $key
  if { [llength $lines] < $::env(ANALYSIS_LISTED) } {
    lappend lines [format "%.1f %.1f %s %s %s %s" $slack $gap $cause $where \
      [get_full_name $start] [get_full_name $pin]]
  }
}

set report [open $::env(ANALYSIS_REPORT) w]
puts $report "corner $corner"
puts $report "mode $::env(SIGNOFF_MODE)"
puts $report "database $::env(ANALYSIS_DB)"
puts $report "hold_buffers_taken_out $removed"
puts $report [format "endpoints_under_%s_ps %d" $::env(ANALYSIS_WINDOW) [llength $ends]]
puts $report ""
puts $report "class cause clocks endpoints"
foreach key [lsort [dict keys $table]] {
  puts $report "$key [dict get $table $key]"
}
puts $report ""
puts $report "slack_ps clock_gap_ps cause clocks startpoint endpoint"
foreach line $lines {
  puts $report $line
}
close $report
puts "hold_causes: $corner $::env(SIGNOFF_MODE), $removed hold buffers out, [llength $ends] endpoints under $::env(ANALYSIS_WINDOW) ps"
