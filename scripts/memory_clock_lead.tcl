source [file dirname [info script]]/analysis_load.tcl

proc mean { values } {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc worst_path { args } {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if { [llength $ends] == 0 } {
    return {}
  }
  set end [lindex $ends 0]
  list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# REGISTER CLOCK ARRIVAL
# Late arrival is the setup view and early the hold view, both derated.
set late {}
set early {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { ![get_property [get_property $pin instance] is_memory] } {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
}
set register_late [mean $late]
set register_early [mean $early]

set report [open $::env(ANALYSIS_REPORT) w]
puts $report "corner $corner"
puts $report "mode $::env(SIGNOFF_MODE)"
puts $report "database $::env(ANALYSIS_DB)"
puts $report [format "registers %d" [llength $late]]
puts $report [format "register_late_mean_ps %.1f" $register_late]
puts $report [format "register_early_mean_ps %.1f" $register_early]
puts $report [format "register_late_range_ps %.1f %.1f" [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]

# MEMORY CLOCK PINS
# The feed is the input of the buffer that drives the memory clock net, the
# point that the tree hook aims at the lead.
puts $report ""
puts $report "memory pin late_ps lead_ps early_ps early_lead_ps feed_late_ps feed_lead_ps"
set leads {}
set feed_leads {}
foreach memory $memories {
  set memory_leads {}
  foreach pin [get_pins -of_objects $memory -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    set arrival_early [get_property $pin arrival_min_rise]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set feed [get_pins -of_objects [get_property $driver instance] -filter "direction==input"]
    set feed_arrival [get_property [lindex $feed 0] arrival_max_rise]
    lappend memory_leads [expr {$register_late - $arrival}]
    puts $report [format "%s %s %.1f %.1f %.1f %.1f %.1f %.1f" [get_full_name $memory] [get_property $pin lib_pin_name] \
      $arrival [expr {$register_late - $arrival}] $arrival_early [expr {$register_early - $arrival_early}] \
      $feed_arrival [expr {$register_late - $feed_arrival}]]
  }
  # A two-port memory counts with its later clock pin.
  lappend leads [tcl::mathfunc::min {*}$memory_leads]
  lappend feed_leads [expr {$register_late - $feed_arrival}]
}
puts $report [format "lead_range_ps %.1f %.1f" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
puts $report [format "lead_mean_ps %.1f" [mean $leads]]
puts $report [format "feed_lead_mean_ps %.1f" [mean $feed_leads]]
puts $report [format "feed_to_pin_mean_ps %.1f" [expr {[mean $feed_leads] - [mean $leads]}]]

# PATHS BY MEMORY
# read: from the memory outputs into the bank read-data registers and into
# every other register; write: from the registers and ports into the address,
# data and enable pins. A path from a memory back into a memory sees the lead
# at both ends, so it is listed apart.
set register_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { ![get_property [get_property $pin instance] is_memory] } {
    lappend register_clocks $pin
  }
}
set launchers [concat [delete_from_list [all_inputs] [get_ports clk]] $register_clocks]
set memory_inputs [get_pins -of_objects $memories -filter "direction==input && !is_clock"]

proc worst_into_registers { check from skip } {
  set ends [find_timing_paths -path_delay $check -from $from -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    if { [get_property $pin is_port] || (![get_property [get_property $pin instance] is_memory] && ![string match $skip $name]) } {
      return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] $name]
    }
  }
  return {}
}

puts $report ""
puts $report "memory side check slack_ps startpoint endpoint"
set worst [dict create]
proc keep { key result } {
  global worst
  if { $result == {} } {
    return
  }
  if { ![dict exists $worst $key] || [lindex $result 0] < [lindex [dict get $worst $key] 0] } {
    dict set worst $key $result
  }
}
foreach memory $memories {
  set name [get_full_name $memory]
  set outputs [get_pins -of_objects $memory -filter "direction==output"]
  set inputs [get_pins -of_objects $memory -filter "direction==input && !is_clock"]
  set read_registers [get_cells -quiet [file rootname [file rootname $name]].read_data_q*]
  foreach check {max min} {
    set rows {}
    if { [llength $read_registers] > 0 } {
      lappend rows read_data [worst_path -path_delay $check -from $outputs -to $read_registers]
    }
    lappend rows read_other [worst_into_registers $check $outputs *.read_data_q*]
    lappend rows write [worst_path -path_delay $check -from $launchers -to $inputs]
    lappend rows memory_to_memory [worst_path -path_delay $check -from $outputs -to $memory_inputs]
    foreach {side result} $rows {
      if { $result == {} } {
        continue
      }
      keep $side/$check $result
      puts $report [format "%s %s %s %.1f %s %s" $name $side $check {*}$result]
    }
  }
}

# WORST OF EACH SIDE
puts $report ""
foreach key [lsort [dict keys $worst]] {
  puts $report [format "worst %s %.1f %s %s" $key {*}[dict get $worst $key]]
}

# BALANCE
# One lead for every memory: a lead longer by d ps gives the read side d ps
# of setup and takes d ps from the write side, and the reverse at hold.
foreach check {max min} {
  set read {}
  foreach side {read_data read_other} {
    if { [dict exists $worst $side/$check] } {
      lappend read [lindex [dict get $worst $side/$check] 0]
    }
  }
  if { [llength $read] > 0 && [dict exists $worst write/$check] } {
    set read [tcl::mathfunc::min {*}$read]
    set write [lindex [dict get $worst write/$check] 0]
    set shift [expr {$check == "max" ? ($write - $read) / 2.0 : ($read - $write) / 2.0}]
    puts $report [format "balance_%s_lead_change_ps %.1f" $check $shift]
    puts $report [format "balance_%s_slack_ps %.1f" $check [expr {$check == "max" ? $read + $shift : $read - $shift}]]
  }
}
close $report

# PATHS
# The worst path of each side in full, with the clock tree.
proc pin_or_port { name } {
  if { [llength [get_ports -quiet $name]] > 0 } {
    return [get_ports $name]
  }
  return [get_pins $name]
}
set paths [open $::env(ANALYSIS_REPORT).paths w]
close $paths
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] slack from to
  set check [lindex [split $key /] 1]
  report_checks -path_delay $check -from [pin_or_port $from] -to [pin_or_port $to] -format full_clock_expanded -digits 1 \
    >> $::env(ANALYSIS_REPORT).paths
}
puts "memory_clock_lead: $corner done, [llength $memories] memories, report $::env(ANALYSIS_REPORT)"
