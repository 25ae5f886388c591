source [file dirname [info script]]/analysis_load.tcl

# CLASSES
# By the path's two ends, in this order: a scan input, a port, a memory at
# both ends, a memory at the capture end, a memory at the launch end, and
# every other register-to-register path.
proc on_memory { pin } {
  expr {![get_property $pin is_port] && [get_property [get_property $pin instance] is_memory]}
}
proc hold_class { start end } {
  if { ![get_property $end is_port] && [get_property $end lib_pin_name] == "SI" } {
    return scan
  }
  if { [get_property $start is_port] } {
    return input
  }
  if { [on_memory $start] && [on_memory $end] } {
    return memory_to_memory
  }
  if { [on_memory $end] } {
    return register_to_memory
  }
  if { [on_memory $start] } {
    return memory_to_register
  }
  return register_to_register
}
# Capture clock late arrival less launch clock early arrival, before the
# common path pessimism is removed.
proc clock_gap { start end } {
  if { [get_property $start is_port] || [get_property $end is_port] } {
    return 0.0
  }
  set launch [get_pins -of_objects [get_property $start instance] -filter "is_clock"]
  set capture [get_pins -of_objects [get_property $end instance] -filter "is_clock"]
  expr {[get_property [lindex $capture 0] arrival_max_rise] - [get_property [lindex $launch 0] arrival_min_rise]}
}
set classes {memory_to_memory register_to_memory memory_to_register scan input register_to_register}

# WORST ENDPOINTS
# Every endpoint once, with its worst hold path.
set listed $::env(ANALYSIS_LISTED)
set window $::env(ANALYSIS_WINDOW)
set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
set report [open $::env(ANALYSIS_REPORT) w]
puts $report "corner $corner"
puts $report "mode $::env(SIGNOFF_MODE)"
puts $report "database $::env(ANALYSIS_DB)"
puts $report [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $report [format "endpoints %d" [llength $ends]]
puts $report ""
puts $report "rank slack_ps clock_gap_ps class startpoint endpoint"
set counts [dict create]
foreach class $classes {
  dict set counts $class [list 0 0 {}]
}
set close {}
set rank 0
foreach end $ends {
  set start [get_property $end startpoint]
  set pin [get_property $end endpoint]
  set slack [get_property $end slack]
  set class [hold_class $start $pin]
  incr rank
  lassign [dict get $counts $class] top under worst
  if { $rank <= $listed } {
    incr top
    puts $report [format "%d %.1f %.1f %s %s %s" $rank $slack [clock_gap $start $pin] $class [get_full_name $start] \
      [get_full_name $pin]]
  }
  if { $slack < $window } {
    incr under
    lappend close [list $pin $slack $class]
  }
  if { $worst == {} } {
    set worst $slack
  }
  dict set counts $class [list $top $under $worst]
}

# CLASS TABLE
puts $report ""
puts $report "class worst_$listed under_${window}_ps worst_ps"
dict for {class figures} $counts {
  lassign $figures top under worst
  puts $report [format "%s %d %d %s" $class $top $under [expr {$worst == {} ? "none" : [format %.1f $worst]}]]
}

# SLACK STEPS
# Endpoints by whole picosecond of slack, to show where repair stopped.
set steps [dict create]
foreach entry $close {
  dict incr steps [expr {int(floor([lindex $entry 1]))}]
}
puts $report ""
puts $report "slack_step_ps endpoints"
foreach step [lsort -integer [dict keys $steps]] {
  puts $report "$step [dict get $steps $step]"
}

# ESTIMATE AGAINST EXTRACTION
# The flow last repairs hold on global-route estimates. The same endpoints
# are timed again on those estimates, and the gap shows how much of the
# repair margin extraction takes back.
if { $::env(ANALYSIS_ESTIMATE) } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  global_route -allow_congestion
  estimate_parasitics -global_routing
  puts $report ""
  puts $report [format "estimate_hold_wns_ps %.1f" [sta::worst_slack -min]]
  set gaps [dict create]
  foreach entry $close {
    lassign $entry pin slack class
    dict lappend gaps $class [expr {[get_property $pin slack_min] - $slack}]
  }
  puts $report "class endpoints gap_min_ps gap_median_ps gap_max_ps"
  dict for {class values} $gaps {
    set values [lsort -real $values]
    puts $report [format "%s %d %.1f %.1f %.1f" $class [llength $values] [lindex $values 0] \
      [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
  }
  puts $report "endpoint estimate_ps extracted_ps"
  foreach entry [lrange $close 0 [expr {$listed - 1}]] {
    lassign $entry pin slack
    puts $report [format "%s %.1f %.1f" [get_full_name $pin] [get_property $pin slack_min] $slack]
  }
}
close $report

puts "hold_classes: $corner $::env(SIGNOFF_MODE) done, [llength $close] of [llength $ends] endpoints under $window ps"
