# LAYOUT
# With ANALYSIS_SPEF empty the layout is a placed or tree-built database, and
# its wires are estimated from the placement.
set corner $::env(ANALYSIS_CORNER)
if { $::env(ANALYSIS_SPEF) eq "" } {
  set library_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                    OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                    SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty $library_dir/asap7sc7p5t_$name
    }
  }
  read_liberty $library_dir/fakeram_256x64.lib
  read_liberty $library_dir/fakeregfile_128x64.lib
  if { ![file exists $::env(ANALYSIS_DB)] } {
    puts "FAIL  layout: ANALYSIS_DB $::env(ANALYSIS_DB) not found"
    exit 1
  }
  read_db $::env(ANALYSIS_DB)
  set ::clock_tree_built $::env(ANALYSIS_TREE)
  read_sdc $::env(NEEDLEFISH_SDC)
  if { $::clock_tree_built } {
    set_propagated_clock [all_clocks]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics placement
} else {
  source [file dirname [info script]]/analysis_load.tcl
  set parasitics extracted
}

# UNITS
# A path belongs to the unit of its endpoint, named by the top-level instance.
set units {
  u_port event_ports
  u_reset reset
  u_region region_tracker
  u_update update_pipes
  gen_bank pattern_banks
  u_crossbar crossbar
  u_walker walkers
  u_filter filter
  u_queue request_queue
  u_config configuration
}
proc unit_of { name } {
  foreach {prefix unit} $::units {
    if { [string match "${prefix}*" $name] } {
      return $unit
    }
  }
  return top
}

# CAUSES
# By the path's two ends, in this order: a clock gate's enable, an input port,
# an output port, a memory at either end, and every other register path.
proc on_memory { pin } {
  expr {![get_property $pin is_port] && [get_property [get_property $pin instance] is_memory]}
}
proc setup_cause { start end } {
  if { ![get_property $end is_port] && [string match "ICG*" [get_property [get_property $end instance] ref_name]] } {
    if { [get_property $start is_port] } {
      return gate_from_input
    }
    return gate_enable
  }
  if { [get_property $start is_port] } {
    return from_input
  }
  if { [get_property $end is_port] } {
    return to_output
  }
  if { [on_memory $start] } {
    return from_memory
  }
  if { [on_memory $end] } {
    return to_memory
  }
  return register_to_register
}

# FAILING ENDPOINTS
# Every endpoint under the window once, with its worst setup path.
set window $::env(ANALYSIS_WINDOW)
set listed $::env(ANALYSIS_LISTED)
set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack \
            -slack_max [expr {$window - 1e-3}]]
set report [open $::env(ANALYSIS_REPORT) w]
puts $report "corner $corner"
puts $report "mode $::env(SIGNOFF_MODE)"
puts $report "period_ps $::env(CLOCK_PERIOD_PS)"
puts $report "database $::env(ANALYSIS_DB)"
puts $report "parasitics $parasitics"
puts $report [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "endpoints_under_%s_ps %d" $window [llength $ends]]
puts $report ""
puts $report "rank slack_ps unit cause startpoint endpoint"
set counts [dict create]
set rank 0
foreach end $ends {
  set start [get_property $end startpoint]
  set pin [get_property $end endpoint]
  set slack [get_property $end slack]
  set name [get_full_name $pin]
  set key "[unit_of $name] [setup_cause $start $pin]"
  incr rank
  if { $rank <= $listed } {
    puts $report [format "%d %.1f %s %s %s" $rank $slack $key [get_full_name $start] $name]
  }
  if { ![dict exists $counts $key] } {
    dict set counts $key [list 0 $slack $name]
  }
  lassign [dict get $counts $key] count worst example
  dict set counts $key [list [incr count] $worst $example]
}

# CLASS TABLE
puts $report ""
puts $report "unit cause endpoints worst_ps worst_endpoint"
foreach key [lsort [dict keys $counts]] {
  lassign [dict get $counts $key] count worst example
  puts $report [format "%s %d %.1f %s" $key $count $worst $example]
}
close $report

puts "setup_classes: $corner [llength $ends] endpoints under $window ps, [dict size $counts] classes"
