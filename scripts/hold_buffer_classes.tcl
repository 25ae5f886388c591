# HOLD BUFFERS BY CLASS
# Reads DB_FILE and counts the buffers that hold repair added (named hold*),
# by what the end of their buffer string feeds: a scan input (SI), another
# register input, a memory pin or a port; and by what drives its start: a
# register, a memory, a port or logic. Writes REPORT_FILE.
read_db $::env(DB_FILE)
set block [ord::get_db_block]
proc is_hold { inst } { string match hold* [$inst getName] }
proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getNet] }
  }
  return NULL
}
set ends [dict create]
set starts [dict create]
set total 0
foreach inst [$block getInsts] {
  if { ![is_hold $inst] } { continue }
  incr total
  # Only the first buffer of each string is followed.
  set input [$inst findITerm A]
  set driver_kind logic
  set net [$input getNet]
  set first 1
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      if { [is_hold $driver] } { set first 0 }
      if { [[$driver getMaster] isBlock] } { set driver_kind memory } elseif { [[$driver getMaster] isSequential] } { set driver_kind register }
    }
  }
  if { [llength [$net getBTerms]] > 0 } { set driver_kind port }
  if { !$first } { continue }
  dict incr starts $driver_kind
  # Follow the string to its end.
  set current $inst
  set length 1
  while { 1 } {
    set out [output_net $current]
    set next ""
    set kinds {}
    foreach iterm [$out getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set load [$iterm getInst]
      if { [is_hold $load] } { set next $load } elseif { [[$load getMaster] isBlock] } { lappend kinds memory } elseif { [[$iterm getMTerm] getName] == "SI" } { lappend kinds scan } elseif { [[$load getMaster] isSequential] } { lappend kinds register } else { lappend kinds logic }
    }
    if { [llength [$out getBTerms]] > 0 } { lappend kinds port }
    if { $next == "" } { break }
    set current $next
    incr length
  }
  set kind [expr {[llength $kinds] ? [lindex [lsort -unique $kinds] 0] : "none"}]
  dict incr ends "$driver_kind->$kind"
  dict incr lengths "$driver_kind->$kind" $length
}
set report [open $::env(REPORT_FILE) w]
puts $report "hold_buffers $total"
dict for {key count} $ends {
  puts $report [format "%-22s strings %6d buffers %6d" $key $count [dict get $lengths $key]]
}
close $report
