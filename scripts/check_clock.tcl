# SETTINGS
# Targets come from the flow configuration (FLOW_CONFIG). The layout is
# DEF_FILE with its extracted parasitics SPEF_FILE, timed at the typical
# corner with the kit's views from PLATFORM_DIR.
source [file join [file dirname [info script]] flow_settings.tcl]
set settings [flow_settings $::env(FLOW_CONFIG)]

set failures 0
proc judge { item ok detail } {
  global failures
  if { $ok } {
    puts "pass  $item: $detail"
  } else {
    puts "FAIL  $item: $detail"
    incr failures
  }
}

foreach name {CLOCK_SKEW_TARGET CLOCK_SLEW_TARGET} {
  if { ![dict exists $settings $name] } {
    puts "FAIL  settings/$name: missing from the flow configuration"
    exit 1
  }
}
set skew_limit [dict get $settings CLOCK_SKEW_TARGET]
set slew_limit [dict get $settings CLOCK_SLEW_TARGET]

# TYPICAL CORNER
set platform $::env(PLATFORM_DIR)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_*.lib* $platform/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef] {
  read_lef $lef
}
foreach name {DEF_FILE SPEF_FILE} {
  if { ![file exists $::env($name)] } {
    puts "FAIL  layout: $name $::env($name) not found"
    exit 1
  }
}
read_def $::env(DEF_FILE)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(NEEDLEFISH_SDC)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

# The tree's own skew is judged, so the variation derates of the constraints
# are taken off; sign-off times the paths with them.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# REGISTER LATENCY
# Latency at the clock pin of every register, memories reported apart. Spare
# flops (named with the configuration's SPARE_PREFIX) have their clock tied
# and are counted apart; any other register without a clock fails.
# Spares that a metal-only ECO has put to use (SPARE_USED, a file with one
# instance name a line first) are logic and are judged with the rest.
set spare_prefix [expr {[dict exists $settings SPARE_PREFIX] ? [dict get $settings SPARE_PREFIX] : ""}]
set spares_used {}
if { [info exists ::env(SPARE_USED)] } {
  set used_file [open $::env(SPARE_USED) r]
  foreach line [split [read $used_file] \n] {
    if { [string trim $line] != "" } {
      lappend spares_used [lindex $line 0]
    }
  }
  close $used_file
}
set registers {}
set memories {}
set spares 0
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set latency [get_property $pin arrival_max_rise]
  set name [get_full_name $pin]
  if { $spare_prefix != "" && [string first $spare_prefix $name] == 0
       && [lindex [split $name /] 0] ni $spares_used } {
    incr spares
    continue
  }
  if { !($latency > -1e30 && $latency < 1e30) } {
    lappend unclocked $name
    continue
  }
  if { [get_property [get_property $pin instance] is_memory] } {
    lappend memories [list [get_full_name $pin] $latency]
  } else {
    lappend registers [list [get_full_name $pin] $latency]
  }
}
if { [llength $registers] == 0 } {
  puts "FAIL  clock/registers: no register is clocked"
  exit 1
}
judge clock/reached [expr {[llength $unclocked] == 0}] \
  "[llength $unclocked] registers without a clock arrival[expr {[llength $unclocked] ? " ([lindex $unclocked 0])" : ""}], $spares spare flops left out"
set registers [lsort -real -index 1 $registers]
set earliest [lindex $registers 0]
set latest [lindex $registers end]
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
set mean [expr {[tcl::mathop::+ {*}[lmap entry $registers {lindex $entry 1}]] / [llength $registers]}]

judge clock/skew [expr {$skew <= $skew_limit}] \
  [format "%.1f ps over %d registers (at most %s), %s at %.1f, %s at %.1f" $skew [llength $registers] $skew_limit \
    [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]
puts [format "info  clock/insertion: mean %.1f ps, earliest %.1f, latest %.1f" $mean [lindex $earliest 1] [lindex $latest 1]]
foreach entry [lsort -real -index 1 $memories] {
  puts [format "info  clock/memory: %s at %.1f ps, %.1f ps ahead of the register mean" \
    [lindex $entry 0] [lindex $entry 1] [expr {$mean - [lindex $entry 1]}]]
}

# SLEW ON THE TREE
# Every pin of every net from clk to the clock pins, through tree cells and
# clock gates, down to the registers and memories.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
if { $clock_port == "NULL" || [$clock_port getNet] == "NULL" } {
  puts "FAIL  clock/port: clk missing or unconnected"
  exit 1
}
set nets [list [$clock_port getNet]]
set pins 0
set worst {"" 0.0}
for {set i 0} {$i < [llength $nets]} {incr i} {
  foreach iterm [[lindex $nets $i] getITerms] {
    incr pins
    set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
    if { $slew > [lindex $worst 1] } {
      set worst [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $slew]
    }
    if { ![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend nets [$output getNet]
      }
    }
  }
}
judge clock/slew [expr {[lindex $worst 1] <= $slew_limit}] \
  [format "worst %.1f ps at %s over %d pins of %d nets (at most %s)" [lindex $worst 1] [lindex $worst 0] \
    $pins [llength $nets] $slew_limit]

puts "check_clock: $failures failed"
exit [expr {$failures > 0}]
