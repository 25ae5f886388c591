# READ BOTH CORNERS
proc read_report { file } {
  set figures [dict create]
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    set words [split [string trim $line]]
    if { [lindex $words 0] == "worst" } {
      dict set figures [lindex $words 1] [lrange $words 2 end]
    } elseif { [llength $words] >= 2 && [string is double -strict [lindex $words 1]] } {
      dict set figures [lindex $words 0] [lrange $words 1 end]
    }
  }
  close $handle
  foreach name {register_late_mean_ps lead_mean_ps lead_range_ps write/max write/min} {
    if { ![dict exists $figures $name] } {
      puts "FAIL  $file: no $name"
      exit 1
    }
  }
  return $figures
}
lassign $argv slow_file fast_file
set slow [read_report $slow_file]
set fast [read_report $fast_file]

proc figure { figures name } {
  lindex [dict get $figures $name] 0
}
proc worst_read { figures check } {
  set values {}
  foreach side {read_data read_other} {
    if { [dict exists $figures $side/$check] } {
      lappend values [lindex [dict get $figures $side/$check] 0]
    }
  }
  tcl::mathfunc::min {*}$values
}

# SIDES
# Setup at SS, hold at FF. A change of the lead by d ps at SS moves the
# memory clock by about ratio * d at FF, the ratio of the two corners'
# register latencies.
set ratio [expr {[figure $fast register_late_mean_ps] / [figure $slow register_late_mean_ps]}]
set read_setup [worst_read $slow max]
set write_setup [figure $slow write/max]
set read_hold [worst_read $fast min]
set write_hold [figure $fast write/min]
set lead [figure $slow lead_mean_ps]

set setup_change [expr {($write_setup - $read_setup) / 2.0}]
set hold_floor [expr {-$write_hold / $ratio}]
set margin_floor [expr {(5.0 - $write_hold) / $ratio}]
set change [expr {max($setup_change, $margin_floor)}]
set even_change [expr {($write_setup - $write_hold) / (1.0 + $ratio)}]

puts [format "lead at SS, mean                        %6.1f ps (%s to %s)" $lead {*}[dict get $slow lead_range_ps]]
puts [format "lead at FF, mean                        %6.1f ps (%s to %s)" [figure $fast lead_mean_ps] {*}[dict get $fast lead_range_ps]]
puts [format "FF to SS latency ratio                  %6.2f" $ratio]
puts [format "read setup at SS, worst                 %6.1f ps" $read_setup]
puts [format "write setup at SS, worst                %6.1f ps" $write_setup]
puts [format "read hold at FF, worst                  %6.1f ps" $read_hold]
puts [format "write hold at FF, worst                 %6.1f ps" $write_hold]
puts [format "lead change balancing setup             %6.1f ps (slack %.1f each side)" $setup_change [expr {$read_setup + $setup_change}]]
puts [format "lead change to write hold 0 at FF       %6.1f ps" $hold_floor]
puts [format "lead change to write hold 5 ps at FF    %6.1f ps" $margin_floor]
puts [format "lead change evening write setup and hold %6.1f ps (slack %.1f both)" $even_change [expr {$write_setup - $even_change}]]
puts [format "setup balance within the hold margin    %6.1f ps, lead at SS %.1f ps" $change [expr {$lead + $change}]]
puts [format "  read setup %.1f, write setup %.1f, write hold %.1f, read hold %.1f ps" \
  [expr {$read_setup + $change}] [expr {$write_setup - $change}] [expr {$write_hold + $ratio * $change}] \
  [expr {$read_hold - $ratio * $change}]]
