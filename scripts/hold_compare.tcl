# The worst hold path of each of our reports against the first path of
# sign-off's hold report in the same mode at FF.
lassign $argv signoff_dir
set failures 0
foreach file [lrange $argv 1 end] {
  set ours {}
  set mode ""
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if { [regexp {^mode (\S+)} $line -> mode] } {
      continue
    }
    if { [regexp {^1 (\S+) \S+ (\S+) (\S+) (\S+)$} $line -> slack class start end] } {
      set ours [list $slack $class $start $end]
    }
  }
  close $handle
  if { $ours == {} || $mode == "" } {
    puts "FAIL  $file: no worst path"
    incr failures
    continue
  }
  puts [format "%-5s ours     %6.1f ps  %s  %s -> %s" $mode {*}$ours]

  set signoff $signoff_dir/$mode/FF/hold.rpt
  if { ![file exists $signoff] } {
    puts "FAIL  $signoff: no sign-off report to compare with"
    incr failures
    continue
  }
  set handle [open $signoff]
  set start ""
  set end ""
  set slack ""
  foreach line [split [read $handle] \n] {
    regexp {^Startpoint: (\S+)} $line -> start
    if { $end == "" && [regexp {data arrival time} $line] } {
      set end $last_pin
    }
    regexp {\s([^\s/]+/\w+) \(\S+\)\s*$} $line -> last_pin
    if { [regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack] } {
      break
    }
  }
  close $handle
  if { $slack == "" || $end == "" } {
    puts "FAIL  $signoff: no path read"
    incr failures
    continue
  }
  puts [format "      sign-off %6.1f ps  %s -> %s" [expr {$slack * 1000.0}] $start $end]
  puts [format "      ours less sign-off %+.1f ps" [expr {[lindex $ours 0] - $slack * 1000.0}]]
}
exit [expr {$failures > 0}]
